// Processor
module processor
  import tile_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                decode_valid,
  input  logic [63:0]                         instruction,
  input  logic [OPERANDS-1:0][5:0]            port_addresses,
  input  logic [STACK_DEPTH-1:0]              row_clocks,
  input  logic [OPERANDS-1:0][PROCESSORS-1:0] stack_values,
  input  logic [PROCESSORS-1:0]               results,
  input  logic [LANES-1:0]                    lanes,
  output logic [OPERANDS-1:0]                 port_values,
  output logic                                next_result
);

  logic [OPERANDS-1:0]       decoded_stack;
  logic [OPERANDS-1:0]       decoded_result;
  logic [OPERANDS-1:0]       decoded_lane;
  logic [OPERANDS-1:0][4:0]  decoded_index;
  logic                      decode_clock;
  logic [15:0]               truth_table;
  logic                      write_enable;
  logic [OPERANDS-1:0]       from_stack;
  logic [OPERANDS-1:0]       from_result;
  logic [OPERANDS-1:0]       from_lane;
  logic [OPERANDS-1:0][4:0]  index;
  logic [OPERANDS-1:0][5:0]  read_addresses;
  logic [OPERANDS-1:0]       operands;
  logic [2:0]                unused_reserved;

  // Decode the operand selects
  for (genvar operand = 0; operand < OPERANDS; operand++) begin : g_decode
    logic [4:0] source;
    logic [5:0] entry;

    assign source = instruction[16 + 11 * operand + 6 +: 5];
    assign entry = instruction[16 + 11 * operand +: 6];
    assign decoded_stack[operand] = source < 5'(PROCESSORS);
    assign decoded_result[operand] = (source == 5'(SOURCE_FORWARD)) & ~entry[5];
    assign decoded_lane[operand] = (source == 5'(SOURCE_FORWARD)) & entry[5];
    assign decoded_index[operand] = (source == 5'(SOURCE_FORWARD)) ? entry[4:0] : source;
  end

  assign unused_reserved = instruction[63:61];

  // Gate the decode registers on a valid step
  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clock)
  );

  // Register the decoded step
  always_ff @(posedge decode_clock) begin
    truth_table <= instruction[15:0];
    write_enable <= instruction[60];
    from_stack <= decoded_stack;
    from_result <= decoded_result;
    from_lane <= decoded_lane;
    index <= decoded_index;
    read_addresses <= port_addresses;
  end

  // Read and write the value stack
  value_stack u_stack (
    .row_clocks     (row_clocks),
    .write_enable   (write_enable),
    .write_data     (next_result),
    .read_addresses (read_addresses),
    .read_values    (port_values)
  );

  // Select the four operands
  for (genvar operand = 0; operand < OPERANDS; operand++) begin : g_operand
    operand_select u_select (
      .from_stack   (from_stack[operand]),
      .from_result  (from_result[operand]),
      .from_lane    (from_lane[operand]),
      .index        (index[operand]),
      .stack_values (stack_values[operand]),
      .results      (results),
      .lanes        (lanes),
      .value        (operands[operand])
    );
  end

  // Look up the LUT4
  assign next_result = truth_table[operands];

endmodule
