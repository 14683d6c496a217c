// Bench runs

  localparam bit [19:0] ID_ADDRESS = 20'h00000;
  localparam bit [19:0] CONTROL_ADDRESS = 20'h00004;
  localparam bit [19:0] LAST_STEP_ADDRESS = 20'h00008;
  localparam bit [19:0] STATUS_ADDRESS = 20'h0000C;
  localparam bit [19:0] CYCLES_ADDRESS = 20'h00010;

  // Reset both domains with axi_phase in step with the master clock
  task automatic power_on_reset();
    phase_mode = 0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (12) @(negedge clk);
    core_reset_seen = 1'b1;
    axi_reset_seen = 1'b1;
    #(period_ns * 0.2);
    rst_axi_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    $display("tile_tb: out of reset at edge %0d", edge_number);
  endtask

  // Pulse rst_n away from the clock edges
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    $display("tile_tb: core reset asserted near edge %0d", edge_number);
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $display("tile_tb: core reset released near edge %0d", edge_number);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until no step is issued or in flight in any candidate
  task automatic wait_idle();
    int waited = 0;
    forever begin
      @(negedge clk);
      if (sync_budget == 0 && sync_pulses == 0 && bench.idle())
        break;
      if (++waited > 20000) begin
        fail("tile never went idle");
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_for_step(int step);
    int waited = 0;
    while (!(model().issuing && model().step == 8'(step))) begin
      @(negedge clk);
      if (++waited > 5000) begin
        fail($sformatf("step %0d never issued", step));
        return;
      end
    end
  endtask

  task automatic expect_idle_status();
    bit [31:0] data;
    read_expect(STATUS_ADDRESS, OKAY, data);
    if (data != 0)
      fail($sformatf("STATUS %h while idle", data));
  endtask

  // Give back-to-back emulated cycles and watch STATUS and CYCLES meanwhile
  task automatic run_cycles(int count, bit poll = 1'b1);
    sync_budget = count;
    while (poll && sync_budget > 1) begin
      check_register(8'(STATUS_OFFSET));
      check_register(8'(CYCLES_OFFSET));
    end
    wait_idle();
  endtask

  task automatic start_program(int last);
    write_control(LAST_STEP_OFFSET, last);
    write_control(CONTROL_OFFSET, 32'd1);
  endtask

  task automatic check_all_registers();
    check_register(ID_OFFSET);
    check_register(CONTROL_OFFSET);
    check_register(LAST_STEP_OFFSET);
    check_register(STATUS_OFFSET);
    check_register(CYCLES_OFFSET);
  endtask

  // Load every used row of every SRAM over the window
  task automatic load_program();
    int words = 0;
    $display("tile_tb: loading %0d rows into %0d SRAMs", bench.program_rows,
             CLUSTERS * INSTRUCTION_SRAMS + SCHEDULE_SRAMS);
    for (int c = 0; c < CLUSTERS; c++)
      for (int j = 0; j < INSTRUCTION_SRAMS; j++)
        for (int r = 0; r < bench.program_rows; r++)
          for (int w = 0; w < 4; w++) begin
            write_expect(instruction_address(c, j, r, w), bench.program_instruction[c][j][r][32*w +: 32], 4'hF,
                         OKAY);
            words++;
          end
    for (int m = 0; m < SCHEDULE_SRAMS; m++)
      for (int r = 0; r < bench.program_rows; r++)
        for (int w = 0; w < 4; w++) begin
          write_expect(schedule_address(m, r, w), bench.program_schedule[m][r][32*w +: 32], 4'hF, OKAY);
          words++;
        end
    $display("tile_tb: loaded %0d words by edge %0d", words, edge_number);
  endtask

  // Read back a sample of the loaded words
  task automatic check_program_sample(int count);
    bit [31:0] data;
    for (int n = 0; n < count; n++) begin
      int row = random_below(bench.program_rows);
      int word = random_below(4);
      if (random_below(8) == 0)
        read_expect(schedule_address(random_below(SCHEDULE_SRAMS), row, word), OKAY, data);
      else
        read_expect(instruction_address(random_below(CLUSTERS), random_below(INSTRUCTION_SRAMS), row, word), OKAY,
                    data);
    end
  endtask

  // Merge single words into a row of one SRAM and read the whole row back.
  // Every write follows an access to another row of the same SRAM, so a
  // stale row address in the window engine shows up in the readback.
  task automatic merge_row_words(bit [19:0] sram_base);
    bit [3:0] strobes [5] = '{4'b0001, 4'b0110, 4'b1000, 4'b1011, 4'b1111};
    int row = 64 + random_below(96);
    int other_row = row + 1 + random_below(64);
    bit [31:0] data;
    for (int w = 0; w < 4; w++) begin
      write_expect(sram_base + 20'(row) * 20'd16 + 20'(w) * 20'd4, random32(), 4'hF, OKAY);
      write_expect(sram_base + 20'(other_row) * 20'd16 + 20'(w) * 20'd4, random32(), 4'hF, OKAY);
    end
    for (int n = 0; n < 5; n++) begin
      int word = (n + random_below(4)) % 4;
      write_expect(sram_base + 20'(row) * 20'd16 + 20'(word) * 20'd4, random32(), strobes[n], OKAY);
      for (int v = 0; v < 4; v++)
        read_expect(sram_base + 20'(row) * 20'd16 + 20'(v) * 20'd4, OKAY, data);
      read_expect(sram_base + 20'(other_row) * 20'd16 + 20'(word) * 20'd4, OKAY, data);
    end
  endtask

  // Sustained back-to-back emulated cycles through every processor
  task automatic test_workload();
    int last = 15;
    int cycles = 150;
    bit [31:0] processors;
    bit [31:0] cycles_first;
    bit [31:0] cycles_final;
    longint elapsed;
    real evaluations;
    bench.generate_program(last);
    load_program();
    read_expect(ID_ADDRESS, OKAY, processors);
    processors &= 32'hFF;
    start_program(last);
    read_expect(CYCLES_ADDRESS, OKAY, cycles_first);
    $display("tile_tb: workload of %0d emulated cycles of %0d steps", cycles, last + 1);
    first_sync_edge = -1;
    run_cycles(cycles);
    read_expect(CYCLES_ADDRESS, OKAY, cycles_final);
    if (cycles_final - cycles_first != cycles)
      fail($sformatf("CYCLES advanced by %0d, expected %0d", cycles_final - cycles_first, cycles));
    elapsed = last_sync_edge + last + 1 - first_sync_edge;
    evaluations = real'(cycles_final - cycles_first) * (last + 1) * CLUSTERS * processors;
    $display("tile_tb: %0d emulated cycles in %0d core cycles", cycles_final - cycles_first, elapsed);
    $display("FIGURE lut_evals_per_cycle %0d", longint'(evaluations / real'(elapsed)));
    if (evaluations / real'(elapsed) < real'(CLUSTERS * PROCESSORS) - 0.01)
      fail("throughput below one LUT4 evaluation per processor and cycle");
    expect_idle_status();
    check_program_sample(16);
  endtask

  // Every stack entry written, cleared of its write enable and read on every port
  task automatic test_stacks();
    int cycles = 6;
    bench.generate_stack_program();
    load_program();
    start_program(bench.program_rows - 1);
    $display("tile_tb: stack sweep, %0d emulated cycles of %0d steps", cycles, bench.program_rows);
    run_cycles(cycles);
    expect_idle_status();
    check_program_sample(16);
  endtask

  // Every stack cell written 0 and 1 and held with the write enable clear
  task automatic test_stack_cells();
    int cycles = 2;
    bench.generate_stack_cell_program();

    // Allow for the load of all 256 rows, which ends near edge 435,000
    watchdog_edges = 600000;
    load_program();
    start_program(bench.program_rows - 1);
    $display("tile_tb: stack cell sweep, %0d emulated cycles of %0d steps", cycles, bench.program_rows);
    run_cycles(cycles);
    expect_idle_status();
    check_program_sample(16);
  endtask

  // Registers, responses, strobes and window loads
  task automatic test_load();
    bit [31:0] data;
    bit [31:0] pattern [4];
    axi_result_t write_outcome;
    axi_result_t read_outcome;
    int waited;

    $display("tile_tb: register reset values");
    read_expect(ID_ADDRESS, OKAY, data);
    if (data != ID_VALUE)
      fail($sformatf("ID %h, expected %h", data, ID_VALUE));
    check_all_registers();

    $display("tile_tb: read-only registers");
    write_expect(ID_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(CYCLES_ADDRESS, 32'h1234_5678, 4'hF, SLVERR);
    check_all_registers();

    $display("tile_tb: control fields and byte strobes");
    write_control(CONTROL_OFFSET, 32'hFFFF_FFFE);
    write_control(CONTROL_OFFSET, 32'h0000_0001, 4'h0);
    write_control(CONTROL_OFFSET, 32'h0000_0001, 4'hE);
    check_register(CONTROL_OFFSET);
    write_control(LAST_STEP_OFFSET, 32'hFFFF_FF2A, 4'hE);
    check_register(LAST_STEP_OFFSET);
    write_control(LAST_STEP_OFFSET, 32'hFFFF_FF2A, 4'h1);
    check_register(LAST_STEP_OFFSET);
    write_control(CONTROL_OFFSET, 32'hFFFF_FFFF, 4'h1);
    check_register(CONTROL_OFFSET);
    write_control(CONTROL_OFFSET, 32'h0000_0000);
    write_expect(LAST_STEP_ADDRESS + 20'd1, 32'h0000_0033, 4'hF, OKAY);
    wait_cycles(5);
    read_expect(LAST_STEP_ADDRESS + 20'd3, OKAY, data);
    if (data != 32'h33)
      fail($sformatf("LAST_STEP %h after a write with address bits 1:0 set", data));
    expect_idle_status();

    $display("tile_tb: unmapped addresses");
    begin
      bit [19:0] unmapped [$] = '{20'h00014, 20'h00018, 20'h00040, 20'h000FC, 20'h00100, 20'h0FFFC,
                                  20'h15000, 20'h1F000, 20'h20000, 20'h3FFFC, 20'h80000, 20'hFFFFC};
      for (int c = 0; c < CLUSTERS; c++)
        unmapped.push_back(instruction_address(c, INSTRUCTION_SRAMS, 3, 0));
      unmapped.push_back(20'h4F000 + 20'h10000 * 20'(CLUSTERS - 1));
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], DECERR, data);
        write_expect(unmapped[i], random32(), 4'hF, DECERR);
      end
    end
    check_all_registers();

    $display("tile_tb: full rows and readback");
    for (int c = 0; c < CLUSTERS; c++)
      for (int j = 0; j < INSTRUCTION_SRAMS; j += INSTRUCTION_SRAMS - 1)
        for (int w = 0; w < 4; w++) begin
          write_expect(instruction_address(c, j, 3, w), random32(), 4'hF, OKAY);
          write_expect(instruction_address(c, j, 255, w), random32(), 4'hF, OKAY);
        end
    for (int m = 0; m < SCHEDULE_SRAMS; m++)
      for (int w = 0; w < 4; w++) begin
        write_expect(schedule_address(m, 3, w), random32(), 4'hF, OKAY);
        write_expect(schedule_address(m, 255, w), random32(), 4'hF, OKAY);
      end
    for (int c = 0; c < CLUSTERS; c++)
      for (int w = 0; w < 4; w++) begin
        read_expect(instruction_address(c, 0, 3, w), OKAY, data);
        read_expect(instruction_address(c, INSTRUCTION_SRAMS - 1, 255, w), OKAY, data);
      end
    for (int m = 0; m < SCHEDULE_SRAMS; m++)
      for (int w = 0; w < 4; w++)
        read_expect(schedule_address(m, 255, w), OKAY, data);

    // A write past the last SRAM must not alias onto SRAM 0
    write_expect(instruction_address(0, INSTRUCTION_SRAMS, 3, 1), 32'hDEAD_BEEF, 4'hF, DECERR);
    for (int w = 0; w < 4; w++)
      read_expect(instruction_address(0, 0, 3, w), OKAY, data);

    $display("tile_tb: single words keep the rest of the row");
    for (int c = 0; c < CLUSTERS; c++) begin
      int j = random_below(INSTRUCTION_SRAMS);
      int row = 16 + random_below(200);
      for (int w = 0; w < 4; w++)
        write_expect(instruction_address(c, j, row, w), random32(), 4'hF, OKAY);
      for (int w = 0; w < 4; w++) begin
        write_expect(instruction_address(c, j, row, w), random32(), 4'hF, OKAY);
        for (int v = 0; v < 4; v++)
          read_expect(instruction_address(c, j, row, v), OKAY, data);
      end
      write_expect(instruction_address(c, j, row, 2), random32(), 4'b0101, OKAY);
      write_expect(instruction_address(c, j, row, 1), random32(), 4'b1000, OKAY);
      write_expect(instruction_address(c, j, row, 3), random32(), 4'b0000, OKAY);
      for (int v = 0; v < 4; v++)
        read_expect(instruction_address(c, j, row, v), OKAY, data);
    end
    for (int m = 0; m < SCHEDULE_SRAMS; m++) begin
      for (int w = 0; w < 4; w++)
        write_expect(schedule_address(m, 40, w), random32(), 4'hF, OKAY);
      write_expect(schedule_address(m, 40, m % 4), random32(), 4'b0110, OKAY);
      for (int v = 0; v < 4; v++)
        read_expect(schedule_address(m, 40, v), OKAY, data);
    end

    $display("tile_tb: byte merges in every SRAM");
    for (int c = 0; c < CLUSTERS; c++)
      for (int j = 0; j < INSTRUCTION_SRAMS; j++)
        merge_row_words(instruction_address(c, j, 0, 0));
    for (int m = 0; m < SCHEDULE_SRAMS; m++)
      merge_row_words(schedule_address(m, 0, 0));

    $display("tile_tb: held responses");
    write_expect(instruction_address(1, 1, 7, 0), random32(), 4'hF, OKAY, 5);
    read_expect(instruction_address(1, 1, 7, 0), OKAY, data, 5);
    fork
      write_expect(instruction_address(2, 0, 9, 3), random32(), 4'hF, OKAY, 6);
      begin
        axi_cycle();
        axi_cycle();
        read_expect(ID_ADDRESS, OKAY, data);
      end
    join

    $display("tile_tb: a write and a read waiting together");
    fork
      axi_write(LAST_STEP_ADDRESS, 32'h0000_005A, 4'hF, write_outcome);
      axi_read(LAST_STEP_ADDRESS, read_outcome);
    join
    if (write_outcome.response != OKAY || read_outcome.response != OKAY || read_outcome.data != 32'h5A)
      fail($sformatf("write then read of LAST_STEP gave %s, %s, %h", response_name(write_outcome.response),
                     response_name(read_outcome.response), read_outcome.data));
    if (read_outcome.accept_edge <= write_outcome.accept_edge)
      fail("read served ahead of the waiting write");
    data = random32();
    fork
      axi_write(instruction_address(3, 2, 11, 1), data, 4'hF, write_outcome);
      axi_read(instruction_address(3, 2, 11, 1), read_outcome);
    join
    if (write_outcome.response != OKAY || read_outcome.response != OKAY || read_outcome.data != data)
      fail($sformatf("window write then read gave %s, %s, %h, expected %h", response_name(write_outcome.response),
                     response_name(read_outcome.response), read_outcome.data, data));
    bench.note_window_write(instruction_address(3, 2, 11, 1), data, 4'hF);

    $display("tile_tb: write address ahead of write data");
    axi_awaddr = LAST_STEP_ADDRESS;
    axi_awvalid = 1'b1;
    repeat (4) begin
      axi_cycle();
      if (sampled_awready)
        fail("write address accepted without write data");
    end
    axi_awvalid = 1'b0;
    write_control(LAST_STEP_OFFSET, 32'h0000_0011);
    check_all_registers();

    $display("tile_tb: program load and readback");
    bench.generate_program(11);
    load_program();
    check_program_sample(64);
    start_program(11);
    run_cycles(3);
    check_all_registers();
  endtask

  // Forwarding, ports, lanes and links across the wrap
  task automatic test_wrap();
    int last = 11;
    int cycles = 8;
    int compared = 0;
    bench.generate_program(last);
    bench.add_wrap_cases();
    load_program();
    link_mode = 1;

    $display("tile_tb: run A, %0d cycles back to back", cycles);
    start_program(last);
    record_select = 1;
    run_cycles(cycles, 1'b0);
    record_select = 0;

    pulse_core_reset(8);
    wait_cycles(8);
    start_program(last);

    $display("tile_tb: run B, with idle gaps and a stop");
    record_select = 2;
    run_cycles(2, 1'b0);
    wait_cycles(7);
    run_cycles(1, 1'b0);
    wait_cycles(1);
    sync_budget = 2;
    wait_for_step(3);
    wait_for_step(2);
    write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
    wait_idle();
    sync_pulses = 1;
    wait_cycles(20);
    expect_idle_status();
    write_control(CONTROL_OFFSET, 32'd1);
    wait_cycles(3);
    run_cycles(cycles - 5, 1'b0);
    record_select = 0;
    link_mode = 0;

    for (int cycle = 1; cycle <= cycles; cycle++)
      for (int t = 0; t <= last; t++) begin
        if (!record_valid[0][cycle][t] || !record_valid[1][cycle][t]) begin
          fail($sformatf("step %0d of cycle %0d missing from a run", t, cycle));
          continue;
        end
        compared++;
        if (record_link[0][cycle][t] != record_link[1][cycle][t])
          fail($sformatf("cycle %0d step %0d: link_out %h without gaps, %h with gaps", cycle, t,
                         record_link[0][cycle][t], record_link[1][cycle][t]));
      end
    $display("tile_tb: compared %0d steps of the two runs", compared);
    check_all_registers();
  endtask

  // Stops, withheld and ignored step_sync, LAST_STEP changes
  task automatic test_runstop();
    int last = 20;
    bit [31:0] data;
    bench.generate_program(31);
    load_program();
    start_program(last);

    $display("tile_tb: back to back with step_sync inside the cycle");
    sync_noise_percent = 25;
    run_cycles(3);
    sync_noise_percent = 0;

    $display("tile_tb: run cleared in the middle of a cycle");
    sync_budget = 1;
    wait_for_step(5);
    write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
    wait_for_step(last);
    sync_pulses = 1;
    wait_idle();
    wait_cycles(30);
    check_all_registers();

    $display("tile_tb: step_sync withheld with run set");
    write_control(CONTROL_OFFSET, 32'd1);
    wait_cycles(40);
    expect_idle_status();
    check_register(CYCLES_OFFSET);

    $display("tile_tb: LAST_STEP raised in a cycle");
    sync_budget = 1;
    wait_for_step(3);
    write_expect(LAST_STEP_ADDRESS, 32'd27, 4'hF, OKAY);
    wait_idle();
    check_register(LAST_STEP_OFFSET);

    $display("tile_tb: LAST_STEP lowered below the current step");
    sync_budget = 1;
    wait_for_step(14);
    write_expect(LAST_STEP_ADDRESS, 32'd6, 4'hF, OKAY);
    wait_idle();
    check_all_registers();

    $display("tile_tb: short cycles back to back");
    run_cycles(4);
    write_control(LAST_STEP_OFFSET, 32'd0);
    run_cycles(5, 1'b0);
    write_control(LAST_STEP_OFFSET, 32'd9);
    run_cycles(3);

    $display("tile_tb: stop and restart");
    sync_budget = 4;
    wait_for_step(4);
    write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
    wait_idle();
    expect_idle_status();
    write_control(CONTROL_OFFSET, 32'd1);
    run_cycles(2);
    check_all_registers();
  endtask

  // AXI reset alone while the program runs
  task automatic axi_reset_pulse();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_axi_n = 1'b0;
    repeat (6) @(posedge clk);

    // Check the handshake outputs once three AXI cycles have passed
    #(period_ns * 0.1);
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
      fail($sformatf("ready or valid high three AXI cycles into the AXI reset (aw %b w %b ar %b b %b r %b)",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    repeat (2) @(posedge clk);
    #(period_ns * 0.6);
    rst_axi_n = 1'b1;
  endtask

  task automatic first_access_after_axi_reset(bit [19:0] address);
    axi_result_t outcome;
    longint released;

    // Take any response at once, and fail on one for the aborted access
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (4) begin
      axi_cycle();
      if (sampled_bvalid || sampled_rvalid)
        fail("response of the aborted access given after the AXI reset");
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    released = edge_number + 1;
    axi_read(address, outcome);
    if (outcome.aborted || outcome.response != OKAY) begin
      fail($sformatf("first read after the AXI reset gave %s", response_name(outcome.response)));
      return;
    end
    if (outcome.accept_edge - released > 18)
      fail($sformatf("first read after the AXI reset accepted %0d edges cycles_final release", outcome.accept_edge - released));
    if (!bench.register_matches(decode(address).offset, outcome.data, outcome.accept_edge - 2, outcome.done_edge))
      fail($sformatf("register %h read %h after the AXI reset", address, outcome.data));
  endtask

  task automatic test_axi_reset();
    int last = 23;
    axi_result_t outcome;
    bit [31:0] data;
    bench.generate_program(last);
    load_program();
    start_program(last);
    sync_budget = 60;
    wait_cycles(40);

    $display("tile_tb: AXI reset during a LAST_STEP write");
    fork
      axi_write(LAST_STEP_ADDRESS, last, 4'hF, outcome);
      begin
        axi_cycle();
        axi_reset_pulse();
      end
    join
    first_access_after_axi_reset(LAST_STEP_ADDRESS);
    check_all_registers();

    $display("tile_tb: AXI reset during a CYCLES read");
    fork
      axi_read(CYCLES_ADDRESS, outcome);
      begin
        axi_cycle();
        axi_cycle();
        axi_reset_pulse();
      end
    join
    first_access_after_axi_reset(CONTROL_ADDRESS);

    $display("tile_tb: AXI reset during a CONTROL write, response held");
    fork
      axi_write(CONTROL_ADDRESS, 32'd1, 4'hF, outcome, 20);
      begin
        repeat (6) axi_cycle();
        axi_reset_pulse();
      end
    join
    first_access_after_axi_reset(STATUS_ADDRESS);

    $display("tile_tb: AXI reset during a STATUS read, response held");
    fork
      axi_read(STATUS_ADDRESS, outcome, 20);
      begin
        repeat (6) axi_cycle();
        axi_reset_pulse();
      end
    join
    first_access_after_axi_reset(LAST_STEP_ADDRESS);

    $display("tile_tb: AXI reset with the bus idle");
    axi_reset_pulse();
    first_access_after_axi_reset(CYCLES_ADDRESS);
    check_all_registers();
    if (sync_budget == 0)
      fail("program finished cycles_first the AXI resets were done");
    wait_idle();
    check_all_registers();
    check_program_sample(8);
  endtask

  // Core reset alone in the middle of a run and of AXI traffic
  task automatic traffic_through_reset(ref bit stop);
    axi_result_t outcome;
    longint earlier = core_reset_low_edge;
    while (!stop) begin
      bit [19:0] address = random_below(2) == 0 ? STATUS_ADDRESS : CYCLES_ADDRESS;
      longint reset_edge;
      if (random_below(3) == 0)
        axi_write(LAST_STEP_ADDRESS, 32'd15, 4'hF, outcome);
      else
        axi_read(address, outcome);
      reset_edge = core_reset_low_edge;
      if (outcome.aborted)
        fail("access aborted during the core reset");
      else if (outcome.response == SLVERR) begin
        if (outcome.data != 0)
          fail("SLVERR read with data");
        if (reset_edge == earlier || outcome.done_edge < reset_edge
            || core_reset_high_edge > reset_edge && outcome.accept_edge > core_reset_high_edge + 3)
          fail($sformatf("SLVERR from an access at edges %0d to %0d, clear of the core reset",
                         outcome.accept_edge, outcome.done_edge));
      end else if (outcome.response != OKAY) begin
        fail($sformatf("%s during the core reset", response_name(outcome.response)));
      end
    end
  endtask

  task automatic test_core_reset();
    int last = 15;
    bit stop = 1'b0;
    bit [31:0] data;
    bench.generate_program(last);
    load_program();
    start_program(last);

    $display("tile_tb: core reset in mid-run with AXI traffic");
    sync_budget = 30;
    wait_cycles(60);
    fork
      traffic_through_reset(stop);
      begin
        wait_cycles(7);
        pulse_core_reset(10);
        sync_budget = 0;
        stop = 1'b1;
      end
    join
    $display("tile_tb: first access after the core reset");
    read_expect(LAST_STEP_ADDRESS, OKAY, data);
    if (data != 32'd255)
      fail($sformatf("LAST_STEP %h after the core reset", data));
    check_all_registers();
    wait_cycles(20);

    $display("tile_tb: reset step-path registers seen by a new run");
    start_program(last);
    run_cycles(4);

    $display("tile_tb: least gap from reset to a start");
    pulse_core_reset(6);
    sync_hold = 1'b1;
    write_expect(CONTROL_ADDRESS, 32'd1, 4'hF, OKAY);
    wait_cycles(5);
    sync_hold = 1'b0;
    wait_cycles(last);
    write_expect(LAST_STEP_ADDRESS, last, 4'hF, OKAY);
    write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
    wait_idle();
    check_all_registers();

    $display("tile_tb: core reset while idle keeps the program");
    pulse_core_reset(6);
    wait_cycles(6);
    check_all_registers();
    start_program(last);
    run_cycles(3);
    check_program_sample(8);

    $display("tile_tb: shortest core reset with steps in flight");
    for (int n = 0; n < 3; n++) begin
      start_program(last);
      sync_budget = 6;
      wait_cycles(17 + 7 * n);
      pulse_core_reset(1);
      sync_budget = 0;
      wait_cycles(12);
      check_all_registers();
      start_program(last);
      run_cycles(2, 1'b0);
    end
  endtask

  // Wrong and glitching axi_phase cycles_final reset
  task automatic test_phase();
    int last = 11;
    bench.generate_program(last);

    $display("tile_tb: axi_phase random cycles_final reset");
    phase_mode = 1;
    load_program();
    check_program_sample(16);
    start_program(last);
    run_cycles(6);

    $display("tile_tb: axi_phase stuck low");
    phase_mode = 2;
    check_all_registers();
    run_cycles(3);

    $display("tile_tb: axi_phase inverted");
    phase_mode = 3;
    check_all_registers();
    check_program_sample(8);

    $display("tile_tb: core reset with axi_phase in step");
    phase_mode = 0;
    pulse_core_reset(6);
    wait_cycles(8);
    phase_mode = 1;
    check_all_registers();
    check_program_sample(8);
  endtask

  // Window accesses against steps
  task automatic test_window();
    int last = 11;
    int spare_row = 200;
    int okay_count = 0;
    int error_count = 0;
    bit [31:0] data;
    axi_result_t outcome;
    bench.generate_program(last);
    load_program();
    for (int w = 0; w < 4; w++) begin
      write_expect(instruction_address(1, 2, spare_row, w), random32(), 4'hF, OKAY);
      write_expect(schedule_address(4, spare_row, w), random32(), 4'hF, OKAY);
    end
    start_program(last);

    $display("tile_tb: window accesses while busy");
    sync_budget = 40;
    wait_cycles(30);
    for (int n = 0; n < 6; n++) begin
      int word = random_below(4);
      write_expect(instruction_address(n % CLUSTERS, random_below(INSTRUCTION_SRAMS), n, word), random32(),
                   4'hF, SLVERR);
      read_expect(instruction_address(n % CLUSTERS, random_below(INSTRUCTION_SRAMS), n, word), SLVERR, data);
      write_expect(schedule_address(random_below(SCHEDULE_SRAMS), n, word), random32(), 4'hF, SLVERR);
      read_expect(schedule_address(random_below(SCHEDULE_SRAMS), n, word), SLVERR, data);
      check_register(STATUS_OFFSET);
    end
    if (sync_budget == 0)
      fail("program finished cycles_first the busy accesses were done");
    wait_idle();
    check_program_sample(24);

    $display("tile_tb: starts during window accesses");
    for (int offset = 0; offset < 14; offset++) begin
      bit [19:0] address = offset % 2 == 0 ? instruction_address(1, 2, spare_row, offset % 4)
                                           : schedule_address(4, spare_row, offset % 4);
      bit [31:0] value = random32();
      fork
        axi_write(address, value, offset % 3 == 0 ? 4'b0110 : 4'hF, outcome);
        begin
          wait_cycles(offset);
          sync_pulses = 1;
        end
      join
      if (outcome.response == OKAY) begin
        bench.note_window_write(address, value, offset % 3 == 0 ? 4'b0110 : 4'hF);
        okay_count++;
      end else if (outcome.response == SLVERR) begin
        error_count++;
      end else begin
        fail($sformatf("write during a start gave %s", response_name(outcome.response)));
      end
      wait_idle();
      read_expect(address, OKAY, data);

      fork
        axi_read(address, outcome);
        begin
          wait_cycles(offset);
          sync_pulses = 1;
        end
      join
      if (outcome.response == OKAY) begin
        bit [31:0] expected;
        bit [31:0] known;
        bench.memory.read_word(decode(address), expected, known);
        if (((outcome.data ^ expected) & known) != 0)
          fail($sformatf("read during a start returned %h, expected %h", outcome.data, expected));
        okay_count++;
      end else if (outcome.response == SLVERR) begin
        if (outcome.data != 0)
          fail("SLVERR read during a start returned data");
        error_count++;
      end else begin
        fail($sformatf("read during a start gave %s", response_name(outcome.response)));
      end
      wait_idle();
    end
    $display("tile_tb: accesses met by a start: %0d OKAY, %0d SLVERR", okay_count, error_count);
    if (error_count == 0)
      fail("no window access was displaced by a start");
    check_program_sample(16);
    check_all_registers();
  endtask

  // Random mix of runs, gaps, control writes and window accesses
  task automatic test_random();
    int last = 7 + random_below(17);
    int rows = last + 1 + random_below(8);
    bit [31:0] data;
    bench.generate_program(rows - 1);
    load_program();
    check_program_sample(16);
    start_program(last);
    for (int action = 0; action < 14; action++) begin
      int pick = random_below(7);
      $display("tile_tb: action %0d, kind %0d, at edge %0d", action, pick, edge_number);
      case (pick)
        0: run_cycles(1 + random_below(5));
        1: wait_cycles(random_below(20));
        2: write_control(LAST_STEP_OFFSET, 3 + random_below(rows - 3));
        3: begin
          write_control(CONTROL_OFFSET, 32'd0);
          sync_pulses = 1;
          wait_cycles(8);
          expect_idle_status();
          write_control(CONTROL_OFFSET, 32'd1);
        end
        4: begin
          // Change only truth tables and selects, so that every stack read still names a written entry
          bit [19:0] address = random_below(2) == 0
              ? instruction_address(random_below(CLUSTERS), random_below(INSTRUCTION_SRAMS), random_below(rows),
                                    2 * random_below(2))
              : schedule_address(random_below(SCHEDULE_SRAMS), random_below(rows), random_below(4));
          write_expect(address, random32(), address[19:16] == 4'h1 ? 4'hF : 4'b0011, OKAY);
          read_expect(address, OKAY, data);
        end
        5: begin
          sync_budget = 6;
          wait_cycles(8);
          write_expect(instruction_address(random_below(CLUSTERS), random_below(INSTRUCTION_SRAMS),
                                           random_below(rows), random_below(4)), random32(), 4'hF, SLVERR);
          wait_idle();
        end
        default: begin
          sync_noise_percent = 20;
          run_cycles(2 + random_below(3));
          sync_noise_percent = 0;
        end
      endcase
    end
    wait_idle();
    check_all_registers();
    check_program_sample(16);
  endtask
