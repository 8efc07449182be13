module mlsd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [279:0] eq_data,
  input  logic         eq_valid,
  output logic [79:0]  fec_data,
  output logic         fec_valid,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  logic              core_reset_n;
  logic              beat_valid;
  logic [63:0]       warm;
  logic [63:0]       load;
  logic [63:0]       tail;
  logic              window_start;
  logic [31:0]       beat_count;
  logic [31:0]       beat_count_next;
  logic [31:0]       drop_count;
  logic [31:0]       late_count;
  logic              drop_marker;
  logic [279:0]      west_data;
  logic [279:0]      east_data;
  logic [63:0]       spine_warm;
  logic [63:0]       spine_load;
  logic [63:0]       spine_tail;
  logic [3:0]        west_coef_a;
  logic [5:0]        west_coef_p1;
  logic [5:0]        west_coef_p2;
  logic [3:0]        east_coef_a;
  logic [5:0]        east_coef_p1;
  logic [5:0]        east_coef_p2;
  logic              west_reset_n;
  logic              east_reset_n;
  logic [3:0]        coef_a;
  logic [5:0]        coef_p1;
  logic [5:0]        coef_p2;
  logic [15:0][79:0] tile_data;
  logic [15:0]       tile_valid;
  logic [79:0]       window_data;
  logic              window_valid;
  logic              output_reset_n;
  logic              adapt_enable;
  logic [3:0]        adapt_shift;
  logic [7:0]        step_a;
  logic [7:0]        step_p;
  logic              coefficient_write;
  logic [3:0]        write_a;
  logic [5:0]        write_p1;
  logic [5:0]        write_p2;
  logic              write_request;
  logic [2:0]        write_address;
  logic [23:0]       write_data;
  logic              write_acknowledge;
  logic              clear_drops;
  logic              clear_late;
  logic              snapshot_request;
  logic              snapshot_acknowledge;
  logic [164:0]      snapshot;
  logic              core_up;

  // core reset
  mlsd_reset_synchronizer u_reset_synchronizer (
    .clock         (core_clk),
    .reset_n_async (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  // sample path and window scheduling
  mlsd_sample_spine u_sample_spine (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .beat_valid   (beat_valid),
    .warm         (warm),
    .load         (load),
    .tail         (tail),
    .coef_a       (coef_a),
    .coef_p1      (coef_p1),
    .coef_p2      (coef_p2),
    .west_data    (west_data),
    .east_data    (east_data),
    .spine_warm   (spine_warm),
    .spine_load   (spine_load),
    .spine_tail   (spine_tail),
    .west_coef_a  (west_coef_a),
    .west_coef_p1 (west_coef_p1),
    .west_coef_p2 (west_coef_p2),
    .east_coef_a  (east_coef_a),
    .east_coef_p1 (east_coef_p1),
    .east_coef_p2 (east_coef_p2),
    .west_reset_n (west_reset_n),
    .east_reset_n (east_reset_n)
  );

  mlsd_scheduler u_scheduler (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .beat_valid      (beat_valid),
    .warm            (warm),
    .load            (load),
    .tail            (tail),
    .window_start    (window_start),
    .beat_count      (beat_count),
    .beat_count_next (beat_count_next),
    .drop_count      (drop_count),
    .late_count      (late_count),
    .clear_drops     (clear_drops),
    .clear_late      (clear_late),
    .drop_marker     (drop_marker)
  );

  // tiles, upper row 0 to 7 and lower row 8 to 15, west to east
  mlsd_tile u_tile_0 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[3:0]),
    .smp_load  (spine_load[3:0]),
    .smp_tail  (spine_tail[3:0]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[0]),
    .dec_valid (tile_valid[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  mlsd_tile u_tile_1 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[7:4]),
    .smp_load  (spine_load[7:4]),
    .smp_tail  (spine_tail[7:4]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[1]),
    .dec_valid (tile_valid[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  mlsd_tile u_tile_2 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[11:8]),
    .smp_load  (spine_load[11:8]),
    .smp_tail  (spine_tail[11:8]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[2]),
    .dec_valid (tile_valid[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  mlsd_tile u_tile_3 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[15:12]),
    .smp_load  (spine_load[15:12]),
    .smp_tail  (spine_tail[15:12]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[3]),
    .dec_valid (tile_valid[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  mlsd_tile u_tile_4 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[19:16]),
    .smp_load  (spine_load[19:16]),
    .smp_tail  (spine_tail[19:16]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[4]),
    .dec_valid (tile_valid[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  mlsd_tile u_tile_5 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[23:20]),
    .smp_load  (spine_load[23:20]),
    .smp_tail  (spine_tail[23:20]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[5]),
    .dec_valid (tile_valid[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  mlsd_tile u_tile_6 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[27:24]),
    .smp_load  (spine_load[27:24]),
    .smp_tail  (spine_tail[27:24]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[6]),
    .dec_valid (tile_valid[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:12]),
    .scan_out  (scan_out[13:12])
  );

  mlsd_tile u_tile_7 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[31:28]),
    .smp_load  (spine_load[31:28]),
    .smp_tail  (spine_tail[31:28]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[7]),
    .dec_valid (tile_valid[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:14]),
    .scan_out  (scan_out[15:14])
  );

  mlsd_tile u_tile_8 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[35:32]),
    .smp_load  (spine_load[35:32]),
    .smp_tail  (spine_tail[35:32]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[8]),
    .dec_valid (tile_valid[8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:16]),
    .scan_out  (scan_out[17:16])
  );

  mlsd_tile u_tile_9 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[39:36]),
    .smp_load  (spine_load[39:36]),
    .smp_tail  (spine_tail[39:36]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[9]),
    .dec_valid (tile_valid[9]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:18]),
    .scan_out  (scan_out[19:18])
  );

  mlsd_tile u_tile_10 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[43:40]),
    .smp_load  (spine_load[43:40]),
    .smp_tail  (spine_tail[43:40]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[10]),
    .dec_valid (tile_valid[10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[21:20]),
    .scan_out  (scan_out[21:20])
  );

  mlsd_tile u_tile_11 (
    .core_clk  (core_clk),
    .rst_n     (west_reset_n),
    .smp_data  (west_data),
    .smp_warm  (spine_warm[47:44]),
    .smp_load  (spine_load[47:44]),
    .smp_tail  (spine_tail[47:44]),
    .coef_a    (west_coef_a),
    .coef_p1   (west_coef_p1),
    .coef_p2   (west_coef_p2),
    .dec_data  (tile_data[11]),
    .dec_valid (tile_valid[11]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:22]),
    .scan_out  (scan_out[23:22])
  );

  mlsd_tile u_tile_12 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[51:48]),
    .smp_load  (spine_load[51:48]),
    .smp_tail  (spine_tail[51:48]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[12]),
    .dec_valid (tile_valid[12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[25:24]),
    .scan_out  (scan_out[25:24])
  );

  mlsd_tile u_tile_13 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[55:52]),
    .smp_load  (spine_load[55:52]),
    .smp_tail  (spine_tail[55:52]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[13]),
    .dec_valid (tile_valid[13]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:26]),
    .scan_out  (scan_out[27:26])
  );

  mlsd_tile u_tile_14 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[59:56]),
    .smp_load  (spine_load[59:56]),
    .smp_tail  (spine_tail[59:56]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[14]),
    .dec_valid (tile_valid[14]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[29:28]),
    .scan_out  (scan_out[29:28])
  );

  mlsd_tile u_tile_15 (
    .core_clk  (core_clk),
    .rst_n     (east_reset_n),
    .smp_data  (east_data),
    .smp_warm  (spine_warm[63:60]),
    .smp_load  (spine_load[63:60]),
    .smp_tail  (spine_tail[63:60]),
    .coef_a    (east_coef_a),
    .coef_p1   (east_coef_p1),
    .coef_p2   (east_coef_p2),
    .dec_data  (tile_data[15]),
    .dec_valid (tile_valid[15]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:30]),
    .scan_out  (scan_out[31:30])
  );

  // top chains are stitched after synthesis
  assign scan_out[34:32] = 3'd0;

  // decisions
  mlsd_decision_tree u_decision_tree (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .tile_data      (tile_data),
    .tile_valid     (tile_valid),
    .window_data    (window_data),
    .window_valid   (window_valid),
    .output_reset_n (output_reset_n)
  );

  mlsd_output_stage u_output_stage (
    .clock        (core_clk),
    .reset_n      (output_reset_n),
    .window_data  (window_data),
    .window_valid (window_valid),
    .drop_marker  (drop_marker),
    .fec_data     (fec_data),
    .fec_valid    (fec_valid)
  );

  // adaptation
  mlsd_adaptation u_adaptation (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .window_start      (window_start),
    .beat_count        (beat_count[14:0]),
    .adapt_enable      (adapt_enable),
    .adapt_shift       (adapt_shift),
    .step_a            (step_a),
    .step_p            (step_p),
    .coefficient_write (coefficient_write),
    .write_a           (write_a),
    .write_p1          (write_p1),
    .write_p2          (write_p2),
    .samples           (west_data[279:7]),
    .window_data       (window_data),
    .window_valid      (window_valid),
    .coef_a            (coef_a),
    .coef_p1           (coef_p1),
    .coef_p2           (coef_p2)
  );

  // registers and crossings
  mlsd_core_registers u_core_registers (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_acknowledge    (write_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .core_up              (core_up),
    .beat_count           (beat_count),
    .beat_count_next      (beat_count_next),
    .drop_count           (drop_count),
    .late_count           (late_count),
    .clear_drops          (clear_drops),
    .clear_late           (clear_late),
    .coef_a               (coef_a),
    .coef_p1              (coef_p1),
    .coef_p2              (coef_p2),
    .adapt_enable         (adapt_enable),
    .adapt_shift          (adapt_shift),
    .step_a               (step_a),
    .step_p               (step_p),
    .coefficient_write    (coefficient_write),
    .write_a              (write_a),
    .write_p1             (write_p1),
    .write_p2             (write_p2)
  );

  mlsd_ahb_slave u_ahb_slave (
    .clock                (fab_clk),
    .reset_n              (fab_rst_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_acknowledge    (write_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot             (snapshot),
    .snapshot_acknowledge (snapshot_acknowledge),
    .core_up              (core_up)
  );

endmodule
