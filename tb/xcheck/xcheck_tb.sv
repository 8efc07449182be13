`timescale 1ns/1ps

module xcheck_tb;

  localparam int Beats = 24;
  localparam logic [31:0] Identifier = 32'h4d4c_5344;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b0;
  logic [279:0] eq_data = '0;
  logic         eq_valid = 1'b0;
  logic [79:0]  fec_data;
  logic         fec_valid;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [34:0]  scan_out;

  bit           checking = 0;
  int           core_edges = 0;
  int           fec_valid_bad = 0;
  int           fec_data_bad = 0;
  int           fec_data_nonzero = 0;
  int           hreadyout_bad = 0;
  int           hresp_bad = 0;
  realtime      fec_valid_first = 0;
  realtime      fec_data_first = 0;
  realtime      fec_data_nonzero_first = 0;
  realtime      hreadyout_first = 0;
  realtime      hresp_first = 0;
  int           windows = 0;
  int           ahb_timeouts = 0;
  logic         reset_read_response;
  logic         identifier_response;
  logic [31:0]  identifier_read;
  int           passed = 0;
  int           failed = 0;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // one slave on the bus
  assign hready = hreadyout;

  mlsd dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // core edges from the fall of core_rst_n. The internal reset is asserted at the second,
  // so the check starts after the seventh.
  always @(posedge core_clk) begin
    if (core_edges > 0 || core_rst_n === 1'b0) begin
      core_edges++;
    end
    if (core_edges == 7) begin
      checking = 1;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(fec_valid)) begin
        fec_valid_first = fec_valid_bad == 0 ? $realtime : fec_valid_first;
        fec_valid_bad++;
      end
      if ($isunknown(fec_data)) begin
        fec_data_first = fec_data_bad == 0 ? $realtime : fec_data_first;
        fec_data_bad++;
      end else if (fec_valid === 1'b0 && fec_data !== '0) begin
        fec_data_nonzero_first = fec_data_nonzero == 0 ? $realtime : fec_data_nonzero_first;
        fec_data_nonzero++;
      end
      if (fec_valid === 1'b1) begin
        windows++;
      end
    end
  end

  always @(negedge fab_clk or negedge core_clk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) begin
        hreadyout_first = hreadyout_bad == 0 ? $realtime : hreadyout_first;
        hreadyout_bad++;
      end
      if ($isunknown(hresp)) begin
        hresp_first = hresp_bad == 0 ? $realtime : hresp_first;
        hresp_bad++;
      end
    end
  end

  // single AHB-Lite transfer, driven at the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    do begin
      @(posedge fab_clk);
    end while (hreadyout !== 1'b1);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    waits = 0;
    @(posedge fab_clk);
    while (hreadyout !== 1'b1 && waits < 400) begin
      waits++;
      @(posedge fab_clk);
    end
    if (waits >= 400) begin
      ahb_timeouts++;
    end
    read_data = hrdata;
    response = hresp;
  endtask

  task automatic report(input string name, input int bad, input realtime first, input string what);
    if (bad == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %s in %0d samples, first at %0.3f ns", name, what, bad, first);
      failed++;
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic        response;

    // core reset falls inside a cycle, fabric reset held for six cycles
    #2.0;
    core_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;

    // a core register read during the core reset
    transfer(0, 12'h014, '0, read_data, reset_read_response);

    // release in the middle of a cycle, then idle
    @(negedge core_clk);
    while (core_edges < 48) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    repeat (64) @(negedge core_clk);

    // register traffic beside a run of beats
    fork
      begin
        transfer(0, 12'h000, '0, identifier_read, identifier_response);
        transfer(1, 12'h004, 32'h0000_0070, read_data, response);
        transfer(0, 12'h004, '0, read_data, response);
        transfer(0, 12'h014, '0, read_data, response);
      end
      begin
        repeat (Beats) begin
          @(negedge core_clk);
          eq_valid = 1'b1;
          for (int i = 0; i < 280; i += 32) begin
            eq_data[i +: 32] = $urandom;
          end
        end
        @(negedge core_clk);
        eq_valid = 1'b0;
        eq_data = '0;
      end
    join
    repeat (120) @(negedge core_clk);

    report("fec_valid defined", fec_valid_bad, fec_valid_first, "X or Z");
    report("fec_data defined", fec_data_bad, fec_data_first, "X or Z");
    report("fec_data zero while fec_valid is low", fec_data_nonzero, fec_data_nonzero_first, "nonzero");
    report("hreadyout defined", hreadyout_bad, hreadyout_first, "X or Z");
    report("hresp defined", hresp_bad, hresp_first, "X or Z");
    if (windows == Beats) begin
      $display("PASS windows out: %0d", windows);
      passed++;
    end else begin
      $display("FAIL windows out: %0d of %0d beats", windows, Beats);
      failed++;
    end
    if (ahb_timeouts == 0 && reset_read_response === 1'b1 && identifier_response === 1'b0 && identifier_read === Identifier) begin
      $display("PASS register traffic");
      passed++;
    end else begin
      $display("FAIL register traffic: %0d timeouts, read in reset %b, ID %h with %b",
               ahb_timeouts, reset_read_response, identifier_read, identifier_response);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL xcheck: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
