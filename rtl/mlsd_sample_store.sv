module mlsd_sample_store (
  input  logic               clock,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [279:0]       sample_bus,
  input  logic               warm,
  input  logic               load,
  input  logic               tail,
  input  logic [5:0]         address,
  output logic signed [6:0]  sample
);

  logic [11:0][6:0] warm_slot;
  logic [39:0][6:0] load_slot;
  logic [11:0][6:0] tail_slot;
  logic [63:0][6:0] slot;
  logic             warm_valid;
  logic             tail_valid;
  logic             group_valid;

  logic             warm_clock;
  logic             load_clock;
  logic             tail_clock;

  // capture groups, each on a clock gated by its strobe
  mlsd_clock_gate u_warm_gate (
    .clock       (clock),
    .enable      (warm),
    .test_enable (test_enable),
    .gated_clock (warm_clock)
  );

  mlsd_clock_gate u_load_gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (load_clock)
  );

  mlsd_clock_gate u_tail_gate (
    .clock       (clock),
    .enable      (tail),
    .test_enable (test_enable),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge warm_clock) begin
    for (int i = 0; i < 12; i++) begin
      warm_slot[i] <= sample_bus[7*(28+i) +: 7];
    end
  end

  always_ff @(posedge load_clock) begin
    for (int i = 0; i < 40; i++) begin
      load_slot[i] <= sample_bus[7*i +: 7];
    end
  end

  always_ff @(posedge tail_clock) begin
    for (int i = 0; i < 12; i++) begin
      tail_slot[i] <= sample_bus[7*i +: 7];
    end
  end

  // group flags
  always_ff @(posedge clock) begin
    if (reset) begin
      warm_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (warm) begin
        warm_valid <= 1'b1;
      end
      if (tail) begin
        tail_valid <= 1'b1;
      end else if (load) begin
        tail_valid <= 1'b0;
      end
    end
  end

  // read, a clear group reads as zero
  assign slot = {tail_slot, load_slot, warm_slot};

  always_comb begin
    if (address < 6'd12) begin
      group_valid = warm_valid;
    end else if (address >= 6'd52) begin
      group_valid = tail_valid;
    end else begin
      group_valid = 1'b1;
    end
    sample = group_valid ? slot[address] : 7'sd0;
  end

endmodule
