`timescale 1ns/1ps

// The readout's choice of the best state, seen at the ports of mlsd. The beats come from
// tb/readout/readout_beats.py: for every ordered pair of states (s, t), at least three windows
// end with s best, t best of the other three, and survivors of s and t that differ where t's
// holds a set bit, so that a readout that takes t's survivor as well, or instead, changes the
// window's output. Every output cycle is compared with the reference model. The last line is
// BENCH PASS or BENCH FAIL.
module readout_tb;
  import mlsd_model_pkg::*;

`include "readout_beats.svh"

  localparam real CorePeriod = 1.25;
  localparam real FabPeriod = 2.5;
  localparam real FabOffset = 0.37;
  // bus outputs are sampled this long before a rising fab_clk edge
  localparam real Margin = 0.1;
  localparam int MaxWaits = 400;
  localparam int BeatSpacing = 2;
  localparam int MaxFailLines = 20;
  localparam real Watchdog = 20000.0;
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;
  localparam logic [2:0] Word = 3'd2;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic [279:0]  eq_data = '0;
  logic          eq_valid = 1'b0;
  logic [79:0]   fec_data;
  logic          fec_valid;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = Idle;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = Word;
  logic [31:0]   hwdata = '0;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic [34:0]   scan_out;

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
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (35'd0),
    .scan_out   (scan_out)
  );

  mlsd_model model;
  int failures = 0;
  longint cycle = 0;
  longint check_from = -1;
  logic actual_valid [longint];
  logic [79:0] actual_data [longint];

  task automatic fail(string message);
    failures++;
    if (failures <= MaxFailLines)
      $display("FAIL readout: %s", message);
  endtask

  function automatic int window_at(longint slot_cycle);
    for (int n = 0; n < model.cycle_of.size(); n++)
      if (model.cycle_of[n] + LATENCY == slot_cycle)
        return n;
    return -1;
  endfunction

  // clocks
  initial begin
    #(CorePeriod);
    forever begin
      #(CorePeriod / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(FabPeriod / 2 + FabOffset);
    forever begin
      fab_clk = 1'b1;
      #(FabPeriod / 2);
      fab_clk = 1'b0;
      #(FabPeriod / 2);
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  // outputs are sampled at the falling edge, from the first cycle after the core reset
  always @(negedge core_clk)
    if (check_from >= 0 && cycle >= check_from) begin
      actual_valid[cycle] = fec_valid;
      actual_data[cycle] = fec_data;
    end

  // one single transfer: the address phase at a falling fab_clk edge, each phase ends at the
  // rising edge where hreadyout is high
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp);
    int waits;
    waits = 0;
    @(negedge fab_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = Nonseq;
    hwrite = write;
    hsize = Word;
    #(FabPeriod / 2 - Margin);
    while (hreadyout !== 1'b1 && waits < MaxWaits) begin
      @(negedge fab_clk);
      #(FabPeriod / 2 - Margin);
      waits++;
    end
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = Idle;
    hwrite = 1'b0;
    hwdata = wdata;
    #(FabPeriod / 2 - Margin);
    while (hreadyout !== 1'b1 && waits < MaxWaits) begin
      @(negedge fab_clk);
      #(FabPeriod / 2 - Margin);
      waits++;
    end
    if (waits >= MaxWaits)
      fail($sformatf("transfer to 0x%03h still waiting after %0d wait states", address, waits));
    rdata = hrdata;
    resp = hresp;
  endtask

  function automatic logic [279:0] beat(int n);
    logic [279:0] data;
    data = '0;
    for (int i = 0; i < ReadoutHead; i++)
      data[7 * i +: 7] = 7'(ReadoutHeads[n][i]);
    return data;
  endfunction

  task automatic run();
    logic [31:0] value;
    logic [31:0] applied;
    logic resp;
    longint last;
    longint limit;
    int windows;
    slot_t expected;

    // both resets, released apart
    repeat (8) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    check_from = cycle + 1;
    repeat (40) @(posedge core_clk);

    // the coefficients of the stream, handed to the model at the beat that APPLIED gives
    value = '0;
    value[3:0] = 4'(ReadoutCoefA);
    value[13:8] = 6'(ReadoutCoefP1);
    value[21:16] = 6'(ReadoutCoefP2);
    transfer(1'b1, 12'(REG_COEF), value, applied, resp);
    if (resp !== 1'b0)
      fail($sformatf("COEF write gave resp %b", resp));
    transfer(1'b0, 12'(REG_APPLIED), '0, applied, resp);
    if (resp !== 1'b0 || applied !== 32'd0)
      fail($sformatf("APPLIED read gave %h resp %b before any beat, expected 0 OKAY", applied, resp));
    model.push_write(REG_COEF, value, 0);
    transfer(1'b0, 12'(REG_COEF), '0, applied, resp);
    if (resp !== 1'b0 || applied !== value)
      fail($sformatf("COEF read gave %h resp %b, expected %h OKAY", applied, resp, value));

    // the stream, one beat every BeatSpacing cycles so that every window has its tail
    for (int n = 0; n < ReadoutBeats; n++) begin
      @(negedge core_clk);
      eq_valid = 1'b1;
      eq_data = beat(n);
      model.push_beat(cycle + 1, eq_data);
      last = cycle + 1;
      repeat (BeatSpacing - 1) begin
        @(negedge core_clk);
        eq_valid = 1'b0;
        eq_data = '0;
      end
    end
    @(negedge core_clk);
    eq_valid = 1'b0;
    eq_data = '0;

    // past the last window's tail limit and latency
    repeat (TAIL_LIMIT + LATENCY + 20) @(negedge core_clk);
    model.update(cycle, cycle);
    limit = model.resolved_through();
    if (limit < last + LATENCY)
      fail($sformatf("the model resolved the output through cycle %0d, short of the last window at %0d", limit, last + LATENCY));
    // the sample of this cycle's falling edge may not be taken yet
    if (limit > cycle - 1)
      limit = cycle - 1;

    // every cycle from the reset on, windows and idle cycles alike
    windows = 0;
    for (longint k = check_from; k <= limit; k++) begin
      expected = model.slot(k);
      if (!actual_valid.exists(k)) begin
        fail($sformatf("no output sample for cycle %0d", k));
        continue;
      end
      if (actual_valid[k] !== expected.valid || actual_data[k] !== expected.data)
        fail($sformatf("output cycle %0d (window %0d): fec_valid %b expected %b, fec_data %h expected %h",
                       k, window_at(k), actual_valid[k], expected.valid, actual_data[k], expected.data));
      if (expected.valid === 1'b1)
        windows++;
    end
    if (windows != ReadoutBeats)
      fail($sformatf("%0d windows expected at the output, %0d beats sent", windows, ReadoutBeats));
    $display("readout: %0d windows of %0d beats compared at the ports, %0d planned (best, second) pair windows, %0d failures",
             windows, ReadoutBeats, ReadoutPairs, failures);
  endtask

  initial begin
    model = new();
    fork
      begin
        #(Watchdog);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run();
    if (failures > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
