module mlsd_acs (
  input  logic                         clock,
  input  logic                         clear,
  input  logic [3:0][3:0][14:0]        candidate,
  output logic [3:0][1:0]              decision,
  output logic [3:0][7:0]              metric,
  output logic [3:0][3:0]              select
);

  logic [14:0] chosen [4];
  logic [7:0] branch [4][4];
  logic [7:0] total [4][4];
  logic [7:0] difference [4][4][4];
  logic       beats [4][4][4];
  logic [7:0] metric_next [4];
  logic [1:0] decision_next [4];

  // candidate select by the last decision of each predecessor, then its metric into each next
  // state: {h + 1, square for next = h, square for next = h + 1}, 63 elsewhere
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      chosen[s] = candidate[s][decision[s]];
    end
    for (int next = 0; next < 4; next++) begin
      for (int s = 0; s < 4; s++) begin
        if (chosen[s][14:12] == 3'(next + 1)) begin
          branch[next][s] = {2'd0, chosen[s][11:6]};
        end else if (chosen[s][14:12] == 3'(next)) begin
          branch[next][s] = {2'd0, chosen[s][5:0]};
        end else begin
          branch[next][s] = 8'd63;
        end
        total[next][s] = metric[s] + branch[next][s];
      end
    end
  end

  // pairwise modulo compares, b beats a when its total is strictly lower
  always_comb begin
    for (int next = 0; next < 4; next++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          difference[next][a][b] = metric[b] + branch[next][b] - metric[a] - branch[next][a];
          beats[next][a][b] = difference[next][a][b][7];
        end
      end
    end
  end

  // ties to the lowest predecessor
  always_comb begin
    for (int next = 0; next < 4; next++) begin
      select[next][0] = !beats[next][0][1] && !beats[next][0][2] && !beats[next][0][3];
      select[next][1] = beats[next][0][1] && !beats[next][1][2] && !beats[next][1][3];
      select[next][2] = beats[next][0][2] && beats[next][1][2] && !beats[next][2][3];
      select[next][3] = beats[next][0][3] && beats[next][1][3] && beats[next][2][3];
      metric_next[next] = 8'd0;
      for (int s = 0; s < 4; s++) begin
        metric_next[next] = metric_next[next] | (select[next][s] ? total[next][s] : 8'd0);
      end
      decision_next[next] = {select[next][2] || select[next][3], select[next][1] || select[next][3]};
    end
  end

  // path metrics start equal at zero
  always_ff @(posedge clock) begin
    for (int next = 0; next < 4; next++) begin
      if (clear) begin
        metric[next] <= 8'd0;
        decision[next] <= 2'd0;
      end else begin
        metric[next] <= metric_next[next];
        decision[next] <= decision_next[next];
      end
    end
  end

endmodule
