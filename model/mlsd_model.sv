`timescale 1ns/1ps

package mlsd_model_pkg;

  localparam int WINDOW_SYMBOLS = 40;
  localparam int WARM_STEPS = 12;
  localparam int TAIL_STEPS = 12;
  localparam int WINDOW_STEPS = WARM_STEPS + WINDOW_SYMBOLS + TAIL_STEPS;
  localparam int LATENCY = 75;
  localparam int TAIL_LIMIT = 52;
  localparam int ENGINES = 64;
  localparam int ADAPT_LAG = 128;
  localparam longint COUNT_LIMIT = 64'hFFFF_FFFF;

  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h004;
  localparam int REG_COEF = 'h008;
  localparam int REG_STEP = 'h00C;
  localparam int REG_APPLIED = 'h010;
  localparam int REG_BEATS = 'h014;
  localparam int REG_DROPS = 'h018;
  localparam int REG_LATE = 'h01C;
  localparam int REG_REVISION = 'h020;

  localparam logic [31:0] ID_VALUE = 32'h4D4C5344;
  localparam logic [31:0] REVISION_VALUE = 32'h00000200;
  localparam logic [31:0] CTRL_RESET = 32'h00000070;
  localparam logic [31:0] COEF_RESET = 32'h00000000;
  localparam logic [31:0] STEP_RESET = 32'h00100010;

  typedef struct {
    int address;
    logic [31:0] value;
    longint applied;
  } write_t;

  typedef struct {
    longint beat;
    bit cancelled;
    bit done;
    int step_a;
    int step_p;
    int acc_a;
    int acc_p1;
    int acc_p2;
  } adaptation_t;

  typedef struct {
    bit valid;
    logic [79:0] data;
  } slot_t;

  function automatic int level(int p);
    return 16 * p - 24;
  endfunction

  function automatic int target(int a, int s, int s_next);
    return level(s_next) + ((a * level(s) + 8) >>> 4);
  endfunction

  function automatic int predict(int p1, int p2, int e1, int e2);
    return (p1 * e1 + p2 * e2 + 16) >>> 5;
  endfunction

  function automatic int branch_metric(int r);
    if (r >= 16 || r <= -16)
      return 63;
    return (r * r) / 4;
  endfunction

  // modulo compare of 8-bit path metrics
  function automatic bit below(int x, int y);
    return ((x - y) & 255) >= 128;
  endfunction

  function automatic int sign(int x);
    if (x > 0)
      return 1;
    if (x < 0)
      return -1;
    return 0;
  endfunction

  function automatic int saturate(int x, int low, int high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  function automatic int sample(logic [279:0] beat, int i);
    logic signed [6:0] value;
    value = beat[7 * i +: 7];
    return int'(value);
  endfunction

  function automatic int signed6(logic [5:0] bits);
    logic signed [5:0] value;
    value = bits;
    return int'(value);
  endfunction

  class mlsd_model;

    // beats since the last reset
    longint cycle_of[$];
    logic [279:0] data_of[$];
    bit started_of[$];
    int a_of[$];
    int p1_of[$];
    int p2_of[$];
    longint adapted_of[$];

    // start history for the drop rule
    longint start_cycles[$];

    // configuration and accumulators in effect
    bit adapt_en;
    int adapt_shift;
    int step_a;
    int step_p;
    int acc_a;
    int acc_p1;
    int acc_p2;

    write_t writes[$];
    adaptation_t adaptations[$];

    // counters and output chain
    longint drops;
    longint late;
    int last_p;
    longint next_stage;
    longint next_window;
    longint stage_limit;
    longint now;
    slot_t expected[longint];
    longint windows_out;
    longint adapted_windows;
    longint saturations;
    longint tap_saturations;
    longint cancellations;

    function new();
      reset();
    endfunction

    function void reset();
      cycle_of.delete();
      data_of.delete();
      started_of.delete();
      a_of.delete();
      p1_of.delete();
      p2_of.delete();
      adapted_of.delete();
      start_cycles.delete();
      writes.delete();
      adaptations.delete();
      expected.delete();
      adapt_en = 0;
      adapt_shift = 7;
      step_a = 16;
      step_p = 16;
      acc_a = 0;
      acc_p1 = 0;
      acc_p2 = 0;
      drops = 0;
      late = 0;
      last_p = 0;
      next_stage = 0;
      next_window = 0;
      stage_limit = -1;
      now = -1;
      windows_out = 0;
      adapted_windows = 0;
      saturations = 0;
      tap_saturations = 0;
      cancellations = 0;
    endfunction

    function void push_beat(longint cycle, logic [279:0] data);
      cycle_of.push_back(cycle);
      data_of.push_back(data);
      started_of.push_back(0);
      a_of.push_back(0);
      p1_of.push_back(0);
      p2_of.push_back(0);
      adapted_of.push_back(-1);
    endfunction

    // a write applies at the beat whose number the APPLIED register gives
    function void push_write(int address, logic [31:0] value, longint applied);
      write_t write;
      write.address = address;
      write.value = value;
      write.applied = applied;
      writes.push_back(write);
    endfunction

    function longint beat_count();
      return cycle_of.size();
    endfunction

    // beats up to cycle safe take their configuration, beats up to cycle current are known
    function void update(longint current, longint safe);
      bit progress;
      now = current;
      if (safe > stage_limit)
        stage_limit = safe;
      progress = 1;
      while (progress) begin
        progress = 0;
        if (next_window < next_stage && tail_known(next_window)) begin
          finish_window(next_window);
          next_window++;
          progress = 1;
        end
        else if (next_stage < cycle_of.size() && cycle_of[next_stage] <= stage_limit && next_window + ADAPT_LAG > next_stage) begin
          stage_beat(next_stage);
          next_stage++;
          progress = 1;
        end
      end
    endfunction

    // expected output is final for every cycle up to this one
    function longint resolved_through();
      longint limit;
      limit = stage_limit;
      if (limit > now)
        limit = now;
      if (next_stage < cycle_of.size() && cycle_of[next_stage] - 1 < limit)
        limit = cycle_of[next_stage] - 1;
      if (next_window < cycle_of.size() && cycle_of[next_window] - 1 < limit)
        limit = cycle_of[next_window] - 1;
      return limit + LATENCY;
    endfunction

    function slot_t slot(longint cycle);
      slot_t idle;
      idle.valid = 0;
      idle.data = '0;
      if (expected.exists(cycle))
        return expected[cycle];
      return idle;
    endfunction

    function bit tail_known(longint n);
      if (n + 1 < cycle_of.size())
        return 1;
      return now - cycle_of[n] > TAIL_LIMIT;
    endfunction

    function void apply_write(write_t write);
      case (write.address)
        REG_CTRL: begin
          adapt_en = write.value[0];
          adapt_shift = write.value[7:4] < 7 ? 7 : int'(write.value[7:4]);
        end
        REG_STEP: begin
          step_a = write.value[7:0];
          step_p = write.value[23:16];
        end
        REG_COEF: begin
          foreach (adaptations[i]) begin
            if (!adaptations[i].cancelled && adaptations[i].beat + ADAPT_LAG >= write.applied && adaptations[i].beat < write.applied) begin
              adaptations[i].cancelled = 1;
              cancellations++;
            end
          end
          acc_a = int'(write.value[3:0]) * 4096;
          acc_p1 = signed6(write.value[13:8]) * 1024;
          acc_p2 = signed6(write.value[21:16]) * 1024;
        end
        REG_DROPS: drops = 0;
        REG_LATE: late = 0;
        default: ;
      endcase
    endfunction

    // counter flops set from outside, between two beats
    function void set_count(int address, longint value);
      if (address == REG_DROPS)
        drops = value;
      else if (address == REG_LATE)
        late = value;
    endfunction

    function void stage_beat(longint n);
      int recent;
      bit selected;
      adaptation_t adaptation;

      // adaptation result due at this beat
      foreach (adaptations[i]) begin
        if (adaptations[i].beat + ADAPT_LAG == n && !adaptations[i].cancelled) begin
          if (!adaptations[i].done)
            $error("model: adaptation of window %0d not finished at beat %0d", adaptations[i].beat, n);
          acc_a = adaptations[i].acc_a;
          acc_p1 = adaptations[i].acc_p1;
          acc_p2 = adaptations[i].acc_p2;
        end
      end

      // writes applied at this beat win over the result
      while (writes.size() > 0 && writes[0].applied <= n) begin
        if (writes[0].applied < n)
          $error("model: write to 0x%03h applied at beat %0d, handed over after beat %0d", writes[0].address, writes[0].applied, n);
        apply_write(writes.pop_front());
      end

      // drop rule
      while (start_cycles.size() > 0 && start_cycles[0] < cycle_of[n] - ENGINES)
        void'(start_cycles.pop_front());
      recent = start_cycles.size();
      if (recent >= ENGINES) begin
        started_of[n] = 0;
        if (drops < COUNT_LIMIT)
          drops++;
      end
      else begin
        started_of[n] = 1;
        start_cycles.push_back(cycle_of[n]);
      end

      // tail rule
      if (n > 0 && started_of[n - 1] && cycle_of[n] - cycle_of[n - 1] > TAIL_LIMIT && late < COUNT_LIMIT)
        late++;

      // coefficients latched by the engine
      a_of[n] = acc_a >> 12;
      p1_of[n] = acc_p1 >>> 10;
      p2_of[n] = acc_p2 >>> 10;

      // window selection and snapshot
      selected = adapt_en && started_of[n] && (n % (longint'(1) << adapt_shift)) == 0;
      if (selected) begin
        adaptation.beat = n;
        adaptation.cancelled = 0;
        adaptation.done = 0;
        adaptation.step_a = step_a;
        adaptation.step_p = step_p;
        adaptation.acc_a = acc_a;
        adaptation.acc_p1 = acc_p1;
        adaptation.acc_p2 = acc_p2;
        adaptations.push_back(adaptation);
        adapted_of[n] = adaptations.size() - 1;
        adapted_windows++;
      end
    endfunction

    function void finish_window(longint n);
      int steps[WINDOW_STEPS];
      int decisions[WINDOW_SYMBOLS];
      slot_t output_slot;
      int g;

      if (!started_of[n]) begin
        output_slot.valid = 0;
        output_slot.data = '0;
        expected[cycle_of[n] + LATENCY] = output_slot;
        last_p = 0;
        return;
      end

      // warm-up, decided and tail samples
      for (int m = 0; m < WARM_STEPS; m++)
        steps[m] = n > 0 ? sample(data_of[n - 1], WINDOW_SYMBOLS - WARM_STEPS + m) : 0;
      for (int m = 0; m < WINDOW_SYMBOLS; m++)
        steps[WARM_STEPS + m] = sample(data_of[n], m);
      for (int m = 0; m < TAIL_STEPS; m++)
        steps[WARM_STEPS + WINDOW_SYMBOLS + m] = 0;
      if (n + 1 < cycle_of.size() && cycle_of[n + 1] - cycle_of[n] <= TAIL_LIMIT)
        for (int m = 0; m < TAIL_STEPS; m++)
          steps[WARM_STEPS + WINDOW_SYMBOLS + m] = sample(data_of[n + 1], m);

      detect(steps, a_of[n], p1_of[n], p2_of[n], decisions);

      // precoding removal and gray output
      output_slot.valid = 1;
      output_slot.data = '0;
      for (int j = 0; j < WINDOW_SYMBOLS; j++) begin
        g = (decisions[j] + (j == 0 ? last_p : decisions[j - 1])) % 4;
        output_slot.data[2 * j + 1] = g[1];
        output_slot.data[2 * j] = g[1] ^ g[0];
      end
      last_p = decisions[WINDOW_SYMBOLS - 1];
      expected[cycle_of[n] + LATENCY] = output_slot;
      windows_out++;

      if (adapted_of[n] >= 0)
        adaptations[adapted_of[n]] = adapt(adaptations[adapted_of[n]], data_of[n], decisions, a_of[n], p1_of[n], p2_of[n]);
    endfunction

    function void detect(input int steps[WINDOW_STEPS], input int a, input int p1, input int p2, output int decisions[WINDOW_SYMBOLS]);
      int metric[4];
      int next_metric[4];
      int survivor[4][WINDOW_STEPS + 1];
      int next_survivor[4][WINDOW_STEPS + 1];
      int best;
      int best_metric;
      int candidate;
      int noise;
      int u;
      int w;

      // survivor index k holds P(k - 1)
      for (int s = 0; s < 4; s++) begin
        metric[s] = 0;
        survivor[s][0] = s;
      end

      for (int m = 0; m < WINDOW_STEPS; m++) begin
        for (int s_next = 0; s_next < 4; s_next++) begin
          best = 0;
          best_metric = 0;
          for (int s = 0; s < 4; s++) begin
            noise = 0;
            if (m >= 2) begin
              u = survivor[s][m - 1];
              w = survivor[s][m - 2];
              noise = predict(p1, p2, steps[m - 1] - target(a, u, s), steps[m - 2] - target(a, w, u));
            end
            candidate = (metric[s] + branch_metric(steps[m] - target(a, s, s_next) - noise)) & 255;
            if (s == 0 || below(candidate, best_metric)) begin
              best = s;
              best_metric = candidate;
            end
          end
          next_metric[s_next] = best_metric;
          next_survivor[s_next] = survivor[best];
          next_survivor[s_next][m + 1] = s_next;
        end
        metric = next_metric;
        survivor = next_survivor;
      end

      // readout
      best = 0;
      for (int s = 1; s < 4; s++)
        if (below(metric[s], metric[best]))
          best = s;
      for (int j = 0; j < WINDOW_SYMBOLS; j++)
        decisions[j] = survivor[best][WARM_STEPS + j + 1];
    endfunction

    function adaptation_t adapt(adaptation_t start, logic [279:0] data, int decisions[WINDOW_SYMBOLS], int a, int p1, int p2);
      adaptation_t run;
      int error[WINDOW_SYMBOLS];
      int residual;
      int next_a;
      int next_p1;
      int next_p2;

      run = start;
      error[0] = 0;
      for (int j = 1; j < WINDOW_SYMBOLS; j++)
        error[j] = sample(data, j) - target(a, decisions[j - 1], decisions[j]);

      for (int j = 3; j < WINDOW_SYMBOLS; j++) begin
        residual = error[j] - predict(p1, p2, error[j - 1], error[j - 2]);
        next_a = run.acc_a + run.step_a * sign(error[j]) * sign(level(decisions[j - 1]));
        next_p1 = run.acc_p1 + run.step_p * sign(residual) * sign(error[j - 1]);
        next_p2 = run.acc_p2 + run.step_p * sign(residual) * sign(error[j - 2]);
        if (next_a != saturate(next_a, 0, 65535))
          saturations++;
        if (next_p1 != saturate(next_p1, -32768, 32767) || next_p2 != saturate(next_p2, -32768, 32767))
          tap_saturations++;
        run.acc_a = saturate(next_a, 0, 65535);
        run.acc_p1 = saturate(next_p1, -32768, 32767);
        run.acc_p2 = saturate(next_p2, -32768, 32767);
      end
      run.done = 1;
      return run;
    endfunction

    // registers as a read sees them once the writes handed over so far have applied
    function logic [31:0] register_value(int address);
      bit en;
      int shift;
      int sa;
      int sp;
      int a;
      int p1;
      int p2;
      longint dropped;
      longint tails;
      logic [31:0] value;
      en = adapt_en;
      shift = adapt_shift;
      sa = step_a;
      sp = step_p;
      a = acc_a;
      p1 = acc_p1;
      p2 = acc_p2;
      dropped = drops;
      tails = late;
      foreach (writes[i]) begin
        case (writes[i].address)
          REG_CTRL: begin
            en = writes[i].value[0];
            shift = writes[i].value[7:4] < 7 ? 7 : int'(writes[i].value[7:4]);
          end
          REG_STEP: begin
            sa = writes[i].value[7:0];
            sp = writes[i].value[23:16];
          end
          REG_COEF: begin
            a = int'(writes[i].value[3:0]) * 4096;
            p1 = signed6(writes[i].value[13:8]) * 1024;
            p2 = signed6(writes[i].value[21:16]) * 1024;
          end
          REG_DROPS: dropped = 0;
          REG_LATE: tails = 0;
          default: ;
        endcase
      end
      value = '0;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_REVISION: value = REVISION_VALUE;
        REG_CTRL: begin
          value[0] = en;
          value[7:4] = shift;
        end
        REG_COEF: begin
          value[3:0] = a >> 12;
          value[13:8] = p1 >>> 10;
          value[21:16] = p2 >>> 10;
        end
        REG_STEP: begin
          value[7:0] = sa;
          value[23:16] = sp;
        end
        REG_BEATS: value = beat_count();
        REG_DROPS: value = dropped;
        REG_LATE: value = tails;
        default: value = '0;
      endcase
      return value;
    endfunction

  endclass

endpackage
