// Instruction SRAM and register
module instruction_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_step,
  input  logic         read_valid,
  input  logic         load_selected,
  input  logic         load_read,
  input  logic         load_write,
  input  logic         load_capture,
  input  logic [7:0]   load_row,
  input  logic [15:0]  load_bytes,
  input  logic [31:0]  load_data,
  output logic [127:0] instruction
);

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_data;
  logic         capture;
  logic         capture_clock;
  logic [127:0] merged;

  // Give the port to the fetch whenever it holds a valid step
  assign sram_enable = fetch_valid | (load_selected & (load_read | load_write));
  assign sram_write = load_selected & load_write;
  assign sram_address = fetch_valid ? fetch_step : load_row;

  // Write back from the instruction register. It holds the merged row
  // between capture and write-back, so every SRAM data pin is driven by a
  // flop and the port needs no separate row buffer.
  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (instruction),
    .read_data  (sram_data)
  );

  // Replace the strobed bytes of a window write as the row is captured
  for (genvar byte_lane = 0; byte_lane < 16; byte_lane++) begin : g_merge
    assign merged[8 * byte_lane +: 8] = (load_selected & load_bytes[byte_lane])
                                      ? load_data[8 * (byte_lane % 4) +: 8]
                                      : sram_data[8 * byte_lane +: 8];
  end

  // Gate the instruction register on a fetched or loaded row
  assign capture = read_valid | (load_selected & load_capture);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  // Register the row
  always_ff @(posedge capture_clock) begin
    instruction <= merged;
  end

endmodule
