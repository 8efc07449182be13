module mlsd_readout (
  input  logic                  enable,
  input  logic [3:0][7:0]       metric,
  input  logic [3:0][79:0]      survivor,
  output logic [79:0]           decisions,
  output logic                  valid
);

  logic [7:0] difference [4][4];
  logic       beats [4][4];
  logic [3:0] best;

  // lowest state among the smallest metrics
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        difference[a][b] = metric[b] - metric[a];
        beats[a][b] = difference[a][b][7];
      end
    end
    best[0] = !beats[0][1] && !beats[0][2] && !beats[0][3];
    best[1] = beats[0][1] && !beats[1][2] && !beats[1][3];
    best[2] = beats[0][2] && beats[1][2] && !beats[2][3];
    best[3] = beats[0][3] && beats[1][3] && beats[2][3];
    decisions = 80'd0;
    for (int s = 0; s < 4; s++) begin
      decisions = decisions | ((enable && best[s]) ? survivor[s] : 80'd0);
    end
    valid = enable;
  end

endmodule
