// Cluster cells of the mid-cycle stop
module cluster_eco1 (
  input  logic       clk,
  input  logic       spare_in_0,
  input  logic       execute_valid_n,
  input  logic [3:0] valid_next,
  output logic [3:0] valid_next_eco,
  output logic       execute_step_n
);

  logic cancel;

  // Register the cancel from the top
  always_ff @(posedge clk) begin
    cancel <= spare_in_0;
  end

  // Clear the valid bits and mask the execute edge
  assign valid_next_eco = valid_next & {4{~cancel}};
  assign execute_step_n = execute_valid_n | cancel;

endmodule
