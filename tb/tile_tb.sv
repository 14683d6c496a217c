// Tile testbench
`timescale 1ns/1ps

module tile_tb;

  import tile_pkg::*;
  import tile_model_pkg::*;
  import tile_bench_pkg::*;

  // Tile ports and the tile under test
  `include "tile_ports.svh"

  // Run options
  real period_ns = 1.111;
  string test_name = "workload";
  int unsigned seed = 1;
  longint watchdog_edges = 400000;

  // Checking state
  int errors = 0;
  longint edge_number = 0;
  bit master_clock = 1'b0;
  bit core_reset_seen = 1'b0;
  bit axi_reset_seen = 1'b0;

  // Reference model: one candidate per open landing edge of a control write
  bench_checker bench;

  // Stimulus controls
  int sync_budget = 0;
  int sync_pulses = 0;
  bit sync_hold = 1'b0;
  int sync_noise_percent = 0;
  longint first_sync_edge = -1;
  longint last_sync_edge = -1;
  int link_mode = 0;
  int phase_mode = 0;

  // Link records of two runs of one program, by emulated cycle and step
  localparam int RECORD_CYCLES = 16;
  int record_select = 0;
  bit [LINK_WIDTH-1:0] record_link [2][RECORD_CYCLES][64];
  bit record_valid [2][RECORD_CYCLES][64];

  // Reset edges, for the AXI handshake checks
  longint core_reset_low_edge = -1;
  longint core_reset_high_edge = -1;
  longint axi_reset_low_edge = -1;
  longint axi_reset_high_edge = -1;

  // Report a failure and stop after a few
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps, edge %0d: %s", $realtime, edge_number, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic bit [31:0] random32();
    return bench.random32();
  endfunction

  function automatic int random_below(int limit);
    return bench.random_below(limit);
  endfunction

  function automatic tile_model model();
    return bench.model();
  endfunction

  // Core clock, with the high phase rounded to the picosecond so that the period stays exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Advance the model at every rising edge, from the inputs held before it
  always @(posedge clk) begin
    edge_number++;
    master_clock <= ~master_clock;
    if (!rst_n) begin
      if (core_reset_low_edge < core_reset_high_edge || core_reset_low_edge < 0)
        core_reset_low_edge = edge_number;
    end else if (core_reset_low_edge > core_reset_high_edge) begin
      core_reset_high_edge = edge_number;
    end
    if (!rst_axi_n) begin
      if (axi_reset_low_edge < axi_reset_high_edge || axi_reset_low_edge < 0)
        axi_reset_low_edge = edge_number;
    end else if (axi_reset_low_edge > axi_reset_high_edge) begin
      axi_reset_high_edge = edge_number;
    end
    if (step_sync) begin
      if (first_sync_edge < 0)
        first_sync_edge = edge_number;
      last_sync_edge = edge_number;
    end
    bench.clock(rst_n, step_sync, link_in, edge_number);
    if (edge_number > watchdog_edges) begin
      $display("ERROR: watchdog expired at edge %0d", edge_number);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // Check the outputs and drive the core inputs between edges
  always @(negedge clk) begin
    bit [7:0] next_step;
    bit [31:0] next_cycle;
    bit last_issue;

    // Compare link_out with every open candidate
    if (!bench.compare_link(link_out))
      fail($sformatf("link_out %h, expected %h (known %h)", link_out, model().link_out, model().link_out_known));
    // Leave scan_out alone: in a netlist it carries the last flop of each
    // chain, and its value outside shift mode is not specified

    // Record executed steps
    if (record_select > 0 && model().executed && model().executed_cycle < RECORD_CYCLES) begin
      record_link[record_select - 1][model().executed_cycle][model().executed_step] = link_out;
      record_valid[record_select - 1][model().executed_cycle][model().executed_step] = 1'b1;
    end

    // Drive step_sync
    last_issue = !model().issuing || model().step >= model().last_step;
    step_sync = sync_hold;
    if (sync_pulses > 0) begin
      step_sync = 1'b1;
      sync_pulses--;
    end else if (sync_budget > 0 && last_issue && !model().in_reset()) begin
      step_sync = 1'b1;
      sync_budget--;
    end else if (sync_noise_percent > 0 && !last_issue && random_below(100) < sync_noise_percent) begin
      step_sync = 1'b1;
    end

    // Drive link_in
    if (link_mode == 1 && model().next_execute(next_step, next_cycle))
      link_in = bench.cycle_link(next_cycle, next_step);
    else
      link_in = random32();

    // Drive axi_phase: high in the core cycle that ends at a rising master edge
    case (phase_mode)
      0: axi_phase = !master_clock;
      1: axi_phase = random32() & 32'd1;
      2: axi_phase = 1'b0;
      default: axi_phase = master_clock;
    endcase
  end

  `include "axi_master.svh"
  `include "tile_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench = new(seed, test_name);
    $display("tile_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "load": test_load();
      "wrap": test_wrap();
      "runstop": test_runstop();
      "axireset": test_axi_reset();
      "corereset": test_core_reset();
      "phase": test_phase();
      "window": test_window();
      "stacks": test_stacks();
      "stackcells": test_stack_cells();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("tile_tb: %s done after %0d edges", test_name, edge_number);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
