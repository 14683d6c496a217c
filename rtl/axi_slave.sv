// AXI4-Lite slave
module axi_slave (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [19:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [19:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        request,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        engine_idle,
  input  logic        engine_acknowledge,
  input  logic [1:0]  engine_response,
  input  logic [31:0] engine_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        accepting;
  logic        write_accept;
  logic        read_accept;
  logic        accept;
  logic        complete;
  logic        taken;
  logic [1:0]  response;
  logic        command_clk;
  logic        response_clk;
  logic        unused_address_bits;

  // Accept one access at a time, writes first, never while the core is
  // in reset or the core engine still finishes an earlier access
  assign accepting = (state == IDLE) & ~core_reset & engine_idle;
  assign write_accept = accepting & axi_awvalid & axi_wvalid;
  assign read_accept = accepting & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
  assign accept = write_accept | read_accept;

  // End the access on the engine's answer or on a core reset
  assign complete = (state == WAIT) & (engine_acknowledge | core_reset);
  assign taken = (state == RESPOND) & (request_write ? axi_bready : axi_rready);

  // Raise the ready signals for the cycle after the accept edge, in which
  // the master still holds its valid signals and payload
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= write_accept;
      axi_wready <= write_accept;
      axi_arready <= read_accept;
      if (accept)
        state <= WAIT;
      else if (complete)
        state <= RESPOND;
      else if (taken)
        state <= IDLE;
    end
  end

  assign request = state == WAIT;
  assign axi_bvalid = (state == RESPOND) & request_write;
  assign axi_rvalid = (state == RESPOND) & ~request_write;
  assign axi_bresp = response;
  assign axi_rresp = response;
  assign unused_address_bits = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  // Capture the command, which stays put until the next access
  clock_gate u_command_gate (
    .clk         (axi_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    request_write <= write_accept;
    request_address <= write_accept ? axi_awaddr[19:2] : axi_araddr[19:2];
    request_data <= axi_wdata;
    request_strobe <= axi_wstrb;
  end

  // Capture the response, and clear it in reset so that the response
  // outputs are known before the first access
  clock_gate u_response_gate (
    .clk         (axi_clk),
    .enable      (complete | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset) begin
      response <= OKAY;
      axi_rdata <= '0;
    end else if (engine_acknowledge) begin
      response <= engine_response;
      axi_rdata <= engine_read_data;
    end else begin
      response <= SLVERR;
      axi_rdata <= '0;
    end
  end

endmodule
