`timescale 1ns/1ps

module crossing_tb;

  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStep = 12'h00C;
  localparam logic [11:0] RegBeats = 12'h014;
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] Nonseq = 2'b10;
  localparam logic [2:0] Word = 3'd2;

  // every crossing and the core reset input are bounded by this delay
  localparam real Bound = 1.25;
  localparam real Tick = 0.0005;
  localparam real Margin = 0.01;
  localparam real RateLimit = 1.2;
  localparam int AgeCycles = 32;
  localparam real NormalSpan = 1000.0;
  localparam real HistorySpan = 4000.0;
  localparam int MaxWaits = 400;
  localparam int MaxFailLines = 300;
  localparam int CaseFailLines = 3;
  localparam real Watchdog = 4.0e6;

  localparam int Zero = 0;
  localparam int High = 1;
  localparam int Spread = 2;
  localparam int CorePulses = 0;
  localparam int FabricResets = 1;

  // random sequences, one per process
  class sequence_t;
    int unsigned state;

    function new(int unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // a time from low to high on the 1 ps grid
    function real pick(real low, real high);
      int unsigned span;
      span = $rtoi((high - low) * 1000.0 + 0.5);
      return ($rtoi(low * 1000.0 + 0.5) + (span == 0 ? 0 : next() % (span + 1))) / 1000.0;
    endfunction
  endclass

  sequence_t case_random = new(32'h2f6b_91c3);
  sequence_t beat_random = new(32'h5a17_0e29);
  sequence_t bus_random = new(32'h0c4d_77a1);

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  real core_period = 1.25;
  real fab_period = 2.5;
  real core_offset = 0.0;
  bit clocks_run;
  bit clocks_started;
  bit core_stopped = 1;
  bit fab_stopped = 1;

  function automatic real half(real period, bit second);
    int picoseconds;
    picoseconds = $rtoi(period * 1000.0 + 0.5);
    return (second ? picoseconds - picoseconds / 2 : picoseconds / 2) / 1000.0;
  endfunction

  initial forever begin
    core_stopped = 1;
    wait (clocks_run);
    core_stopped = 0;
    #(core_offset);
    while (clocks_run) begin
      core_clk = 1'b1;
      #(half(core_period, 0));
      core_clk = 1'b0;
      #(half(core_period, 1));
    end
  end

  initial forever begin
    fab_stopped = 1;
    wait (clocks_run);
    fab_stopped = 0;
    while (clocks_run) begin
      fab_clk = 1'b1;
      #(half(fab_period, 0));
      fab_clk = 1'b0;
      #(half(fab_period, 1));
    end
  end

  // resets
  logic core_rst_n = 1'b0;
  logic core_rst_n_late = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_reset_n;
  real reset_delay = 0.0;

  always @(core_rst_n)
    core_rst_n_late <= #(reset_delay) core_rst_n;

  mlsd_reset_synchronizer u_reset_synchronizer (
    .clock         (core_clk),
    .reset_n_async (core_rst_n_late),
    .test_mode     (1'b0),
    .reset_n       (core_reset_n)
  );

  // core side of the crossings
  logic         core_write_request;
  logic [2:0]   core_write_address;
  logic [23:0]  core_write_data;
  logic         core_write_acknowledge;
  logic         core_snapshot_request;
  logic         core_snapshot_acknowledge;
  logic [164:0] core_snapshot;
  logic         core_up;

  // fabric side of the crossings
  logic         fabric_write_request;
  logic [2:0]   fabric_write_address;
  logic [23:0]  fabric_write_data;
  logic         fabric_write_acknowledge;
  logic         fabric_snapshot_request;
  logic         fabric_snapshot_acknowledge;
  logic [164:0] fabric_snapshot;
  logic         fabric_core_up;

  // beat inputs
  logic [31:0] beat_count = '0;
  logic [31:0] drop_count = '0;
  logic [31:0] late_count = '0;
  logic [3:0]  coef_a = '0;
  logic [5:0]  coef_p1 = '0;
  logic [5:0]  coef_p2 = '0;
  logic        clear_drops;
  logic        clear_late;
  logic        adapt_enable;
  logic [3:0]  adapt_shift;
  logic [7:0]  step_a;
  logic [7:0]  step_p;
  logic        coefficient_write;
  logic [3:0]  write_a;
  logic [5:0]  write_p1;
  logic [5:0]  write_p2;

  mlsd_core_registers u_core_registers (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .write_request        (core_write_request),
    .write_address        (core_write_address),
    .write_data           (core_write_data),
    .write_acknowledge    (core_write_acknowledge),
    .snapshot_request     (core_snapshot_request),
    .snapshot_acknowledge (core_snapshot_acknowledge),
    .snapshot             (core_snapshot),
    .core_up              (core_up),
    .beat_count           (beat_count),
    .beat_count_next      (beat_count + 32'd1),
    .drop_count           (drop_count),
    .late_count           (late_count),
    .clear_drops          (clear_drops),
    .clear_late           (clear_late),
    .coef_a               (coef_a),
    .coef_p1              (coef_p1),
    .coef_p2              (coef_p2),
    .adapt_enable         (adapt_enable),
    .adapt_shift          (adapt_shift),
    .step_a               (step_a),
    .step_p               (step_p),
    .coefficient_write    (coefficient_write),
    .write_a              (write_a),
    .write_p1             (write_p1),
    .write_p2             (write_p2)
  );

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = Idle;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = Word;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  mlsd_ahb_slave u_ahb_slave (
    .clock                (fab_clk),
    .reset_n              (fab_rst_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .write_request        (fabric_write_request),
    .write_address        (fabric_write_address),
    .write_data           (fabric_write_data),
    .write_acknowledge    (fabric_write_acknowledge),
    .snapshot_request     (fabric_snapshot_request),
    .snapshot             (fabric_snapshot),
    .snapshot_acknowledge (fabric_snapshot_acknowledge),
    .core_up              (fabric_core_up)
  );

  // crossings as transport delays, so no pulse is swallowed. The delays change
  // only while both domains are held in reset and every crossing is quiet,
  // because a shorter delay would let a new value overtake an old one.
  real request_delay;
  real word_delay;
  real write_acknowledge_delay;
  real core_up_delay;
  real write_request_delay;
  real address_delay;
  real data_delay;
  real acknowledge_delay;

  always @(core_snapshot_request)
    fabric_snapshot_request <= #(request_delay) core_snapshot_request;

  always @(core_snapshot)
    fabric_snapshot <= #(word_delay) core_snapshot;

  always @(core_write_acknowledge)
    fabric_write_acknowledge <= #(write_acknowledge_delay) core_write_acknowledge;

  always @(core_up)
    fabric_core_up <= #(core_up_delay) core_up;

  always @(fabric_write_request)
    core_write_request <= #(write_request_delay) fabric_write_request;

  always @(fabric_write_address)
    core_write_address <= #(address_delay) fabric_write_address;

  always @(fabric_write_data)
    core_write_data <= #(data_delay) fabric_write_data;

  always @(fabric_snapshot_acknowledge)
    core_snapshot_acknowledge <= #(acknowledge_delay) fabric_snapshot_acknowledge;

  // beats, 64 in every 65 core cycles, and counters that move now and then
  int beat_slot;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1) begin
      beat_slot <= 0;
      beat_count <= '0;
      drop_count <= '0;
      late_count <= '0;
    end
    else begin
      beat_slot <= beat_slot == 64 ? 0 : beat_slot + 1;
      if (beat_slot != 64)
        beat_count <= beat_count + 32'd1;
      if (clear_drops === 1'b1)
        drop_count <= '0;
      else if (beat_random.next() % 11 == 0)
        drop_count <= drop_count + 32'd1;
      if (clear_late === 1'b1)
        late_count <= '0;
      else if (beat_random.next() % 17 == 0)
        late_count <= late_count + 32'd1;
      if (beat_random.next() % 40 == 0)
        {coef_a, coef_p1, coef_p2} <= beat_random.next();
    end
  end

  // beat count history, each value with the time it was loaded
  typedef struct {
    logic [31:0] value;
    realtime from;
  } held_t;

  held_t beat_history[$];

  always @(beat_count) begin
    beat_history.push_back('{beat_count, $realtime});
    while (beat_history.size() > 2 && beat_history[1].from < $realtime - HistorySpan)
      void'(beat_history.pop_front());
  end

  // results
  string case_name;
  string event_text;
  int failures;
  int case_failures;
  int cases_run;
  int cases_planned;

  localparam int WordCheck = 0;
  localparam int RateCheck = 1;
  localparam int RestartCheck = 2;
  localparam int CaptureCheck = 3;
  localparam int ApplyCheck = 4;
  localparam int ReadCheck = 5;
  localparam int BusCheck = 6;
  localparam int BenchCheck = 7;

  int check_failures[8];
  int printed;

  task automatic report_failure(int check, string line);
    failures++;
    case_failures++;
    check_failures[check]++;
    if (printed < MaxFailLines && case_failures <= CaseFailLines) begin
      printed++;
      $display("FAIL crossing %s: %s%s", case_name, line, event_text == "" ? "" : {"; ", event_text});
    end
  endtask

  // valid copies against the core's word
  realtime word_changed = -1.0e9;
  realtime valid_copy_at = -1.0;
  realtime copy_times[$];
  bit copy_valid[$];
  int valid_copies;
  int pair_valid_copies;
  real pair_word_margin;

  always @(core_snapshot) begin
    if (valid_copy_at == $realtime)
      report_failure(WordCheck, $sformatf("core word changed at the fab_clk edge (%0.3f ns) of a valid copy", $realtime));
    word_changed = $realtime;
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n === 1'b1 && u_ahb_slave.copy === 1'b1) begin
      copy_times.push_back($realtime);
      copy_valid.push_back(u_ahb_slave.fresh === 1'b1 && u_ahb_slave.invalidate === 1'b0);
      if (u_ahb_slave.fresh === 1'b1 && u_ahb_slave.invalidate === 1'b0) begin
        valid_copies++;
        pair_valid_copies++;
        valid_copy_at = $realtime;
        if ($realtime - word_changed < pair_word_margin)
          pair_word_margin = $realtime - word_changed;
        if (word_changed >= $realtime - Bound - Tick)
          report_failure(WordCheck, $sformatf("valid copy at %0.3f ns, core word changed %0.3f ns before it",
                                   $realtime, $realtime - word_changed));
      end
    end
  end

  // write data against the core's capture
  realtime write_changed = -1.0e9;
  realtime capture_at = -1.0;

  always @(fabric_write_address or fabric_write_data) begin
    if (capture_at == $realtime)
      report_failure(CaptureCheck, $sformatf("write address or data changed at the core_clk edge (%0.3f ns) of a capture", $realtime));
    write_changed = $realtime;
  end

  always @(posedge core_clk) begin
    if (u_core_registers.capture === 1'b1) begin
      capture_at = $realtime;
      if (write_changed >= $realtime - Bound - Tick)
        report_failure(CaptureCheck, $sformatf("capture at %0.3f ns, write address or data changed %0.3f ns before it",
                                 $realtime, $realtime - write_changed));
    end
  end

  // applied writes and raised write requests
  typedef struct {
    realtime at;
    logic [2:0] address;
    logic [23:0] data;
  } apply_t;

  apply_t applies[$];
  realtime request_raised = -1.0;

  always @(posedge core_clk) begin
    if (u_core_registers.apply === 1'b1)
      applies.push_back('{$realtime, u_core_registers.captured_address, u_core_registers.captured_data});
  end

  always @(posedge fabric_write_request)
    request_raised = $realtime;

  // core reset windows, in which a core-register access may end with ERROR
  typedef struct {
    realtime fall;
    realtime rise;
  } window_t;

  window_t core_windows[$];

  function automatic real end_bound();
    return 18 * core_period + 3 * fab_period;
  endfunction

  function automatic bit in_core_window(realtime start, realtime finish);
    foreach (core_windows[i])
      if (finish >= core_windows[i].fall
          && (core_windows[i].rise < 0 || start <= core_windows[i].rise + end_bound()))
        return 1;
    return 0;
  endfunction

  // bus master, one transfer at a time
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    realtime start;
    realtime finish;
    logic resp;
    logic [31:0] rdata;
    int waits;
    bit done;
    bit abandoned;
  } transfer_t;

  bit bus_enabled;
  bit bus_idle = 1;
  int reads;
  int writes;
  int errors;
  int abandoned;
  real oldest_read;

  task automatic run_transfer(inout transfer_t t);
    hsel = 1'b1;
    htrans = Nonseq;
    haddr = t.address;
    hwrite = t.write;
    hsize = Word;
    #(half(fab_period, 1) - Margin);
    if (fab_rst_n !== 1'b1 || hreadyout !== 1'b1) begin
      t.abandoned = 1;
      hsel = 1'b0;
      htrans = Idle;
      return;
    end
    t.start = $realtime + Margin;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = Idle;
    hwdata = t.write ? t.data : bus_random.next();
    forever begin
      #(half(fab_period, 1) - Margin);
      if (fab_rst_n !== 1'b1) begin
        t.abandoned = 1;
        break;
      end
      if (hreadyout === 1'b1) begin
        t.done = 1;
        t.resp = hresp;
        t.rdata = hrdata;
        t.finish = $realtime + Margin;
        break;
      end
      t.waits++;
      if (t.waits > MaxWaits)
        break;
      @(negedge fab_clk);
    end
  endtask

  task automatic check_read(transfer_t t);
    realtime oldest;
    realtime held_until;
    bit held;
    reads++;
    oldest = t.finish - AgeCycles * core_period;
    held = 0;
    for (int i = beat_history.size() - 1; i >= 0 && !held; i--) begin
      held_until = i + 1 < beat_history.size() ? beat_history[i + 1].from : $realtime;
      if (held_until < oldest)
        break;
      if (beat_history[i].value === t.rdata) begin
        held = 1;
        if (t.finish - held_until > oldest_read)
          oldest_read = t.finish - held_until;
      end
    end
    if (!held)
      report_failure(ReadCheck, $sformatf("BEATS read from %0.3f to %0.3f ns returned %h, not held by the core in the %0d core cycles before its end",
                               t.start, t.finish, t.rdata, AgeCycles));
  endtask

  task automatic check_write(transfer_t t);
    int found;
    writes++;
    found = -1;
    if (request_raised > t.start) begin
      foreach (applies[i])
        if (found < 0 && applies[i].at > request_raised && applies[i].at <= t.finish
            && applies[i].address === t.address[4:2] && applies[i].data === t.data[23:0])
          found = i;
    end
    if (found < 0)
      report_failure(ApplyCheck, $sformatf("write of %h to 0x%03h ended OKAY at %0.3f ns with no apply after its request rose (request rose %0.3f ns)",
                               t.data, t.address, t.finish, request_raised));
    else
      applies = applies[found + 1:$];
  endtask

  task automatic judge(transfer_t t);
    if (t.abandoned)
      abandoned++;
    else if (!t.done)
      report_failure(BusCheck, $sformatf("%s of 0x%03h from %0.3f ns had no response after %0d wait states",
                               t.write ? "write" : "read", t.address, t.start, t.waits));
    else if (t.resp === 1'b1) begin
      errors++;
      if (!in_core_window(t.start, t.finish))
        report_failure(BusCheck, $sformatf("%s of 0x%03h from %0.3f to %0.3f ns ended with ERROR outside a core reset window",
                                 t.write ? "write" : "read", t.address, t.start, t.finish));
    end
    else if (t.resp !== 1'b0)
      report_failure(BusCheck, $sformatf("hresp %b at the end of a transfer at %0.3f ns", t.resp, t.finish));
    else if (t.write)
      check_write(t);
    else
      check_read(t);
  endtask

  // a read of BEATS every 50 core cycles or so, and now and then a write
  initial begin
    transfer_t t;
    int gap;
    int kind;
    forever begin
      @(negedge fab_clk);
      if (!bus_enabled)
        continue;
      gap = $rtoi(50 * core_period / fab_period);
      gap = gap / 2 + bus_random.next() % (gap + 1);
      repeat (gap)
        @(negedge fab_clk);
      if (!bus_enabled)
        continue;
      bus_idle = 0;
      t = '{default: 0};
      kind = bus_random.next() % 8;
      t.write = kind < 2;
      t.address = kind == 0 ? RegCtrl : kind == 1 ? RegStep : RegBeats;
      t.data = bus_random.next();
      run_transfer(t);
      judge(t);
      while (applies.size() > 0 && applies[0].at < $realtime - HistorySpan)
        void'(applies.pop_front());
      bus_idle = 1;
    end
  end

  // cases
  int pair_cases;
  int pair_pulses;
  int pair_fabric_resets;
  real pair_normal_low;
  real pair_normal_high;
  real pair_worst_rate;
  real pair_worst_ratio;
  real pair_closest;
  real normal_spacing;
  real normal_closest;
  string delay_text;

  task automatic set_delays(int mode, real request_fixed, real acknowledge_fixed);
    real low;
    real high;
    low = mode == High ? 1.0 : 0.0;
    high = mode == Zero ? 0.0 : Bound;
    request_delay = case_random.pick(low, high);
    word_delay = case_random.pick(low, high);
    write_acknowledge_delay = case_random.pick(low, high);
    core_up_delay = case_random.pick(low, high);
    write_request_delay = case_random.pick(low, high);
    address_delay = case_random.pick(low, high);
    data_delay = case_random.pick(low, high);
    acknowledge_delay = case_random.pick(low, high);
    reset_delay = case_random.pick(low, high);
    if (request_fixed >= 0)
      request_delay = request_fixed;
    if (acknowledge_fixed >= 0)
      acknowledge_delay = acknowledge_fixed;
    delay_text = $sformatf("delays request %0.3f word %0.3f acknowledge %0.3f up %0.3f write request %0.3f address %0.3f data %0.3f write acknowledge %0.3f reset %0.3f ns",
                           request_delay, word_delay, acknowledge_delay, core_up_delay, write_request_delay,
                           address_delay, data_delay, write_acknowledge_delay, reset_delay);
  endtask

  // both domains into reset, new clocks and delays, and out of reset again
  task automatic restart(real core_ns, real fab_ns, real offset, int mode, real request_fixed, real acknowledge_fixed);
    realtime fall;
    bus_enabled = 0;
    wait (bus_idle);
    core_rst_n = 1'b0;
    if (clocks_started) begin
      @(posedge fab_clk);
      fab_rst_n <= 1'b0;
      repeat (6)
        @(posedge fab_clk);
      repeat (16)
        @(posedge core_clk);
      clocks_run = 0;
      wait (core_stopped && fab_stopped);
    end
    core_period = core_ns;
    fab_period = fab_ns;
    core_offset = offset;
    set_delays(mode, request_fixed, acknowledge_fixed);
    #5;
    core_windows = {};
    copy_times = {};
    copy_valid = {};
    fall = $realtime;
    clocks_run = 1;
    clocks_started = 1;
    repeat (16)
      @(posedge core_clk);
    repeat (2)
      @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    #(case_random.pick(0.0, core_period));
    core_rst_n = 1'b1;
    core_windows.push_back('{fall, $realtime});
    bus_enabled = 1;
  endtask

  // copies in a span, their mean and closest spacing
  task automatic measure(realtime from, realtime to, output int count, output int valid, output real mean, output real closest);
    realtime first;
    realtime last;
    count = 0;
    valid = 0;
    mean = 0;
    closest = 1.0e9;
    first = -1;
    last = -1;
    foreach (copy_times[i]) begin
      if (copy_times[i] < from || copy_times[i] > to)
        continue;
      if (last >= 0 && copy_times[i] - last < closest)
        closest = copy_times[i] - last;
      if (first < 0)
        first = copy_times[i];
      last = copy_times[i];
      count++;
      valid += copy_valid[i];
    end
    if (count > 1)
      mean = (last - first) / (count - 1);
  endtask

  // the time the core_clk edges take to drift once over a fab_clk cycle
  function automatic real drift_time();
    real step;
    step = fab_period - core_period * $floor(fab_period / core_period + Tick);
    if (core_period - step < step)
      step = core_period - step;
    if (step < Tick)
      return 0.0;
    return core_period / step * fab_period;
  endfunction

  // the normal rate before any reset of the case, taken in windows as long as
  // those after a reset. Near 2:1 the handshake takes a different number of
  // cycles as the clocks drift, so the span covers the whole drift.
  task automatic measure_normal(real span);
    realtime from;
    realtime to;
    real length;
    int count;
    int valid;
    int earlier;
    real mean;
    real closest;
    earlier = valid_copies;
    from = $realtime;
    while (valid_copies == earlier && $realtime < from + 2000.0)
      #(fab_period);
    normal_spacing = 0;
    normal_closest = 0;
    if (valid_copies == earlier) begin
      report_failure(RestartCheck, "no valid copy within 2 us of the start");
      return;
    end
    #100;
    from = $realtime;
    length = 1.2 * drift_time() + span;
    if (length < NormalSpan)
      length = NormalSpan;
    #(length);
    to = $realtime;
    measure(from, to, count, valid, mean, normal_closest);
    if (count < 3) begin
      report_failure(RestartCheck, $sformatf("only %0d copies in %0.1f ns before the first reset", count, length));
      return;
    end
    for (realtime start = from; start + span <= to; start += span / 4) begin
      measure(start, start + span, count, valid, mean, closest);
      if (count < 3)
        continue;
      if (normal_spacing == 0 || mean < normal_spacing)
        normal_spacing = mean;
      if (pair_normal_low == 0 || 1000.0 / mean < pair_normal_low)
        pair_normal_low = 1000.0 / mean;
      if (1000.0 / mean > pair_normal_high)
        pair_normal_high = 1000.0 / mean;
    end
  endtask

  // the copies after a reset, from the end bound on
  task automatic judge_window(realtime from, realtime to);
    int count;
    int valid;
    real mean;
    real closest;
    measure(from, to, count, valid, mean, closest);
    if (count == 0) begin
      report_failure(RestartCheck, $sformatf("no copy from %0.3f to %0.3f ns after the reset", from, to));
      return;
    end
    if (valid == 0)
      report_failure(RestartCheck, $sformatf("%0d copies but none valid from %0.3f to %0.3f ns after the reset", count, from, to));
    if (count < 3 || normal_spacing == 0)
      return;
    if (1000.0 / mean > pair_worst_rate)
      pair_worst_rate = 1000.0 / mean;
    if (normal_spacing / mean > pair_worst_ratio)
      pair_worst_ratio = normal_spacing / mean;
    if (closest < pair_closest)
      pair_closest = closest;
    if (mean * RateLimit < normal_spacing)
      report_failure(RateCheck, $sformatf("%0.1f copies/us from %0.3f to %0.3f ns after the reset, normal %0.1f",
                               1000.0 / mean, from, to, 1000.0 / normal_spacing));
    else if (closest < normal_closest - Tick)
      report_failure(RateCheck, $sformatf("copies %0.3f ns apart from %0.3f to %0.3f ns after the reset, normal at least %0.3f",
                               closest, from, to, normal_closest));
  endtask

  task automatic core_pulse(real length);
    realtime fall;
    fall = $realtime;
    pair_pulses++;
    event_text = $sformatf("core_rst_n low %0.3f ns from %0.3f ns, %s", length, fall, delay_text);
    core_rst_n = 1'b0;
    core_windows.push_back('{fall, -1.0});
    #(length);
    core_rst_n = 1'b1;
    core_windows[$].rise = $realtime;
  endtask

  task automatic fabric_reset(int cycles);
    realtime fall;
    pair_fabric_resets++;
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    fall = $realtime;
    event_text = $sformatf("fab_rst_n low %0d fab_clk cycles from %0.3f ns, %s", cycles, fall, delay_text);
    repeat (cycles)
      @(posedge fab_clk);
    fab_rst_n <= 1'b1;
  endtask

  // the pulse lengths of one core reset: mostly short, some long
  function automatic real pulse_length();
    int unsigned kind;
    kind = case_random.next() % 10;
    if (kind < 4)
      return case_random.pick(0.3, 1.0);
    if (kind < 8)
      return case_random.pick(1.0, 5 * core_period);
    return case_random.pick(20 * core_period, 40 * core_period);
  endfunction

  task automatic run_case(string name, real core_ns, real fab_ns, int mode, int kind, int events,
                          real shortest = 0.0, real longest = 0.0, int fabric_cycles = 0, real offset = -1.0,
                          real request_fixed = -1.0, real acknowledge_fixed = -1.0, real span = 400.0,
                          int sweep_steps = 0);
    realtime released;
    int least;
    int cycles;
    case_failures = 0;
    if (offset < 0)
      offset = case_random.pick(0.0, core_ns);
    restart(core_ns, fab_ns, offset, mode, request_fixed, acknowledge_fixed);
    case_name = $sformatf("%s, core_clk %0.3f ns, fab_clk %0.3f ns, core offset %0.3f ns", name, core_ns, fab_ns, offset);
    event_text = $sformatf("before the first reset, %s", delay_text);
    pair_cases++;
    measure_normal(span);
    least = $rtoi($ceil(6 * core_period / fab_period - Tick));
    for (int e = 0; e < events; e++) begin
      if (kind == CorePulses) begin
        #(case_random.pick(0.0, 2 * fab_period));
        core_pulse(longest > 0 ? case_random.pick(shortest, longest) : pulse_length());
        released = $realtime + reset_delay;
      end
      else begin
        if (sweep_steps > 0) begin
          @(posedge fabric_snapshot_acknowledge);
          repeat (e % sweep_steps)
            @(posedge fab_clk);
        end
        else
          repeat (case_random.next() % 16)
            @(posedge fab_clk);
        cycles = fabric_cycles > 0 ? fabric_cycles : 4 + case_random.next() % 5;
        fabric_reset(cycles < least ? least : cycles);
        released = $realtime;
      end
      #(released + end_bound() + 2 * fab_period - $realtime);
      released = $realtime;
      #(span);
      judge_window(released, $realtime);
      while (copy_times.size() > 0 && copy_times[0] < $realtime - 100.0) begin
        void'(copy_times.pop_front());
        void'(copy_valid.pop_front());
      end
    end
    cases_run++;
    if (case_failures == 0)
      $display("PASS crossing %s: %0d %s, normal %0.1f copies/us", case_name, events,
               kind == CorePulses ? "core pulses" : "fabric resets", normal_spacing > 0 ? 1000.0 / normal_spacing : 0.0);
    else
      $display("FAIL crossing %s: %0d failures in %0d events", case_name, case_failures, events);
  endtask

  task automatic begin_pair();
    pair_cases = 0;
    pair_pulses = 0;
    pair_fabric_resets = 0;
    pair_valid_copies = 0;
    pair_normal_low = 0;
    pair_normal_high = 0;
    pair_worst_rate = 0;
    pair_worst_ratio = 0;
    pair_closest = 1.0e9;
    pair_word_margin = 1.0e9;
  endtask

  task automatic end_pair(string name);
    $display("PAIR %s, core_clk %0.3f ns, fab_clk %0.3f ns: %0d cases, %0d core pulses, %0d fabric resets, %0d valid copies, normal %0.1f to %0.1f copies/us, worst after a reset %0.1f copies/us (%0.2f of normal), closest copies %0.3f ns apart, word changed at least %0.3f ns before a valid copy",
             name, core_period, fab_period, pair_cases, pair_pulses, pair_fabric_resets, pair_valid_copies,
             pair_normal_low, pair_normal_high, pair_worst_rate, pair_worst_ratio, pair_closest, pair_word_margin);
  endtask

  // every pair with each delay mode and each reset kind, and core pulses of
  // the lengths reported at that pair
  task automatic run_pair(real core_ns, real fab_ns, int events, real shortest = 0.0, real longest = 0.0);
    string modes[3] = '{"no delay", "delays near the bound", "random delays"};
    begin_pair();
    for (int mode = Zero; mode <= Spread; mode++) begin
      run_case({"core pulses, ", modes[mode]}, core_ns, fab_ns, mode, CorePulses, events);
      run_case({"fabric resets, ", modes[mode]}, core_ns, fab_ns, mode, FabricResets, events);
      if (longest > 0)
        run_case({"reported core pulses, ", modes[mode]}, core_ns, fab_ns, mode, CorePulses, events, shortest, longest);
    end
    end_pair("resets at random");
  endtask

  // exactly four fab_clk cycles of fabric reset with slow request and
  // acknowledge crossings, started at each fab_clk edge of the handshake in turn
  // over a fine grid of clock phases
  task automatic fabric_sweep();
    begin_pair();
    for (int request = 0; request < 6; request++)
      for (int acknowledge = 0; acknowledge < 6; acknowledge++)
        for (int phase = 0; phase < 10; phase++)
          run_case("fabric sweep", 1.5, 2.5, Spread, FabricResets, 10, 0.0, 0.0, 4, 0.05 * phase,
                   1.0 + 0.05 * request, 1.0 + 0.05 * acknowledge, 150.0, 10);
    end_pair("fabric sweep");
  endtask

  initial begin
    cases_planned = 8 * 6 + 4 * 3 + 360;
    run_pair(1.25, 2.5, 30, 0.36, 2.8);
    run_pair(1.269, 2.501, 30, 0.362, 0.362);
    run_pair(1.252, 2.503, 30, 0.826, 0.826);
    run_pair(1.786, 2.730, 30, 0.424, 0.424);
    run_pair(1.5, 2.5, 30);
    run_pair(2.0, 2.5, 30);
    run_pair(1.3, 2.6, 30);
    run_pair(2.5, 3.0, 30);
    fabric_sweep();
    bus_enabled = 0;
    wait (bus_idle);

    case_name = "summary";
    event_text = "";
    $display("PASS crossing %0.1f us, %0d reads, %0d writes, %0d ERROR responses, %0d transfers cut by a fabric reset, oldest BEATS read %0.3f ns",
             $realtime / 1000.0, reads, writes, errors, abandoned, oldest_read);
    if (cases_run != cases_planned)
      report_failure(BenchCheck, $sformatf("%0d of %0d cases ran", cases_run, cases_planned));
    if (reads == 0 || writes == 0)
      report_failure(BenchCheck, "no read or no write ended OKAY");
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("FAIL crossing %0d failures in %0d cases: word %0d, rate %0d, restart %0d, capture %0d, apply %0d, read %0d, bus %0d, bench %0d",
               failures, cases_run, check_failures[WordCheck], check_failures[RateCheck], check_failures[RestartCheck],
               check_failures[CaptureCheck], check_failures[ApplyCheck], check_failures[ReadCheck], check_failures[BusCheck], check_failures[BenchCheck]);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(Watchdog);
    $display("FAIL crossing watchdog at %0.1f ns after %0d of %0d cases", $realtime, cases_run, cases_planned);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
