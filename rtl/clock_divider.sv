// AXI clock divider
module clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic axi_phase,
  input  logic test_mode,
  output logic axi_clk
);

  logic divided;
  logic next_phase;

  // Follow the chip's phase during reset, toggle afterwards
  assign next_phase = reset ? axi_phase : ~divided;

  always_ff @(posedge clk) begin
    divided <= next_phase;
  end

  // Pass only the core edges at which the divider rises, and every edge in
  // scan test. A gate is used rather than the flop output as the clock, so
  // that both domains see the same edge in simulation and in the clock tree.
  // The generated clock axi_clk is defined on GCLK of this cell.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (next_phase),
    .SE   (test_mode),
    .GCLK (axi_clk)
  );

endmodule
