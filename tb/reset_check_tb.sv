// Tile reset check
`timescale 1ns/1ps

module reset_check_tb;

  // Tile ports and the tile under test
  `include "tile_ports.svh"

  localparam int OUTPUTS = 8;

  // Run length in core edges; plusargs override
  int reset_edges = 20;
  int settle_edges = 12;
  int run_edges = 48;
  real half_period = 0.5555;

  int edge_number = 0;
  int samples = 0;
  int unknown_count [OUTPUTS];
  int first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "axi_bresp", "axi_rresp", "link_out"
  };

  // Gather the watched outputs in the order of the names
  function automatic logic [OUTPUTS-1:0] known_flags();
    logic [OUTPUTS-1:0] known;
    known[0] = !$isunknown(axi_awready);
    known[1] = !$isunknown(axi_wready);
    known[2] = !$isunknown(axi_bvalid);
    known[3] = !$isunknown(axi_arready);
    known[4] = !$isunknown(axi_rvalid);
    known[5] = !$isunknown(axi_bresp);
    known[6] = !$isunknown(axi_rresp);
    known[7] = !$isunknown(link_out);
    return known;
  endfunction

  // Core clock
  always #(half_period) clk = ~clk;

  // Toggle the AXI phase on every core edge, through reset as the chip does
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    axi_phase <= #0.1 ~axi_phase;
  end

  // Sample between edges once both reset synchronizers have filled
  always @(negedge clk) begin
    if (edge_number >= settle_edges) begin
      logic [OUTPUTS-1:0] known;
      known = known_flags();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!known[index]) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = edge_number;
          unknown_count[index]++;
        end
      end
    end
  end

  initial begin
    int failed;
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("settle_edges=%d", settle_edges));
    void'($value$plusargs("run_edges=%d", run_edges));
    foreach (unknown_count[index]) unknown_count[index] = 0;
    $display("reset check: resets low for %0d edges, then %0d edges, samples from edge %0d",
             reset_edges, run_edges, settle_edges);

    // Release both resets between edges
    wait (edge_number == reset_edges);
    #(half_period / 2);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    $display("reset check: resets released after edge %0d", edge_number);

    wait (edge_number == reset_edges + run_edges);
    @(negedge clk);

    // Report every output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("reset check: %s known at all %0d samples", names[index], samples);
      end else begin
        failed++;
        $display("reset check: %s UNKNOWN at %0d of %0d samples, first after edge %0d",
                 names[index], unknown_count[index], samples, first_unknown[index]);
      end
    end
    $display("reset check: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0)
      $error("reset check failed: %0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
