--- a/tb/stop_tests.svh
+++ b/tb/stop_tests.svh
@@ -0,0 +1,606 @@
+// Stop runs
+
+  // Return a quarter cycle after a rising edge, clear of the drivers at the falling edge
+  task automatic after_edge();
+    @(posedge clk);
+    #(period_ns / 4.0);
+  endtask
+
+  task automatic set_breakpoint(int step, bit enable = 1'b1);
+    write_control(BREAKPOINT_OFFSET, {23'd0, enable, 8'(step)});
+  endtask
+
+  task automatic expect_register(bit [19:0] address, bit [31:0] expected);
+    bit [31:0] data;
+    read_expect(address, OKAY, data);
+    if (data != expected)
+      fail($sformatf("register %h read %h, expected %h", address, data, expected));
+  endtask
+
+  task automatic expect_status(bit [2:0] expected);
+    expect_register(STATUS_ADDRESS, {29'd0, expected});
+  endtask
+
+  // Wait until every candidate has stopped, then give link_out time to rule out the others
+  task automatic wait_stop();
+    int waited = 0;
+    while (!bench.stopped()) begin
+      @(negedge clk);
+      if (++waited > 4000) begin
+        fail("tile never stopped");
+        return;
+      end
+    end
+    wait_cycles(8);
+    if (!bench.one_stop())
+      fail("the candidates disagree on the stopped step");
+    $display("tile_tb: stopped after step %0d at edge %0d, %0d steps cancelled, CYCLES %0d", model().step,
+             model().stop_edge, model().cancelled, model().cycles);
+  endtask
+
+  // Check a stop after the given step, with run cleared by the stop
+  task automatic check_stop(int step);
+    if (model().step != 8'(step))
+      fail($sformatf("stopped after step %0d, expected %0d", model().step, step));
+    expect_status(STATUS_STOPPED);
+    expect_register(CONTROL_ADDRESS, 32'd0);
+  endtask
+
+  // Give step_sync with run still 0, which leaves the tile stopped
+  task automatic sync_while_stopped(int pulses);
+    repeat (pulses) begin
+      sync_pulses = 1;
+      wait_cycles(3);
+    end
+    expect_status(STATUS_STOPPED);
+  endtask
+
+  // Set run with step_sync withheld, then resume with one step_sync
+  task automatic resume(int withheld = 6);
+    int waited = 0;
+    bit [7:0] expected;
+    write_control(CONTROL_OFFSET, 32'd1);
+    wait_cycles(withheld);
+    expect_status(STATUS_STOPPED);
+    expected = model().step < model().last_step ? model().step + 8'd1 : 8'd0;
+    sync_pulses = 1;
+    while (model().stopped) begin
+      @(negedge clk);
+      if (++waited > 50) begin
+        fail("tile never resumed");
+        return;
+      end
+    end
+    if (!model().issuing || model().step != expected)
+      fail($sformatf("resumed at step %0d, expected %0d", model().step, expected));
+    $display("tile_tb: resumed at step %0d at edge %0d", model().step, model().resume_edge);
+  endtask
+
+  task automatic clear_records();
+    foreach (record_count[r, c, t]) begin
+      record_valid[r][c][t] = 1'b0;
+      record_count[r][c][t] = 0;
+    end
+  endtask
+
+  // Record an unbroken run of the loaded program, then reset the core for the run with stops
+  task automatic record_unbroken(int last, int cycles);
+    $display("tile_tb: unbroken run of %0d cycles of %0d steps", cycles, last + 1);
+    clear_records();
+    start_program(last);
+    record_select = 1;
+    run_cycles(cycles, 1'b0);
+    record_select = 0;
+    pulse_core_reset(8);
+    wait_cycles(8);
+  endtask
+
+  // Every step of every cycle executed once in both runs, with the same link_out
+  task automatic compare_records(int last, int cycles);
+    int compared = 0;
+    for (int cycle = 1; cycle <= cycles + 1 && cycle < RECORD_CYCLES; cycle++)
+      for (int t = 0; t <= last; t++) begin
+        int expected = cycle <= cycles ? 1 : 0;
+        if (record_count[0][cycle][t] != expected || record_count[1][cycle][t] != expected) begin
+          fail($sformatf("cycle %0d step %0d executed %0d times unbroken and %0d times with stops", cycle, t,
+                         record_count[0][cycle][t], record_count[1][cycle][t]));
+          continue;
+        end
+        if (expected == 0)
+          continue;
+        compared++;
+        if (record_link[0][cycle][t] != record_link[1][cycle][t])
+          fail($sformatf("cycle %0d step %0d: link_out %h unbroken, %h with stops", cycle, t,
+                         record_link[0][cycle][t], record_link[1][cycle][t]));
+      end
+    $display("tile_tb: compared %0d steps with the unbroken run", compared);
+  endtask
+
+  // Start a cycle offset edges after an AXI edge and write lead AXI cycles
+  // after that edge. The write lands on the same edge for every offset, so
+  // the steps move past it by one edge per offset.
+  task automatic start_with_write(int offset, int lead, bit [19:0] address, bit [31:0] data, bit [3:0] strobe,
+                                  bit hold, output axi_result_t outcome);
+    axi_cycle();
+    fork
+      begin
+        repeat (offset) after_edge();
+        if (hold)
+          sync_hold = 1'b1;
+        else
+          sync_pulses = 1;
+      end
+      begin
+        string message;
+        repeat (lead) axi_cycle();
+        axi_write(address, data, strobe, outcome);
+        message = bench.check_write(address, data, strobe, OKAY, outcome);
+        if (message != "")
+          fail(message);
+      end
+    join
+  endtask
+
+  // Clear run while the cycle runs, and return the step the tile stopped after
+  task automatic stop_by_clear(int offset, output int step);
+    axi_result_t outcome;
+    start_with_write(offset, 3, CONTROL_ADDRESS, 32'd0, 4'hF, 1'b0, outcome);
+    wait_stop();
+    step = model().step;
+  endtask
+
+  // Stops at every step and on every pipeline edge, against an unbroken run
+  task automatic test_stop_phase();
+    int last = 15;
+    int cycles = 8;
+    int clear_steps [5];
+    string missing;
+    bench.generate_program(last);
+    bench.add_wrap_cases();
+    missing = bench.missing_crossings(last);
+    if (missing != "")
+      fail($sformatf("program crosses no forward, lane, link or network path after steps%s", missing));
+    load_program();
+    link_mode = 1;
+    record_unbroken(last, cycles);
+
+    $display("tile_tb: breakpoint on every step of cycle 1");
+    start_program(last);
+    record_select = 2;
+    set_breakpoint(0);
+    sync_pulses = 1;
+    for (int step = 0; step <= last; step++) begin
+      wait_stop();
+      check_stop(step);
+      if (step % 5 == 2)
+        sync_while_stopped(3);
+      check_register(CYCLES_OFFSET);
+      set_breakpoint(step < last ? step + 1 : 0, step < last);
+      resume();
+    end
+    wait_idle();
+    check_register(CYCLES_OFFSET);
+
+    $display("tile_tb: run cleared on five edges in a row");
+    for (int phase = 0; phase < 5; phase++) begin
+      stop_by_clear(phase, clear_steps[phase]);
+      check_stop(clear_steps[phase]);
+      resume();
+      wait_idle();
+    end
+    for (int phase = 1; phase < 5; phase++)
+      if (clear_steps[phase] != clear_steps[0] - phase)
+        fail($sformatf("cycle started %0d edges later stopped after step %0d, expected %0d", phase,
+                       clear_steps[phase], clear_steps[0] - phase));
+
+    $display("tile_tb: last cycle unbroken");
+    run_cycles(1, 1'b0);
+    record_select = 0;
+    link_mode = 0;
+    expect_register(CYCLES_ADDRESS, cycles);
+    compare_records(last, cycles);
+    check_all_registers();
+  endtask
+
+  // Stops in the stack sweep, before every read row, so that every entry is
+  // read back after them
+  task automatic test_stop_stacks();
+    int cycles = 2;
+    int last;
+    int stops [$] = '{0, 1, 31};
+    int clears [$] = '{20, 60, 100};
+    bench.generate_stack_program();
+    bench.add_own_entry_reads();
+    last = bench.program_rows - 1;
+    for (int step = STACK_DEPTH - 2; step <= last; step++)
+      stops.push_back(step);
+    load_program();
+    link_mode = 1;
+    record_unbroken(last, cycles);
+
+    $display("tile_tb: breakpoints across the writes and reads of the stacks");
+    start_program(last);
+    record_select = 2;
+    set_breakpoint(stops[0]);
+    sync_pulses = 1;
+    foreach (stops[i]) begin
+      wait_stop();
+      check_stop(stops[i]);
+      if (i + 1 < stops.size())
+        set_breakpoint(stops[i + 1]);
+      else
+        set_breakpoint(0, 1'b0);
+      resume();
+    end
+
+    $display("tile_tb: run cleared in cycle 2");
+    foreach (clears[i]) begin
+      wait_for_step(clears[i]);
+      write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
+      wait_stop();
+      check_stop(model().step);
+      resume();
+    end
+    wait_idle();
+    record_select = 0;
+    link_mode = 0;
+    compare_records(last, cycles);
+    check_all_registers();
+  endtask
+
+  // Requests that meet, and resets during a stop
+  task automatic test_stop_meet();
+    int last = 15;
+    int cycles = 20;
+    int clear_step;
+    int step;
+    int early = 0;
+    int met = 0;
+    int late = 0;
+    bench.generate_program(last);
+    load_program();
+    link_mode = 1;
+    record_unbroken(last, cycles);
+    start_program(last);
+    record_select = 2;
+
+    $display("tile_tb: breakpoint at step 0");
+    set_breakpoint(0);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(0);
+    resume();
+    wait_idle();
+    expect_status(3'b000);
+
+    $display("tile_tb: breakpoint on the step on which run is cleared");
+    set_breakpoint(0, 1'b0);
+    stop_by_clear(2, clear_step);
+    resume();
+    wait_idle();
+    set_breakpoint(clear_step);
+    stop_by_clear(2, step);
+    check_stop(clear_step);
+    resume();
+    wait_idle();
+    expect_status(3'b000);
+
+    $display("tile_tb: run cleared while a breakpoint stop is in flight");
+    stop_by_clear(0, step);
+    check_stop(clear_step);
+    resume();
+    wait_idle();
+    expect_status(3'b000);
+
+    $display("tile_tb: breakpoint on a step behind a run clear");
+    set_breakpoint(clear_step + 2);
+    stop_by_clear(2, step);
+    check_stop(clear_step);
+    resume();
+    wait_stop();
+    check_stop(clear_step + 2);
+    resume();
+    wait_idle();
+
+    $display("tile_tb: breakpoint at LAST_STEP, step_sync at the stop edge");
+    set_breakpoint(last);
+    sync_pulses = 1;
+    do
+      after_edge();
+    while (!(model().issuing && model().step == 8'(last)));
+    repeat (4) after_edge();
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(last);
+    if (model().cancelled != 0)
+      fail($sformatf("%0d steps cancelled behind the last step", model().cancelled));
+    expect_register(CYCLES_ADDRESS, 6);
+    resume();
+    sync_budget = 1;
+    wait_cycles(8);
+    expect_register(CYCLES_ADDRESS, 7);
+
+    $display("tile_tb: stop on the wrap, step_sync on the last step");
+    wait_stop();
+    check_stop(last);
+    if (model().cancelled != 4)
+      fail($sformatf("%0d steps of the next cycle cancelled on the wrap, expected 4", model().cancelled));
+    expect_register(CYCLES_ADDRESS, 7);
+    set_breakpoint(last + 1);
+    resume();
+    wait_cycles(8);
+    expect_register(CYCLES_ADDRESS, 8);
+
+    $display("tile_tb: breakpoints beyond LAST_STEP");
+    sync_budget = 1;
+    wait_idle();
+    expect_status(3'b000);
+    set_breakpoint(255);
+    run_cycles(1, 1'b0);
+    expect_status(3'b000);
+    expect_register(CYCLES_ADDRESS, 10);
+
+    $display("tile_tb: CONTROL write at the stop edge, step_sync held");
+    set_breakpoint(8);
+    for (int offset = 0; offset <= 8; offset++) begin
+      axi_result_t outcome;
+      longint earlier = model().stop_edge;
+      fork
+        start_with_write(offset, 7, CONTROL_ADDRESS, 32'd1, 4'hF, 1'b1, outcome);
+        begin
+          // Hold step_sync through the stop edge and the edge after it
+          while (model().stop_edge == earlier)
+            after_edge();
+          after_edge();
+          sync_hold = 1'b0;
+        end
+      join
+      wait_cycles(16);
+      if (model().resume_edge == model().stop_edge + 1) begin
+        met++;
+        $display("tile_tb: offset %0d, write at the stop edge, resumed on the next edge", offset);
+        expect_register(CONTROL_ADDRESS, 32'd1);
+      end else begin
+        bit [31:0] data;
+        read_expect(CONTROL_ADDRESS, OKAY, data);
+        if (!bench.keep_register(CONTROL_OFFSET, data))
+          fail($sformatf("CONTROL read %h after the stop", data));
+        if (data == 0) begin
+          early++;
+          $display("tile_tb: offset %0d, write before the stop edge, run cleared", offset);
+        end else begin
+          late++;
+          $display("tile_tb: offset %0d, write after the stop edge, run set", offset);
+        end
+        expect_status(STATUS_STOPPED);
+        resume();
+      end
+      wait_idle();
+    end
+    if (met == 0 || early == 0 || late == 0)
+      fail($sformatf("CONTROL writes landed %0d times before, %0d at and %0d after the stop edge", early, met,
+                     late));
+
+    $display("tile_tb: AXI reset during a stop");
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(8);
+    axi_reset_pulse();
+    first_access_after_axi_reset(STATUS_ADDRESS);
+    expect_status(STATUS_STOPPED);
+    expect_register(BREAKPOINT_ADDRESS, 32'h108);
+    resume();
+    wait_idle();
+    record_select = 0;
+    link_mode = 0;
+    expect_register(CYCLES_ADDRESS, cycles);
+    compare_records(last, cycles);
+
+    $display("tile_tb: core reset during a stop");
+    write_control(CONTROL_OFFSET, 32'd1);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(8);
+    pulse_core_reset(6);
+    wait_cycles(8);
+    expect_status(3'b000);
+    expect_register(CONTROL_ADDRESS, 32'd0);
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    expect_register(LAST_STEP_ADDRESS, 32'd255);
+    expect_register(CYCLES_ADDRESS, 32'd0);
+    start_program(last);
+    run_cycles(2);
+    check_all_registers();
+  endtask
+
+  // Design review rows R1, R2, E6 and E8
+  task automatic test_stop_review();
+    int last = 15;
+    int cycles = 6;
+    int steps [4] = '{0, 5, 10, 15};
+    bit [31:0] cycles_first;
+    bit [31:0] cycles_final;
+    longint elapsed;
+    bench.generate_program(last + 8);
+    load_program();
+
+    $display("tile_tb: ID version and BREAKPOINT fields");
+    expect_register(ID_ADDRESS, ID_VALUE);
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF);
+    expect_register(BREAKPOINT_ADDRESS, 32'h1FF);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_0000, 4'h1);
+    expect_register(BREAKPOINT_ADDRESS, 32'h100);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_00A5, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h000);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FF5A, 4'hD);
+    expect_register(BREAKPOINT_ADDRESS, 32'h05A);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF, 4'h0);
+    expect_register(BREAKPOINT_ADDRESS, 32'h05A);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_0100, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h15A);
+
+    $display("tile_tb: R2, a breakpoint fires after its step, once per cycle");
+    start_program(last);
+    set_breakpoint(6);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(6);
+    expect_register(CYCLES_ADDRESS, 1);
+    resume();
+    sync_budget = 1;
+    wait_stop();
+    check_stop(6);
+    expect_register(CYCLES_ADDRESS, 2);
+
+    $display("tile_tb: R1, run set while step_sync is withheld");
+    write_control(CONTROL_OFFSET, 32'd1);
+    repeat (4) begin
+      wait_cycles(10);
+      expect_status(STATUS_STOPPED);
+    end
+    expect_register(CYCLES_ADDRESS, 2);
+    sync_pulses = 1;
+    wait_cycles(2);
+    check_register(STATUS_OFFSET);
+    wait_idle();
+    expect_status(3'b000);
+
+    $display("tile_tb: E8, step_sync with run still 0 after a breakpoint stop");
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(6);
+    sync_hold = 1'b1;
+    wait_cycles(12);
+    sync_hold = 1'b0;
+    sync_while_stopped(4);
+    expect_register(CYCLES_ADDRESS, 3);
+
+    $display("tile_tb: LAST_STEP lowered below the stopped step, then raised above it");
+    write_control(LAST_STEP_OFFSET, 4);
+    resume();
+    wait_idle();
+    expect_register(CYCLES_ADDRESS, 4);
+    set_breakpoint(4);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(4);
+    write_control(LAST_STEP_OFFSET, last);
+    set_breakpoint(4, 1'b0);
+    resume();
+    wait_idle();
+    expect_register(CYCLES_ADDRESS, 5);
+
+    $display("tile_tb: E6, breakpoint disabled or beyond LAST_STEP, against an unbroken run");
+    pulse_core_reset(6);
+    wait_cycles(8);
+    link_mode = 1;
+    record_unbroken(last, cycles);
+    start_program(last);
+    record_select = 2;
+    foreach (steps[i]) begin
+      set_breakpoint(steps[i], 1'b0);
+      run_cycles(1, 1'b0);
+    end
+    set_breakpoint(last + 1);
+    run_cycles(1, 1'b0);
+    set_breakpoint(255);
+    run_cycles(1, 1'b0);
+    record_select = 0;
+    link_mode = 0;
+    compare_records(last, cycles);
+
+    $display("tile_tb: back to back cycles with the breakpoint beyond LAST_STEP");
+    read_expect(CYCLES_ADDRESS, OKAY, cycles_first);
+    first_sync_edge = -1;
+    run_cycles(20);
+    read_expect(CYCLES_ADDRESS, OKAY, cycles_final);
+    elapsed = last_sync_edge + last + 1 - first_sync_edge;
+    $display("tile_tb: %0d emulated cycles in %0d core cycles", cycles_final - cycles_first, elapsed);
+    if (cycles_final - cycles_first != 20 || elapsed != 20 * (last + 1))
+      fail("cycles with the breakpoint enabled beyond LAST_STEP lost steps");
+    expect_status(3'b000);
+    check_all_registers();
+  endtask
+
+  // Window accesses while stopped, and across the stop and the resume
+  task automatic test_stop_window();
+    int last = 23;
+    int stop_step = 9;
+    int reads [3] = '{0, 0, 0};
+    longint earlier;
+    bit done = 1'b0;
+    bit [31:0] data;
+    bit [19:0] refused [$];
+    bench.generate_program(last);
+    load_program();
+    start_program(last);
+
+    $display("tile_tb: window accesses while stopped");
+    set_breakpoint(stop_step);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(stop_step);
+    for (int n = 1; n <= 4; n++) begin
+      int word = random_below(4);
+      refused.push_back(instruction_address(n % CLUSTERS, random_below(INSTRUCTION_SRAMS), stop_step + n, word));
+      refused.push_back(schedule_address(random_below(SCHEDULE_SRAMS), stop_step + n, word));
+    end
+    foreach (refused[i]) begin
+      write_expect(refused[i], random32(), i % 3 == 0 ? 4'b0110 : 4'hF, SLVERR);
+      read_expect(refused[i], SLVERR, data);
+      write_expect(refused[i], random32(), 4'h0, OKAY);
+    end
+
+    $display("tile_tb: registers while stopped");
+    check_all_registers();
+    expect_status(STATUS_STOPPED);
+    set_breakpoint(stop_step, 1'b0);
+    resume();
+    wait_idle();
+
+    $display("tile_tb: words unchanged after the stop");
+    foreach (refused[i])
+      read_expect(refused[i], OKAY, data);
+    check_program_sample(16);
+
+    $display("tile_tb: window reads from a busy tile through the stop and the resume");
+    set_breakpoint(3);
+    earlier = model().stop_edge;
+    sync_pulses = 1;
+    wait_for_step(0);
+    fork
+      while (!done) begin
+        axi_result_t outcome;
+        bit [19:0] address = instruction_address(random_below(CLUSTERS), random_below(INSTRUCTION_SRAMS),
+                                                 random_below(last), random_below(4));
+        string message;
+        axi_read(address, outcome);
+        message = bench.check_read(address, SLVERR, outcome);
+        if (message != "")
+          fail(message);
+        if (model().stop_edge == earlier || outcome.accept_edge < model().stop_edge)
+          reads[0]++;
+        else if (model().resume_edge < model().stop_edge || outcome.accept_edge < model().resume_edge)
+          reads[1]++;
+        else
+          reads[2]++;
+      end
+      begin
+        // Leave the read channel to the loop above
+        wait_stop();
+        write_control(CONTROL_OFFSET, 32'd1);
+        sync_pulses = 1;
+        while (model().stopped)
+          @(negedge clk);
+        wait_cycles(4);
+        done = 1'b1;
+      end
+    join
+    $display("tile_tb: window reads refused: %0d running, %0d stopped, %0d resumed", reads[0], reads[1], reads[2]);
+    if (reads[0] == 0 || reads[1] == 0 || reads[2] == 0)
+      fail("window reads missed a state of the tile");
+    wait_idle();
+    check_program_sample(8);
+    check_all_registers();
+  endtask
--- a/tb/tile_bench_pkg.sv
+++ b/tb/tile_bench_pkg.sv
@@ -44,7 +44,8 @@
 
     tile_memory memory;
     tile_model candidates[$];
-    bit [3:0] status_history [HISTORY];
+    int landing_delay;
+    bit [7:0] status_history [HISTORY];
     bit [31:0] cycles_low [HISTORY];
     bit [31:0] cycles_high [HISTORY];
 
@@ -58,6 +59,7 @@
       first = new(memory);
       candidates.push_back(first);
       seed = run_seed;
+      landing_delay = -1;
       random_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
       foreach (test_name[i])
         random_state = random_state * 32'd33 + 32'(test_name[i]);
@@ -93,7 +95,7 @@
     // Advance every candidate by one edge and merge those that agree
     function void clock(bit reset_released, bit step_sync, bit [LINK_WIDTH-1:0] link_in, longint edge_number);
       tile_model kept[$];
-      bit [3:0] seen = '0;
+      bit [7:0] seen = '0;
       bit [31:0] low = '1;
       bit [31:0] high = '0;
       foreach (candidates[i])
@@ -108,7 +110,7 @@
       end
       candidates = kept;
       foreach (candidates[i]) begin
-        bit [1:0] state = candidates[i].status();
+        bit [2:0] state = candidates[i].status();
         seen[state] = 1'b1;
         if (candidates[i].cycles < low)
           low = candidates[i].cycles;
@@ -139,14 +141,52 @@
       return 1'b1;
     endfunction
 
+    // Every candidate stopped mid-cycle
+    function bit stopped();
+      foreach (candidates[i])
+        if (!candidates[i].stopped)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Every candidate stopped after the same step
+    function bit one_stop();
+      foreach (candidates[i])
+        if (!candidates[i].stopped || candidates[i].step != candidates[0].step)
+          return 1'b0;
+      return 1'b1;
+    endfunction
+
+    // Step that executes at the coming edge in any candidate
+    function bit next_execute(output bit [7:0] next_step, output bit [31:0] next_cycle);
+      foreach (candidates[i])
+        if (candidates[i].next_execute(next_step, next_cycle))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Keep the candidates whose register reads as the tile's did
+    function bit keep_register(bit [7:0] offset, bit [31:0] data);
+      tile_model kept[$];
+      foreach (candidates[i])
+        if (candidates[i].register_value(offset) == data)
+          kept.push_back(candidates[i]);
+      if (kept.size() == 0)
+        return 1'b0;
+      candidates = kept;
+      return 1'b1;
+    endfunction
+
     // Fork the model for each edge from the handshake to four edges later
-    // at which a control write can first steer the sequencer
+    // at which a control write can first steer the sequencer, or only for
+    // the landing delay once a run has measured it
     function string note_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, longint accept_edge);
       location_t location = decode(address);
       tile_model forked[$];
       if (location.region != REGION_REGISTER)
         return "";
-      if (location.offset != CONTROL_OFFSET && location.offset != LAST_STEP_OFFSET)
+      if (location.offset != CONTROL_OFFSET && location.offset != LAST_STEP_OFFSET
+          && location.offset != BREAKPOINT_OFFSET)
         return "";
       foreach (candidates[i]) begin
         if (candidates[i].in_reset()) begin
@@ -154,8 +194,12 @@
           continue;
         end
         for (int delay = 0; delay <= 4; delay++) begin
-          tile_model twin = candidates[i].copy();
+          tile_model twin;
+          if (landing_delay >= 0 && delay != landing_delay)
+            continue;
+          twin = candidates[i].copy();
           twin.post_write(accept_edge + delay, location.offset, data, strobe);
+          twin.write_delay = delay;
           forked.push_back(twin);
         end
       end
@@ -174,7 +218,7 @@
     // A register read served between two edges
     function bit register_matches(bit [7:0] offset, bit [31:0] data, longint first_edge, longint last_edge);
       for (longint e = first_edge; e <= last_edge; e++) begin
-        if (offset == STATUS_OFFSET && data[31:2] == 0 && status_history[e % HISTORY][data[1:0]])
+        if (offset == STATUS_OFFSET && data[31:3] == 0 && status_history[e % HISTORY][data[2:0]])
           return 1'b1;
         if (offset == CYCLES_OFFSET && data >= cycles_low[e % HISTORY] && data <= cycles_high[e % HISTORY])
           return 1'b1;
@@ -452,6 +496,69 @@
       end
     endfunction
 
+    // Steps after which the program's next step reads no forwarded result,
+    // no lane, no inbound link bit, or sends no result copy over the network
+    // or the outbound link
+    function string missing_crossings(int last);
+      string missing = "";
+      for (int t = 0; t <= last; t++) begin
+        int next = (t + 1) % (last + 1);
+        bit forward = 1'b0;
+        bit lane_read = 1'b0;
+        bit inbound_read = 1'b0;
+        bit network_copy = 1'b0;
+        bit outbound_copy = 1'b0;
+        for (int c = 0; c < CLUSTERS; c++)
+          for (int p = 0; p < PROCESSORS; p++)
+            for (int k = 0; k < OPERANDS; k++) begin
+              bit [10:0] select = instruction_word(c, p, next)[16 + 11*k +: 11];
+              if (select[10:6] == 5'(SOURCE_FORWARD) && !select[5] && int'(select[4:0]) < PROCESSORS)
+                forward = 1'b1;
+              if (select[10:6] == 5'(SOURCE_FORWARD) && select[5] && int'(select[4:0]) < LANES)
+                lane_read = 1'b1;
+            end
+        for (int m = 0; m < SCHEDULE_SRAMS; m++)
+          for (int field = 0; field < 16; field++) begin
+            bit [7:0] code = program_schedule[m][next][8*field +: 8];
+            bit outbound = m == 4 || field >= LANES;
+            if (code >= 8'd128 && code < 8'd160)
+              inbound_read = 1'b1;
+            if (code < 8'd128 && int'(code[4:0]) < PROCESSORS) begin
+              if (outbound)
+                outbound_copy = 1'b1;
+              else
+                network_copy = 1'b1;
+            end
+          end
+        if (!(forward && lane_read && inbound_read && network_copy && outbound_copy))
+          missing = {missing, $sformatf(" %0d", t)};
+      end
+      return missing;
+    endfunction
+
+    // In every read row of the stack sweep, let each shown processor read,
+    // where it can, the entry that another stack writes in the same row, so
+    // that a write out of turn to that entry reaches link_out
+    function void add_own_entry_reads();
+      for (int t = STACK_DEPTH; t < 2 * STACK_DEPTH; t++) begin
+        int s = t - STACK_DEPTH;
+        for (int c = 0; c < CLUSTERS; c++)
+          for (int p = 0; p < PROCESSORS; p++) begin
+            bit [63:0] word = instruction_word(c, p, t);
+            if (word[60])
+              continue;
+            for (int k = 0; k < OPERANDS; k++) begin
+              int q = (p + 4 * k + 1 + s) % PROCESSORS;
+              if (instruction_word(c, q, t)[60]) begin
+                word[16 + 11*k +: 11] = operand_select(q, s);
+                set_instruction(c, p, t, word);
+                break;
+              end
+            end
+          end
+      end
+    endfunction
+
     function void set_outbound(int step, int link_bit, bit [7:0] code);
       if (link_bit < 16)
         program_schedule[link_bit / 4][step][96 + 8 * (link_bit % 4) +: 8] = code;
--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -12,6 +12,7 @@
 
   // Run options
   real period_ns = 1.111;
+  string test_list = "workload";
   string test_name = "workload";
   int unsigned seed = 1;
   longint watchdog_edges = 400000;
@@ -37,10 +38,12 @@
   int phase_mode = 0;
 
   // Link records of two runs of one program, by emulated cycle and step
-  localparam int RECORD_CYCLES = 16;
+  localparam int RECORD_CYCLES = 32;
+  localparam int RECORD_STEPS = 256;
   int record_select = 0;
-  bit [LINK_WIDTH-1:0] record_link [2][RECORD_CYCLES][64];
-  bit record_valid [2][RECORD_CYCLES][64];
+  bit [LINK_WIDTH-1:0] record_link [2][RECORD_CYCLES][RECORD_STEPS];
+  bit record_valid [2][RECORD_CYCLES][RECORD_STEPS];
+  int record_count [2][RECORD_CYCLES][RECORD_STEPS];
 
   // Reset edges, for the AXI handshake checks
   longint core_reset_low_edge = -1;
@@ -126,6 +129,7 @@
     if (record_select > 0 && model().executed && model().executed_cycle < RECORD_CYCLES) begin
       record_link[record_select - 1][model().executed_cycle][model().executed_step] = link_out;
       record_valid[record_select - 1][model().executed_cycle][model().executed_step] = 1'b1;
+      record_count[record_select - 1][model().executed_cycle][model().executed_step]++;
     end
 
     // Drive step_sync
@@ -142,7 +146,7 @@
     end
 
     // Drive link_in
-    if (link_mode == 1 && model().next_execute(next_step, next_cycle))
+    if (link_mode == 1 && bench.next_execute(next_step, next_cycle))
       link_in = bench.cycle_link(next_cycle, next_step);
     else
       link_in = random32();
@@ -158,10 +162,69 @@
 
   `include "axi_master.svh"
   `include "tile_tests.svh"
+  `include "stop_tests.svh"
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
+  // Bench state as at time 0. The AXI engines are left alone, since every access of a test
+  // ends with the test.
+  task automatic restart_bench();
+    rst_n = 1'b0;
+    rst_axi_n = 1'b0;
+    axi_phase = 1'b0;
+    step_sync = 1'b0;
+    link_in = '0;
+    release_master();
+    axi_awaddr = '0;
+    axi_wdata = '0;
+    axi_wstrb = '0;
+    axi_araddr = '0;
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    watchdog_edges = 400000;
+    errors = 0;
+    edge_number = 0;
+    master_clock = 1'b0;
+    core_reset_seen = 1'b0;
+    axi_reset_seen = 1'b0;
+    master_edge = 0;
+    held_bvalid = 1'b0;
+    held_rvalid = 1'b0;
+
+    sync_budget = 0;
+    sync_pulses = 0;
+    sync_hold = 1'b0;
+    sync_noise_percent = 0;
+    first_sync_edge = -1;
+    last_sync_edge = -1;
+    link_mode = 0;
+    phase_mode = 0;
+
+    record_select = 0;
+    foreach (record_count[r, c, t]) begin
+      record_link[r][c][t] = '0;
+      record_valid[r][c][t] = 1'b0;
+      record_count[r][c][t] = 0;
+    end
+
+    core_reset_low_edge = -1;
+    core_reset_high_edge = -1;
+    axi_reset_low_edge = -1;
+    axi_reset_high_edge = -1;
+  endtask
+
+  // Split +test=NAME+NAME into the tests of this run
+  function automatic void split_tests(string list, ref string names[$]);
+    int first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == "+") begin
+        names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
+  // Run one test from power-on reset with a new model
+  task automatic run_test(output bit passed);
     bench = new(seed, test_name);
     $display("tile_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
 
@@ -178,17 +241,51 @@
       "stacks": test_stacks();
       "stackcells": test_stack_cells();
       "random": test_random();
+      "stop_phase": test_stop_phase();
+      "stop_stacks": test_stop_stacks();
+      "stop_meet": test_stop_meet();
+      "stop_review": test_stop_review();
+      "stop_window": test_stop_window();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     repeat (20) @(negedge clk);
-    if (errors == 0) begin
+    passed = errors == 0;
+    if (passed)
       $display("tile_tb: %s done after %0d edges", test_name, edge_number);
+    else
+      $display("tile_tb: %s failed with %0d errors", test_name, errors);
+  endtask
+
+  initial begin
+    string tests[$];
+    automatic int failures = 0;
+    void'($value$plusargs("test=%s", test_list));
+    void'($value$plusargs("seed=%d", seed));
+    split_tests(test_list, tests);
+
+    // Restart a tenth of a period after the falling edge, once the bench's own falling-edge
+    // code has run, so that a rising edge comes first as at time 0
+    foreach (tests[i]) begin
+      bit passed;
+      if (i > 0) begin
+        #(period_ns * 0.1);
+        restart_bench();
+      end
+      test_name = tests[i];
+      run_test(passed);
+      if (!passed)
+        failures++;
+    end
+
+    if (tests.size() > 1)
+      $display("tile_tb: %0d of %0d tests passed", tests.size() - failures, tests.size());
+    if (failures == 0) begin
       $display("BENCH PASS");
       $finish;
     end else begin
       $display("BENCH FAIL");
-      $fatal(1, "%0d errors", errors);
+      $fatal(1, "%0d of %0d tests failed", failures, tests.size());
     end
   end
 
--- a/tb/tile_tests.svh
+++ b/tb/tile_tests.svh
@@ -5,6 +5,8 @@
   localparam bit [19:0] LAST_STEP_ADDRESS = 20'h00008;
   localparam bit [19:0] STATUS_ADDRESS = 20'h0000C;
   localparam bit [19:0] CYCLES_ADDRESS = 20'h00010;
+  localparam bit [19:0] BREAKPOINT_ADDRESS = 20'h00014;
+  localparam bit [2:0] STATUS_STOPPED = 3'b110;
 
   // Reset both domains with axi_phase in step with the master clock
   task automatic power_on_reset();
@@ -91,6 +93,7 @@
     check_register(LAST_STEP_OFFSET);
     check_register(STATUS_OFFSET);
     check_register(CYCLES_OFFSET);
+    check_register(BREAKPOINT_OFFSET);
   endtask
 
   // Load every used row of every SRAM over the window
@@ -249,7 +252,7 @@
 
     $display("tile_tb: unmapped addresses");
     begin
-      bit [19:0] unmapped [$] = '{20'h00014, 20'h00018, 20'h00040, 20'h000FC, 20'h00100, 20'h0FFFC,
+      bit [19:0] unmapped [$] = '{20'h00018, 20'h00040, 20'h000FC, 20'h00100, 20'h0FFFC,
                                   20'h15000, 20'h1F000, 20'h20000, 20'h3FFFC, 20'h80000, 20'hFFFFC};
       for (int c = 0; c < CLUSTERS; c++)
         unmapped.push_back(instruction_address(c, INSTRUCTION_SRAMS, 3, 0));
@@ -402,11 +405,11 @@
     wait_for_step(3);
     wait_for_step(2);
     write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
-    wait_idle();
+    wait_stop();
     sync_pulses = 1;
     wait_cycles(20);
-    expect_idle_status();
-    write_control(CONTROL_OFFSET, 32'd1);
+    expect_status(STATUS_STOPPED);
+    resume();
     wait_cycles(3);
     run_cycles(cycles - 5, 1'b0);
     record_select = 0;
@@ -444,7 +447,7 @@
     sync_budget = 1;
     wait_for_step(5);
     write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
-    wait_for_step(last);
+    wait_stop();
     sync_pulses = 1;
     wait_idle();
     wait_cycles(30);
@@ -453,8 +456,10 @@
     $display("tile_tb: step_sync withheld with run set");
     write_control(CONTROL_OFFSET, 32'd1);
     wait_cycles(40);
-    expect_idle_status();
+    expect_status(STATUS_STOPPED);
     check_register(CYCLES_OFFSET);
+    sync_pulses = 1;
+    wait_idle();
 
     $display("tile_tb: LAST_STEP raised in a cycle");
     sync_budget = 1;
@@ -482,7 +487,7 @@
     wait_for_step(4);
     write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
     wait_idle();
-    expect_idle_status();
+    expect_status(STATUS_STOPPED);
     write_control(CONTROL_OFFSET, 32'd1);
     run_cycles(2);
     check_all_registers();
