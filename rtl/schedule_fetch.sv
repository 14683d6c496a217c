// Schedule fetch
module schedule_fetch
  import tile_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               issue_valid,
  input  logic [STEP_BITS-1:0]               issue_step,
  input  logic                               window_read,
  input  logic                               window_write,
  input  logic [13:0]                        window_address,
  input  logic [31:0]                        window_data,
  input  logic [3:0]                         window_strobe,
  output logic [31:0]                        window_read_data,
  output logic                               busy,
  output logic                               select_load,
  output logic                               execute,
  output logic [SCHEDULE_SRAMS-1:0][127:0]   rows
);

  logic [4:1]                       stage_valid;
  logic [STEP_BITS-1:0]             step_delayed;
  logic [STEP_BITS-1:0]             fetch_address;
  logic                             fetch;
  logic [3:0]                       window_sram;
  logic [7:0]                       window_row;
  logic [1:0]                       window_word;
  logic                             window_access;
  logic [SCHEDULE_SRAMS-1:0]        sram_enable;
  logic [SCHEDULE_SRAMS-1:0]        sram_write;
  logic [7:0]                       sram_address;
  logic [127:0]                     selected_row;
  logic [SCHEDULE_SRAMS-1:0][127:0] merged_rows;
  logic [15:0]                      byte_enable;

  // Track every issued step up to its execute edge
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[3:1], issue_valid};
  end

  always_ff @(posedge clk) begin
    step_delayed <= issue_step;
    fetch_address <= step_delayed;
  end

  assign busy = issue_valid | (|stage_valid);
  assign fetch = stage_valid[2];
  assign select_load = stage_valid[3];
  assign execute = stage_valid[4];

  // Split the window address
  assign window_sram = window_address[13:10];
  assign window_row = window_address[9:2];
  assign window_word = window_address[1:0];

  // Give the port to the fetch whenever a step is in the pipeline
  assign window_access = (window_read | window_write) & ~busy;
  assign sram_address = fetch ? fetch_address : window_row;

  always_comb begin
    for (int m = 0; m < SCHEDULE_SRAMS; m++) begin
      sram_enable[m] = fetch | (window_access & (window_sram == 4'(m)));
      sram_write[m] = window_write & ~busy & (window_sram == 4'(m));
    end
  end

  // Pick the row of the addressed SRAM
  always_comb begin
    selected_row = '0;
    for (int m = 0; m < SCHEDULE_SRAMS; m++) begin
      if (window_sram == 4'(m))
        selected_row = rows[m];
    end
  end

  assign window_read_data = selected_row[32*window_word +: 32];

  // Enable the strobed bytes of the addressed word
  for (genvar byte_lane = 0; byte_lane < 16; byte_lane++) begin : g_byte
    assign byte_enable[byte_lane] = window_strobe[byte_lane % 4] & (window_word == 2'(byte_lane / 4));
  end

  // Replace the enabled bytes in each SRAM's own row. Only the addressed SRAM
  // is written, and a merge beside each SRAM keeps its read to write loop
  // inside its own pin channel.
  for (genvar m = 0; m < SCHEDULE_SRAMS; m++) begin : g_merge
    for (genvar byte_lane = 0; byte_lane < 16; byte_lane++) begin : g_byte
      assign merged_rows[m][8*byte_lane +: 8] = byte_enable[byte_lane] ? window_data[8*(byte_lane % 4) +: 8] : rows[m][8*byte_lane +: 8];
    end
  end

  for (genvar m = 0; m < SCHEDULE_SRAMS; m++) begin : schedule
    sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[m]),
      .write      (sram_write[m]),
      .address    (sram_address),
      .write_data (merged_rows[m]),
      .read_data  (rows[m])
    );
  end

endmodule
