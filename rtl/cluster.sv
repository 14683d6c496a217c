// Cluster
module cluster
  import tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  fetch_valid,
  input  logic [STEP_BITS-1:0]  fetch_step,
  input  logic [LANES-1:0]      lane_in,
  output logic [PROCESSORS-1:0] result_out,
  input  logic [13:0]           load_addr,
  input  logic [31:0]           load_wdata,
  input  logic [3:0]            load_strobe,
  input  logic                  load_write,
  input  logic                  load_read,
  output logic [31:0]           load_rdata,
  output logic                  load_done,
  output logic                  load_error,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [3:0]            spare_in,
  output logic [3:0]            spare_out
);

  logic                                        reset;
  logic                                        input_valid;
  logic [STEP_BITS-1:0]                        input_step;
  logic                                        read_valid;
  logic [5:0]                                  read_entry;
  logic                                        decode_valid;
  logic [5:0]                                  decode_entry;
  logic                                        execute_valid;
  logic [5:0]                                  execute_entry;
  logic [INSTRUCTION_SRAMS-1:0][1:0][63:0]     rows;
  logic [INSTRUCTION_SRAMS-1:0]                bank_select;
  logic [7:0]                                  load_row;
  logic                                        load_read_access;
  logic                                        load_write_access;
  logic                                        load_capture;
  logic [15:0]                                 load_bytes;
  logic [31:0]                                 load_data;
  logic [PROCESSORS-1:0][OPERANDS-1:0][10:0]   operand_selects;
  logic [PROCESSORS-1:0][OPERANDS-1:0][5:0]    port_addresses;
  logic [PROCESSORS-1:0][OPERANDS-1:0]         port_values;
  logic [OPERANDS-1:0][PROCESSORS-1:0]         stack_values;
  logic [STACK_DEPTH-1:0]                      row_clocks;
  logic [PROCESSORS-1:0]                       next_results;
  logic                                        execute_load;
  logic                                        result_clock;
  logic                                        output_clock;
  logic [PROCESSORS-1:0]                       results;
  logic [PROCESSORS-1:0]                       result_copy;
  logic [LANES-1:0]                            lanes;
  logic                                        unused_inputs;

  // Register the reset. The top counts this flop, so that the top and the
  // clusters leave reset on the same edge.
  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Carry the valid bits of the step pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      read_valid <= 1'b0;
      decode_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      input_valid <= fetch_valid;
      read_valid <= input_valid;
      decode_valid <= read_valid;
      execute_valid <= decode_valid;
    end
  end

  // Carry the step number behind the valid bits
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      input_step <= fetch_step;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      read_entry <= input_step[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      decode_entry <= read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      execute_entry <= decode_entry;
    end
  end

  // Fetch the instruction rows
  for (genvar bank = 0; bank < INSTRUCTION_SRAMS; bank++) begin : g_bank
    instruction_bank u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .fetch_valid   (input_valid),
      .fetch_step    (input_step),
      .read_valid    (read_valid),
      .load_selected (bank_select[bank]),
      .load_read     (load_read_access),
      .load_write    (load_write_access),
      .load_capture  (load_capture),
      .load_row      (load_row),
      .load_bytes    (load_bytes),
      .load_data     (load_data),
      .instruction   (rows[bank])
    );
  end

  // Serve window accesses around the fetch
  load_port u_load (
    .clk          (clk),
    .reset        (reset),
    .load_addr    (load_addr),
    .load_wdata   (load_wdata),
    .load_strobe  (load_strobe),
    .load_write   (load_write),
    .load_read    (load_read),
    .fetch_valid  (input_valid),
    .rows         (rows),
    .bank_select  (bank_select),
    .row          (load_row),
    .read_access  (load_read_access),
    .write_access (load_write_access),
    .capture      (load_capture),
    .merge_bytes  (load_bytes),
    .write_data   (load_data),
    .load_rdata   (load_rdata),
    .load_done    (load_done),
    .load_error   (load_error)
  );

  // Collect the operand selects of every processor
  for (genvar processor = 0; processor < PROCESSORS; processor++) begin : g_selects
    for (genvar operand = 0; operand < OPERANDS; operand++) begin : g_operand
      assign operand_selects[processor][operand] = rows[processor / 2][processor % 2][16 + 11 * operand +: 11];
    end
  end

  // Form the read port addresses of every stack
  for (genvar stack = 0; stack < PROCESSORS; stack++) begin : g_address
    stack_port_address #(
      .STACK (stack)
    ) u_address (
      .selects   (operand_selects),
      .addresses (port_addresses[stack])
    );
  end

  // Open one stack row per executed step
  for (genvar row = 0; row < STACK_DEPTH; row++) begin : g_row_gate
    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (execute_valid & (execute_entry == 6'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clocks[row])
    );
  end

  // Route port k of every stack to operand k
  for (genvar stack = 0; stack < PROCESSORS; stack++) begin : g_port
    for (genvar operand = 0; operand < OPERANDS; operand++) begin : g_operand
      assign stack_values[operand][stack] = port_values[stack][operand];
    end
  end

  // Execute the processors
  for (genvar processor = 0; processor < PROCESSORS; processor++) begin : g_processor
    processor u_processor (
      .clk            (clk),
      .scan_en        (scan_en),
      .decode_valid   (decode_valid),
      .instruction    (rows[processor / 2][processor % 2]),
      .port_addresses (port_addresses[processor]),
      .row_clocks     (row_clocks),
      .stack_values   (stack_values),
      .results        (results),
      .lanes          (lanes),
      .port_values    (port_values[processor]),
      .next_result    (next_results[processor])
    );
  end

  // Load the step-path registers at the execute edge and in reset
  assign execute_load = execute_valid | reset;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (execute_load),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      results <= '0;
    end else begin
      results <= next_results;
    end
  end

  // Give the result copy and lane registers a separate gate, because they
  // are placed near the ports and away from the result flops
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (execute_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      result_copy <= '0;
      lanes <= '0;
    end else begin
      result_copy <= next_results;
      lanes <= lane_in;
    end
  end

  assign result_out = result_copy;

  // Tie off the scan and spare outputs
  assign scan_out = '0;
  assign spare_out = '0;
  assign unused_inputs = ^{scan_in, spare_in};

endmodule
