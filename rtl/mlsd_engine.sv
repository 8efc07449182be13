module mlsd_engine (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic [279:0]         sample_bus,
  input  logic                 warm,
  input  logic                 load,
  input  logic                 tail,
  input  logic [3:0]           coef_a,
  input  logic signed [5:0]    coef_p1,
  input  logic signed [5:0]    coef_p2,
  output logic                 busy,
  output logic [79:0]          dec_data,
  output logic                 dec_valid
);

  logic [5:0]                  step;
  logic [5:0]                  step_late;
  logic                        run_read;
  logic                        run_metric;
  logic                        run_acs;
  logic                        readout;
  logic                        predict_off_late;
  logic                        clear;
  logic [5:0]                  step_acs;
  logic                        last;

  logic [3:0]                  window_a;
  logic signed [5:0]           window_p1;
  logic signed [5:0]           window_p2;

  logic signed [6:0]           sample;
  logic [3:0][3:0][14:0]       candidate;
  logic [3:0][1:0]             decision;
  logic [3:0][7:0]             metric;
  logic [3:0][3:0]             select;
  logic [3:0][79:0]            survivor;

  // step control, one flag per pipeline stage
  always_ff @(posedge clock) begin
    if (reset) begin
      step <= 6'd0;
      run_read <= 1'b0;
      run_metric <= 1'b0;
      run_acs <= 1'b0;
      readout <= 1'b0;
    end else begin
      if (load) begin
        step <= 6'd0;
        run_read <= 1'b1;
      end else if (run_read) begin
        step <= step + 6'd1;
        run_read <= (step != 6'd63);
      end
      run_metric <= run_read;
      run_acs <= run_metric;
      readout <= run_acs && last;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      step_late <= 6'd0;
      step_acs <= 6'd0;
      predict_off_late <= 1'b1;
      clear <= 1'b0;
      last <= 1'b0;
    end else begin
      step_late <= step;
      step_acs <= step_late;
      predict_off_late <= (step < 6'd2);
      clear <= run_read && (step == 6'd0);
      last <= (step_late == 6'd63);
    end
  end

  assign busy = run_read || run_metric || run_acs || readout;

  // coefficients held for the window
  always_ff @(posedge clock) begin
    if (load) begin
      window_a <= coef_a;
      window_p1 <= coef_p1;
      window_p2 <= coef_p2;
    end
  end

  mlsd_sample_store u_sample_store (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .sample_bus  (sample_bus),
    .warm        (warm),
    .load        (load),
    .tail        (tail),
    .address     (step),
    .sample      (sample)
  );

  mlsd_branch_metrics u_branch_metrics (
    .clock            (clock),
    .sample           (sample),
    .predict_off      (step < 6'd2),
    .predict_off_late (predict_off_late),
    .coef_a           (window_a),
    .coef_p1          (window_p1),
    .coef_p2          (window_p2),
    .decision         (decision),
    .candidate        (candidate)
  );

  mlsd_acs u_acs (
    .clock     (clock),
    .clear     (clear),
    .candidate (candidate),
    .decision  (decision),
    .metric    (metric),
    .select    (select)
  );

  mlsd_survivors u_survivors (
    .clock       (clock),
    .test_enable (test_enable),
    .running     (run_acs),
    .step        (step_acs),
    .select      (select),
    .survivor    (survivor)
  );

  mlsd_readout u_readout (
    .enable    (readout),
    .metric    (metric),
    .survivor  (survivor),
    .decisions (dec_data),
    .valid     (dec_valid)
  );

endmodule
