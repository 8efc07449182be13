module mlsd_adaptation (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         window_start,
  input  logic [14:0]  beat_count,
  input  logic         adapt_enable,
  input  logic [3:0]   adapt_shift,
  input  logic [7:0]   step_a,
  input  logic [7:0]   step_p,
  input  logic         coefficient_write,
  input  logic [3:0]   write_a,
  input  logic [5:0]   write_p1,
  input  logic [5:0]   write_p2,
  input  logic [272:0] samples,
  input  logic [79:0]  window_data,
  input  logic         window_valid,
  output logic [3:0]   coef_a,
  output logic [5:0]   coef_p1,
  output logic [5:0]   coef_p2
);

  logic [15:0]        accumulator_a;
  logic signed [15:0] accumulator_p1;
  logic signed [15:0] accumulator_p2;
  logic [15:0]        working_a;
  logic signed [15:0] working_p1;
  logic signed [15:0] working_p2;
  logic [7:0]         window_step_a;
  logic [7:0]         window_step_p;
  logic [3:0]         window_a;
  logic signed [5:0]  window_p1;
  logic signed [5:0]  window_p2;

  logic [14:0] shift_mask;
  logic        select;
  logic        pending;
  logic        commit;
  logic        active;
  logic [6:0]  phase;
  logic        capture_samples;
  logic        capture_decisions;
  logic        run_step;
  logic        run_update;

  logic         sample_clock;
  logic         decision_clock;
  logic [272:0] sample_buffer;
  logic [79:0]  decision_buffer;

  logic signed [5:0]  target [4];
  logic signed [9:0]  scaled_level [4];
  logic signed [6:0]  sample;
  logic signed [6:0]  level;
  logic signed [7:0]  error_new;
  logic signed [7:0]  error_0;
  logic signed [7:0]  error_1;
  logic signed [7:0]  error_2;
  logic               level_positive_0;
  logic               stage_1_update;

  logic signed [13:0] product_1;
  logic signed [13:0] product_2;
  logic signed [7:0]  error_stage;
  logic [1:0]         sign_e1;
  logic [1:0]         sign_e2;
  logic               level_positive_1;
  logic               stage_2_update;

  logic signed [14:0] prediction_sum;
  logic signed [9:0]  prediction;
  logic signed [10:0] residual;
  logic [1:0]         sign_error;
  logic [1:0]         sign_residual;
  logic [1:0]         direction_a;
  logic [1:0]         direction_p1;
  logic [1:0]         direction_p2;
  logic               stage_3_update;

  logic signed [17:0] sum_a;
  logic signed [17:0] sum_p1;
  logic signed [17:0] sum_p2;
  logic [15:0]        next_a;
  logic signed [15:0] next_p1;
  logic signed [15:0] next_p2;

  // window selection
  always_comb begin
    shift_mask[6:0] = 7'h7f;
    for (int i = 7; i < 15; i++) begin
      shift_mask[i] = adapt_shift > 4'(i);
    end
  end

  assign select = window_start & adapt_enable & ~|(beat_count & shift_mask);

  // results take effect from beat n + 128, and beat n is a multiple of 128
  assign commit = pending & beat_valid & (&beat_count[6:0]);

  // coefficients in effect
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      accumulator_a <= 16'd0;
      accumulator_p1 <= 16'sd0;
      accumulator_p2 <= 16'sd0;
      pending <= 1'b0;
    end else begin
      if (coefficient_write) begin
        accumulator_a <= {write_a, 12'd0};
        accumulator_p1 <= {write_p1, 10'd0};
        accumulator_p2 <= {write_p2, 10'd0};
      end else if (commit) begin
        accumulator_a <= working_a;
        accumulator_p1 <= working_p1;
        accumulator_p2 <= working_p2;
      end
      if (coefficient_write) begin
        pending <= 1'b0;
      end else if (select) begin
        pending <= 1'b1;
      end else if (commit) begin
        pending <= 1'b0;
      end
    end
  end

  assign coef_a = accumulator_a[15:12];
  assign coef_p1 = accumulator_p1[15:10];
  assign coef_p2 = accumulator_p2[15:10];

  // run sequence, phase counts cycles after beat n
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      active <= 1'b0;
      phase <= 7'd0;
    end else if (select) begin
      active <= 1'b1;
      phase <= 7'd1;
    end else if (active) begin
      phase <= phase + 7'd1;
      if (phase == 7'd115) begin
        active <= 1'b0;
      end
    end
  end

  assign capture_samples = active & (phase == 7'd2);
  assign capture_decisions = active & (phase == 7'd73);
  assign run_step = active & (phase >= 7'd74) & (phase <= 7'd112);
  assign run_update = phase >= 7'd76;

  // capture buffers, shifted one symbol per run step
  mlsd_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (capture_samples | run_step),
    .test_enable (scan_en),
    .gated_clock (sample_clock)
  );

  mlsd_clock_gate u_decision_gate (
    .clock       (clock),
    .enable      (capture_decisions | run_step),
    .test_enable (scan_en),
    .gated_clock (decision_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (capture_samples) begin
      sample_buffer <= samples;
    end else begin
      sample_buffer <= {7'd0, sample_buffer[272:7]};
    end
  end

  always_ff @(posedge decision_clock) begin
    if (capture_decisions) begin
      decision_buffer <= window_data;
    end else begin
      decision_buffer <= {2'd0, decision_buffer[79:2]};
    end
  end

  // window coefficients and steps, latched at beat n
  always_ff @(posedge clock) begin
    if (select) begin
      window_a <= accumulator_a[15:12];
      window_p1 <= accumulator_p1[15:10];
      window_p2 <= accumulator_p2[15:10];
      window_step_a <= step_a;
      window_step_p <= step_p;
    end
  end

  // rounded a times L(s) for each state s
  always_comb begin
    scaled_level[0] = -10'sd24 * $signed({6'd0, window_a});
    scaled_level[1] = -10'sd8 * $signed({6'd0, window_a});
    scaled_level[2] = 10'sd8 * $signed({6'd0, window_a});
    scaled_level[3] = 10'sd24 * $signed({6'd0, window_a});
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 4; s++) begin
      target[s] <= 6'((scaled_level[s] + 10'sd8) >>> 4);
    end
  end

  // error of symbol j, with y_j at the head and P_(j-1), P_j in slots 0 and 1
  assign sample = $signed(sample_buffer[6:0]);
  assign level = $signed({1'b0, decision_buffer[3:2], 4'd0}) - 7'sd24;
  assign error_new = 8'(sample - level - target[decision_buffer[1:0]]);

  always_ff @(posedge clock) begin
    if (run_step) begin
      error_0 <= error_new;
      error_1 <= error_0;
      error_2 <= error_1;
      level_positive_0 <= decision_buffer[1];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_1_update <= 1'b0;
      stage_2_update <= 1'b0;
      stage_3_update <= 1'b0;
    end else begin
      stage_1_update <= run_step & run_update;
      stage_2_update <= stage_1_update;
      stage_3_update <= stage_2_update;
    end
  end

  // noise prediction products
  always_ff @(posedge clock) begin
    product_1 <= window_p1 * error_1;
    product_2 <= window_p2 * error_2;
    error_stage <= error_0;
    sign_e1 <= {error_1 < 0, error_1 > 0};
    sign_e2 <= {error_2 < 0, error_2 > 0};
    level_positive_1 <= level_positive_0;
  end

  // update directions, each as {down, up}
  assign prediction_sum = 15'(product_1) + 15'(product_2) + 15'sd16;
  assign prediction = 10'(prediction_sum >>> 5);
  assign residual = 11'(error_stage) - 11'(prediction);
  assign sign_error = {error_stage < 0, error_stage > 0};
  assign sign_residual = {residual < 0, residual > 0};

  always_ff @(posedge clock) begin
    direction_a <= level_positive_1 ? sign_error : {sign_error[0], sign_error[1]};
    direction_p1 <= (sign_residual == sign_e1) ? {1'b0, |sign_e1} : {|sign_residual & |sign_e1, 1'b0};
    direction_p2 <= (sign_residual == sign_e2) ? {1'b0, |sign_e2} : {|sign_residual & |sign_e2, 1'b0};
  end

  // saturating accumulator steps
  always_comb begin
    sum_a = $signed({2'd0, working_a});
    sum_p1 = 18'(working_p1);
    sum_p2 = 18'(working_p2);
    if (direction_a[0]) begin
      sum_a = sum_a + $signed({10'd0, window_step_a});
    end else if (direction_a[1]) begin
      sum_a = sum_a - $signed({10'd0, window_step_a});
    end
    if (direction_p1[0]) begin
      sum_p1 = sum_p1 + $signed({10'd0, window_step_p});
    end else if (direction_p1[1]) begin
      sum_p1 = sum_p1 - $signed({10'd0, window_step_p});
    end
    if (direction_p2[0]) begin
      sum_p2 = sum_p2 + $signed({10'd0, window_step_p});
    end else if (direction_p2[1]) begin
      sum_p2 = sum_p2 - $signed({10'd0, window_step_p});
    end
  end

  always_comb begin
    if (sum_a < 0) begin
      next_a = 16'd0;
    end else if (sum_a > 18'sd65535) begin
      next_a = 16'hffff;
    end else begin
      next_a = sum_a[15:0];
    end
    if (sum_p1 < -18'sd32768) begin
      next_p1 = -16'sd32768;
    end else if (sum_p1 > 18'sd32767) begin
      next_p1 = 16'sd32767;
    end else begin
      next_p1 = sum_p1[15:0];
    end
    if (sum_p2 < -18'sd32768) begin
      next_p2 = -16'sd32768;
    end else if (sum_p2 > 18'sd32767) begin
      next_p2 = 16'sd32767;
    end else begin
      next_p2 = sum_p2[15:0];
    end
  end

  // working copies, taken at beat n
  always_ff @(posedge clock) begin
    if (select) begin
      working_a <= accumulator_a;
      working_p1 <= accumulator_p1;
      working_p2 <= accumulator_p2;
    end else if (stage_3_update) begin
      working_a <= next_a;
      working_p1 <= next_p1;
      working_p2 <= next_p2;
    end
  end

  // the window of beat n leaves the tree in cycle 73 of beat n
  assert property (@(posedge clock) disable iff (!reset_n) capture_decisions |-> window_valid);

endmodule
