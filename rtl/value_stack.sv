// Value stack
module value_stack
  import tile_pkg::*;
(
  input  logic [STACK_DEPTH-1:0]   row_clocks,
  input  logic                     write_enable,
  input  logic                     write_data,
  input  logic [OPERANDS-1:0][5:0] read_addresses,
  output logic [OPERANDS-1:0]      read_values
);

  logic [STACK_DEPTH-1:0] entries;

  // Store one entry per row clock
  for (genvar row = 0; row < STACK_DEPTH; row++) begin : g_row
    logic entry;

    // Hold the entry unless this step writes the stack
    always_ff @(posedge row_clocks[row]) begin
      if (write_enable) begin
        entry <= write_data;
      end
    end

    assign entries[row] = entry;
  end

  // Read the entries held before the write
  for (genvar port = 0; port < OPERANDS; port++) begin : g_port
    assign read_values[port] = entries[read_addresses[port]];
  end

endmodule
