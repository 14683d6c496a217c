// AXI4-Lite master of the tile bench

  localparam int AXI_TIMEOUT = 64;

  // Slave outputs as sampled ahead of the coming master edge
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;
  longint master_edge = 0;

  // Sample just ahead of the next rising master edge
  task automatic axi_sample();
    do
      @(negedge clk);
    while (master_clock != 1'b0);
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;
    master_edge = edge_number + 1;
  endtask

  // Return just after the master edge, where the master drives
  task automatic axi_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic axi_cycle();
    axi_sample();
    axi_edge();
  endtask

  function automatic bit core_reset_settled(longint at_edge);
    if (core_reset_low_edge < 0)
      return 1'b0;
    if (core_reset_low_edge > core_reset_high_edge)
      return at_edge >= core_reset_low_edge + 6;
    return at_edge >= core_reset_low_edge + 6 && at_edge <= core_reset_high_edge + 2;
  endfunction

  function automatic bit axi_reset_settled(longint at_edge);
    if (axi_reset_low_edge < 0)
      return 1'b0;
    if (axi_reset_low_edge > axi_reset_high_edge)
      return at_edge >= axi_reset_low_edge + 6;
    return at_edge >= axi_reset_low_edge + 6 && at_edge < axi_reset_high_edge;
  endfunction

  // Check the slave's handshakes at every master edge
  logic held_bvalid = 1'b0;
  logic [1:0] held_bresp;
  logic held_rvalid = 1'b0;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  always @(negedge clk) begin
    if (master_clock == 1'b0 && core_reset_seen && axi_reset_seen) begin
      automatic longint coming = edge_number + 1;
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
        fail("AXI handshake output unknown");
      if (axi_awvalid && axi_wvalid && axi_awready !== axi_wready)
        fail("awready and wready differ");
      if (axi_awvalid && axi_awready && !axi_wvalid)
        fail("write address accepted without write data");
      if ((core_reset_settled(coming) || axi_reset_settled(coming))
          && (axi_awready || axi_wready || axi_arready))
        fail("access accepted during a reset");
      if (axi_reset_settled(coming) && (axi_bvalid || axi_rvalid))
        fail("response valid during the AXI reset");
      if (held_bvalid && !axi_reset_settled(coming) && rst_axi_n
          && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
        fail("write response dropped or changed before bready");
      if (held_rvalid && !axi_reset_settled(coming) && rst_axi_n
          && (axi_rvalid !== 1'b1 || axi_rresp !== held_rresp || axi_rdata !== held_rdata))
        fail("read response dropped or changed before rready");
      if (axi_bvalid && axi_rvalid)
        fail("write and read responses at once");
      if ((axi_bvalid && !axi_bready || axi_rvalid && !axi_rready) && (axi_awvalid && axi_awready || axi_arvalid && axi_arready))
        fail("access accepted while a response waits");
      held_bvalid = axi_bvalid && !axi_bready;
      held_bresp = axi_bresp;
      held_rvalid = axi_rvalid && !axi_rready;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
    end
  end

  function automatic void release_master();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endfunction

  // Write channel: one engine serves every caller
  bit write_request = 1'b0;
  bit [19:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_delay;
  axi_result_t write_result;

  task automatic axi_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, output axi_result_t outcome,
                           input int bready_delay = 0);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delay = bready_delay;
    write_request = 1'b1;
    wait (!write_request);
    outcome = write_result;
  endtask

  initial forever begin
    wait (write_request);
    write_engine(write_address, write_data, write_strobe, write_result, write_delay);
    write_request = 1'b0;
  end

  task automatic write_engine(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, output axi_result_t outcome,
                              input int bready_delay);
    int waited = 0;
    string message;
    outcome.response = 2'd0;
    outcome.data = '0;
    outcome.aborted = 1'b0;
    outcome.accept_edge = -1;
    outcome.done_edge = -1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    forever begin
      axi_sample();
      if (rst_axi_n && sampled_awready && sampled_wready) begin
        // Fork ahead of the edge, because the core may act on a control write from the handshake on
        message = bench.note_write(address, data, strobe, master_edge);
        if (message != "")
          fail(message);
        axi_edge();
        break;
      end
      axi_edge();
      if (!rst_axi_n) begin
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
    end
    outcome.accept_edge = master_edge;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = random32();
    axi_wdata = random32();
    waited = 0;
    forever begin
      if (waited >= bready_delay)
        axi_bready = 1'b1;
      axi_cycle();
      if (!rst_axi_n) begin
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
      if (sampled_bvalid && axi_bready)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
    end
    outcome.response = sampled_bresp;
    outcome.done_edge = master_edge;
    axi_bready = 1'b0;
  endtask

  // Read channel: one engine serves every caller
  bit read_request = 1'b0;
  bit [19:0] read_address;
  int read_delay;
  axi_result_t read_result;

  task automatic axi_read(bit [19:0] address, output axi_result_t outcome, input int rready_delay = 0);
    wait (!read_request);
    read_address = address;
    read_delay = rready_delay;
    read_request = 1'b1;
    wait (!read_request);
    outcome = read_result;
  endtask

  initial forever begin
    wait (read_request);
    read_engine(read_address, read_result, read_delay);
    read_request = 1'b0;
  end

  task automatic read_engine(bit [19:0] address, output axi_result_t outcome, input int rready_delay);
    int waited = 0;
    outcome.response = 2'd0;
    outcome.data = '0;
    outcome.aborted = 1'b0;
    outcome.accept_edge = -1;
    outcome.done_edge = -1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      axi_cycle();
      if (!rst_axi_n) begin
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
      if (sampled_arready)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
    end
    outcome.accept_edge = master_edge;
    axi_arvalid = 1'b0;
    axi_araddr = random32();
    waited = 0;
    forever begin
      if (waited >= rready_delay)
        axi_rready = 1'b1;
      axi_cycle();
      if (!rst_axi_n) begin
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
      if (sampled_rvalid && axi_rready)
        break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %h", address));
        release_master();
        outcome.aborted = 1'b1;
        return;
      end
    end
    outcome.response = sampled_rresp;
    outcome.data = sampled_rdata;
    outcome.done_edge = master_edge;
    axi_rready = 1'b0;
  endtask

  // Write and check the response; a window write that lands updates the model
  task automatic write_expect(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected,
                              input int bready_delay = 0);
    axi_result_t outcome;
    string message;
    axi_write(address, data, strobe, outcome, bready_delay);
    message = bench.check_write(address, data, strobe, expected, outcome);
    if (message != "")
      fail(message);
  endtask

  // Read and check the response and the data against the model
  task automatic read_expect(bit [19:0] address, bit [1:0] expected, output bit [31:0] data,
                             input int rready_delay = 0);
    axi_result_t outcome;
    string message;
    axi_read(address, outcome, rready_delay);
    data = outcome.data;
    message = bench.check_read(address, expected, outcome);
    if (message != "")
      fail(message);
  endtask

  task automatic check_register(bit [7:0] offset);
    bit [31:0] data;
    read_expect({12'd0, offset}, OKAY, data);
  endtask

  // Write a control register and wait until it has landed in the core
  task automatic write_control(bit [7:0] offset, bit [31:0] data, bit [3:0] strobe = 4'hF);
    write_expect({12'd0, offset}, data, strobe, OKAY);
    repeat (5) @(negedge clk);
  endtask
