module mlsd_core_registers (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         write_request,
  input  logic [1:0]   write_address,
  input  logic [23:0]  write_data,
  output logic         write_acknowledge,
  output logic         snapshot_request,
  input  logic         snapshot_acknowledge,
  output logic [164:0] snapshot,
  output logic         core_up,
  input  logic [31:0]  beat_count,
  input  logic [31:0]  beat_count_next,
  input  logic [31:0]  drop_count,
  input  logic [31:0]  late_count,
  input  logic [3:0]   coef_a,
  input  logic [5:0]   coef_p1,
  input  logic [5:0]   coef_p2,
  output logic         adapt_enable,
  output logic [3:0]   adapt_shift,
  output logic [7:0]   step_a,
  output logic [7:0]   step_p,
  output logic         coefficient_write,
  output logic [3:0]   write_a,
  output logic [5:0]   write_p1,
  output logic [5:0]   write_p2
);

  localparam logic [1:0] ControlAddress = 2'd1;
  localparam logic [1:0] CoefficientAddress = 2'd2;
  localparam logic [1:0] StepAddress = 2'd3;

  logic        request_sync;
  logic        acknowledge_sync;
  logic        blocked;
  logic        capture;
  logic        apply;
  logic [1:0]  captured_address;
  logic [23:0] captured_data;
  logic [31:0] applied;
  logic [2:0]  up_delay;

  mlsd_synchronizer u_request_sync (
    .clock    (clock),
    .data_in  (write_request),
    .data_out (request_sync)
  );

  mlsd_synchronizer u_acknowledge_sync (
    .clock    (clock),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_sync)
  );

  // write handshake. A request still high from before a core reset is
  // ignored until it falls, because the fabric answers that write with ERROR.
  assign capture = request_sync & ~write_acknowledge & ~blocked & ~apply;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      blocked <= 1'b1;
      apply <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      blocked <= blocked & request_sync;
      apply <= capture;
      if (apply) begin
        write_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        write_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (capture) begin
      captured_address <= write_address;
      captured_data <= write_data;
    end
  end

  // working configuration, changed between two beats
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      adapt_enable <= 1'b0;
      adapt_shift <= 4'd7;
      step_a <= 8'h10;
      step_p <= 8'h10;
      applied <= 32'd0;
    end else if (apply) begin
      applied <= beat_count_next;
      if (captured_address == ControlAddress) begin
        adapt_enable <= captured_data[0];
        adapt_shift <= (captured_data[7:4] < 4'd7) ? 4'd7 : captured_data[7:4];
      end
      if (captured_address == StepAddress) begin
        step_a <= captured_data[7:0];
        step_p <= captured_data[23:16];
      end
    end
  end

  assign coefficient_write = apply & (captured_address == CoefficientAddress);
  assign write_a = captured_data[3:0];
  assign write_p1 = captured_data[13:8];
  assign write_p2 = captured_data[21:16];

  // read snapshot, refreshed over its own handshake
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !acknowledge_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!snapshot_request && !acknowledge_sync) begin
      snapshot <= {late_count, drop_count, beat_count, applied, step_p, step_a, coef_p2, coef_p1, coef_a, adapt_shift, adapt_enable};
    end
  end

  // core up, held low long enough for the fabric to see every reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      up_delay <= 3'd0;
    end else begin
      up_delay <= {up_delay[1:0], 1'b1};
    end
  end

  assign core_up = up_delay[2];

endmodule
