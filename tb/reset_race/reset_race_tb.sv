`timescale 1ns/1ps

module reset_race_tb;
  import mlsd_channel_pkg::*;

  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegCoef = 12'h008;
  localparam logic [11:0] RegStep = 12'h00C;
  localparam logic [31:0] CtrlReset = 32'h00000070;
  localparam logic [31:0] CoefReset = 32'h00000000;
  localparam logic [31:0] StepReset = 32'h00100010;
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;
  localparam logic [2:0] Word = 3'd2;

  // bus outputs are sampled this long before a rising fab_clk edge
  localparam real Margin = 0.01;
  localparam int MaxWaits = 200;
  localparam int MaxFailLines = 20;
  localparam real Watchdog = 1.0e6;

  // the falls lie 14 ps off a 50 ps grid from the write's end, and the clock periods are
  // multiples of 50 ps, so that no fall meets a clock edge in the same time step.
  localparam real FallOffset = 0.014;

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
  logic [2:0]    hburst = '0;
  logic [3:0]    hprot = '0;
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
    .hburst     (hburst),
    .hprot      (hprot),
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

  // clocks
  real core_period = 1.25;
  real fab_period = 2.5;
  string clock_name;
  realtime clock_origin;
  bit clocks_held = 1;
  bit core_parked;
  bit fab_parked;

  // each clock parks low before its next rising edge while clocks_held is set, so that a new
  // pair of periods starts with both rising edges at the same instant.
  initial begin
    #1;
    forever begin
      if (clocks_held) begin
        core_parked = 1;
        wait (!clocks_held);
        core_parked = 0;
      end
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    #1;
    forever begin
      if (clocks_held) begin
        fab_parked = 1;
        wait (!clocks_held);
        fab_parked = 0;
      end
      fab_clk = 1'b1;
      #(fab_period / 2);
      fab_clk = 1'b0;
      #(fab_period / 2);
    end
  end

  task automatic set_clocks(real core_ns, real fab_ns);
    clocks_held = 1;
    wait (core_parked && fab_parked);
    core_period = core_ns;
    fab_period = fab_ns;
    clock_name = $sformatf("core_clk %0.3f ns, fab_clk %0.3f ns", core_ns, fab_ns);
    #1;
    clocks_held = 0;
    clock_origin = $realtime;
    #0.2;
  endtask

  // beats, 64 in every 65 core cycles
  mlsd_channel channel;
  int beat_slot;

  always @(negedge core_clk) begin
    eq_valid = beat_slot != 64;
    if (eq_valid)
      eq_data = channel.beat();
    beat_slot = (beat_slot + 1) % 65;
  end

  // bus master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic resp;
    int waits;
    bit done;
    bit error_seen;
    string shape;
    realtime start;
    realtime finish;
  } transfer_t;

  transfer_t bus[$];
  bit bus_stopped;
  bit first_ended;

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] wdata = '0);
    transfer_t t;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.rdata = 'x;
    t.resp = 'x;
    t.waits = 0;
    t.done = 0;
    t.error_seen = 0;
    t.shape = "";
    t.start = -1;
    t.finish = -1;
    return t;
  endfunction

  task automatic drive_address(int index);
    bit [31:0] word;
    word = $urandom;
    hburst = word[2:0];
    hprot = word[6:3];
    if (index < 0) begin
      hsel = word[7];
      htrans = Idle;
      haddr = word[19:8];
      hwrite = word[20];
      hsize = word[23:21];
    end
    else begin
      hsel = 1;
      htrans = Nonseq;
      haddr = bus[index].address;
      hwrite = bus[index].write;
      hsize = Word;
    end
  endtask

  // one sample of a data phase; the ERROR response must be hresp high with hreadyout low,
  // then hresp high with hreadyout high, with hrdata zero in both
  task automatic observe(int index, bit ready, realtime edge_time);
    if ($isunknown({hreadyout, hresp}))
      bus[index].shape = {bus[index].shape, $sformatf(" unknown hreadyout %b hresp %b;", hreadyout, hresp)};
    else if (hresp && !ready) begin
      if (bus[index].error_seen)
        bus[index].shape = {bus[index].shape, " ERROR first cycle repeated;"};
      bus[index].error_seen = 1;
    end
    else if (hresp && ready) begin
      if (!bus[index].error_seen)
        bus[index].shape = {bus[index].shape, " ERROR without its first cycle;"};
    end
    else if (bus[index].error_seen)
      bus[index].shape = {bus[index].shape, " ERROR second cycle missing;"};
    if (hresp === 1'b1 && hrdata !== '0)
      bus[index].shape = {bus[index].shape, $sformatf(" hrdata %h in an ERROR cycle;", hrdata)};
    if (ready) begin
      bus[index].done = 1;
      bus[index].resp = hresp;
      bus[index].rdata = hrdata;
      bus[index].finish = edge_time;
      if (index == 0)
        first_ended = 1;
    end
    else
      bus[index].waits++;
  endtask

  // runs the queued transfers back to back, address phases pipelined with data phases
  task automatic run_bus();
    int address_index;
    int data_index;
    bit ready;
    realtime edge_time;
    address_index = 0;
    data_index = -1;
    @(negedge fab_clk);
    forever begin
      drive_address(address_index < bus.size() ? address_index : -1);
      hwdata = data_index >= 0 && bus[data_index].write ? bus[data_index].wdata : $urandom;
      edge_time = $realtime + fab_period / 2;
      #(fab_period / 2 - Margin);
      ready = hreadyout === 1'b1;
      if (data_index >= 0) begin
        observe(data_index, ready, edge_time);
        if (bus[data_index].waits > MaxWaits)
          break;
      end
      if (ready && address_index < bus.size())
        bus[address_index].start = edge_time;
      @(negedge fab_clk);
      if (ready) begin
        data_index = address_index < bus.size() ? address_index : -1;
        if (address_index < bus.size())
          address_index++;
      end
      if (data_index < 0 && address_index >= bus.size())
        break;
    end
    drive_address(-1);
    bus_stopped = 1;
  endtask

  function automatic string response(transfer_t t);
    if (!t.done)
      return $sformatf("no response after %0d wait states", t.waits);
    if (t.resp === 1'b1)
      return $sformatf("ERROR after %0d wait states", t.waits);
    if (t.resp === 1'b0)
      return $sformatf("OKAY after %0d wait states with %h", t.waits, t.rdata);
    return $sformatf("resp %b after %0d wait states", t.resp, t.waits);
  endfunction

  // results
  int cases;
  int failures;
  int group_cases;
  int group_failures;

  task automatic report_failure(string line);
    failures++;
    group_failures++;
    if (failures <= MaxFailLines)
      $display("FAIL reset_race %s", line);
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      RegCtrl: return "CTRL";
      RegCoef: return "COEF";
      RegStep: return "STEP";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      RegCtrl: return CtrlReset;
      RegCoef: return CoefReset;
      default: return StepReset;
    endcase
  endfunction

  // the word read back after a write of data
  function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
    case (address)
      RegCtrl: return {24'd0, data[7:4] < 4'd7 ? 4'd7 : data[7:4], 3'd0, data[0]};
      RegCoef: return data & 32'h003F3F0F;
      default: return data & 32'h00FF00FF;
    endcase
  endfunction

  // write data whose stored value differs from the reset value; adaptation stays off
  function automatic logic [31:0] random_word(logic [11:0] address);
    logic [31:0] data;
    do begin
      data = $urandom;
      if (address == RegCtrl)
        data[0] = 1'b0;
    end while (stored_value(address, data) == reset_value(address));
    return data;
  endfunction

  // ERROR window bounds, counted to the rising fab_clk edge at which an access starts
  function automatic real end_bound();
    return 18 * core_period + 3 * fab_period;
  endfunction

  function automatic real open_bound();
    return 3 * core_period + 3 * fab_period;
  endfunction

  // one case: a write, a read of the same register waiting behind it, and core_rst_n falling
  // fall_ns after the rising fab_clk edge at which the write ended, low for low_ns. The idle
  // fab_clk cycles before the write move it against the core's refresh of the shadows.
  task automatic race_case(logic [11:0] address, logic [31:0] data, real fall_ns, real low_ns, int idle);
    logic [31:0] written;
    realtime fall;
    realtime rise;
    realtime write_start;
    string problems;
    string line;
    written = stored_value(address, data);
    problems = "";
    fall = -1;
    rise = -1;

    repeat (idle)
      @(negedge fab_clk);
    bus = {transfer(1, address, data), transfer(0, address)};
    first_ended = 0;
    bus_stopped = 0;
    fork
      run_bus();
      begin
        wait (first_ended || bus_stopped);
        if (first_ended && bus[0].resp === 1'b0) begin
          #(bus[0].finish + fall_ns - $realtime);
          core_rst_n = 0;
          fall = $realtime;
          #(low_ns);
          core_rst_n = 1;
          rise = $realtime;
        end
      end
    join
    write_start = bus[0].start;

    // the write ends before the fall. The read may end OKAY with the written value, at the
    // latest one fab_clk cycle after the window can have opened, or after the fall with the
    // two-cycle ERROR.
    if (!bus[0].done || bus[0].resp !== 1'b0 || bus[0].shape != "")
      problems = {problems, $sformatf("; write %s%s", response(bus[0]), bus[0].shape)};
    else if (!bus[1].done)
      problems = {problems, $sformatf("; read %s", response(bus[1]))};
    else if (bus[1].resp === 1'b1) begin
      if (fall < 0 || bus[1].finish < fall)
        problems = {problems, $sformatf("; read %s before the reset fell", response(bus[1]))};
      else if (bus[1].waits < 1 || bus[1].shape != "")
        problems = {problems, $sformatf("; read %s,%s", response(bus[1]), bus[1].shape == "" ? " not the two-cycle ERROR" : bus[1].shape)};
    end
    else if (bus[1].resp !== 1'b0 || bus[1].rdata !== written || bus[1].shape != "")
      problems = {problems, $sformatf("; read %s%s, expected %h or ERROR", response(bus[1]), bus[1].shape, written)};
    else if (fall >= 0 && bus[1].finish > fall + open_bound() + fab_period)
      problems = {problems, $sformatf("; read %s %0.3f ns after the fall, when the ERROR window had opened", response(bus[1]), bus[1].finish - fall)};

    // past the end bound the register reads its reset value
    if (rise < 0) begin
      core_rst_n = 0;
      #(low_ns);
      core_rst_n = 1;
      rise = $realtime;
    end
    wait_after(rise, end_bound());
    bus = {transfer(0, address)};
    run_bus();
    if (!bus[0].done || bus[0].resp !== 1'b0 || bus[0].rdata !== reset_value(address) || bus[0].shape != "")
      problems = {problems, $sformatf("; after the end bound the read %s%s, expected %h", response(bus[0]), bus[0].shape, reset_value(address))};

    cases++;
    group_cases++;
    if (problems != "") begin
      line = $sformatf("%s write %h (reads %h), read waiting behind it, core_rst_n fell %0.3f ns after the write ended (t0 + %0.3f ns, %0.3f ns before a rising fab_clk edge, %0.3f ns before a rising core_clk edge), low %0.3f ns, %s%s",
                       register_name(address), data, written, fall_ns, fall - write_start, edge_gap(fall, fab_period),
                       edge_gap(fall, core_period), low_ns, clock_name, problems);
      report_failure(line);
    end
  endtask

  // time from an instant to the next rising edge of a clock started at clock_origin
  function automatic real edge_gap(realtime at, real period);
    real phase;
    phase = at - clock_origin;
    return period * $ceil(phase / period) - phase;
  endfunction

  task automatic wait_after(realtime from, real span);
    if ($realtime < from + span)
      #(from + span - $realtime);
  endtask

  // falls from the write's end over 32 core_clk cycles, which covers the whole read handshake
  task automatic sweep(string name, logic [11:0] address, real step_ns, real low_ns);
    int steps;
    group_cases = 0;
    group_failures = 0;
    steps = int'($floor(32 * core_period / step_ns));
    for (int k = 0; k < steps; k++)
      race_case(address, case_word(address, k), FallOffset + k * step_ns, low_ns, k % 7);
    close_group(name);
  endtask

  task automatic close_group(string name);
    if (group_failures == 0)
      $display("PASS reset_race %s, %s: %0d cases", name, clock_name, group_cases);
    else
      $display("FAIL reset_race %s, %s: %0d of %0d cases failed", name, clock_name, group_failures, group_cases);
  endtask

  // STEP takes the words of the reported cases in turn
  function automatic logic [31:0] case_word(logic [11:0] address, int k);
    if (address == RegStep)
      return k % 2 == 0 ? 32'hB9057D07 : 32'hB4EBD26F;
    return random_word(address);
  endfunction

  // the reported falls, at write end + 19.614 ns and + 22 ns, after each idle time
  task automatic reported_cases();
    group_cases = 0;
    group_failures = 0;
    for (int idle = 0; idle < 7; idle++) begin
      race_case(RegStep, 32'hB9057D07, 19.614, long_reset(), idle);
      race_case(RegStep, 32'hB4EBD26F, 22.0, long_reset(), idle);
    end
    close_group("STEP, reported falls, long reset");
  endtask

  // low for two core_clk cycles past the latest opening of the ERROR window
  function automatic real long_reset();
    return open_bound() + 2 * core_period;
  endfunction

  // a core reset with new clocks, then the end bound and a read of STEP
  task automatic restart(real core_ns, real fab_ns);
    core_rst_n = 0;
    set_clocks(core_ns, fab_ns);
    if (!fab_rst_n) begin
      repeat (6)
        @(negedge fab_clk);
      fab_rst_n = 1;
    end
    repeat (8)
      @(negedge core_clk);
    core_rst_n = 1;
    wait_after($realtime, end_bound());
    bus = {transfer(0, RegStep)};
    run_bus();
    cases++;
    if (!bus[0].done || bus[0].resp !== 1'b0 || bus[0].rdata !== StepReset) begin
      failures++;
      $display("FAIL reset_race start with %s: STEP read %s, expected %h", clock_name, response(bus[0]), StepReset);
    end
  endtask

  initial begin
    channel = new(32'd7);
    channel.configure(9, 10, 0, 48);

    // functional clocks with their rising edges aligned
    restart(1.25, 2.5);
    reported_cases();
    sweep("STEP, long reset", RegStep, 0.05, long_reset());
    sweep("CTRL, long reset", RegCtrl, 0.15, long_reset());
    sweep("COEF, long reset", RegCoef, 0.15, long_reset());
    sweep("STEP, 0.4 ns reset", RegStep, 0.15, 0.4);
    sweep("STEP, 1-cycle reset", RegStep, 0.15, core_period);
    sweep("STEP, 2-cycle reset", RegStep, 0.15, 2 * core_period);
    sweep("STEP, 3-cycle reset", RegStep, 0.15, 3 * core_period);
    sweep("STEP, 4-cycle reset", RegStep, 0.15, 4 * core_period);
    sweep("STEP, 6-cycle reset", RegStep, 0.15, 6 * core_period);
    sweep("STEP, 8-cycle reset", RegStep, 0.15, 8 * core_period);

    // a slower core clock, whose edges drift against fab_clk
    restart(1.6, 2.5);
    sweep("STEP, long reset", RegStep, 0.1, long_reset());
    sweep("CTRL, long reset", RegCtrl, 0.25, long_reset());
    sweep("STEP, 2-cycle reset", RegStep, 0.25, 2 * core_period);

    if (failures == 0) begin
      $display("PASS reset_race %0d cases", cases);
      $display("BENCH PASS");
    end
    else begin
      $display("FAIL reset_race %0d of %0d cases failed", failures, cases);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(Watchdog);
    $display("FAIL reset_race watchdog at %0.1f ns after %0d cases", $realtime, cases);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
