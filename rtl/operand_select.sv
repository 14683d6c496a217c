// Operand select
module operand_select
  import tile_pkg::*;
(
  input  logic                  from_stack,
  input  logic                  from_result,
  input  logic                  from_lane,
  input  logic [4:0]            index,
  input  logic [PROCESSORS-1:0] stack_values,
  input  logic [PROCESSORS-1:0] results,
  input  logic [LANES-1:0]      lanes,
  output logic                  value
);

  logic [31:0] stack_table;
  logic [31:0] result_table;
  logic [31:0] lane_table;

  // Widen each source to the index range so that missing sources read 0
  assign stack_table = 32'(stack_values);
  assign result_table = 32'(results);
  assign lane_table = 32'(lanes);

  // Pick the source named by the decoded kind
  assign value = (from_stack & stack_table[index])
               | (from_result & result_table[index])
               | (from_lane & lane_table[index]);

endmodule
