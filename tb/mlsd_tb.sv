`timescale 1ns/1ps

module mlsd_tb;
  import mlsd_model_pkg::*;
  import mlsd_channel_pkg::*;

  typedef enum int {
    TRAFFIC_OFF,
    TRAFFIC_FULL,
    TRAFFIC_NOMINAL,
    TRAFFIC_GAPS,
    TRAFFIC_EVERY,
    TRAFFIC_SCRIPT
  } traffic_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic resp;
    int waits;
    bit done;
    realtime start;
  } transfer_t;

  // a core reset pulse, its fall counted in core_clk edges from a reference
  // edge, or in falling fab_clk edges when the fabric reset goes with it. A
  // negative width releases the core with the fabric.
  typedef struct {
    int edges;
    real delay_ns;
    real width_ns;
    bit fabric;
  } pulse_t;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'd2;

  logic core_clk;
  logic core_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic [279:0] eq_data;
  logic eq_valid;
  logic [79:0] fec_data;
  logic fec_valid;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  // another slave's wait states pull hready low
  logic other_wait;
  assign hready = other_wait ? 1'b0 : hreadyout;

  mlsd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .fec_data(fec_data),
    .fec_valid(fec_valid),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real fab_period_ns;
  real fab_offset_ns;
  real watchdog_ns;

  mlsd_model model;
  mlsd_channel channel;
  mlsd_channel junk;

  // output checking
  longint cycle;
  longint check_from;
  longint compared_through;
  longint accept_cycle;
  logic actual_valid[longint];
  logic [79:0] actual_data[longint];
  slot_t override_slot[longint];
  bit override_loose[longint];
  int failures;
  longint beat_cycles[$];
  longint output_cycles[$];
  logic [79:0] sent_words[longint];

  // traffic
  traffic_t traffic;
  traffic_t traffic_after;
  longint traffic_cycle;
  bit script_beat[$];
  beat_kind_t script_kind[$];
  int run_left;
  int gap_left;
  longint recent_beats[$];

  // write handed to the model once APPLIED is read
  int clear_lead;
  int fabric_parity;
  bit write_pending;
  // the saturation run's deposit into the counters comes from a wrapper around the bench
  bit deposit_wanted;
  bit deposited;
  longint write_issue_cycle;
  longint write_issue_beats;
  logic [31:0] last_applied;

  // bus master and monitor
  realtime core_rise_time;
  transfer_t bus[$];
  int max_waits;
  bit monitor_data;
  bit monitor_read;
  bit monitor_error;

  // reset_pulses run
  localparam logic [31:0] PULSE_CTRL = 32'h000000A0;
  int case_count;
  int case_failures;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
    if (failures >= 10) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endtask

  // clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    #(period_ns);
    forever begin
      #(period_ns / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_period_ns = 2.5;
    fab_offset_ns = 0.37;
    if ($test$plusargs("test=registers"))
      fab_period_ns = 2.51;
    fab_clk = 0;
    #(fab_period_ns / 2 + fab_offset_ns);
    forever begin
      fab_clk = 1;
      #(fab_period_ns / 2);
      fab_clk = 0;
      #(fab_period_ns / 2);
    end
  end

  always @(posedge core_clk)
    cycle = cycle + 1;

  // core side: outputs, model, next beat
  always @(negedge core_clk)
    core_tick();

  task automatic core_tick();
    logic [279:0] data;
    beat_kind_t kind;
    longint limit;
    if (cycle >= check_from) begin
      actual_valid[cycle] = fec_valid;
      actual_data[cycle] = fec_data;
      if (fec_valid === 1'b1)
        output_cycles.push_back(cycle);
    end
    model.update(cycle, write_pending ? write_issue_cycle - 1 : cycle);
    limit = model.resolved_through();
    if (cycle >= check_from)
      compare_through(limit < cycle ? limit : cycle);
    if (next_traffic(kind)) begin
      data = channel.beat(kind);
      eq_valid = 1;
      eq_data = data;
      if (cycle + 1 >= accept_cycle) begin
        sent_words[model.beat_count()] = channel.sent_word;
        model.push_beat(cycle + 1, data);
        beat_cycles.push_back(cycle + 1);
      end
    end
    else begin
      eq_valid = 0;
      eq_data = junk.junk();
    end
  endtask

  function automatic longint beat_at(longint slot_cycle);
    for (int n = model.cycle_of.size() - 1; n >= 0; n--)
      if (model.cycle_of[n] == slot_cycle - LATENCY)
        return n;
    return -1;
  endfunction

  task automatic compare_cycle(longint k);
    slot_t expected;
    logic valid;
    logic [79:0] data;
    bit ok;
    if (!actual_valid.exists(k)) begin
      fail($sformatf("no output sample for cycle %0d", k));
      return;
    end
    valid = actual_valid[k];
    data = actual_data[k];
    if (override_slot.exists(k)) begin
      expected = override_slot[k];
      ok = valid === expected.valid && data === expected.data;
      if (override_loose[k] && valid === 1'b0 && data === '0)
        ok = 1;
    end
    else begin
      expected = model.slot(k);
      ok = valid === expected.valid && data === expected.data;
    end
    if (!ok)
      fail($sformatf("output cycle %0d (beat %0d): fec_valid %b expected %b, fec_data %h expected %h", k, beat_at(k), valid, expected.valid, data, expected.data));
    actual_valid.delete(k);
    actual_data.delete(k);
  endtask

  task automatic compare_through(longint limit);
    while (compared_through < limit) begin
      compared_through++;
      compare_cycle(compared_through);
    end
  endtask

  // traffic patterns
  function automatic int recent_count(longint c);
    while (recent_beats.size() > 0 && recent_beats[0] < c - 64)
      void'(recent_beats.pop_front());
    return recent_beats.size();
  endfunction

  function automatic bit gaps_step(longint c);
    int draw;
    if (gap_left > 0) begin
      gap_left--;
      return 0;
    end
    if (recent_count(c) >= 64)
      return 0;
    run_left--;
    if (run_left <= 0) begin
      draw = channel.uniform(0, 99);
      if (draw < 20)
        run_left = channel.uniform(1, 4);
      else if (draw < 70)
        run_left = channel.uniform(5, 64);
      else
        run_left = channel.uniform(65, 250);
      draw = channel.uniform(0, 99);
      if (draw < 45)
        gap_left = 1;
      else if (draw < 75)
        gap_left = channel.uniform(2, 8);
      else if (draw < 90)
        gap_left = channel.uniform(9, 40);
      else if (draw < 95)
        gap_left = channel.uniform(41, 50);
      else
        gap_left = 51;
    end
    return 1;
  endfunction

  function automatic bit next_traffic(output beat_kind_t kind);
    bit beat;
    kind = BEAT_NORMAL;
    if (traffic == TRAFFIC_SCRIPT && script_beat.size() == 0) begin
      traffic = traffic_after;
      traffic_cycle = 0;
    end
    case (traffic)
      TRAFFIC_FULL: beat = traffic_cycle % 65 != 64;
      TRAFFIC_NOMINAL: beat = (traffic_cycle * 425) % 512 < 425;
      TRAFFIC_GAPS: beat = gaps_step(cycle + 1);
      TRAFFIC_EVERY: beat = 1;
      TRAFFIC_SCRIPT: begin
        beat = script_beat.pop_front();
        kind = script_kind.pop_front();
      end
      default: beat = 0;
    endcase
    traffic_cycle++;
    if (beat)
      recent_beats.push_back(cycle + 1);
    return beat;
  endfunction

  task automatic set_traffic(traffic_t mode);
    traffic = mode;
    traffic_cycle = 0;
    run_left = 0;
    gap_left = 0;
  endtask

  task automatic script_add(int beats, beat_kind_t kind = BEAT_NORMAL);
    for (int i = 0; i < beats; i++) begin
      script_beat.push_back(1);
      script_kind.push_back(kind);
    end
  endtask

  task automatic script_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      script_beat.push_back(0);
      script_kind.push_back(BEAT_NORMAL);
    end
  endtask

  // core-side waits, a quarter period after the edge
  task automatic core_sync();
    @(posedge core_clk);
    #(period_ns / 4);
  endtask

  task automatic wait_cycles(int n);
    repeat (n)
      core_sync();
  endtask

  task automatic wait_until_cycle(longint c);
    while (cycle < c)
      core_sync();
  endtask

  task automatic wait_beats(longint n);
    while (model.beat_count() < n)
      core_sync();
  endtask

  function automatic longint beats_through(longint c);
    for (int n = model.cycle_of.size() - 1; n >= 0; n--)
      if (model.cycle_of[n] <= c)
        return n + 1;
    return 0;
  endfunction

  // core resets
  task automatic core_reset_fall();
    longint fall;
    fall = cycle;
    model.update(cycle, write_pending ? write_issue_cycle - 1 : cycle);
    if (model.resolved_through() < fall + 2)
      fail("model not resolved at the core reset");
    compare_through(fall - 1);
    for (longint k = fall; k <= fall + 2; k++) begin
      override_slot[k] = model.slot(k);
      override_loose[k] = k > fall;
    end
    model.reset();
    accept_cycle = NEVER;
    core_rst_n = 0;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1;
    core_rise_time = $realtime;
    accept_cycle = cycle + 5;
  endtask

  task automatic core_reset(int low_cycles);
    if (write_pending)
      fail("core reset with a write in flight");
    core_sync();
    core_reset_fall();
    if (low_cycles == 0) begin
      #(period_ns * 0.45);
      core_reset_rise();
    end
    else begin
      wait_cycles(low_cycles);
      core_reset_rise();
    end
  endtask

  // bus master; called at a falling fab_clk edge unless aligned
  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] wdata = '0, logic [2:0] size = WORD, logic [1:0] trans = NONSEQ);
    transfer_t t;
    t.write = write;
    t.address = address;
    t.wdata = wdata;
    t.size = size;
    t.trans = trans;
    t.rdata = 'x;
    t.resp = 'x;
    t.waits = 0;
    t.done = 0;
    t.start = 0;
    return t;
  endfunction

  function automatic bit core_write_transfer(transfer_t t);
    return t.write && t.trans[1] && t.size == WORD && (t.address == REG_CTRL || t.address == REG_COEF || t.address == REG_STEP || t.address == REG_DROPS || t.address == REG_LATE);
  endfunction

  task automatic drive_address(int index);
    logic [31:0] word;
    word = junk.next();
    hburst = word[2:0];
    hprot = word[6:3];
    if (index < 0) begin
      hsel = word[7];
      htrans = IDLE;
      haddr = word[19:8];
      hwrite = word[20];
      hsize = word[23:21];
      return;
    end
    hsel = 1;
    htrans = bus[index].trans;
    haddr = bus[index].address;
    hwrite = bus[index].write;
    hsize = bus[index].size;
    if (core_write_transfer(bus[index]) && !write_pending) begin
      write_pending = 1;
      write_issue_cycle = cycle;
      write_issue_beats = beats_through(cycle);
    end
  endtask

  task automatic ahb_run(bit aligned = 0);
    int address_index;
    int data_index;
    bit ready;
    realtime edge_time;
    address_index = 0;
    data_index = -1;
    if (!aligned)
      @(negedge fab_clk);
    while (1) begin
      if (fab_rst_n !== 1'b1)
        break;
      drive_address(address_index < bus.size() ? address_index : -1);
      hwdata = data_index >= 0 && bus[data_index].write ? bus[data_index].wdata : junk.next();
      edge_time = $realtime + fab_period_ns / 2;
      #(fab_period_ns / 2 - 0.1);
      ready = hready === 1'b1;
      if (ready && address_index < bus.size())
        bus[address_index].start = edge_time;
      if (data_index >= 0) begin
        if (ready) begin
          bus[data_index].rdata = hrdata;
          bus[data_index].resp = hresp;
          bus[data_index].done = 1;
        end
        else begin
          bus[data_index].waits++;
          if (bus[data_index].waits > max_waits) begin
            fail($sformatf("transfer to 0x%03h held over %0d wait states", bus[data_index].address, max_waits));
            break;
          end
        end
      end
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
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic resp, input bit aligned = 0);
    bus = {transfer(0, address)};
    ahb_run(aligned);
    data = bus[0].rdata;
    resp = bus[0].resp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output logic resp, input bit aligned = 0);
    bus = {transfer(1, address, data)};
    ahb_run(aligned);
    resp = bus[0].resp;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what, input bit aligned = 0);
    logic [31:0] data;
    logic resp;
    ahb_read(address, data, resp, aligned);
    if (resp !== 1'b0 || data !== expected)
      fail($sformatf("%s: read 0x%03h gave %h resp %b, expected %h OKAY", what, address, data, resp, expected));
  endtask

  task automatic expect_model_read(logic [11:0] address, string what, input bit aligned = 0);
    model.update(cycle, cycle);
    expect_read(address, model.register_value(address), what, aligned);
  endtask

  // the write, then APPLIED, handed to the model
  task automatic core_write(logic [11:0] address, logic [31:0] data, input bit aligned = 0);
    logic resp;
    ahb_write(address, data, resp, aligned);
    if (resp !== 1'b0)
      fail($sformatf("write 0x%03h = %h gave resp %b", address, data, resp));
    hand_over(address, data);
  endtask

  task automatic hand_over(logic [11:0] address, logic [31:0] data);
    logic resp;
    logic [31:0] applied;
    ahb_read(REG_APPLIED, applied, resp);
    if (resp !== 1'b0 || $isunknown(applied))
      fail($sformatf("APPLIED read gave %h resp %b", applied, resp));
    else if (applied < write_issue_beats || applied > model.beat_count())
      fail($sformatf("APPLIED %0d outside beats %0d to %0d of the write", applied, write_issue_beats, model.beat_count()));
    model.push_write(address, data, applied);
    last_applied = applied;
    write_pending = 0;
  endtask

  task automatic expect_error(bit write, logic [11:0] address, string what, input logic [2:0] size = WORD);
    bus = {transfer(write, address, junk.next(), size)};
    ahb_run();
    if (bus[0].resp !== 1'b1 || bus[0].waits != 1)
      fail($sformatf("%s: 0x%03h size %0d gave resp %b after %0d wait states, expected the two-cycle ERROR", what, address, size, bus[0].resp, bus[0].waits));
  endtask

  task automatic expect_quick(bit write, logic [11:0] address, logic [31:0] expected, string what);
    bus = {transfer(write, address, junk.next())};
    ahb_run();
    if (bus[0].resp !== 1'b0 || bus[0].waits != 0 || (!write && bus[0].rdata !== expected))
      fail($sformatf("%s: 0x%03h gave %h resp %b after %0d wait states, expected %h OKAY at once", what, address, bus[0].rdata, bus[0].resp, bus[0].waits, expected));
  endtask

  // beat count, allowing for the copy age
  task automatic expect_beats_recent(string what);
    logic [31:0] data;
    logic resp;
    longint low;
    longint high;
    low = beats_through(cycle - 48);
    ahb_read(REG_BEATS, data, resp);
    high = model.beat_count();
    if (resp !== 1'b0 || $isunknown(data) || data < low || data > high)
      fail($sformatf("%s: BEATS %0d resp %b, expected %0d to %0d", what, data, resp, low, high));
  endtask

  task automatic fabric_reset_low(int cycles);
    @(negedge fab_clk);
    fab_rst_n = 0;
    drive_address(-1);
    repeat (cycles)
      @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // bus monitor, just before each rising fab_clk edge
  always @(negedge fab_clk) begin
    #(fab_period_ns / 2 - 0.1);
    bus_monitor();
  end

  task automatic bus_monitor();
    if (fab_rst_n !== 1'b1) begin
      monitor_data = 0;
      monitor_error = 0;
      return;
    end
    if ($isunknown({hreadyout, hresp, hrdata})) begin
      fail($sformatf("unknown bus outputs hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      return;
    end
    if (monitor_data) begin
      if (hresp && !hreadyout) begin
        if (monitor_error)
          fail("ERROR first cycle repeated");
        monitor_error = 1;
      end
      else if (hresp && hreadyout) begin
        if (!monitor_error)
          fail("ERROR without its first cycle");
      end
      else if (monitor_error)
        fail("ERROR second cycle missing");
      if (hrdata != 0 && !(hreadyout && !hresp && monitor_read))
        fail($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
    end
    else if (!hreadyout || hresp || hrdata != 0)
      fail($sformatf("idle bus outputs hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
    if (hready === 1'b1) begin
      monitor_data = hsel === 1'b1 && htrans[1] === 1'b1;
      monitor_read = hwrite !== 1'b1;
      monitor_error = 0;
    end
  endtask

  // start and end of a run
  task automatic start_run();
    repeat (6)
      @(negedge fab_clk);
    fab_rst_n = 1;
    wait_until_cycle(12);
    check_from = cycle;
    compared_through = cycle - 1;
    core_reset_rise();
    wait_cycles(24);
  endtask

  task automatic finish_run();
    longint last;
    set_traffic(TRAFFIC_OFF);
    last = beat_cycles.size() > 0 ? beat_cycles[beat_cycles.size() - 1] : cycle;
    wait_until_cycle(last + LATENCY + 64);
    if (write_pending)
      fail("write still in flight at the end");
    model.update(cycle, cycle);
    if (compared_through < last + LATENCY)
      fail($sformatf("outputs compared only through cycle %0d", compared_through));
    expect_model_read(REG_BEATS, "final BEATS");
    expect_model_read(REG_DROPS, "final DROPS");
    expect_model_read(REG_LATE, "final LATE");
    $display("run %s: %0d beats, %0d windows, %0d drops, %0d late, %0d adapted, %0d cancelled, %0d and %0d saturating steps, %0d cycles",
             test_name, model.beat_count(), model.windows_out, model.drops, model.late, model.adapted_windows, model.cancellations, model.saturations, model.tap_saturations, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  function automatic logic [31:0] coef(int a, int p1, int p2);
    logic [31:0] value;
    value = '0;
    value[3:0] = a;
    value[13:8] = p1;
    value[21:16] = p2;
    return value;
  endfunction

  // runs
  task automatic test_workload();
    int frames;
    longint first;
    longint count;
    longint largest;
    longint smallest;
    longint latency;
    real symbols;
    channel.configure(9, 10, 0, 48);
    core_write(REG_COEF, coef(9, 20, 0));
    frames = 24;
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(frames * 65 + 30);
    set_traffic(TRAFFIC_OFF);
    wait_until_cycle(beat_cycles[beat_cycles.size() - 1] + LATENCY + 4);

    // figures from the outputs
    first = beat_cycles[0] + LATENCY;
    count = 0;
    foreach (output_cycles[i])
      if (output_cycles[i] >= first && output_cycles[i] < first + frames * 65)
        count++;
    symbols = 40.0 * count / (frames * 65);
    largest = 0;
    smallest = NEVER;
    for (int i = 0; i < beat_cycles.size() && i < output_cycles.size(); i++) begin
      latency = output_cycles[i] - beat_cycles[i];
      if (latency > largest)
        largest = latency;
      if (latency < smallest)
        smallest = latency;
    end
    $display("FIGURE symbols_per_cycle %0.4f", symbols);
    $display("FIGURE dropped_windows %0d", beat_cycles.size() - output_cycles.size());
    $display("FIGURE latency_cycles %0d", largest);
    $display("FIGURE latency_spread_cycles %0d", largest - smallest);
    $display("FIGURE window_symbols %0d", WINDOW_SYMBOLS);
    if (beat_cycles.size() != output_cycles.size())
      fail($sformatf("%0d beats gave %0d windows", beat_cycles.size(), output_cycles.size()));
    if (largest != LATENCY || smallest != LATENCY)
      fail($sformatf("latency %0d to %0d cycles", smallest, largest));
  endtask

  task automatic test_nominal();
    channel.configure(7, 12, -4, 56);
    core_write(REG_COEF, coef(7, 24, -8));
    core_sync();
    set_traffic(TRAFFIC_NOMINAL);
    wait_cycles(1100);
  endtask

  task automatic test_gaps();
    late_tail_phase();

    // random admissible gaps
    channel.configure(11, 8, 0, 64);
    core_write(REG_COEF, coef(11, 16, 0));
    core_sync();
    set_traffic(TRAFFIC_GAPS);
    wait_cycles(1600);
  endtask

  // first in its run, so that the late count starts at zero
  task automatic late_tail_phase();
    int gaps[6] = '{51, 52, 51, 100, 60, 51};
    channel.configure(8, 0, 0, 8);
    core_write(REG_COEF, coef(8, 0, 0));
    core_sync();

    // a dropped window takes no tail, so a late beat after it counts nothing
    script_add(65);
    script_idle(60);
    foreach (gaps[i]) begin
      script_add(30);
      script_add(1, BEAT_QUIET_END);
      script_idle(gaps[i]);
      script_add(1, BEAT_STEER);
    end
    script_add(20);
    traffic_after = TRAFFIC_OFF;
    set_traffic(TRAFFIC_SCRIPT);
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(100);
    model.update(cycle, cycle);
    if (model.late != 3)
      fail($sformatf("late tail stimulus gave %0d late tails, planned 3", model.late));
    expect_model_read(REG_LATE, "LATE after the gaps");
  endtask

  task automatic test_overrun();
    channel.configure(8, 0, 0, 16);
    core_write(REG_COEF, coef(8, 0, 0));
    wait_until_cycle(cycle + 80);

    // beat 64 one cycle early, then beats 65 to 128 back to back
    core_sync();
    script_add(63);
    script_add(1, BEAT_QUIET_END);
    script_add(1, BEAT_STEER);
    script_add(1, BEAT_QUIET_START);
    script_add(63);
    script_idle(1);
    traffic_after = TRAFFIC_FULL;
    set_traffic(TRAFFIC_SCRIPT);
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(200);
    model.update(cycle, cycle);
    if (model.drops != 1 || model.started_of[64] || !model.started_of[63] || !model.started_of[65])
      fail($sformatf("early beat stimulus gave %0d drops", model.drops));
    wait_cycles(40);
    expect_model_read(REG_DROPS, "DROPS after the early beat");

    // sustained overrun
    channel.configure(8, 0, 0, 48);
    core_sync();
    set_traffic(TRAFFIC_EVERY);
    wait_cycles(300);
    set_traffic(TRAFFIC_FULL);
    wait_cycles(150);
    set_traffic(TRAFFIC_OFF);
    wait_cycles(60);
    expect_model_read(REG_DROPS, "DROPS after the overrun");
  endtask

  task automatic test_adapt();
    logic [31:0] adapted_coef;
    longint adapted[$];
    longint planned[7] = '{0, 128, 256, 384, 512, 768, 1024};
    bit planned_match;
    channel.configure(18, 20, -6, 16);
    core_write(REG_STEP, 32'h00FF00FF);
    core_write(REG_COEF, coef(15, 30, -32));
    core_write(REG_CTRL, 32'h00000071);
    core_sync();
    set_traffic(TRAFFIC_FULL);

    // each result in effect from 128 beats after its window
    for (int k = 1; k <= 4; k++) begin
      wait_beats(k * 128 + 64);
      expect_model_read(REG_COEF, $sformatf("COEF after the result of window %0d", (k - 1) * 128));
    end
    wait_beats(5 * 128 - 40);

    // K = 8 selects every second window of the K = 7 grid
    core_write(REG_CTRL, 32'h00000081);
    wait_beats(7 * 128 + 64);
    expect_model_read(REG_COEF, "COEF after the result of window 768");
    adapted_coef = model.register_value(REG_COEF);

    // K = 10 takes window 1024 and skips 1536, which a mask of K = 9 would take
    core_write(REG_CTRL, 32'h000000A1);
    if (last_applied > 1024)
      fail($sformatf("K = 10 applied at beat %0d, after window 1024", last_applied));
    wait_beats(9 * 128 + 64);
    expect_model_read(REG_COEF, "COEF after the result of window 1024");

    // coefficients off their limits, so that an update from window 1536 would show
    core_write(REG_COEF, coef(8, 0, 0));
    wait_beats(13 * 128 + 64);
    expect_model_read(REG_COEF, "COEF after window 1536, not adapted");
    set_traffic(TRAFFIC_OFF);
    wait_cycles(140);
    model.update(cycle, cycle);
    $display("adapt: %0d adapted windows, %0d and %0d saturating steps of a and the taps, COEF %h", model.adapted_windows, model.saturations, model.tap_saturations, model.register_value(REG_COEF));
    foreach (model.adaptations[i])
      adapted.push_back(model.adaptations[i].beat);
    planned_match = adapted.size() == $size(planned);
    foreach (planned[i])
      if (planned_match && adapted[i] != planned[i])
        planned_match = 0;
    if (!planned_match)
      fail($sformatf("adapted windows %p, planned %p", adapted, planned));
    if (model.saturations == 0 || model.tap_saturations == 0)
      fail("adaptation stimulus saturated no coefficient");
    if (adapted_coef == coef(15, 30, -32))
      fail("adaptation left the coefficients unchanged");
    expect_model_read(REG_COEF, "COEF after adaptation");
    expect_read(REG_CTRL, 32'h000000A1, "CTRL after adaptation");
  endtask

  task automatic test_noise();
    channel.configure(13, 12, -3, 80);
    core_write(REG_COEF, coef(13, 22, -5));
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(1500);
    core_write(REG_COEF, coef(5, 10, 3));
    wait_cycles(1500);
  endtask

  // beats of one kind at 64 in every 65 cycles, then idle
  task automatic script_phase(beat_kind_t kind, int beats, output longint first);
    first = model.beat_count();
    for (int i = 0; i < beats; i++) begin
      script_add(1, kind);
      if (i % 64 == 63)
        script_idle(1);
    end
    core_sync();
    traffic_after = TRAFFIC_OFF;
    set_traffic(TRAFFIC_SCRIPT);
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(LATENCY + 60);
    model.update(cycle, cycle);
  endtask

  // with zero samples and no ISI, state 1 wins every tie, so every symbol is G = 2
  task automatic expect_all_two(longint first, int beats, string what);
    slot_t expected;
    for (longint n = first + 1; n < first + beats - 1; n++) begin
      expected = model.slot(model.cycle_of[n] + LATENCY);
      if (expected.valid !== 1'b1 || expected.data !== {40{2'b11}}) begin
        fail($sformatf("%s: window %0d expected %h, planned every symbol G = 2", what, n, expected.data));
        return;
      end
    end
  endtask

  task automatic test_ties();
    longint first;

    // every branch into a state ties, so the lowest predecessor decides
    channel.head = '{default: 0};
    core_write(REG_COEF, coef(0, 0, 0));
    script_phase(BEAT_HEAD, 130, first);
    expect_all_two(first, 130, "predecessor ties");

    // full prediction holds each state on its level, so states 1 and 2 tie at the readout
    core_write(REG_COEF, coef(0, 31, 0));
    script_phase(BEAT_HEAD, 130, first);
    expect_all_two(first, 130, "final state ties");

    // best state 2 and second state 0 reach the readout on different survivors
    channel.head = '{0, -1, -8, -3, 5, 12, 6, 11, -5, 3, 5, -4};
    script_phase(BEAT_HEAD, 130, first);

    // random heads leave most survivors unmerged at the readout
    core_write(REG_COEF, coef(4, 31, 0));
    script_phase(BEAT_RANDOM_HEAD, 320, first);
    expect_model_read(REG_COEF, "COEF after the tie beats");
  endtask

  // windows but the first and last of a phase that decided the sent symbols
  function automatic int sent_windows(longint first, int beats);
    slot_t expected;
    int count;
    count = 0;
    for (longint n = first + 1; n < first + beats - 1; n++) begin
      expected = model.slot(model.cycle_of[n] + LATENCY);
      if (expected.valid === 1'b1 && expected.data === sent_words[n])
        count++;
    end
    return count;
  endfunction

  task automatic test_residual();
    longint first;
    int count;
    channel.configure(15, 0, 0, 0);
    core_write(REG_COEF, coef(15, 0, 0));

    // levels 0 0 1 2 3 over and over, every level 3 sample 14 low, so the
    // candidate from state 2 (after state 1) into state 3 with residual -14 wins
    script_phase(BEAT_RESIDUAL, 130, first);
    count = sent_windows(first, 130);
    if (count != 128)
      fail($sformatf("residual -14 into state 3: %0d of 128 windows decided the sent symbols, planned all", count));

    // three random levels at symbol 20 and a residual from -14 to -1 on the last
    script_phase(BEAT_RANDOM_RESIDUAL, 320, first);
    count = sent_windows(first, 320);
    $display("residual: %0d of 318 windows with a random residual decided the sent symbols", count);
    expect_model_read(REG_COEF, "COEF after the residual beats");
  endtask

  task automatic test_registers();
    longint selected;
    channel.configure(9, 12, 0, 48);
    core_write(REG_COEF, coef(8, 20, 0));
    core_write(REG_STEP, 32'h00200040);
    core_sync();
    set_traffic(TRAFFIC_FULL);

    // writes in mid-traffic
    wait_beats(30);
    core_write(REG_COEF, coef(7, 24, -3));
    expect_model_read(REG_COEF, "COEF after a write");
    core_write(REG_CTRL, 32'h00000031);
    expect_read(REG_CTRL, 32'h00000071, "adapt_shift 3 reads 7");
    expect_read(REG_APPLIED, last_applied, "APPLIED after CTRL");

    // step write during the run of the first adapted window
    selected = ((last_applied + 127) / 128) * 128;
    wait_beats(selected + 1);
    wait_until_cycle(model.cycle_of[selected] + LATENCY + 10);
    core_write(REG_STEP, 32'h00FF00FF);
    expect_read(REG_STEP, 32'h00FF00FF, "STEP after a write");
    $display("registers: window %0d adapted, STEP applied at beat %0d", selected, last_applied);

    // coefficient write during the next run cancels it
    wait_beats(selected + 128 + 48);
    expect_model_read(REG_COEF, "COEF after the result of the first adapted window");
    wait_until_cycle(model.cycle_of[selected + 128] + LATENCY + 10);
    core_write(REG_COEF, coef(9, 18, -2));
    $display("registers: window %0d adapted, COEF applied at beat %0d", selected + 128, last_applied);
    wait_beats(selected + 2 * 128 + 40);
    set_traffic(TRAFFIC_OFF);
    wait_cycles(120);
    model.update(cycle, cycle);
    if (model.cancellations != 1 || model.adapted_windows < 3)
      fail($sformatf("register stimulus gave %0d cancelled of %0d adapted windows", model.cancellations, model.adapted_windows));

    // every register
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_model_read(REG_CTRL, "CTRL");
    expect_model_read(REG_COEF, "COEF");
    expect_model_read(REG_STEP, "STEP");
    expect_read(REG_APPLIED, last_applied, "APPLIED");
    expect_model_read(REG_BEATS, "BEATS");
    expect_model_read(REG_DROPS, "DROPS");
    expect_model_read(REG_LATE, "LATE");
    core_write(REG_CTRL, 32'h000000F0);
    expect_read(REG_CTRL, 32'h000000F0, "adapt_shift 15");
    core_write(REG_CTRL, 32'hFFFFFF01);
    expect_read(REG_CTRL, 32'h00000071, "CTRL reserved bits and adapt_shift 0");
    core_write(REG_STEP, 32'hFFFFFFFF);
    expect_read(REG_STEP, 32'h00FF00FF, "STEP reserved bits");
    core_write(REG_COEF, 32'hFFFFFFFF);
    expect_read(REG_COEF, 32'h003F3F0F, "COEF reserved bits");
    core_write(REG_COEF, coef(8, 20, 0));
    core_write(REG_CTRL, 32'h00000070);
    core_sync();
    set_traffic(TRAFFIC_NOMINAL);
    wait_cycles(150);
  endtask

  task automatic expect_defaults(string what);
    expect_read(REG_CTRL, CTRL_RESET, what);
    expect_read(REG_COEF, COEF_RESET, what);
    expect_read(REG_STEP, STEP_RESET, what);
    expect_read(REG_APPLIED, 32'h0, what);
    expect_read(REG_DROPS, 32'h0, what);
    expect_read(REG_LATE, 32'h0, what);
    expect_beats_recent(what);
  endtask

  // a core-register access at the first fab_clk edge after the release, then reads back to back;
  // called at a falling fab_clk edge, and the release follows after lead_ns
  task automatic release_with_access(transfer_t first, real lead_ns, string what);
    real bound_ns;
    real elapsed;
    real last_error;
    bit open;
    int after;
    bus = {first, transfer(0, REG_CTRL), transfer(0, REG_STEP), transfer(0, REG_COEF), transfer(0, REG_APPLIED),
           transfer(0, REG_CTRL), transfer(0, REG_STEP), transfer(0, REG_COEF)};
    fork
      ahb_run(1);
      begin
        #(lead_ns);
        core_reset_rise();
      end
    join
    write_pending = 0;

    // ERROR only at the start of the sweep and within the bound, then OKAY with the reset values
    bound_ns = 18 * period_ns + 3 * fab_period_ns;
    if (bus[0].resp !== 1'b1 || bus[0].waits != 1 || bus[0].start - core_rise_time > fab_period_ns)
      fail($sformatf("%s: first access gave resp %b after %0d wait states, %0.3f ns after the release, expected the two-cycle ERROR at the first edge",
                     what, bus[0].resp, bus[0].waits, bus[0].start - core_rise_time));
    model.update(cycle, cycle);
    open = 0;
    after = 0;
    last_error = 0;
    foreach (bus[i]) begin
      elapsed = bus[i].start - core_rise_time;
      if (elapsed > bound_ns)
        after++;
      if (bus[i].resp === 1'b1 && !open && elapsed <= bound_ns) begin
        last_error = elapsed;
        continue;
      end
      open = 1;
      if (bus[i].resp !== 1'b0)
        fail($sformatf("%s: access %0d to 0x%03h, %0.3f ns after the release, gave resp %b outside the ERROR window of %0.3f ns",
                       what, i, bus[i].address, elapsed, bus[i].resp, bound_ns));
      else if (!bus[i].write && bus[i].rdata !== model.register_value(bus[i].address))
        fail($sformatf("%s: read 0x%03h after the ERROR window gave %h, expected %h", what, bus[i].address, bus[i].rdata, model.register_value(bus[i].address)));
    end
    if (after == 0)
      fail($sformatf("%s: no access started after the ERROR window", what));
    $display("core_reset: %s, last ERROR started %0.3f ns after the release, bound %0.3f ns", what, last_error, bound_ns);
  endtask

  task automatic test_core_reset();
    logic resp;
    logic [31:0] data;
    channel.configure(9, 10, 0, 48);
    core_write(REG_COEF, coef(9, 19, 0));
    core_write(REG_CTRL, 32'h000000A0);
    core_write(REG_STEP, 32'h00300030);
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(150);

    // long reset in mid-traffic, a write waiting as it starts
    fork
      begin
        bus = {transfer(1, REG_COEF, coef(3, 5, 7))};
        ahb_run();
      end
      begin
        wait (write_pending);
        core_sync();
        core_reset_fall();
      end
    join
    $display("core_reset: write waiting at the reset ended with resp %b", bus[0].resp);
    write_pending = 0;
    wait_cycles(20);
    ahb_read(REG_CTRL, data, resp);
    if (resp !== 1'b1)
      fail($sformatf("CTRL read in core reset gave resp %b", resp));
    ahb_write(REG_COEF, coef(4, 4, 4), resp);
    if (resp !== 1'b1)
      fail($sformatf("COEF write in core reset gave resp %b", resp));
    write_pending = 0;
    ahb_read(REG_BEATS, data, resp);
    if (resp !== 1'b1)
      fail($sformatf("BEATS read in core reset gave resp %b", resp));
    expect_quick(0, REG_ID, ID_VALUE, "ID in core reset");
    wait_cycles(20);
    @(negedge fab_clk);
    release_with_access(transfer(0, REG_CTRL), 0.0, "CTRL read at the release");
    expect_defaults("registers after a core reset");
    core_write(REG_COEF, coef(9, 19, 0));
    wait_cycles(150);

    // released half a nanosecond after a falling fab_clk edge, in the other core_clk phase
    core_sync();
    core_reset_fall();
    wait_cycles(10);
    @(negedge fab_clk);
    release_with_access(transfer(1, REG_STEP, 32'h00400040), 0.5, "STEP write at the release");
    expect_defaults("registers after a write at the release");
    core_write(REG_COEF, coef(9, 19, 0));
    wait_cycles(150);

    // one cycle, then a pulse inside one cycle
    core_reset(1);
    wait_cycles(24);
    expect_defaults("registers after a one-cycle reset");
    core_write(REG_COEF, coef(9, 19, 0));
    wait_cycles(120);
    core_reset(0);
    wait_cycles(24);
    expect_read(REG_COEF, COEF_RESET, "COEF after a short pulse");
    core_write(REG_COEF, coef(9, 19, 0));
    wait_cycles(120);

    // every engine idle, then beats at the fourth and fifth edges
    set_traffic(TRAFFIC_OFF);
    wait_cycles(100);
    core_reset(6);
    script_idle(3);
    script_add(2);
    script_idle(1);
    traffic_after = TRAFFIC_FULL;
    set_traffic(TRAFFIC_SCRIPT);
    wait_cycles(24);
    core_write(REG_COEF, coef(9, 19, 0));
    wait_cycles(200);
  endtask

  // a read for the checks after a reset pulse, with any mismatch added to problems
  task automatic pulse_read(logic [11:0] address, logic [31:0] expected, inout string problems);
    logic [31:0] data;
    logic resp;
    ahb_read(address, data, resp);
    if (resp !== 1'b0 || data !== expected)
      problems = {problems, $sformatf("; 0x%03h read %h resp %b, expected %h OKAY", address, data, resp, expected)};
  endtask

  // one core-register access at the fab_clk edge offset after a reference
  // falling edge, or after the fabric reset's release, around core reset pulses
  task automatic pulse_case(string what, bit write, logic [11:0] address, logic [31:0] wdata, pulse_t pulses[$],
                            int offset, bit from_release, inout bit normal_seen, output real after_rise, output bit error);
    longint reference;
    realtime falls[$];
    realtime rises[$];
    realtime start;
    realtime finish;
    real open_ns;
    real end_ns;
    real after_fall;
    real quiet_from;
    bit fabric;
    bit done;
    bit first_edge;
    bit error_wanted;
    bit okay_wanted;
    bit effect;
    logic resp;
    logic [31:0] rdata;
    logic [31:0] applied;
    logic [31:0] expected_applied;
    logic [31:0] data;
    logic [31:0] expected;
    longint low;
    string response;
    string problems;
    string line;
    open_ns = 3 * period_ns + 3 * fab_period_ns;
    end_ns = 18 * period_ns + 3 * fab_period_ns;
    fabric = 0;
    foreach (pulses[i])
      fabric |= pulses[i].fabric;

    // known state
    core_write(REG_CTRL, PULSE_CTRL);
    @(negedge fab_clk);
    reference = cycle;
    fork
      begin
        foreach (pulses[i]) begin
          // the fabric reset falls just after the falling edge, so that the
          // master has already driven that edge's address phase
          if (pulses[i].fabric) begin
            repeat (pulses[i].edges)
              @(negedge fab_clk);
            #(pulses[i].delay_ns);
            fab_rst_n = 0;
          end
          else begin
            wait_until_cycle(reference + pulses[i].edges);
            #(pulses[i].delay_ns);
          end
          core_reset_fall();
          falls.push_back($realtime);
          if (pulses[i].width_ns >= 0) begin
            #(pulses[i].width_ns);
            core_reset_rise();
            rises.push_back($realtime);
          end
          if (pulses[i].fabric) begin
            repeat (4)
              @(negedge fab_clk);
            fab_rst_n = 1;
          end
          if (pulses[i].width_ns < 0) begin
            core_reset_rise();
            rises.push_back($realtime);
          end
        end
      end
      begin
        if (from_release)
          @(posedge fab_rst_n);
        repeat (offset)
          @(negedge fab_clk);
        bus = {transfer(write, address, wdata)};
        ahb_run(1);
      end
    join
    while ($realtime < rises[rises.size() - 1] + end_ns + fab_period_ns)
      @(negedge fab_clk);

    // response against the window
    start = bus[0].start;
    done = bus[0].done;
    resp = bus[0].resp;
    rdata = bus[0].rdata;
    finish = start + (bus[0].waits + 1) * fab_period_ns;
    after_fall = start - falls[0];
    after_rise = start - rises[rises.size() - 1];
    quiet_from = rises[rises.size() - 1] > falls[falls.size() - 1] + open_ns ? rises[rises.size() - 1] : falls[falls.size() - 1] + open_ns;
    error_wanted = 0;
    first_edge = 0;
    foreach (falls[i]) begin
      if (write && start > falls[i] && (start <= rises[i] || start <= falls[i] + open_ns))
        error_wanted = 1;
      if (!write && start > falls[i] + open_ns && start <= rises[i])
        error_wanted = 1;
      if (rises[i] - falls[i] > open_ns && start > rises[i] && start <= rises[i] + fab_period_ns)
        first_edge = 1;
    end
    okay_wanted = after_rise > end_ns || finish < falls[0];
    error = done && resp === 1'b1;
    problems = "";
    if (!done)
      response = "cut by the fabric reset";
    else if (resp === 1'b0)
      response = "OKAY";
    else if (resp === 1'b1)
      response = "ERROR";
    else
      response = $sformatf("resp %b", resp);
    if (start == 0)
      problems = {problems, "; the access never started"};
    if (!done && !fabric)
      problems = {problems, "; no response"};
    if (error_wanted && !error)
      problems = {problems, "; expected ERROR"};
    if (first_edge && !(error && bus[0].waits == 1))
      problems = {problems, $sformatf("; expected the two-cycle ERROR at the first edge after the rise, got %0d wait states", bus[0].waits)};
    if (okay_wanted && !(done && resp === 1'b0))
      problems = {problems, "; expected OKAY"};
    if (start > quiet_from && after_rise <= end_ns) begin
      if (error && normal_seen)
        problems = {problems, "; ERROR after a normal response at an earlier start"};
      if (done && resp === 1'b0)
        normal_seen = 1;
    end

    // a read from before the window opens may still show the value from before the reset
    if (!write && done && resp === 1'b0) begin
      expected = start <= falls[0] + open_ns ? PULSE_CTRL : model.register_value(address);
      if (rdata !== expected)
        problems = {problems, $sformatf("; read %h, expected %h", rdata, expected)};
    end

    // only a write that ended OKAY and started after the last fall takes effect
    effect = write && done && resp === 1'b0 && start > falls[falls.size() - 1];
    expected_applied = 0;
    if (effect) begin
      ahb_read(REG_APPLIED, applied, resp);
      if (resp !== 1'b0 || $isunknown(applied) || applied < write_issue_beats || applied > model.beat_count())
        problems = {problems, $sformatf("; APPLIED after the write %h resp %b, expected beats %0d to %0d", applied, resp, write_issue_beats, model.beat_count())};
      else begin
        model.push_write(address, wdata, applied);
        last_applied = applied;
        expected_applied = applied;
      end
    end
    write_pending = 0;

    // every field and APPLIED
    model.update(cycle, cycle);
    pulse_read(REG_CTRL, model.register_value(REG_CTRL), problems);
    pulse_read(REG_COEF, model.register_value(REG_COEF), problems);
    pulse_read(REG_STEP, model.register_value(REG_STEP), problems);
    pulse_read(REG_APPLIED, expected_applied, problems);
    pulse_read(REG_DROPS, model.register_value(REG_DROPS), problems);
    pulse_read(REG_LATE, model.register_value(REG_LATE), problems);
    low = beats_through(cycle - 48);
    ahb_read(REG_BEATS, data, resp);
    if (resp !== 1'b0 || $isunknown(data) || data < low || data > model.beat_count())
      problems = {problems, $sformatf("; BEATS %0d resp %b, expected %0d to %0d", data, resp, low, model.beat_count())};

    line = $sformatf("reset_pulses %s, start %0d%s at %0.3f ns from the fall and %0.3f ns from the rise: %s",
                     what, offset, from_release ? " after the fabric release" : "", after_fall, after_rise, response);
    if (effect)
      line = {line, $sformatf(", applied at beat %0d", expected_applied)};
    case_count++;
    if (problems == "")
      $display("PASS %s", line);
    else begin
      case_failures++;
      $display("FAIL %s%s", line, problems);
    end
  endtask

  // the access at every fab_clk edge from four before the first fall to past the end bound
  task automatic pulse_sweep(string what, bit write, logic [11:0] address, logic [31:0] wdata, pulse_t pulses[$]);
    pulse_t last_pulse;
    real rise_ns;
    real end_ns;
    real after_rise;
    real last_error;
    bit normal_seen;
    bit error;
    int errors;
    int last;
    end_ns = 18 * period_ns + 3 * fab_period_ns;
    last_pulse = pulses[pulses.size() - 1];
    rise_ns = (last_pulse.edges + 0.25) * period_ns + last_pulse.delay_ns + last_pulse.width_ns;
    last = int'((rise_ns + end_ns) / fab_period_ns) + 2;
    normal_seen = 0;
    errors = 0;
    last_error = 0;
    for (int offset = 0; offset <= last; offset++) begin
      pulse_case(what, write, address, wdata, pulses, offset, 0, normal_seen, after_rise, error);
      if (error) begin
        errors++;
        last_error = after_rise;
      end
    end

    // even the shortest pulse opens the window
    case_count++;
    if (errors == 0) begin
      case_failures++;
      $display("FAIL reset_pulses %s: no access ended with ERROR", what);
    end
    else
      $display("PASS reset_pulses %s: %0d accesses ended with ERROR, the last started %0.3f ns after the rise, bound %0.3f ns", what, errors, last_error, end_ns);
  endtask

  // fabric and core resets together: accesses before the fall, then from the fabric release on
  task automatic fabric_sweep(string what, bit write, logic [11:0] address, logic [31:0] wdata, real width_ns);
    pulse_t pulses[$];
    real after_rise;
    bit normal_seen;
    bit error;
    int last;
    pulses = '{'{6, 0.05, width_ns, 1}};
    normal_seen = 0;
    for (int offset = 0; offset < 6; offset++)
      pulse_case(what, write, address, wdata, pulses, offset, 0, normal_seen, after_rise, error);
    last = int'((18 * period_ns + 3 * fab_period_ns) / fab_period_ns) + 2;
    for (int offset = 0; offset <= last; offset++) begin
      pulse_case(what, write, address, wdata, pulses, offset, 1, normal_seen, after_rise, error);
      if (after_rise > 18 * period_ns + 3 * fab_period_ns + fab_period_ns)
        break;
    end
  endtask

  // test mode: the pulse goes through the bypass, observed and not checked
  task automatic test_mode_pulse(string what, real delay_ns, real width_ns);
    longint reference;
    realtime rise;
    realtime last_error;
    logic [31:0] data;
    logic resp;
    int errors;
    int reads;
    core_write(REG_CTRL, PULSE_CTRL);
    @(negedge fab_clk);
    reference = cycle;
    test_mode = 1;
    bus = {};
    for (int i = 0; i < 16; i++)
      bus.push_back(transfer(0, REG_CTRL));
    fork
      begin
        wait_until_cycle(reference + 4);
        #(delay_ns);
        core_rst_n = 0;
        #(width_ns);
        core_rst_n = 1;
        rise = $realtime;
      end
      ahb_run(1);
    join
    errors = 0;
    reads = bus.size();
    last_error = 0;
    foreach (bus[i])
      if (bus[i].resp === 1'b1) begin
        errors++;
        last_error = bus[i].start - rise;
      end
    wait_cycles(40);
    ahb_read(REG_CTRL, data, resp);
    test_mode = 0;
    $display("NOTE reset_pulses test mode, %s: %0d of %0d CTRL reads ERROR%s, CTRL %h resp %b afterwards, so the core was %s",
             what, errors, reads, errors > 0 ? $sformatf(" (the last started %0.3f ns after the rise)", last_error) : "",
             data, resp, data === CTRL_RESET ? "reset" : "not reset");
    if (data === CTRL_RESET)
      model.reset();
  endtask

  task automatic test_reset_pulses();
    int lengths[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 40};
    pulse_t singles[$];
    pulse_t pulses[$];
    string names[$];
    channel.configure(9, 10, 0, 48);
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(80);

    // single pulses, the fall 0.68 ns before a rising fab_clk edge
    singles = '{'{9, 0.0, 0.4, 0}, '{9, 0.5, 0.9, 0}};
    names = '{"0.4 ns pulse", "0.9 ns pulse over a core_clk edge"};
    foreach (lengths[i]) begin
      singles.push_back(pulse_t'{9, 0.0, lengths[i] * period_ns, 0});
      names.push_back($sformatf("%0d-cycle reset", lengths[i]));
    end
    foreach (singles[i])
      pulse_sweep({"write CTRL, ", names[i]}, 1, REG_CTRL, 32'h000000F1, '{singles[i]});
    foreach (singles[i])
      pulse_sweep({"read CTRL, ", names[i]}, 0, REG_CTRL, 0, '{singles[i]});

    // the fall in the other phase, 1.93 ns before a rising fab_clk edge
    pulse_sweep("write CTRL, 0.4 ns pulse, other phase", 1, REG_CTRL, 32'h000000F1, '{'{8, 0.0, 0.4, 0}});
    pulse_sweep("write CTRL, 1-cycle reset, other phase", 1, REG_CTRL, 32'h000000F1, '{'{8, 0.0, period_ns, 0}});
    pulse_sweep("write STEP, 0.4 ns pulse", 1, REG_STEP, 32'h00400040, '{'{9, 0.0, 0.4, 0}});
    pulse_sweep("write STEP, 3-cycle reset", 1, REG_STEP, 32'h00400040, '{'{9, 0.0, 3 * period_ns, 0}});

    // a second short pulse while the first one's hold runs
    pulses = '{'{9, 0.0, 0.4, 0}, '{17, 0.0, 0.4, 0}};
    pulse_sweep("write CTRL, two 0.4 ns pulses 8 cycles apart", 1, REG_CTRL, 32'h000000F1, pulses);
    pulse_sweep("read CTRL, two 0.4 ns pulses 8 cycles apart", 0, REG_CTRL, 0, pulses);
    pulses = '{'{9, 0.0, 0.4, 0}, '{21, 0.0, 2 * period_ns, 0}};
    pulse_sweep("write CTRL, 0.4 ns pulse and a 2-cycle reset 12 cycles apart", 1, REG_CTRL, 32'h000000F1, pulses);

    // fabric reset with the core reset
    fabric_sweep("write CTRL, fabric reset with a 0.4 ns pulse", 1, REG_CTRL, 32'h000000F1, 0.4);
    fabric_sweep("write CTRL, fabric and core resets together", 1, REG_CTRL, 32'h000000F1, -1);
    fabric_sweep("read CTRL, fabric and core resets together", 0, REG_CTRL, 0, -1);

    // scan bypass of the reset synchronizer, with no traffic
    set_traffic(TRAFFIC_OFF);
    wait_cycles(LATENCY + 80);
    test_mode_pulse("0.4 ns pulse between core_clk edges", 0.0, 0.4);
    test_mode_pulse("0.9 ns pulse over a core_clk edge", 0.5, 0.9);
    core_reset(40);
    wait_cycles(24);
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(150);

    $display("reset_pulses: %0d cases, %0d passed, %0d failed", case_count, case_count - case_failures, case_failures);
    if (case_failures != 0)
      fail($sformatf("%0d of %0d reset pulse cases failed", case_failures, case_count));
  endtask

  task automatic test_fabric_reset();
    logic resp;
    logic [31:0] data;
    logic [31:0] previous_applied;
    channel.configure(9, 10, -2, 48);
    core_write(REG_COEF, coef(9, 19, -5));
    core_write(REG_CTRL, 32'h00000090);
    core_write(REG_STEP, 32'h00300050);
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(100);

    // read in the first cycle after the reset
    fabric_reset_low(4);
    expect_model_read(REG_COEF, "COEF in the first cycle after a fabric reset", 1);
    expect_read(REG_CTRL, 32'h00000090, "CTRL after a fabric reset");
    expect_read(REG_STEP, 32'h00300050, "STEP after a fabric reset");
    expect_read(REG_APPLIED, last_applied, "APPLIED after a fabric reset");
    wait_cycles(100);

    // write in the first cycle after the reset
    fabric_reset_low(4);
    core_write(REG_COEF, coef(5, 15, -3), 1);
    expect_model_read(REG_COEF, "COEF written after a fabric reset");
    wait_cycles(100);

    // write waiting as the fabric enters reset
    previous_applied = last_applied;
    fork
      begin
        bus = {transfer(1, REG_COEF, coef(11, 26, -6))};
        ahb_run();
      end
      begin
        wait (write_pending);
        @(negedge fab_clk);
        @(negedge fab_clk);
        fabric_reset_low(4);
      end
    join
    wait_cycles(100);
    ahb_read(REG_APPLIED, data, resp);
    if (resp !== 1'b0 || $isunknown(data))
      fail($sformatf("APPLIED after the interrupted write gave %h resp %b", data, resp));
    else if (data != previous_applied) begin
      $display("fabric_reset: interrupted write applied at beat %0d", data);
      model.push_write(REG_COEF, coef(11, 26, -6), data);
      last_applied = data;
    end
    else
      $display("fabric_reset: interrupted write not applied");
    write_pending = 0;
    expect_model_read(REG_COEF, "COEF after the interrupted write");
    wait_cycles(150);
  endtask

  task automatic test_ahb();
    logic resp;
    logic [31:0] data;
    channel.configure(7, 10, 0, 48);
    core_write(REG_COEF, coef(7, 21, 0));
    core_sync();
    set_traffic(TRAFFIC_NOMINAL);

    // fabric and unmapped registers answer at once
    expect_quick(0, REG_ID, ID_VALUE, "ID");
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION");
    expect_quick(0, 12'h024, 32'h0, "unmapped read");
    expect_quick(0, 12'h3F0, 32'h0, "unmapped read");
    expect_quick(0, 12'hFFC, 32'h0, "unmapped read");
    expect_quick(1, 12'h024, 32'h0, "unmapped write");
    expect_quick(1, 12'hFFC, 32'h0, "unmapped write");
    expect_quick(1, REG_ID, 32'h0, "ID write");
    expect_quick(1, REG_APPLIED, 32'h0, "APPLIED write");
    expect_quick(1, REG_BEATS, 32'h0, "BEATS write");
    expect_quick(0, REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_APPLIED, last_applied, "APPLIED after a write to it");
    clear_counter(REG_DROPS);
    clear_counter(REG_LATE);
    expect_read(REG_DROPS, 32'h0, "DROPS after a clear");
    expect_read(REG_LATE, 32'h0, "LATE after a clear");
    expect_model_read(REG_COEF, "COEF after unmapped writes");

    // size and alignment
    expect_error(0, REG_ID, "byte read", 3'd0);
    expect_error(0, REG_COEF, "halfword read", 3'd1);
    expect_error(0, REG_CTRL, "doubleword read", 3'd3);
    expect_error(1, REG_COEF, "halfword write", 3'd1);
    expect_error(1, REG_CTRL, "byte write", 3'd0);
    expect_error(0, 12'h005, "misaligned read");
    expect_error(0, 12'h00A, "misaligned read");
    expect_error(1, 12'h009, "misaligned write");
    expect_error(1, 12'h00F, "misaligned write");
    expect_error(0, 12'h023, "misaligned REVISION read");
    expect_model_read(REG_COEF, "COEF after refused writes");
    expect_model_read(REG_CTRL, "CTRL after refused writes");

    // back to back, with errors and a write inside
    bus = {transfer(0, REG_ID), transfer(0, REG_CTRL), transfer(0, 12'h006), transfer(0, REG_ID),
           transfer(1, REG_STEP, 32'h00120034), transfer(0, REG_APPLIED), transfer(0, REG_STEP),
           transfer(0, 12'h040), transfer(0, REG_ID, 0, 3'd1), transfer(0, REG_COEF)};
    ahb_run();
    if (bus[0].rdata !== ID_VALUE || bus[0].resp !== 1'b0 || bus[0].waits != 0)
      fail("back to back ID read");
    if (bus[1].rdata !== CTRL_RESET || bus[1].resp !== 1'b0)
      fail("back to back CTRL read");
    if (bus[2].resp !== 1'b1 || bus[2].waits != 1)
      fail("back to back misaligned read");
    if (bus[3].rdata !== ID_VALUE || bus[3].resp !== 1'b0 || bus[3].waits != 0)
      fail("back to back ID read after an error");
    if (bus[4].resp !== 1'b0)
      fail("back to back STEP write");
    if (bus[5].resp !== 1'b0 || $isunknown(bus[5].rdata) || bus[5].rdata < write_issue_beats || bus[5].rdata > model.beat_count())
      fail($sformatf("back to back APPLIED read %h", bus[5].rdata));
    else begin
      model.push_write(REG_STEP, 32'h00120034, bus[5].rdata);
      last_applied = bus[5].rdata;
    end
    write_pending = 0;
    if (bus[6].rdata !== 32'h00120034 || bus[6].resp !== 1'b0)
      fail($sformatf("back to back STEP read %h", bus[6].rdata));
    if (bus[7].rdata !== 32'h0 || bus[7].resp !== 1'b0 || bus[7].waits != 0)
      fail("back to back unmapped read");
    if (bus[8].resp !== 1'b1 || bus[8].waits != 1)
      fail("back to back halfword read");
    model.update(cycle, cycle);
    if (bus[9].rdata !== model.register_value(REG_COEF) || bus[9].resp !== 1'b0)
      fail("back to back COEF read");

    // idle and sequential transfer types
    bus = {transfer(1, REG_CTRL, 32'h00000001, WORD, IDLE), transfer(0, REG_CTRL, 0, WORD, IDLE),
           transfer(0, REG_ID, 0, WORD, SEQ), transfer(1, REG_COEF, 32'h0000000F, WORD, IDLE)};
    ahb_run();
    foreach (bus[i])
      if (bus[i].resp !== 1'b0 || bus[i].waits != 0)
        fail($sformatf("idle transfer %0d gave resp %b after %0d wait states", i, bus[i].resp, bus[i].waits));
    if (bus[2].rdata !== ID_VALUE)
      fail("sequential ID read");
    expect_read(REG_CTRL, CTRL_RESET, "CTRL after an idle write");
    expect_model_read(REG_COEF, "COEF after an idle write");

    // another slave holds hready low over our address phase
    @(negedge fab_clk);
    other_wait = 1;
    bus = {transfer(1, REG_CTRL, 32'h00000050)};
    drive_address(0);
    hwdata = 32'h000000F1;
    repeat (3) begin
      @(negedge fab_clk);
      hwdata = 32'h000000F1;
    end
    other_wait = 0;
    ahb_run(1);
    if (bus[0].resp !== 1'b0)
      fail("write after another slave's wait states");
    hand_over(REG_CTRL, 32'h00000050);
    expect_read(REG_CTRL, 32'h00000070, "CTRL written behind another slave's wait states");
    @(negedge fab_clk);
    other_wait = 1;
    bus = {transfer(0, REG_ID)};
    drive_address(0);
    repeat (2)
      @(negedge fab_clk);
    other_wait = 0;
    ahb_run(1);
    if (bus[0].rdata !== ID_VALUE || bus[0].resp !== 1'b0)
      fail("read after another slave's wait states");
    core_write(REG_STEP, STEP_RESET);
    expect_model_read(REG_STEP, "STEP at the end");
    wait_cycles(100);
  endtask

  // clear with wait states, data ignored
  task automatic clear_counter(logic [11:0] address, input bit aligned = 0);
    logic resp;
    ahb_write(address, 32'hFFFF_FFFF, resp, aligned);
    if (resp !== 1'b0 || bus[0].waits == 0)
      fail($sformatf("clear of 0x%03h gave resp %b after %0d wait states, expected OKAY after wait states", address, resp, bus[0].waits));
    hand_over(address, 32'hFFFF_FFFF);
  endtask

  // drops, or late tails, of the staged beats from first up to last
  function automatic int model_events(logic [11:0] address, longint first, longint last);
    int count;
    count = 0;
    for (longint n = first; n <= last && n < model.next_stage; n++) begin
      if (address == REG_DROPS && !model.started_of[n])
        count++;
      if (address == REG_LATE && n > 0 && model.started_of[n - 1] && model.cycle_of[n] - model.cycle_of[n - 1] > TAIL_LIMIT)
        count++;
    end
    return count;
  endfunction

  // the apply cycle, where beats in two cycles in a row pin it
  function automatic longint apply_cycle(longint applied);
    if (applied < 1 || applied >= model.beat_count())
      return -1;
    if (model.cycle_of[applied] - model.cycle_of[applied - 1] != 1)
      return -1;
    return model.cycle_of[applied - 1];
  endfunction

  // falling fab_clk edges fall in core cycles of one parity
  task automatic find_fabric_parity();
    @(negedge fab_clk);
    fabric_parity = cycle % 2;
  endtask

  // waits for the falling fab_clk edge in core cycle start
  task automatic wait_fabric_edge(longint start);
    while (cycle < start)
      @(negedge fab_clk);
    if (cycle != start)
      fail($sformatf("no falling fab_clk edge in cycle %0d", start));
  endtask

  task automatic play_script();
    traffic_after = TRAFFIC_OFF;
    set_traffic(TRAFFIC_SCRIPT);
  endtask

  // a drop, or a late tail, in the core cycle of the clear, followed by a read
  // of the counter in the first fab_clk cycle after the write. The write starts
  // clear_lead cycles ahead, and APPLIED corrects the lead until the cycles meet.
  task automatic coincident_clear(logic [11:0] address, string what);
    longint first;
    longint target;
    longint target_beat;
    longint applied_cycle;
    longint previous;
    logic [31:0] data;
    bit hit;
    hit = 0;
    for (int attempt = 0; attempt < 4 && !hit; attempt++) begin
      set_traffic(TRAFFIC_OFF);
      wait_cycles(80);
      core_sync();
      model.update(cycle, cycle);
      previous = model.register_value(address);
      first = cycle + 2;
      target = address == REG_DROPS ? first + 64 : first + 60;
      if ((target - clear_lead) % 2 != fabric_parity) begin
        first++;
        target++;
      end
      target_beat = model.beat_count() + (address == REG_DROPS ? 64 : 1);

      // 64 starts and a drop, or one start and a late beat after 60 cycles
      script_idle(first - cycle - 1);
      if (address == REG_DROPS)
        script_add(69);
      else begin
        script_add(1);
        script_idle(59);
        script_add(5);
      end
      play_script();

      wait_fabric_edge(target - clear_lead);
      bus = {transfer(1, address, 32'hFFFF_FFFF), transfer(0, address)};
      ahb_run(1);
      data = bus[1].rdata;
      if (bus[0].resp !== 1'b0 || bus[0].waits == 0 || bus[1].resp !== 1'b0)
        fail($sformatf("%s: clear and read gave resp %b after %0d wait states and %b", what, bus[0].resp, bus[0].waits, bus[1].resp));
      wait_until_cycle(target + 8);
      hand_over(address, 32'hFFFF_FFFF);
      applied_cycle = apply_cycle(last_applied);
      hit = applied_cycle == target;
      $display("clear: %s, attempt %0d, lead %0d, APPLIED %0d, apply in cycle %0d, event in cycle %0d", what, attempt, clear_lead, last_applied, applied_cycle, target);
      if (applied_cycle >= 0)
        clear_lead += applied_cycle - target;
      else if (last_applied <= target_beat)
        clear_lead--;
      else
        clear_lead++;
    end
    if (!hit) begin
      fail($sformatf("%s: no clear met its event in 4 attempts", what));
      return;
    end

    // the event was made and is not counted, and the read saw the cleared count
    wait_cycles(40);
    model.update(cycle, cycle);
    if (model_events(address, target_beat, target_beat) != 1)
      fail($sformatf("%s: no event at beat %0d", what, target_beat));
    if (previous == 0)
      fail($sformatf("%s: counter already zero before the clear", what));
    if (data !== 32'h0 || model.register_value(address) != 0)
      fail($sformatf("%s: read in the first cycle after the clear gave %h, before it %0d, expected 0 (model %0d)", what, data, previous, model.register_value(address)));
    expect_model_read(address, what);
  endtask

  // one drop and two late tails, the first after the idle time before
  task automatic drop_and_late(output longint first);
    core_sync();
    first = model.beat_count();
    script_add(66);
    script_idle(60);
    script_add(1);
    play_script();
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(LATENCY + 60);
    model.update(cycle, cycle);
    if (model_events(REG_DROPS, first, first + 66) != 1 || model_events(REG_LATE, first, first + 66) != 2)
      fail("saturation stimulus did not give one drop and two late tails");
  endtask

  task automatic test_clear();
    longint start;
    longint window;
    longint last_beat;
    longint target;
    longint drops_applied;
    longint planned;
    longint late_applied;
    logic [31:0] data;
    logic [31:0] previous_applied;
    logic [31:0] coef_before;
    logic resp;
    channel.configure(11, 10, 0, 48);
    core_write(REG_COEF, coef(8, 16, 0));
    find_fabric_parity();

    // bursts over the input rate with two drops each, and a late tail after every gap
    core_sync();
    for (int i = 0; i < 4; i++) begin
      script_add(150);
      script_idle(60);
    end
    script_add(20);
    play_script();
    start = cycle;
    wait_until_cycle(start + 300);
    clear_counter(REG_DROPS);
    drops_applied = last_applied;
    wait_until_cycle(start + 520);
    clear_counter(REG_LATE);
    late_applied = last_applied;
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(LATENCY + 60);
    model.update(cycle, cycle);
    if (model_events(REG_DROPS, 0, drops_applied - 1) == 0 || model.drops == 0 || model.drops != model_events(REG_DROPS, drops_applied, model.beat_count()))
      fail($sformatf("DROPS clear at beat %0d: %0d drops before, %0d after", drops_applied, model_events(REG_DROPS, 0, drops_applied - 1), model.drops));
    if (model_events(REG_LATE, 0, late_applied - 1) == 0 || model.late == 0 || model.late != model_events(REG_LATE, late_applied, model.beat_count()))
      fail($sformatf("LATE clear at beat %0d: %0d late tails before, %0d after", late_applied, model_events(REG_LATE, 0, late_applied - 1), model.late));
    expect_model_read(REG_DROPS, "DROPS after a clear in mid-traffic");
    expect_model_read(REG_LATE, "LATE after a clear in mid-traffic");
    $display("clear: DROPS cleared at beat %0d, %0d drops since; LATE cleared at beat %0d, %0d late tails since", drops_applied, model.drops, late_applied, model.late);

    // events in the cycle of the clear
    coincident_clear(REG_DROPS, "drop at the DROPS clear");
    coincident_clear(REG_LATE, "late tail at the LATE clear");

    // writes to ID, BEATS and APPLIED change nothing
    expect_quick(1, REG_ID, 32'h0, "ID write");
    expect_quick(1, REG_BEATS, 32'h0, "BEATS write");
    expect_quick(1, REG_APPLIED, 32'h0, "APPLIED write");
    expect_read(REG_APPLIED, last_applied, "APPLIED after writes to read-only registers");
    expect_model_read(REG_BEATS, "BEATS after writes to read-only registers");
    expect_model_read(REG_DROPS, "DROPS after writes to read-only registers");
    expect_model_read(REG_LATE, "LATE after writes to read-only registers");

    // LATE clear waiting as the fabric enters reset
    core_sync();
    set_traffic(TRAFFIC_FULL);
    wait_cycles(60);
    previous_applied = last_applied;
    fork
      begin
        bus = {transfer(1, REG_LATE, 32'hFFFF_FFFF)};
        ahb_run();
      end
      begin
        wait (write_pending);
        @(negedge fab_clk);
        @(negedge fab_clk);
        fabric_reset_low(4);
      end
    join
    wait_cycles(100);
    ahb_read(REG_APPLIED, data, resp);
    if (resp !== 1'b0 || $isunknown(data))
      fail($sformatf("APPLIED after the interrupted clear gave %h resp %b", data, resp));
    else if (data != previous_applied) begin
      $display("clear: LATE clear cut by a fabric reset applied at beat %0d", data);
      model.push_write(REG_LATE, 32'hFFFF_FFFF, data);
      last_applied = data;
    end
    else
      $display("clear: LATE clear cut by a fabric reset not applied");
    write_pending = 0;
    expect_model_read(REG_LATE, "LATE after the interrupted clear");

    // DROPS clear on the beat at which an adaptation result takes effect
    set_traffic(TRAFFIC_OFF);
    wait_cycles(LATENCY + 10);
    // A well above the channel's, so that the adaptation lowers it and COEF shows the result
    core_write(REG_COEF, coef(15, 16, 0));
    core_write(REG_STEP, 32'h00FF00FF);
    core_write(REG_CTRL, 32'h00000071);
    core_sync();
    window = ((model.beat_count() + 127) / 128) * 128;
    for (planned = model.beat_count(); planned < window + 128; planned++) begin
      script_add(1);
      if (script_beat.size() % 65 == 64)
        script_idle(1);
    end
    last_beat = cycle + script_beat.size();
    script_idle(30);
    script_add(12);
    play_script();
    target = last_beat + 15;
    wait_fabric_edge(target - clear_lead - ((target - clear_lead) % 2 != fabric_parity ? 1 : 0));
    coef_before = model.register_value(REG_COEF);
    clear_counter(REG_DROPS, 1);
    if (last_applied != window + 128)
      fail($sformatf("DROPS clear applied at beat %0d, planned beat %0d with the result of window %0d", last_applied, window + 128, window));
    while (script_beat.size() > 0)
      core_sync();
    wait_cycles(LATENCY + 60);
    model.update(cycle, cycle);
    if (model.adapted_windows == 0 || model.cancellations != 0 || model.adaptations[0].beat != window || model.register_value(REG_COEF) == coef_before)
      fail($sformatf("adaptation of window %0d: %0d adapted, %0d cancelled, COEF %h before and %h after", window, model.adapted_windows, model.cancellations, coef_before, model.register_value(REG_COEF)));
    expect_model_read(REG_COEF, "COEF after a clear with an adaptation result");
    expect_model_read(REG_DROPS, "DROPS after a clear with an adaptation result");
    expect_read(REG_APPLIED, window + 128, "APPLIED after a clear with an adaptation result");

    // DROPS clear waiting as the core enters reset
    core_sync();
    set_traffic(TRAFFIC_EVERY);
    wait_cycles(150);
    model.update(cycle, cycle);
    if (model.drops == 0)
      fail("no drops before the core reset");
    fork
      begin
        bus = {transfer(1, REG_DROPS, 32'hFFFF_FFFF)};
        ahb_run();
      end
      begin
        wait (write_pending);
        core_sync();
        core_reset_fall();
      end
    join
    if (bus[0].resp !== 1'b1)
      fail($sformatf("DROPS clear waiting at the core reset gave resp %b, expected ERROR", bus[0].resp));
    write_pending = 0;
    wait_cycles(10);
    ahb_write(REG_DROPS, 32'hFFFF_FFFF, resp);
    if (resp !== 1'b1)
      fail($sformatf("DROPS clear in core reset gave resp %b", resp));
    write_pending = 0;
    ahb_write(REG_BEATS, 32'h0, resp);
    if (resp !== 1'b1)
      fail($sformatf("BEATS write in core reset gave resp %b", resp));
    wait_cycles(10);
    core_reset_rise();
    wait_cycles(24);
    expect_defaults("registers after a clear cut by a core reset");
    wait_cycles(100);
  endtask

  // the two-cycle ERROR, with hrdata 0 for a read
  task automatic expect_revision_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    expect_error(write, address, what, size);
    if (!write && bus[0].rdata !== 32'h0)
      fail($sformatf("%s: 0x%03h size %0d gave hrdata %h with ERROR", what, address, size, bus[0].rdata));
  endtask

  // fabric registers answer with no wait state and core registers may wait, unless the core is down
  task automatic check_sequence(string what, bit core_down = 0);
    logic [31:0] expected;
    bit fabric;
    model.update(cycle, cycle);
    foreach (bus[i]) begin
      expected = bus[i].write ? 32'h0 : model.register_value(bus[i].address);
      fabric = bus[i].address == REG_ID || bus[i].address == REG_REVISION || bus[i].address >= 12'h024;
      if (bus[i].size != WORD || bus[i].address[1:0] != 0 || (core_down && !fabric)) begin
        if (bus[i].resp !== 1'b1 || bus[i].waits != 1 || (!bus[i].write && bus[i].rdata !== 32'h0))
          fail($sformatf("%s: transfer %0d, %s 0x%03h size %0d gave %h resp %b after %0d wait states, expected the two-cycle ERROR",
                         what, i, bus[i].write ? "write" : "read", bus[i].address, bus[i].size, bus[i].rdata, bus[i].resp, bus[i].waits));
        continue;
      end
      if (bus[i].resp !== 1'b0 || (fabric && bus[i].waits != 0) || (!bus[i].write && bus[i].rdata !== expected))
        fail($sformatf("%s: transfer %0d, %s 0x%03h gave %h resp %b after %0d wait states, expected %h OKAY",
                       what, i, bus[i].write ? "write" : "read", bus[i].address, bus[i].rdata, bus[i].resp, bus[i].waits, expected));
    end
  endtask

  task automatic test_revision();
    logic [11:0] unmapped[$];
    realtime released;
    core_write(REG_COEF, coef(6, 18, -4));
    core_write(REG_STEP, 32'h00300030);
    core_sync();
    set_traffic(TRAFFIC_NOMINAL);

    // only a word read at 0x020 answers
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION word read");
    for (int size = 0; size < 8; size++)
      if (size != WORD)
        expect_revision_error(0, REG_REVISION, size, "REVISION read of a wrong size");
    for (int offset = 1; offset < 4; offset++)
      expect_revision_error(0, REG_REVISION + offset, WORD, "misaligned REVISION read");
    expect_revision_error(0, 12'h021, 3'd0, "misaligned REVISION byte read");
    expect_revision_error(0, 12'h022, 3'd1, "misaligned REVISION halfword read");
    expect_revision_error(0, 12'h023, 3'd0, "misaligned REVISION byte read");
    expect_revision_error(1, REG_REVISION, 3'd1, "REVISION halfword write");
    expect_revision_error(1, 12'h022, WORD, "misaligned REVISION write");
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after refused accesses");

    // writes to REVISION change nothing
    bus = {transfer(1, REG_REVISION, 32'hFFFF_FFFF), transfer(0, REG_REVISION), transfer(1, REG_REVISION, 32'h0000_0105), transfer(0, REG_REVISION)};
    ahb_run();
    check_sequence("REVISION write and read back to back");
    expect_quick(1, REG_REVISION, 32'h0, "REVISION write");
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after a write");
    expect_read(REG_APPLIED, last_applied, "APPLIED after REVISION writes");
    expect_model_read(REG_CTRL, "CTRL after REVISION writes");
    expect_model_read(REG_COEF, "COEF after REVISION writes");
    expect_model_read(REG_STEP, "STEP after REVISION writes");

    // one address bit away from a register, and the top of the map
    unmapped = {12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h060, 12'h080, 12'h0A0,
                12'h100, 12'h120, 12'h200, 12'h220, 12'h400, 12'h420, 12'h800, 12'h820, 12'hFE0, 12'hFFC};
    foreach (unmapped[i])
      expect_quick(0, unmapped[i], 32'h0, "unmapped read");
    bus = {};
    foreach (unmapped[i])
      bus.push_back(transfer(1, unmapped[i], 32'hFFFF_FFFF));
    bus.push_back(transfer(0, REG_REVISION));
    bus.push_back(transfer(0, REG_ID));
    ahb_run();
    check_sequence("unmapped writes back to back");
    expect_read(REG_APPLIED, last_applied, "APPLIED after unmapped writes");
    expect_model_read(REG_CTRL, "CTRL after unmapped writes");
    expect_model_read(REG_COEF, "COEF after unmapped writes");
    expect_model_read(REG_STEP, "STEP after unmapped writes");

    // back to back with ID and core registers
    bus = {transfer(0, REG_REVISION), transfer(0, REG_ID), transfer(0, REG_REVISION), transfer(0, REG_CTRL),
           transfer(0, REG_REVISION), transfer(0, REG_COEF), transfer(0, REG_REVISION, 0, WORD, SEQ), transfer(0, REG_ID),
           transfer(0, REG_STEP), transfer(0, REG_REVISION), transfer(0, 12'h024), transfer(0, REG_REVISION)};
    ahb_run();
    check_sequence("REVISION back to back");

    // at the first rising fab_clk edge after a fabric reset
    fabric_reset_low(4);
    released = $realtime;
    bus = {transfer(0, REG_REVISION), transfer(0, REG_CTRL), transfer(0, REG_REVISION)};
    ahb_run(1);
    if (bus[0].start < released || bus[0].start - released > fab_period_ns)
      fail($sformatf("REVISION read after a fabric reset started %0.3f ns after the release", bus[0].start - released));
    check_sequence("REVISION after a fabric reset");

    // in core reset, also behind core-register ERRORs
    core_sync();
    core_reset_fall();
    wait_cycles(20);
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION in core reset");
    bus = {transfer(0, REG_CTRL), transfer(0, REG_REVISION), transfer(1, REG_COEF, coef(4, 4, 4)), transfer(0, REG_REVISION),
           transfer(0, REG_ID), transfer(0, REG_REVISION), transfer(0, REG_BEATS), transfer(0, REG_REVISION, 0, 3'd1),
           transfer(0, REG_REVISION), transfer(1, REG_REVISION, 32'hFFFF_FFFF), transfer(0, REG_REVISION)};
    ahb_run();
    write_pending = 0;
    check_sequence("REVISION in core reset", 1);

    // REVISION in the second ERROR cycle at the release
    wait_cycles(10);
    @(negedge fab_clk);
    bus = {transfer(0, REG_CTRL), transfer(0, REG_REVISION), transfer(0, REG_ID), transfer(0, REG_REVISION)};
    core_reset_rise();
    ahb_run(1);
    if (bus[0].start < core_rise_time || bus[0].start - core_rise_time > fab_period_ns)
      fail($sformatf("CTRL read at the core release started %0.3f ns after the release", bus[0].start - core_rise_time));
    check_sequence("REVISION at the core release", 1);
    wait_cycles(30);
    expect_defaults("registers after a core reset with REVISION reads");
    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after a core reset");
    wait_cycles(20);
  endtask

  // counters at the limit, run only from tb/saturation/saturation_tb.sv, which makes the deposit
  task automatic test_saturation();
    longint first;
    channel.configure(11, 10, 0, 48);
    find_fabric_parity();

    // one window ahead, whose tail comes late with the first beat after the deposit
    core_sync();
    script_add(1);
    play_script();
    while (script_beat.size() > 0)
      core_sync();

    // counters deposited at the limit between two beats, with no traffic
    set_traffic(TRAFFIC_OFF);
    wait_cycles(LATENCY + 70);
    model.update(cycle, cycle);
    if (model.next_stage != model.beat_count() || model.writes.size() != 0)
      fail("model not settled before the deposit");
    deposit_wanted = 1;
    wait (deposited);
    model.set_count(REG_DROPS, 64'hFFFF_FFFF);
    model.set_count(REG_LATE, 64'hFFFF_FFFF);
    wait_cycles(40);
    expect_read(REG_DROPS, 32'hFFFF_FFFF, "DROPS at the limit");
    expect_read(REG_LATE, 32'hFFFF_FFFF, "LATE at the limit");
    drop_and_late(first);
    expect_read(REG_DROPS, 32'hFFFF_FFFF, "DROPS held at the limit");
    expect_read(REG_LATE, 32'hFFFF_FFFF, "LATE held at the limit");
    expect_model_read(REG_DROPS, "DROPS held at the limit");
    clear_counter(REG_DROPS);
    clear_counter(REG_LATE);
    expect_read(REG_DROPS, 32'h0, "DROPS cleared from the limit");
    expect_read(REG_LATE, 32'h0, "LATE cleared from the limit");
    drop_and_late(first);
    expect_read(REG_DROPS, 32'h1, "DROPS counting after the limit");
    expect_read(REG_LATE, 32'h2, "LATE counting after the limit");
    expect_model_read(REG_LATE, "LATE counting after the limit");
  endtask

  initial begin
    failures = 0;
    case_count = 0;
    case_failures = 0;
    cycle = 0;
    check_from = NEVER;
    compared_through = 0;
    accept_cycle = NEVER;
    write_pending = 0;
    deposit_wanted = 0;
    deposited = 0;
    write_issue_cycle = 0;
    write_issue_beats = 0;
    last_applied = 0;
    clear_lead = 6;
    fabric_parity = 0;
    monitor_data = 0;
    monitor_read = 0;
    monitor_error = 0;
    max_waits = 400;
    traffic = TRAFFIC_OFF;
    traffic_after = TRAFFIC_OFF;
    traffic_cycle = 0;
    run_left = 0;
    gap_left = 0;
    other_wait = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    channel = new(seed);
    junk = new(seed + 1000);
    core_rst_n = 0;
    fab_rst_n = 0;
    eq_valid = 0;
    eq_data = '0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hburst = '0;
    hprot = '0;
    hwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    watchdog_ns = 12000.0;
    if (test_name == "reset_pulses")
      watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    start_run();
    case (test_name)
      "workload": test_workload();
      "nominal": test_nominal();
      "gaps": test_gaps();
      "overrun": test_overrun();
      "adapt": test_adapt();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ahb": begin
        test_ahb();
        test_clear();
        test_revision();
      end
      "noise": test_noise();
      "ties": test_ties();
      "residual": test_residual();
      "saturation": test_saturation();
      "reset_pulses": test_reset_pulses();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
