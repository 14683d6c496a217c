// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;
  logic second;

  // Sample the asynchronous level twice
  always_ff @(posedge clk) begin
    first <= reset_n;
    second <= first;
  end

  assign reset = ~second;

endmodule
