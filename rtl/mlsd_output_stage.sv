module mlsd_output_stage (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [79:0] window_data,
  input  logic        window_valid,
  input  logic        drop_marker,
  output logic [79:0] fec_data,
  output logic        fec_valid
);

  logic [1:0]  last_symbol;
  logic [79:0] symbols;
  logic [79:0] unprecoded;
  logic        symbols_valid;
  logic [79:0] gray;

  // precoding removal across windows
  always_comb begin
    unprecoded[1:0] = window_data[1:0] + last_symbol;
    for (int i = 1; i < 40; i++) begin
      unprecoded[2*i +: 2] = window_data[2*i +: 2] + window_data[2*i-2 +: 2];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_symbol <= 2'd0;
      symbols_valid <= 1'b0;
      fec_valid <= 1'b0;
    end else begin
      if (drop_marker) begin
        last_symbol <= 2'd0;
      end else if (window_valid) begin
        last_symbol <= window_data[79:78];
      end
      symbols_valid <= window_valid;
      fec_valid <= symbols_valid;
    end
  end

  always_ff @(posedge clock) begin
    symbols <= unprecoded;
  end

  // gray decode into the decision output register
  always_comb begin
    for (int i = 0; i < 40; i++) begin
      gray[2*i+1] = symbols[2*i+1];
      gray[2*i] = symbols[2*i+1] ^ symbols[2*i];
    end
  end

  always_ff @(posedge clock) begin
    if (symbols_valid && reset_n) begin
      fec_data <= gray;
    end else begin
      fec_data <= 80'd0;
    end
  end

endmodule
