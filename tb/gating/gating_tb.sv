`timescale 1ns/1ps

module gating_tb;

  localparam int Engines = 4;
  localparam int Groups = 8;
  localparam int Clocks = 2 + Engines + 3 * Engines + Groups * Engines;
  localparam int EngineClock = 2;
  localparam int StoreClock = EngineClock + Engines;
  localparam int GroupClock = StoreClock + 3 * Engines;

  // the tile's place among the 64 engines in the scheduled phases
  localparam int Tile = 0;

  // ACS step 0 runs three cycles after the load strobe's tile edge cycle, the readout 67 after it
  localparam int AcsDelay = 3;
  localparam int Steps = 64;
  localparam int FirstWrite = 13;
  localparam int GroupColumns = 5;
  localparam int ReadoutDelay = AcsDelay + Steps;
  localparam int EngineHold = 65;
  localparam int TailLimit = 52;
  localparam int ResetOffsets [8] = '{0, 1, 2, 13, 30, 66, 67, 68};
  localparam logic [79:0] PowerUpStates [2] = '{{80{1'b1}}, 80'd1 << 79};

  logic          core_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [279:0]  smp_data = '0;
  logic [3:0]    smp_warm = '0;
  logic [3:0]    smp_load = '0;
  logic [3:0]    smp_tail = '0;
  logic [3:0]    coef_a = '0;
  logic [5:0]    coef_p1 = '0;
  logic [5:0]    coef_p2 = '0;
  logic [79:0]   dec_data;
  logic          dec_valid;
  logic [1:0]    scan_out;

  always #0.625 core_clk = ~core_clk;

  mlsd_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_warm  (smp_warm),
    .smp_load  (smp_load),
    .smp_tail  (smp_tail),
    .coef_a    (coef_a),
    .coef_p1   (coef_p1),
    .coef_p2   (coef_p2),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // gated clocks at the wrapper outputs
  wire [Clocks-1:0] gated;

  assign gated[0] = dut.u_sample_gate.gated_clock;
  assign gated[1] = dut.u_output_gate.gated_clock;
  assign gated[EngineClock + 0] = dut.u_clock_gate_0.gated_clock;
  assign gated[EngineClock + 1] = dut.u_clock_gate_1.gated_clock;
  assign gated[EngineClock + 2] = dut.u_clock_gate_2.gated_clock;
  assign gated[EngineClock + 3] = dut.u_clock_gate_3.gated_clock;
  assign gated[StoreClock + 0] = dut.u_engine_0.u_sample_store.u_warm_gate.gated_clock;
  assign gated[StoreClock + 1] = dut.u_engine_0.u_sample_store.u_load_gate.gated_clock;
  assign gated[StoreClock + 2] = dut.u_engine_0.u_sample_store.u_tail_gate.gated_clock;
  assign gated[StoreClock + 3] = dut.u_engine_1.u_sample_store.u_warm_gate.gated_clock;
  assign gated[StoreClock + 4] = dut.u_engine_1.u_sample_store.u_load_gate.gated_clock;
  assign gated[StoreClock + 5] = dut.u_engine_1.u_sample_store.u_tail_gate.gated_clock;
  assign gated[StoreClock + 6] = dut.u_engine_2.u_sample_store.u_warm_gate.gated_clock;
  assign gated[StoreClock + 7] = dut.u_engine_2.u_sample_store.u_load_gate.gated_clock;
  assign gated[StoreClock + 8] = dut.u_engine_2.u_sample_store.u_tail_gate.gated_clock;
  assign gated[StoreClock + 9] = dut.u_engine_3.u_sample_store.u_warm_gate.gated_clock;
  assign gated[StoreClock + 10] = dut.u_engine_3.u_sample_store.u_load_gate.gated_clock;
  assign gated[StoreClock + 11] = dut.u_engine_3.u_sample_store.u_tail_gate.gated_clock;

  for (genvar g = 0; g < Groups; g++) begin : probe
    assign gated[GroupClock + g] = dut.u_engine_0.u_survivors.column_group[g].u_clock_gate.gated_clock;
    assign gated[GroupClock + Groups + g] = dut.u_engine_1.u_survivors.column_group[g].u_clock_gate.gated_clock;
    assign gated[GroupClock + 2 * Groups + g] = dut.u_engine_2.u_survivors.column_group[g].u_clock_gate.gated_clock;
    assign gated[GroupClock + 3 * Groups + g] = dut.u_engine_3.u_survivors.column_group[g].u_clock_gate.gated_clock;
  end

  // rising edges
  int edges [Clocks] = '{default: 0};

  for (genvar i = 0; i < Clocks; i++) begin : count
    always @(posedge gated[i])
      edges[i]++;
  end

  function automatic string clock_name(int i);
    if (i == 0)
      return "u_sample_gate";
    if (i == 1)
      return "u_output_gate";
    if (i < StoreClock)
      return $sformatf("u_clock_gate_%0d", i - EngineClock);
    if (i < GroupClock)
      return $sformatf("u_engine_%0d.u_sample_store.%s", (i - StoreClock) / 3,
                       (i - StoreClock) % 3 == 0 ? "u_warm_gate" : (i - StoreClock) % 3 == 1 ? "u_load_gate" : "u_tail_gate");
    return $sformatf("u_engine_%0d.u_survivors.column_group[%0d]", (i - GroupClock) / Groups, (i - GroupClock) % Groups);
  endfunction

  // own random sequence, so that every simulator sees the same stimulus
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // pins, one call a cycle, changed at the falling edge
  longint pin_cycle;
  int     strobes_in_reset;

  task automatic drive(input logic [3:0] warm, input logic [3:0] load, input logic [3:0] tail, input logic release_reset = 1'b1);
    @(negedge core_clk);
    rst_n = release_reset;
    smp_warm = warm;
    smp_load = load;
    smp_tail = tail;
    for (int i = 0; i < 280; i += 28)
      smp_data[i +: 28] = 28'(random_word());
    {coef_a, coef_p1, coef_p2} = 16'(random_word());
    if (!release_reset && (warm | load | tail) != 4'd0)
      strobes_in_reset++;
    pin_cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive(4'd0, 4'd0, 4'd0);
  endtask

  task automatic hold_reset(input int cycles);
    repeat (cycles)
      drive(4'd0, 4'd0, 4'd0, 1'b0);
  endtask

  // power-up state of the output register
  logic [79:0] deposit;
  bit          deposit_held;
  bit          deposit_lost;

  // force and release on the register's own variables, so that they keep the value until the
  // register's next edge, as flops that power up in that state would
  task automatic power_up(input logic [79:0] value);
    deposit = value;
    deposit_held = 1'b1;
    deposit_lost = 1'b0;
    force dut.dec_data = value;
    force dut.dec_valid = 1'b0;
    release dut.dec_data;
    release dut.dec_valid;
  endtask

  // start, drop and tail rules of the top's scheduler, as the tile's pins see them
  int     pointer;
  int     start_run;
  bit     previous_started;
  longint last_beat;

  task automatic scheduler_reset();
    pointer = 0;
    start_run = 0;
    previous_started = 0;
    last_beat = -1000;
  endtask

  task automatic scheduler_cycle(input bit beat);
    logic [63:0] warm;
    logic [63:0] load;
    logic [63:0] tail;
    bit          start;
    warm = '0;
    load = '0;
    tail = '0;
    start = beat && start_run < 64;
    if (beat) begin
      if (start) begin
        load[pointer] = 1'b1;
        warm[(pointer + 1) % 64] = 1'b1;
      end else begin
        warm[pointer] = 1'b1;
      end
      if (previous_started && pin_cycle - last_beat <= TailLimit)
        tail[(pointer + 63) % 64] = 1'b1;
      previous_started = start;
      last_beat = pin_cycle;
    end
    start_run = start ? start_run + 1 : 0;
    if (start)
      pointer = (pointer + 1) % 64;
    drive(warm[4 * Tile +: 4], load[4 * Tile +: 4], tail[4 * Tile +: 4]);
  endtask

  task automatic scheduled_beats(input int beats, input int max_gap);
    int gap;
    repeat (beats) begin
      gap = random_range(0, 9) == 0 ? random_range(TailLimit, TailLimit + 8) : random_range(0, max_gap);
      repeat (gap)
        scheduler_cycle(1'b0);
      scheduler_cycle(1'b1);
    end
  endtask

  // expected enables, from the pins of this cycle (sample gate) and of the one before (edge registers)
  longint cycle;
  bit     checking;
  bit     rst_last;
  logic [3:0] warm_last;
  logic [3:0] load_last;
  logic [3:0] tail_last;
  // load edge cycles of each engine's last two windows
  longint window [Engines][2];
  bit     tailed [Engines][2];
  bit     valid_now;
  logic [Clocks-1:0] expected;
  int     seen [Clocks];
  int     bad [Clocks];
  longint first_bad [Clocks];
  string  first_what [Clocks];
  int     expected_edges [Clocks];
  int     output_bad;
  longint output_first;
  bit     after_deposit;
  int     power_up_cycles;
  int     power_up_bad;
  longint power_up_first;
  int     stimulus_bad;

  // what the stimulus reached
  int     windows_read [Engines];
  int     untailed;
  int     cancelled;
  int     back_to_back;
  int     readout_pairs;
  int     warm_only;
  int     tail_only;
  int     reset_in_readout;
  int     power_ups;
  bit     readout_last;

  initial begin
    for (int e = 0; e < Engines; e++) begin
      window[e][0] = -1000;
      window[e][1] = -1000;
    end
  end

  always @(posedge core_clk)
    cycle++;

  always @(posedge core_clk) begin
    bit          reset_now;
    logic [3:0]  warm_edge;
    logic [3:0]  load_edge;
    logic [3:0]  tail_edge;
    bit          readout_any;
    bit          valid_next;
    bit          busy;
    int          age;
    int          step;
    int          readouts;
    #0.3;
    reset_now = !rst_last;
    warm_edge = rst_last ? warm_last : 4'd0;
    load_edge = rst_last ? load_last : 4'd0;
    tail_edge = rst_last ? tail_last : 4'd0;
    expected = '0;

    // windows start at their load strobe's edge cycle
    for (int e = 0; e < Engines; e++) begin
      if (load_edge[e]) begin
        if (cycle - 1 - window[e][1] < EngineHold)
          stimulus_bad++;
        if (cycle - 1 - window[e][1] == EngineHold)
          back_to_back++;
        window[e][0] = window[e][1];
        tailed[e][0] = tailed[e][1];
        window[e][1] = cycle - 1;
        tailed[e][1] = 1'b0;
      end else if (tail_edge[e]) begin
        tailed[e][1] = 1'b1;
      end
    end

    expected[0] = |{smp_warm, smp_load, smp_tail};
    readouts = 0;
    for (int e = 0; e < Engines; e++) begin
      busy = 1'b0;
      for (int w = 0; w < 2; w++) begin
        age = int'(cycle - 1 - window[e][w]);
        step = age - AcsDelay;
        if (age >= 1 && age <= ReadoutDelay)
          busy = 1'b1;
        for (int g = 0; g < Groups; g++)
          if (step >= FirstWrite + GroupColumns * g && step < Steps)
            expected[GroupClock + Groups * e + g] = 1'b1;
        if (age == ReadoutDelay) begin
          readouts++;
          if (checking) begin
            windows_read[e]++;
            if (!tailed[e][w])
              untailed++;
          end
        end
      end
      expected[EngineClock + e] = busy | warm_edge[e] | load_edge[e] | tail_edge[e] | reset_now;
      expected[StoreClock + 3 * e] = warm_edge[e];
      expected[StoreClock + 3 * e + 1] = load_edge[e];
      expected[StoreClock + 3 * e + 2] = tail_edge[e];
      if (!expected[EngineClock + e])
        expected[GroupClock + Groups * e +: Groups] = '0;
    end
    readout_any = readouts > 0;
    expected[1] = readout_any | valid_now | reset_now;
    valid_next = readout_any && !reset_now;

    // edges at the rising edge just taken, and the level after it
    for (int i = 0; i < Clocks; i++) begin
      if (checking && (edges[i] - seen[i] != int'(expected[i]) || gated[i] !== expected[i])) begin
        if (bad[i] == 0) begin
          first_bad[i] = cycle;
          first_what[i] = $sformatf("%0d edges and level %b where %0d expected", edges[i] - seen[i], gated[i], expected[i]);
        end
        bad[i]++;
      end
      if (checking)
        expected_edges[i] += int'(expected[i]);
      seen[i] = edges[i];
    end

    // a power-up state holds with the output gate shut until the first reset edge
    if (deposit_held) begin
      if (reset_now) begin
        deposit_held = 1'b0;
        after_deposit = 1'b1;
      end else if (dec_data !== deposit || dec_valid !== 1'b0) begin
        deposit_lost = 1'b1;
      end
    end

    // and the register is zero from that edge to the next readout
    if (after_deposit) begin
      if (readout_any) begin
        after_deposit = 1'b0;
        if (checking && !deposit_lost)
          power_ups++;
      end else if (checking) begin
        power_up_cycles++;
        if (dec_data !== '0 || dec_valid !== 1'b0) begin
          if (power_up_bad == 0)
            power_up_first = cycle;
          power_up_bad++;
        end
      end
    end

    // the output register returns to zero after each readout
    if (checking && !deposit_held && (dec_valid !== valid_next || (!valid_next && dec_data !== '0))) begin
      if (output_bad == 0)
        output_first = cycle;
      output_bad++;
    end

    if (checking) begin
      if (readout_any && readout_last)
        readout_pairs++;
      if (reset_now && readout_any)
        reset_in_readout++;
      if (expected[0] && smp_load == 4'd0 && smp_warm == 4'd0)
        tail_only++;
      if (expected[0] && smp_load == 4'd0 && smp_tail == 4'd0)
        warm_only++;
    end
    readout_last = readout_any;

    // a reset ends every window after its own cycle
    if (reset_now) begin
      for (int e = 0; e < Engines; e++) begin
        for (int w = 0; w < 2; w++) begin
          age = int'(cycle - 1 - window[e][w]);
          if (checking && age >= 1 && age < ReadoutDelay)
            cancelled++;
          window[e][w] = -1000;
        end
      end
    end
    valid_now = valid_next;
    rst_last = rst_n;
    warm_last = smp_warm;
    load_last = smp_load;
    tail_last = smp_tail;
  end

  // every gated clock is low in the low phase
  always @(negedge core_clk) begin
    #0.3;
    for (int i = 0; i < Clocks; i++) begin
      if (checking && gated[i] !== 1'b0) begin
        if (bad[i] == 0) begin
          first_bad[i] = cycle;
          first_what[i] = $sformatf("level %b in the low phase", gated[i]);
        end
        bad[i]++;
      end
    end
  end

  // results
  int passed;
  int failed;

  task automatic report(input string name, input int first, input int last);
    int     total;
    int     wrong;
    int     worst;
    total = 0;
    wrong = 0;
    worst = -1;
    for (int i = first; i <= last; i++) begin
      total += expected_edges[i];
      wrong += bad[i];
      if (bad[i] > 0 && (worst < 0 || first_bad[i] < first_bad[worst]))
        worst = i;
    end
    if (wrong == 0 && total > 0) begin
      $display("PASS %s: %0d edges, each in a cycle after its enable", name, total);
      passed++;
    end else if (wrong == 0) begin
      $display("FAIL %s: no edge expected in the whole run", name);
      failed++;
    end else begin
      $display("FAIL %s: %0d wrong cycles, first at cycle %0d on %s, %s", name, wrong, first_bad[worst],
               clock_name(worst), first_what[worst]);
      failed++;
    end
  endtask

  task automatic require(input string name, input bit ok, input string detail);
    if (ok) begin
      $display("PASS %s: %s", name, detail);
      passed++;
    end else begin
      $display("FAIL %s: %s", name, detail);
      failed++;
    end
  endtask

  initial begin
    int p;
    scheduler_reset();

    // reset from X, then idle
    hold_reset(7);
    checking = 1'b1;
    idle(6);

    // a warm alone, a window on each engine in consecutive cycles, a tail alone
    drive(4'b0001, 4'b0000, 4'b0000);
    drive(4'b0010, 4'b0001, 4'b0000);
    drive(4'b0100, 4'b0010, 4'b0001);
    drive(4'b1000, 4'b0100, 4'b0010);
    drive(4'b0000, 4'b1000, 4'b0100);
    drive(4'b0000, 4'b0000, 4'b1000);
    idle(80);

    // beats with gaps, a tail 52 cycles after its load and a window without its tail
    drive(4'b0010, 4'b0001, 4'b0000);
    idle(20);
    drive(4'b0100, 4'b0010, 4'b0001);
    idle(TailLimit - 1);
    drive(4'b1000, 4'b0100, 4'b0010);
    idle(3);
    drive(4'b0000, 4'b1000, 4'b0100);
    idle(70);
    drive(4'b0001, 4'b0000, 4'b0000);
    idle(80);

    // back-to-back windows on engine 2
    for (int round = 0; round < 3; round++) begin
      drive(4'b0100, 4'b0000, 4'b0000);
      drive(4'b1000, 4'b0100, 4'b0000);
      drive(4'b0000, 4'b0000, 4'b0100);
      idle(EngineHold - 3);
    end
    idle(70);

    // resets from the load strobe's own cycle to the cycle after the readout, one of five cycles
    for (int k = 0; k < 8; k++) begin
      p = ResetOffsets[k];
      drive(4'b0010, 4'b0001, 4'b0000, p != 0);
      if (p >= 2) begin
        drive(4'b0000, 4'b0010, 4'b0001);
        idle(p - 2);
      end
      if (p >= 1)
        hold_reset(p == 30 ? 5 : 1);
      idle(76);
    end

    // the scheduler's traffic at full rate, drops included, a reset in mid-window, then gaps
    repeat (200)
      scheduler_cycle(1'b1);
    hold_reset(3);
    scheduler_reset();
    repeat (140)
      scheduler_cycle(1'b1);
    scheduled_beats(300, 4);
    idle(80);

    // power-up states in the output register, each cleared by a reset and followed by a readout
    for (int k = 0; k < 2; k++) begin
      power_up(PowerUpStates[k]);
      idle(3);
      hold_reset(4);
      idle(6);
      drive(4'b0010, 4'b0001, 4'b0000);
      drive(4'b0000, 4'b0000, 4'b0001);
      idle(75);
    end

    report("sample edge gate", 0, 0);
    report("output register gate", 1, 1);
    for (int e = 0; e < Engines; e++)
      report($sformatf("engine %0d clock gate", e), EngineClock + e, EngineClock + e);
    for (int e = 0; e < Engines; e++)
      report($sformatf("engine %0d sample store gates", e), StoreClock + 3 * e, StoreClock + 3 * e + 2);
    for (int e = 0; e < Engines; e++)
      report($sformatf("engine %0d survivor groups", e), GroupClock + Groups * e, GroupClock + Groups * e + Groups - 1);
    require("tile output", output_bad == 0,
            output_bad == 0 ? "dec_valid only after a readout, dec_data zero when it is low"
                            : $sformatf("%0d wrong cycles, first at cycle %0d", output_bad, output_first));
    require("power-up output", power_up_bad == 0 && power_up_cycles > 0,
            power_up_bad > 0 ? $sformatf("%0d wrong cycles, first at cycle %0d", power_up_bad, power_up_first)
            : power_up_cycles == 0 ? "no cycle checked after a power-up state"
            : $sformatf("dec_data and dec_valid zero from the first reset edge to the next readout, %0d cycles",
                        power_up_cycles));
    require("stimulus", stimulus_bad == 0 && untailed > 0 && cancelled > 0 && back_to_back > 0 && readout_pairs > 0
                        && warm_only > 0 && tail_only > 0 && strobes_in_reset > 0 && reset_in_readout > 0 && power_ups == 2
                        && windows_read[0] > 0 && windows_read[1] > 0 && windows_read[2] > 0 && windows_read[3] > 0,
            $sformatf("windows read %0d %0d %0d %0d, %0d without tail, %0d cancelled by reset, %0d back to back, %0d readouts in consecutive cycles, %0d warm and %0d tail strobes alone, %0d strobes in reset, %0d resets in a readout, %0d power-up states held until reset, %0d loads on a busy engine",
                      windows_read[0], windows_read[1], windows_read[2], windows_read[3], untailed, cancelled,
                      back_to_back, readout_pairs, warm_only, tail_only, strobes_in_reset, reset_in_readout, power_ups, stimulus_bad));
    $display("%0d cycles", cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL gating: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
