module mlsd_tile (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic [279:0]   smp_data,
  input  logic [3:0]     smp_warm,
  input  logic [3:0]     smp_load,
  input  logic [3:0]     smp_tail,
  input  logic [3:0]     coef_a,
  input  logic [5:0]     coef_p1,
  input  logic [5:0]     coef_p2,
  output logic [79:0]    dec_data,
  output logic           dec_valid,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out
);

  logic                 rst_n_edge;
  logic                 reset;
  logic                 sample_enable;
  logic                 sample_clock;
  logic                 output_enable;
  logic                 output_clock;
  logic [279:0]         sample_edge;
  logic [3:0]           warm_edge;
  logic [3:0]           load_edge;
  logic [3:0]           tail_edge;
  logic [3:0]           a_edge;
  logic signed [5:0]    p1_edge;
  logic signed [5:0]    p2_edge;

  logic [3:0]           enable;
  logic [3:0]           engine_clock;
  logic [3:0]           busy;
  logic [3:0][79:0]     engine_data;
  logic [3:0]           engine_valid;

  // edge registers
  always_ff @(posedge core_clk) begin
    rst_n_edge <= rst_n;
  end

  // an engine reads the sample bus and the coefficients only in the cycle after one of its
  // strobes, so these edge registers load only in a cycle with a strobe at the pins
  assign sample_enable = |{smp_warm, smp_load, smp_tail};

  mlsd_clock_gate u_sample_gate (
    .clock       (core_clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_edge <= smp_data;
    a_edge <= coef_a;
    p1_edge <= coef_p1;
    p2_edge <= coef_p2;
  end

  // strobes are cleared in the same cycle as the reset they travel with
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      warm_edge <= 4'd0;
      load_edge <= 4'd0;
      tail_edge <= 4'd0;
    end else begin
      warm_edge <= smp_warm;
      load_edge <= smp_load;
      tail_edge <= smp_tail;
    end
  end

  assign reset = !rst_n_edge;

  // engines, each on its own gated clock
  assign enable = busy | warm_edge | load_edge | tail_edge | {4{reset}};

  mlsd_clock_gate u_clock_gate_0 (
    .clock       (core_clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gated_clock (engine_clock[0])
  );

  mlsd_clock_gate u_clock_gate_1 (
    .clock       (core_clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gated_clock (engine_clock[1])
  );

  mlsd_clock_gate u_clock_gate_2 (
    .clock       (core_clk),
    .enable      (enable[2]),
    .test_enable (scan_en),
    .gated_clock (engine_clock[2])
  );

  mlsd_clock_gate u_clock_gate_3 (
    .clock       (core_clk),
    .enable      (enable[3]),
    .test_enable (scan_en),
    .gated_clock (engine_clock[3])
  );

  mlsd_engine u_engine_0 (
    .clock       (engine_clock[0]),
    .reset       (reset),
    .test_enable (scan_en),
    .sample_bus  (sample_edge),
    .warm        (warm_edge[0]),
    .load        (load_edge[0]),
    .tail        (tail_edge[0]),
    .coef_a      (a_edge),
    .coef_p1     (p1_edge),
    .coef_p2     (p2_edge),
    .busy        (busy[0]),
    .dec_data    (engine_data[0]),
    .dec_valid   (engine_valid[0])
  );

  mlsd_engine u_engine_1 (
    .clock       (engine_clock[1]),
    .reset       (reset),
    .test_enable (scan_en),
    .sample_bus  (sample_edge),
    .warm        (warm_edge[1]),
    .load        (load_edge[1]),
    .tail        (tail_edge[1]),
    .coef_a      (a_edge),
    .coef_p1     (p1_edge),
    .coef_p2     (p2_edge),
    .busy        (busy[1]),
    .dec_data    (engine_data[1]),
    .dec_valid   (engine_valid[1])
  );

  mlsd_engine u_engine_2 (
    .clock       (engine_clock[2]),
    .reset       (reset),
    .test_enable (scan_en),
    .sample_bus  (sample_edge),
    .warm        (warm_edge[2]),
    .load        (load_edge[2]),
    .tail        (tail_edge[2]),
    .coef_a      (a_edge),
    .coef_p1     (p1_edge),
    .coef_p2     (p2_edge),
    .busy        (busy[2]),
    .dec_data    (engine_data[2]),
    .dec_valid   (engine_valid[2])
  );

  mlsd_engine u_engine_3 (
    .clock       (engine_clock[3]),
    .reset       (reset),
    .test_enable (scan_en),
    .sample_bus  (sample_edge),
    .warm        (warm_edge[3]),
    .load        (load_edge[3]),
    .tail        (tail_edge[3]),
    .coef_a      (a_edge),
    .coef_p1     (p1_edge),
    .coef_p2     (p2_edge),
    .busy        (busy[3]),
    .dec_data    (engine_data[3]),
    .dec_valid   (engine_valid[3])
  );

  // output or, engines give zero when not reading out; the register loads in a readout, in the
  // cycle after it to return to zero, and in reset
  assign output_enable = (|engine_valid) | dec_valid | reset;

  mlsd_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      dec_data <= 80'd0;
      dec_valid <= 1'b0;
    end else begin
      dec_data <= engine_data[0] | engine_data[1] | engine_data[2] | engine_data[3];
      dec_valid <= |engine_valid;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
