`timescale 1ns/1ps

module scan_chip_tb;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [34:0] scan_in;
  logic [34:0] scan_out;
  logic        core_done;
  logic        fab_done;
  int          core_passed;
  int          core_failed;
  int          fab_passed;
  int          fab_failed;

  // shift clocks, both at 10 ns and a quarter period apart
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  mlsd dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (fab_clk),
    .fab_rst_n  (1'b1),
    .eq_data    ('0),
    .eq_valid   (1'b0),
    .fec_data   (),
    .fec_valid  (),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hburst     ('0),
    .hprot      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // tile chains and the two core chains
  scan_shift #(.CHAINS(34), .FIRST(0)) u_core_shift (
    .clock    (core_clk),
    .scan_in  (scan_in[33:0]),
    .scan_out (scan_out[33:0]),
    .done     (core_done),
    .passed   (core_passed),
    .failed   (core_failed)
  );

  // fabric chain
  scan_shift #(.CHAINS(1), .FIRST(34)) u_fab_shift (
    .clock    (fab_clk),
    .scan_in  (scan_in[34]),
    .scan_out (scan_out[34]),
    .done     (fab_done),
    .passed   (fab_passed),
    .failed   (fab_failed)
  );

  initial begin
    wait (core_done && fab_done);
    $display("%0d passed, %0d failed", core_passed + fab_passed, core_failed + fab_failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL scan: watchdog");
    $display("%0d passed, %0d failed", core_passed + fab_passed, core_failed + fab_failed + 1);
    $finish;
  end

endmodule
