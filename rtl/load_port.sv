// Window load port
module load_port
  import tile_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic [13:0]                             load_addr,
  input  logic [31:0]                             load_wdata,
  input  logic [3:0]                              load_strobe,
  input  logic                                    load_write,
  input  logic                                    load_read,
  input  logic                                    fetch_valid,
  input  logic [INSTRUCTION_SRAMS-1:0][3:0][31:0] rows,
  output logic [INSTRUCTION_SRAMS-1:0]            bank_select,
  output logic [7:0]                              row,
  output logic                                    read_access,
  output logic                                    write_access,
  output logic                                    capture,
  output logic [15:0]                             merge_bytes,
  output logic [31:0]                             write_data,
  output logic [31:0]                             load_rdata,
  output logic                                    load_done,
  output logic                                    load_error
);

  logic        request_read;
  logic        request_write;
  logic [13:0] address;
  logic [3:0]  strobe;
  logic        request;
  logic        writing;
  logic        waiting;
  logic        finishing;
  logic [31:0] read_word;

  // Register the request at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_read <= load_read;
      request_write <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_read | load_write) begin
      address <= load_addr;
      write_data <= load_wdata;
      strobe <= load_strobe;
    end
  end

  assign request = request_read | request_write;

  // Decode the SRAM and row
  for (genvar bank = 0; bank < INSTRUCTION_SRAMS; bank++) begin : g_select
    assign bank_select[bank] = address[13:10] == 4'(bank);
  end

  assign row = address[9:2];

  // Read the row only in a cycle the fetch leaves free
  assign read_access = request & ~fetch_valid;

  // Write the row back only in a cycle the fetch leaves free
  assign write_access = finishing & writing & ~fetch_valid;

  // Capture the row in the instruction register of the addressed SRAM. No
  // step can be in F3 in this cycle, because the fetch would have abandoned
  // the access when it took the port for the read.
  assign capture = waiting;

  // Enable the strobed bytes of the addressed word during the capture
  for (genvar word = 0; word < 4; word++) begin : g_bytes
    assign merge_bytes[4 * word +: 4] = (waiting & writing & (address[1:0] == 2'(word))) ? strobe : 4'b0;
  end

  // Step through read, capture and write-back
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      finishing <= 1'b0;
      load_done <= 1'b0;
      load_error <= 1'b0;
    end else begin
      waiting <= read_access;
      finishing <= waiting;
      load_done <= (request & fetch_valid) | finishing;
      load_error <= (request | (finishing & writing)) & fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      writing <= request_write;
    end
  end

  // Pick the addressed word of the captured row
  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < INSTRUCTION_SRAMS; bank++) begin
      if (bank_select[bank]) begin
        read_word = read_word | rows[bank][address[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      load_rdata <= read_word;
    end
  end

endmodule
