module mlsd_decision_tree (
  input  logic              clock,
  input  logic              reset_n,
  input  logic [15:0][79:0] tile_data,
  input  logic [15:0]       tile_valid,
  output logic [79:0]       window_data,
  output logic              window_valid,
  output logic              output_reset_n
);

  logic [2:0]       reset_delay_n;
  logic [3:0][79:0] group_data;
  logic [3:0]       group_valid;

  // the tiles take the reset three ranks later, so the output side stays
  // in reset three cycles longer to drop windows read out before it
  always_ff @(posedge clock) begin
    reset_delay_n <= {reset_delay_n[1:0], reset_n};
  end

  assign output_reset_n = reset_n & (&reset_delay_n);

  // first rank, one group for each pair of columns
  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      group_data[g] <= tile_data[2*g] | tile_data[2*g+1] | tile_data[2*g+8] | tile_data[2*g+9];
    end
  end

  always_ff @(posedge clock) begin
    if (!output_reset_n) begin
      group_valid <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_valid[g] <= tile_valid[2*g] | tile_valid[2*g+1] | tile_valid[2*g+8] | tile_valid[2*g+9];
      end
    end
  end

  // second rank
  always_ff @(posedge clock) begin
    window_data <= group_data[0] | group_data[1] | group_data[2] | group_data[3];
  end

  always_ff @(posedge clock) begin
    if (!output_reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= |group_valid;
    end
  end

endmodule
