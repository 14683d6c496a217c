// Step sequencer
module sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       step_sync,
  input  logic       run,
  input  logic [7:0] last_step,
  output logic       issue_valid,
  output logic [7:0] issue_step,
  output logic       cycle_start
);

  logic final_step;
  logic advance;
  logic step_clk;

  // Decide from the state before the edge
  assign final_step = issue_step >= last_step;
  assign cycle_start = ~reset & step_sync & run & (~issue_valid | final_step);
  assign advance = ~reset & issue_valid & ~final_step;

  always_ff @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= cycle_start | advance;
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (cycle_start | advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Restart at step 0 or count up
  always_ff @(posedge step_clk) begin
    if (cycle_start)
      issue_step <= '0;
    else
      issue_step <= issue_step + 8'd1;
  end

endmodule
