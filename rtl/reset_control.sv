// Core reset staging
module reset_control (
  input  logic clk,
  input  logic reset_n,
  output logic synchronized_reset,
  output logic cluster_reset,
  output logic core_reset
);

  reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (synchronized_reset)
  );

  // Delay the top's reset by the cluster's own input register
  always_ff @(posedge clk) begin
    cluster_reset <= synchronized_reset;
    core_reset <= cluster_reset;
  end

endmodule
