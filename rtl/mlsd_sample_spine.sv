module mlsd_sample_spine (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [279:0] eq_data,
  input  logic         eq_valid,
  output logic         beat_valid,
  input  logic [63:0]  warm,
  input  logic [63:0]  load,
  input  logic [63:0]  tail,
  input  logic [3:0]   coef_a,
  input  logic [5:0]   coef_p1,
  input  logic [5:0]   coef_p2,
  output logic [279:0] west_data,
  output logic [279:0] east_data,
  output logic [63:0]  spine_warm,
  output logic [63:0]  spine_load,
  output logic [63:0]  spine_tail,
  output logic [3:0]   west_coef_a,
  output logic [5:0]   west_coef_p1,
  output logic [5:0]   west_coef_p2,
  output logic [3:0]   east_coef_a,
  output logic [5:0]   east_coef_p1,
  output logic [5:0]   east_coef_p2,
  output logic         west_reset_n,
  output logic         east_reset_n
);

  logic [279:0] beat_data;
  logic [279:0] launch_data;
  logic [63:0]  launch_warm;
  logic [63:0]  launch_load;
  logic [63:0]  launch_tail;
  logic [3:0]   launch_coef_a;
  logic [5:0]   launch_coef_p1;
  logic [5:0]   launch_coef_p2;
  logic         launch_reset_n;

  // sample input register
  always_ff @(posedge clock) begin
    beat_data <= eq_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= eq_valid;
    end
  end

  // launch register at the west end, where the reset joins the strobes
  always_ff @(posedge clock) begin
    launch_data <= beat_data;
    launch_warm <= warm;
    launch_load <= load;
    launch_tail <= tail;
    launch_coef_a <= coef_a;
    launch_coef_p1 <= coef_p1;
    launch_coef_p2 <= coef_p2;
    launch_reset_n <= reset_n;
  end

  // spine rank, one copy for each half
  always_ff @(posedge clock) begin
    west_data <= launch_data;
    east_data <= launch_data;
    spine_warm <= launch_warm;
    spine_load <= launch_load;
    spine_tail <= launch_tail;
    west_coef_a <= launch_coef_a;
    west_coef_p1 <= launch_coef_p1;
    west_coef_p2 <= launch_coef_p2;
    east_coef_a <= launch_coef_a;
    east_coef_p1 <= launch_coef_p1;
    east_coef_p2 <= launch_coef_p2;
    west_reset_n <= launch_reset_n;
    east_reset_n <= launch_reset_n;
  end

endmodule
