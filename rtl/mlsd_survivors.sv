module mlsd_survivors (
  input  logic                  clock,
  input  logic                  append,
  input  logic [3:0][3:0]       select,
  output logic [3:0][79:0]      survivor
);

  logic [79:0] extended [4];
  logic [79:0] survivor_next [4];

  // shift in the decision, oldest symbol in the low bits
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      extended[s] = append ? {2'(s), survivor[s][79:2]} : survivor[s];
    end
    for (int next = 0; next < 4; next++) begin
      survivor_next[next] = 80'd0;
      for (int s = 0; s < 4; s++) begin
        survivor_next[next] = survivor_next[next] | (select[next][s] ? extended[s] : 80'd0);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int next = 0; next < 4; next++) begin
      survivor[next] <= survivor_next[next];
    end
  end

endmodule
