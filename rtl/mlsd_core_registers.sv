module mlsd_core_registers (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         write_request,
  input  logic [2:0]   write_address,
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
  output logic         clear_drops,
  output logic         clear_late,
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

  localparam logic [2:0] ControlAddress = 3'd1;
  localparam logic [2:0] CoefficientAddress = 3'd2;
  localparam logic [2:0] StepAddress = 3'd3;
  localparam logic [2:0] DropsAddress = 3'd6;
  localparam logic [2:0] LateAddress = 3'd7;

  // core up is raised, and the write handshake opened, UpLength core cycles
  // after the internal reset is released. With the functional clocks a write
  // request that the fabric raised before it saw the reset reaches the core at
  // most 9 core cycles after the reset's first edge; the handshake stays
  // blocked for 11 edges after the release, so that request is always taken
  // as one from before the reset and never applied.
  localparam int UpLength = 12;

  logic        request_sync;
  logic        acknowledge_sync;
  logic        blocked;
  logic        capture;
  logic        apply;
  logic [2:0]  captured_address;
  logic [23:0] captured_data;
  logic [31:0] applied;
  logic        holding;
  logic [UpLength-1:0] up_delay;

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

  // write handshake. A request still high from before a core reset, or one
  // that the fabric raised before it saw the reset and that is still crossing,
  // is ignored until it falls, because the fabric answers that write with
  // ERROR: the handshake stays blocked while the hold runs and then until the
  // synchronized request is low.
  assign capture = request_sync & ~write_acknowledge & ~blocked & ~apply;
  assign holding = ~up_delay[UpLength-2];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      blocked <= 1'b1;
      apply <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      blocked <= holding | (blocked & request_sync);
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

  // counter clears, applied and acknowledged as a write
  assign clear_drops = apply & (captured_address == DropsAddress);
  assign clear_late = apply & (captured_address == LateAddress);

  // read snapshot, refreshed over its own handshake. A reset drops the request
  // without an acknowledge, so the request and the word stay as they are until
  // core up, when the fabric has seen the fall and released its acknowledge.
  // Raised earlier, the request could meet the acknowledge of the one from
  // before the reset and leave extra pulses in the handshake.
  always_ff @(posedge clock) begin
    if (!reset_n || !core_up) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_request && !acknowledge_sync) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_request && acknowledge_sync) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (core_up && !snapshot_request && !acknowledge_sync) begin
      snapshot <= {late_count, drop_count, beat_count, applied, step_p, step_a, coef_p2, coef_p1, coef_a, adapt_shift, adapt_enable};
    end
  end

  // core up, held low long enough for the fabric to see every reset, and
  // raised at the edge at which the hold ends
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      up_delay <= '0;
    end else begin
      up_delay <= {up_delay[UpLength-2:0], 1'b1};
    end
  end

  assign core_up = up_delay[UpLength-1];

endmodule
