// Scan shift check
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + MARGIN;
  localparam int MINIMUM_COMPARED = 32;

  logic               clk = 1'b0;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  `include "scan_dut.svh"

  real period = 1.111;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  always #(period / 2) clk = ~clk;

  // Whether chain output k matches input j delayed and optionally inverted
  function automatic int mismatches(int k, int j, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (observed[k][cycle] !== (pattern[j][cycle - delay] ^ invert))
        count++;
    return count;
  endfunction

  // Look for the input, delay and polarity that explain what a chain gave
  function automatic string diagnose(int k);
    for (int delay = 0; delay <= CYCLES - MINIMUM_COMPARED; delay++)
      for (int j = 0; j < CHAINS; j++)
        for (int invert = 0; invert < 2; invert++)
          if (mismatches(k, j, delay, logic'(invert)) == 0)
            return $sformatf("scan_in[%0d] arrives after %0d cycles%s", j, delay,
                             invert ? ", inverted" : "");
    return "no input arrives intact";
  endfunction

  initial begin
    int failed;
    int seed;
    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[k][cycle] = logic'($urandom_range(0, 1));
    $display("scan check: %0d chains, shifting %0d cycles (longest chain %0d, margin %0d)",
             CHAINS, CYCLES, LONGEST, MARGIN);
    for (int k = 0; k < CHAINS; k++)
      $display("scan check: chain %0d expects %0d flops, %0d cycles, %s", k,
               EXPECTED_LENGTH[k], EXPECTED_LATENCY[k],
               EXPECTED_INVERT[k] ? "inverting" : "non-inverting");

    // Sample the outputs, then present the next bit, a quarter cycle after each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(period / 4);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][cycle] = scan_out[k];
        scan_in[k] = pattern[k][cycle];
      end
      if (cycle % 256 == 0)
        $display("scan check: cycle %0d of %0d", cycle, CYCLES);
    end

    // Judge every chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int unknown;
      if (EXPECTED_LATENCY[k] < 0) begin
        failed++;
        $display("scan check: chain %0d FAILED, no expected length; %s", k, diagnose(k));
        continue;
      end
      wrong = mismatches(k, k, EXPECTED_LATENCY[k], logic'(EXPECTED_INVERT[k]));
      unknown = 0;
      for (int cycle = EXPECTED_LATENCY[k]; cycle < CYCLES; cycle++)
        if ($isunknown(observed[k][cycle]))
          unknown++;
      if (wrong == 0) begin
        $display("scan check: chain %0d passed, %0d bits after %0d cycles", k,
                 CYCLES - EXPECTED_LATENCY[k], EXPECTED_LATENCY[k]);
      end else begin
        failed++;
        $display("scan check: chain %0d FAILED, %0d of %0d bits wrong (%0d unknown); %s", k,
                 wrong, CYCLES - EXPECTED_LATENCY[k], unknown, diagnose(k));
      end
    end
    if (TRACE_PROBLEMS == 0)
      $display("scan check: netlist trace passed");
    else
      $display("scan check: netlist trace FAILED, %0d problems", TRACE_PROBLEMS);
    $display("scan check: %0d passed, %0d failed", CHAINS - failed + (TRACE_PROBLEMS == 0),
             failed + (TRACE_PROBLEMS != 0));
    if (failed != 0 || TRACE_PROBLEMS != 0)
      $error("scan check failed");
    $finish;
  end

endmodule
