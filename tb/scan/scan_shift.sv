`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 1,
  parameter int FIRST = 0
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                passed,
  output int                failed
);

  localparam int Window = 256;

  int                length[CHAINS];
  logic [30:0]       state[CHAINS];
  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

  task automatic read_lengths(output bit ok);
    string path;
    int file;
    int port;
    int value;
    ok = 0;
    foreach (length[c]) begin
      length[c] = -1;
    end
    if (!$value$plusargs("scan_lengths=%s", path)) begin
      $display("FAIL scan: no +scan_lengths given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan: cannot read %s", path);
      return;
    end
    while ($fscanf(file, "%d %d", port, value) == 2) begin
      if (port >= FIRST && port < FIRST + CHAINS) begin
        length[port - FIRST] = value;
      end
    end
    $fclose(file);
    ok = 1;
  endtask

  // first delay at which the output repeats the whole input pattern, with one polarity
  task automatic measure(input int c, output int delay, output logic inverted);
    delay = -1;
    inverted = 1'bx;
    for (int d = 0; d + 64 <= seen.size(); d++) begin
      logic flip;
      bit match;
      if ($isunknown(seen[d][c])) begin
        continue;
      end
      flip = seen[d][c] ^ sent[0][c];
      match = 1;
      for (int j = 0; d + j < seen.size(); j++) begin
        if (seen[d + j][c] !== (sent[j][c] ^ flip)) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        delay = d;
        inverted = flip;
        return;
      end
    end
  endtask

  initial begin
    bit ok;
    int longest;
    logic [CHAINS-1:0] next;

    done = 0;
    passed = 0;
    failed = 0;
    scan_in = 'x;
    read_lengths(ok);
    if (!ok) begin
      failed = CHAINS;
      done = 1;
    end else begin
      longest = 0;
      foreach (length[c]) begin
        longest = length[c] > longest ? length[c] : longest;
        state[c] = 31'h2545_f491 ^ (31'(FIRST + c + 1) * 31'h0001_9e37);
      end

      // pseudo-random bits, x^31 + x^28 + 1, one sequence a chain
      repeat (longest + Window) begin
        @(negedge clock);
        seen.push_back(scan_out);
        foreach (state[c]) begin
          state[c] = {state[c][29:0], state[c][30] ^ state[c][27]};
          next[c] = state[c][0];
        end
        sent.push_back(next);
        scan_in = next;
      end

      // every flop's QN drives the next scan input, so a chain of odd length inverts
      for (int c = 0; c < CHAINS; c++) begin
        int delay;
        logic inverted;
        measure(c, delay, inverted);
        if (length[c] < 0) begin
          $display("FAIL chain scan_out[%0d]: no length in the chain report", FIRST + c);
          failed++;
        end else if (delay < 0) begin
          $display("FAIL chain scan_out[%0d]: the pattern never appears, report length %0d", FIRST + c, length[c]);
          failed++;
        end else if (delay != length[c] || inverted !== 1'(length[c] % 2)) begin
          $display("FAIL chain scan_out[%0d]: pattern after %0d cycles, %s, report length %0d, expected %s",
                   FIRST + c, delay, inverted ? "inverted" : "not inverted", length[c],
                   length[c] % 2 ? "inverted" : "not inverted");
          failed++;
        end else begin
          $display("PASS chain scan_out[%0d]: pattern after %0d cycles, %s",
                   FIRST + c, delay, inverted ? "inverted" : "not inverted");
          passed++;
        end
      end
      done = 1;
    end
  end

endmodule
