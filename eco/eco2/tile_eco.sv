// Tile cells of the sticky stop flag
module tile_eco2 (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        stop_n,
  input  logic [7:0]  stop_step_n,
  input  logic [1:0]  axi_state_n,
  input  logic [2:0]  access_state_n,
  input  logic        aborted_n,
  input  logic [19:2] request_address_n,
  input  logic        request_write_n,
  input  logic        request_strobe_n,
  input  logic        request_data_n,
  input  logic [1:0]  response_next,
  input  logic        flag_next,
  input  logic [15:8] step_next,
  output logic [1:0]  response_next_eco,
  output logic        flag_next_eco,
  output logic [15:8] step_next_eco
);

  logic       reset;
  logic       register_access;
  logic       stop_hit;
  logic       stop_flag;

  assign reset = ~core_reset_n;

  // Decode an access to the STOP register as the access engine does
  assign register_access = (access_state_n == 3'b111) & (axi_state_n == 2'b10) & aborted_n & (request_address_n[19:8] == 12'hfff);
  assign stop_hit = register_access & (~request_address_n[7:2] == 6'h06);

  // Set the flag at every stop; a write of 1 clears it, and a set wins
  always_ff @(posedge clk) begin
    if (reset)
      stop_flag <= 1'b0;
    else if (~stop_n)
      stop_flag <= 1'b1;
    else if (stop_hit & ~request_write_n & ~request_strobe_n & ~request_data_n)
      stop_flag <= 1'b0;
  end

  // Read the flag and the stopped step
  assign response_next_eco = response_next & {2{~stop_hit}};

  assign flag_next_eco = flag_next | (stop_hit & stop_flag);
  assign step_next_eco = step_next | ({8{stop_hit}} & ~stop_step_n);

endmodule
