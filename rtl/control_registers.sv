// Control registers
module control_registers
  import tile_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 access,
  input  logic                 write,
  input  logic [7:2]           offset,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  input  logic                 cycle_start,
  input  logic                 issuing,
  input  logic                 busy,
  output logic                 run,
  output logic [STEP_BITS-1:0] last_step,
  output logic [1:0]           response,
  output logic [31:0]          read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [7:2] ID_OFFSET = 6'h00;
  localparam logic [7:2] CONTROL_OFFSET = 6'h01;
  localparam logic [7:2] LAST_STEP_OFFSET = 6'h02;
  localparam logic [7:2] STATUS_OFFSET = 6'h03;
  localparam logic [7:2] CYCLES_OFFSET = 6'h04;

  localparam logic [31:0] IDENTITY = {8'd0, 8'd1, 8'(CLUSTERS), 8'(PROCESSORS)};

  logic [31:0] cycles;
  logic [31:0] value;
  logic        control_write;
  logic        last_step_write;
  logic        last_step_clk;
  logic        cycles_clk;
  logic        unused_write_bits;

  // Decode the offset
  always_comb begin
    value = '0;
    response = DECERR;
    control_write = 1'b0;
    last_step_write = 1'b0;
    case (offset)
      ID_OFFSET: begin
        value = IDENTITY;
        response = write ? SLVERR : OKAY;
      end
      CONTROL_OFFSET: begin
        value = {31'd0, run};
        response = OKAY;
        control_write = access & write & write_strobe[0];
      end
      LAST_STEP_OFFSET: begin
        value = {24'd0, last_step};
        response = OKAY;
        last_step_write = access & write & write_strobe[0];
      end
      STATUS_OFFSET: begin
        value = {30'd0, busy, issuing};
        response = write ? SLVERR : OKAY;
      end
      CYCLES_OFFSET: begin
        value = cycles;
        response = write ? SLVERR : OKAY;
      end
      default: begin
        value = '0;
        response = DECERR;
      end
    endcase
  end

  assign read_data = (response == OKAY) ? value : '0;
  assign unused_write_bits = ^{write_data[31:STEP_BITS], write_strobe[3:1]};

  // Update run and the last step from byte 0
  always_ff @(posedge clk) begin
    if (reset)
      run <= 1'b0;
    else if (control_write)
      run <= write_data[0];
  end

  clock_gate u_last_step_gate (
    .clk         (clk),
    .enable      (last_step_write | reset),
    .test_enable (scan_en),
    .gated_clk   (last_step_clk)
  );

  always_ff @(posedge last_step_clk) begin
    if (reset)
      last_step <= '1;
    else
      last_step <= write_data[STEP_BITS-1:0];
  end

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycle_start | reset),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  // Count emulated cycles started
  always_ff @(posedge cycles_clk) begin
    if (reset)
      cycles <= '0;
    else
      cycles <= cycles + 32'd1;
  end

endmodule
