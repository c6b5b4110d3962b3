// Scan shift of every chain of one level, in mode shift at 10 ns
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  // Every chain compares at least as many bits as the longest chain holds
  localparam int CYCLES = 2 * longest() + 16;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Pattern: a fixed xorshift stream for each chain
  bit pattern [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // Inputs change 1 ns into each cycle and outputs are sampled 1 ns before
  // the rising edge at 5 ns, so a chain of N flops, falling-edge flops at its
  // head included, shows each bit exactly N cycles after it went in.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #3.0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #1.0 clk = 1'b1;
      #5.0 clk = 1'b0;
    end
    check();
    $finish;
  end

  // Latency and polarity that explain the most samples, for the report
  function automatic string best_fit(int chain);
    int best_lag = -1;
    int best_match = -1;
    bit best_invert = 0;
    for (int lag = 0; lag <= LENGTH[chain] + 4 && lag < CYCLES; lag++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int match = 0;
        for (int cycle = lag; cycle < CYCLES; cycle++)
          if (seen[chain][cycle] === (pattern[chain][cycle - lag] ^ invert[0]))
            match++;
        if (match > best_match) begin
          best_match = match;
          best_lag = lag;
          best_invert = invert[0];
        end
      end
    end
    return $sformatf("best fit %0d cycles%s, %0d of %0d samples", best_lag,
                     best_invert ? " inverted" : "", best_match, CYCLES - best_lag);
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      int unknown = 0;
      int first = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTING[chain];
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        if (seen[chain][cycle] !== expected) begin
          wrong++;
          if (first < 0)
            first = cycle;
        end
      end
      if (wrong == 0)
        $display("PASS scan %s chain %0d: %0d flops, %0d bits out after %0d cycles%s", LEVEL, chain,
                 FLOPS[chain], CYCLES - LENGTH[chain], LENGTH[chain], INVERTING[chain] ? ", inverted" : "");
      else begin
        failures++;
        $display("FAIL scan %s chain %0d: %0d flops, expected %0d cycles, %0d of %0d bits wrong (%0d unknown), first at cycle %0d; %s",
                 LEVEL, chain, FLOPS[chain], LENGTH[chain], wrong, CYCLES - LENGTH[chain], unknown, first,
                 best_fit(chain));
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
