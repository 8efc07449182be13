`timescale 1ns/1ps

module scan_tile_tb;

  logic       clock = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       done;
  int         passed;
  int         failed;

  always #5 clock = ~clock;

  mlsd_tile dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .smp_data  ('0),
    .smp_warm  ('0),
    .smp_load  ('0),
    .smp_tail  ('0),
    .coef_a    ('0),
    .coef_p1   ('0),
    .coef_p2   ('0),
    .dec_data  (),
    .dec_valid (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift #(.CHAINS(2), .FIRST(0)) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed),
    .failed   (failed)
  );

  initial begin
    wait (done);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL scan: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
