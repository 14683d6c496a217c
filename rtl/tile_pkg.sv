// Tile sizes
package tile_pkg;

  // Sizing parameter, 12 to 20
  localparam int PROCESSORS = 16;

  localparam int CLUSTERS = 4;
  localparam int LANES = 12;
  localparam int OPERANDS = 4;
  localparam int STACK_DEPTH = 64;
  localparam int STEP_BITS = 8;
  localparam int INSTRUCTION_SRAMS = (PROCESSORS + 1) / 2;
  localparam int SCHEDULE_SRAMS = 5;
  localparam int LINK_WIDTH = 32;
  localparam int SELECT_BITS = 8;

  // Operand select fields
  localparam int SOURCE_FORWARD = 31;

endpackage
