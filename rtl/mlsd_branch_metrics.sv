module mlsd_branch_metrics (
  input  logic                         clock,
  input  logic signed [6:0]            sample,
  input  logic                         predict_off,
  input  logic                         predict_off_late,
  input  logic [3:0]                   coef_a,
  input  logic signed [5:0]            coef_p1,
  input  logic signed [5:0]            coef_p2,
  input  logic [3:0][1:0]              decision,
  output logic [3:0][3:0][14:0]        candidate
);

  logic signed [9:0]  scaled [4];
  logic signed [5:0]  offset [4];
  logic signed [13:0] bias [4][4];
  logic signed [7:0]  error [4];
  logic signed [7:0]  error_late [4];
  logic signed [13:0] partial [4][4];

  logic signed [6:0]  sample_delay [2];
  logic signed [12:0] product_p1 [4];
  logic signed [12:0] product_p2 [4];
  logic signed [9:0]  residual_base [4][4];
  logic               fraction_high [4][4];
  logic [3:0]         fraction_low [4];

  logic signed [12:0] chosen [4];
  logic [5:0]         fraction_sum [4][4];
  logic signed [9:0]  residual [4][4];
  logic [3:0][3:0][14:0]      packed_metric;

  function automatic logic signed [9:0] level(input int index);
    level = 10'(16 * index - 24);
  endfunction

  function automatic logic [5:0] quarter_square(input logic [3:0] magnitude);
    logic [7:0] square;
    square = {4'd0, magnitude} * {4'd0, magnitude};
    quarter_square = 6'(square >> 2);
  endfunction

  // window constants
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      scaled[u] = signed'({6'd0, coef_a}) * level(u) + 10'sd8;
      offset[u] = 6'(scaled[u] >>> 4);
    end
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 4; u++) begin
        bias[s][u] = (14'sd1 - 14'(s) * coef_p1 - 14'(u) * coef_p2) <<< 4;
      end
    end
  end

  // stage 1, errors against every target
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      error[u] = 8'(sample) + 8'sd24 - 8'(offset[u]);
      error_late[u] = 8'(sample_delay[1]) + 8'sd24 - 8'(offset[u]);
    end
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 4; u++) begin
        partial[s][u] = predict_off ? 14'sd0 : product_p1[u] + bias[s][u];
      end
    end
  end

  always_ff @(posedge clock) begin
    sample_delay[0] <= sample;
    sample_delay[1] <= sample_delay[0];
    for (int u = 0; u < 4; u++) begin
      product_p1[u] <= coef_p1 * error[u];
      product_p2[u] <= coef_p2 * error_late[u];
      // the bias is a multiple of 16, so the low bits are the same for every s
      fraction_low[u] <= partial[0][u][3:0];
    end
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 4; u++) begin
        residual_base[s][u] <= 10'(error[s]) - 10'(partial[s][u] >>> 5);
        fraction_high[s][u] <= partial[s][u][4];
      end
    end
  end

  // stage 2, p2 term picked by the decision before u
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      chosen[u] = predict_off_late ? 13'sd0 : product_p2[decision[u]];
    end
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 4; u++) begin
        fraction_sum[s][u] = {1'b0, fraction_high[s][u], fraction_low[u]} + {1'b0, chosen[u][4:0]};
        residual[s][u] = residual_base[s][u] - 10'(chosen[u] >>> 5) - (fraction_sum[s][u][5] ? 10'sd1 : 10'sd0);
      end
    end
  end

  // saturated quarter squares, r = residual - 16 next. Only next = h and next = h + 1, with h
  // = residual[9:4], can be below 63, so a candidate holds both squares and h + 1 (7 for none):
  // {h + 1, square for next = h, square for next = h + 1}
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 4; u++) begin
        packed_metric[s][u][11:6] = quarter_square(residual[s][u][3:0]);
        packed_metric[s][u][5:0] = (residual[s][u][3:0] == 4'd0) ? 6'd63 : quarter_square(4'd0 - residual[s][u][3:0]);
        if ($signed(residual[s][u][9:4]) >= -6'sd1 && $signed(residual[s][u][9:4]) <= 6'sd3) begin
          packed_metric[s][u][14:12] = 3'(residual[s][u][9:4] + 6'd1);
        end else begin
          packed_metric[s][u][14:12] = 3'd7;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    candidate <= packed_metric;
  end

endmodule
