// Stack port address
module stack_port_address
  import tile_pkg::*;
#(
  parameter int STACK = 0
) (
  input  logic [PROCESSORS-1:0][OPERANDS-1:0][10:0] selects,
  output logic [OPERANDS-1:0][5:0]                  addresses
);

  // OR the entries of every operand that names this stack
  always_comb begin
    addresses = '0;
    for (int processor = 0; processor < PROCESSORS; processor++) begin
      for (int port = 0; port < OPERANDS; port++) begin
        if (selects[processor][port][10:6] == 5'(STACK)) begin
          addresses[port] = addresses[port] | selects[processor][port][5:0];
        end
      end
    end
  end

endmodule
