--- a/tb/advance_tests.svh
+++ b/tb/advance_tests.svh
@@ -0,0 +1,529 @@
+// Single-step runs
+
+  task automatic set_advance(int step, bit enable = 1'b1, bit advance = 1'b1);
+    write_control(BREAKPOINT_OFFSET, {22'd0, advance, enable, 8'(step)});
+  endtask
+
+  function automatic bit [7:0] resume_step();
+    return model().step < model().last_step ? model().step + 8'd1 : 8'd0;
+  endfunction
+
+  // Check that STEP has taken the resume step of the stop
+  task automatic check_advanced(bit enable = 1'b1);
+    expect_register(BREAKPOINT_ADDRESS, {22'd0, 1'b1, enable, resume_step()});
+  endtask
+
+  // Resume and expect the next stop one step later
+  task automatic step_once();
+    bit [7:0] expected = resume_step();
+    resume();
+    wait_stop();
+    check_stop(expected);
+  endtask
+
+  // Wait for a resume after the given edge, then for the stop that follows
+  task automatic wait_resume_stop(longint after);
+    int waited = 0;
+    while (model().resume_edge <= after) begin
+      @(negedge clk);
+      if (++waited > 200) begin
+        fail("tile never resumed");
+        return;
+      end
+    end
+    wait_stop();
+  endtask
+
+  // Leave single stepping and let the cycle run out
+  task automatic finish_cycle();
+    write_control(BREAKPOINT_OFFSET, 32'd0, 4'h2);
+    resume();
+    wait_idle();
+  endtask
+
+  // ID, the ADVANCE field and its strobe
+  task automatic test_advance_fields();
+    int last = 11;
+    bench.generate_program(last);
+    load_program();
+
+    $display("tile_tb: ID version 3");
+    expect_register(ID_ADDRESS, {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)});
+    check_register(ID_OFFSET);
+
+    $display("tile_tb: ADVANCE written by byte 1");
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF);
+    expect_register(BREAKPOINT_ADDRESS, 32'h3FF);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_0200, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h2FF);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_FD00, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h1FF);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FE00, 4'hD);
+    expect_register(BREAKPOINT_ADDRESS, 32'h100);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_0207, 4'h3);
+    expect_register(BREAKPOINT_ADDRESS, 32'h207);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF, 4'h0);
+    expect_register(BREAKPOINT_ADDRESS, 32'h207);
+    write_control(BREAKPOINT_OFFSET, 32'hFFFF_FD0A, 4'h3);
+    expect_register(BREAKPOINT_ADDRESS, 32'h10A);
+    write_control(BREAKPOINT_OFFSET, 32'h0000_0209, 4'h3);
+
+    $display("tile_tb: STEP kept while not stopped");
+    wait_cycles(30);
+    expect_register(BREAKPOINT_ADDRESS, 32'h209);
+    start_program(last);
+    run_cycles(3);
+    expect_register(BREAKPOINT_ADDRESS, 32'h209);
+    expect_status(3'b000);
+    expect_register(STOP_ADDRESS, 32'd0);
+
+    $display("tile_tb: core reset clears ADVANCE");
+    pulse_core_reset(6);
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    check_all_registers();
+  endtask
+
+  // Single steps through two cycles and the wrap, against an unbroken run
+  task automatic test_advance_cycle();
+    int last = 15;
+    int cycles = 3;
+    bench.generate_program(last);
+    bench.add_wrap_cases();
+    load_program();
+    link_mode = 1;
+    record_unbroken(last, cycles);
+
+    $display("tile_tb: single steps through cycles 1 and 2");
+    start_program(last);
+    record_select = 2;
+    set_advance(0);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(0);
+    for (int n = 1; n < 2 * (last + 1); n++) begin
+      check_advanced();
+      check_register(CYCLES_OFFSET);
+      if (n % 7 == 3)
+        sync_while_stopped(2);
+      step_once();
+      if (model().step != 8'(n % (last + 1)))
+        fail($sformatf("single step %0d stopped after step %0d", n, model().step));
+    end
+    check_advanced();
+    expect_register(CYCLES_ADDRESS, 2);
+
+    $display("tile_tb: cycle 3 unbroken with ADVANCE and ENABLE cleared");
+    finish_cycle();
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    record_select = 0;
+    link_mode = 0;
+    expect_register(CYCLES_ADDRESS, cycles);
+    compare_records(last, cycles);
+    check_all_registers();
+  endtask
+
+  // Resume on the edge after the stop edge, which takes the advanced STEP
+  task automatic test_advance_early();
+    int last = 15;
+    int cycles = 9;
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
+    $display("tile_tb: run set at the stop edge, step_sync held through the next edge");
+    for (int offset = 0; offset < cycles; offset++) begin
+      axi_result_t outcome;
+      longint earlier = model().stop_edge;
+      longint first_stop = -1;
+      set_advance(8);
+      fork
+        start_with_write(offset, 7, CONTROL_ADDRESS, 32'd1, 4'hF, 1'b1, outcome);
+        begin
+          while (model().stop_edge == earlier)
+            after_edge();
+          first_stop = model().stop_edge;
+          after_edge();
+          sync_hold = 1'b0;
+        end
+      join
+      wait_cycles(12);
+      if (model().resume_edge == first_stop + 1) begin
+        met++;
+        $display("tile_tb: offset %0d, resumed on the edge after the stop edge", offset);
+        wait_stop();
+        check_stop(9);
+      end else begin
+        bit [31:0] data;
+        read_expect(CONTROL_ADDRESS, OKAY, data);
+        if (!bench.keep_register(CONTROL_OFFSET, data))
+          fail($sformatf("CONTROL read %h after the stop", data));
+        if (data == 0)
+          early++;
+        else
+          late++;
+        $display("tile_tb: offset %0d, write %s the stop edge", offset, data == 0 ? "before" : "after");
+        check_advanced();
+        step_once();
+      end
+      if (model().step != 8'd9)
+        fail($sformatf("offset %0d: second stop after step %0d, expected 9", offset, model().step));
+      check_advanced();
+      finish_cycle();
+    end
+    $display("tile_tb: run set %0d times before, %0d at and %0d after the stop edge", early, met, late);
+    if (met == 0 || early == 0 || late == 0)
+      fail("CONTROL writes did not reach both sides of the stop edge");
+    record_select = 0;
+    link_mode = 0;
+    expect_register(CYCLES_ADDRESS, cycles);
+    compare_records(last, cycles);
+    check_all_registers();
+  endtask
+
+  // LAST_STEP written while stopped moves the advanced STEP with it
+  task automatic test_advance_last();
+    int last = 15;
+    bench.generate_program(last + 8);
+    load_program();
+    start_program(last);
+
+    $display("tile_tb: LAST_STEP at, below and above the stopped step");
+    set_advance(5);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(5);
+    expect_register(BREAKPOINT_ADDRESS, 32'h306);
+    write_control(LAST_STEP_OFFSET, 5);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    write_control(LAST_STEP_OFFSET, 3);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    write_control(LAST_STEP_OFFSET, 6);
+    expect_register(BREAKPOINT_ADDRESS, 32'h306);
+    step_once();
+    check_stop(6);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    write_control(LAST_STEP_OFFSET, 20);
+    expect_register(BREAKPOINT_ADDRESS, 32'h307);
+
+    $display("tile_tb: LAST_STEP lowered to the stopped step, resume at step 0");
+    write_control(LAST_STEP_OFFSET, 6);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    step_once();
+    check_stop(0);
+    expect_register(CYCLES_ADDRESS, 2);
+    repeat (4)
+      step_once();
+    check_stop(4);
+
+    $display("tile_tb: LAST_STEP lowered below the stopped step");
+    write_control(LAST_STEP_OFFSET, 2);
+    check_advanced();
+    step_once();
+    check_stop(0);
+    expect_register(CYCLES_ADDRESS, 3);
+
+    $display("tile_tb: LAST_STEP raised while stopped, then single steps to it");
+    write_control(LAST_STEP_OFFSET, last + 8);
+    for (int step = 1; step <= 3; step++)
+      step_once();
+    write_control(LAST_STEP_OFFSET, 4);
+    step_once();
+    check_stop(4);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    write_control(LAST_STEP_OFFSET, last);
+    finish_cycle();
+    expect_register(CYCLES_ADDRESS, 3);
+    check_all_registers();
+  endtask
+
+  // BREAKPOINT writes that meet the update, while stopped and on the resume edge
+  task automatic test_advance_meet();
+    int last = 15;
+    int clear_step;
+    bench.generate_program(last);
+    load_program();
+    start_program(last);
+
+    $display("tile_tb: STEP written while stopped, ADVANCE kept and cleared");
+    stop_by_clear(0, clear_step);
+    check_stop(clear_step);
+    bench.landing_delay = model().write_delay;
+    $display("tile_tb: control writes land %0d edges after the handshake", bench.landing_delay);
+    write_control(BREAKPOINT_OFFSET, 32'h300, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, {22'd0, 2'b11, 8'(clear_step + 1)});
+    write_control(BREAKPOINT_OFFSET, 32'h302, 4'h3);
+    expect_register(BREAKPOINT_ADDRESS, {22'd0, 2'b11, 8'(clear_step + 1)});
+    write_control(BREAKPOINT_OFFSET, {22'd0, 2'b01, 8'(clear_step + 3)}, 4'h3);
+    wait_cycles(20);
+    expect_register(BREAKPOINT_ADDRESS, {22'd0, 2'b01, 8'(clear_step + 3)});
+    resume();
+    wait_stop();
+    check_stop(clear_step + 3);
+    finish_cycle();
+
+    for (int keep = 1; keep >= 0; keep--) begin
+      int early = 0;
+      int met = 0;
+      int late = 0;
+      $display("tile_tb: write of STEP 7 around the resume edge, ADVANCE %s", keep ? "kept" : "cleared");
+      for (int offset = 0; offset <= 12; offset++) begin
+        axi_result_t outcome;
+        longint landing;
+        longint resumed;
+        int expected;
+        set_advance(4);
+        sync_pulses = 1;
+        wait_stop();
+        check_stop(4);
+        write_control(CONTROL_OFFSET, 32'd1);
+        resumed = model().resume_edge;
+        start_with_write(offset, 3, BREAKPOINT_ADDRESS, {22'd0, 1'(keep), 1'b1, 8'd7}, 4'h3, 1'b0, outcome);
+        wait_resume_stop(resumed);
+        landing = outcome.accept_edge + bench.landing_delay;
+        if (landing == model().resume_edge + 1)
+          met++;
+        else if (landing <= model().resume_edge)
+          early++;
+        else
+          late++;
+        if (keep)
+          expected = landing == model().resume_edge + 1 ? 7 : 5;
+        else
+          expected = landing <= model().resume_edge + 1 ? 7 : 5;
+        check_stop(expected);
+        expect_register(BREAKPOINT_ADDRESS, keep ? {22'd0, 2'b11, 8'(expected + 1)} : 32'h107);
+        finish_cycle();
+      end
+      $display("tile_tb: writes landed %0d times before, %0d at and %0d after the resume edge", early, met,
+               late);
+      if (met == 0 || early == 0 || late == 0)
+        fail("BREAKPOINT writes did not reach both sides of the resume edge");
+    end
+    check_all_registers();
+  endtask
+
+  // ADVANCE set while stopped, while running and as the first access after rst_n
+  task automatic test_advance_set();
+    int last = 31;
+    bench.generate_program(last);
+    load_program();
+
+    $display("tile_tb: ADVANCE set as the first access after the core reset");
+    pulse_core_reset(6);
+    write_expect(BREAKPOINT_ADDRESS, 32'h300, 4'hF, OKAY);
+    wait_cycles(5);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
+    start_program(last);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(0);
+    check_advanced();
+    step_once();
+    step_once();
+
+    $display("tile_tb: ADVANCE cleared while stopped, STEP kept");
+    write_control(BREAKPOINT_OFFSET, 32'h100, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h103);
+    step_once();
+    check_stop(3);
+    wait_cycles(10);
+    expect_register(BREAKPOINT_ADDRESS, 32'h103);
+
+    $display("tile_tb: ADVANCE set while stopped");
+    write_control(BREAKPOINT_OFFSET, 32'h300, 4'h2);
+    check_advanced();
+    step_once();
+    check_stop(4);
+
+    $display("tile_tb: ADVANCE set while the cycle runs");
+    finish_cycle();
+    set_advance(24, 1'b1, 1'b0);
+    sync_pulses = 1;
+    wait_for_step(1);
+    write_control(BREAKPOINT_OFFSET, 32'h300, 4'h2);
+    expect_register(BREAKPOINT_ADDRESS, 32'h318);
+    wait_stop();
+    check_stop(24);
+    check_advanced();
+    step_once();
+    check_stop(25);
+    finish_cycle();
+    check_all_registers();
+  endtask
+
+  // Run-clear stops with ADVANCE set, ENABLE 0 and 1, against an unbroken run
+  task automatic test_advance_clear();
+    int last = 15;
+    int cycles = 4;
+    int clear_step;
+    bench.generate_program(last);
+    load_program();
+    link_mode = 1;
+    record_unbroken(last, cycles);
+    start_program(last);
+    record_select = 2;
+
+    $display("tile_tb: run cleared with ADVANCE set and ENABLE 0");
+    set_advance(0, 1'b0);
+    stop_by_clear(2, clear_step);
+    check_stop(clear_step);
+    check_advanced(1'b0);
+    resume();
+    wait_idle();
+    expect_status(3'b000);
+    expect_register(BREAKPOINT_ADDRESS, {22'd0, 2'b10, 8'(clear_step + 1)});
+
+    $display("tile_tb: run cleared with ADVANCE set and ENABLE 1");
+    set_advance(255);
+    stop_by_clear(2, clear_step);
+    check_stop(clear_step);
+    check_advanced();
+    for (int n = 1; n <= 3; n++) begin
+      step_once();
+      check_stop(clear_step + n);
+    end
+    finish_cycle();
+
+    $display("tile_tb: run cleared during single steps");
+    set_advance(3);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(3);
+    write_control(CONTROL_OFFSET, 32'd1);
+    fork
+      sync_pulses = 1;
+      begin
+        repeat (2) after_edge();
+        write_expect(CONTROL_ADDRESS, 32'd0, 4'hF, OKAY);
+      end
+    join
+    wait_cycles(12);
+    wait_stop();
+    check_stop(4);
+    check_advanced();
+    step_once();
+    finish_cycle();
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
+  // Reset the core while a single step is in flight and read BREAKPOINT at once
+  task automatic step_in_flight_reset(int low_cycles);
+    int last = 15;
+    start_program(last);
+    set_advance(2);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(2);
+    write_control(CONTROL_OFFSET, 32'd1);
+    sync_pulses = 1;
+    wait_cycles(3);
+    pulse_core_reset(low_cycles);
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    wait_cycles(12);
+    expect_status(3'b000);
+    check_all_registers();
+  endtask
+
+  // Each reset alone while single stepping, and an access just after it
+  task automatic test_advance_reset();
+    int last = 15;
+    bit stop = 1'b0;
+    axi_result_t outcome;
+    bench.generate_program(last);
+    load_program();
+    start_program(last);
+    set_advance(3);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(3);
+
+    $display("tile_tb: AXI reset while stopped");
+    axi_reset_pulse();
+    first_access_after_axi_reset(BREAKPOINT_ADDRESS);
+    expect_status(STATUS_STOPPED);
+    expect_register(BREAKPOINT_ADDRESS, 32'h304);
+    step_once();
+
+    $display("tile_tb: AXI reset during the CONTROL write of a resume, response held");
+    fork
+      axi_write(CONTROL_ADDRESS, 32'd1, 4'hF, outcome, 20);
+      begin
+        repeat (6) axi_cycle();
+        axi_reset_pulse();
+      end
+    join
+    first_access_after_axi_reset(CONTROL_ADDRESS);
+    expect_register(CONTROL_ADDRESS, 32'd1);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(5);
+
+    $display("tile_tb: AXI reset with a single step in flight, BREAKPOINT read at once");
+    write_control(CONTROL_OFFSET, 32'd1);
+    sync_pulses = 1;
+    axi_reset_pulse();
+    check_register(BREAKPOINT_OFFSET);
+    wait_stop();
+    check_stop(6);
+    check_advanced();
+
+    $display("tile_tb: core reset while stopped, with AXI traffic");
+    fork
+      traffic_through_reset(stop);
+      begin
+        wait_cycles(7);
+        pulse_core_reset(10);
+        stop = 1'b1;
+      end
+    join
+    wait_cycles(8);
+    expect_status(3'b000);
+    expect_register(BREAKPOINT_ADDRESS, 32'd0);
+    check_all_registers();
+
+    $display("tile_tb: core reset with a single step in flight, BREAKPOINT read first");
+    step_in_flight_reset(6);
+
+    $display("tile_tb: core reset while stopped, BREAKPOINT written first");
+    start_program(last);
+    set_advance(1);
+    sync_pulses = 1;
+    wait_stop();
+    step_once();
+    check_stop(2);
+    pulse_core_reset(6);
+    write_expect(BREAKPOINT_ADDRESS, 32'h305, 4'hF, OKAY);
+    wait_cycles(5);
+    expect_register(BREAKPOINT_ADDRESS, 32'h305);
+    start_program(last);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(5);
+    step_once();
+    finish_cycle();
+    check_all_registers();
+  endtask
+
+  // Shortest core reset with a single step in flight and BREAKPOINT read at
+  // once. This run fails: the read is accepted two edges after rst_n is
+  // sampled high, before the staged reset reaches the registers, and returns
+  // the value from before the reset.
+  task automatic test_advance_short_reset();
+    bench.generate_program(15);
+    load_program();
+    step_in_flight_reset(1);
+  endtask
--- a/tb/stop_tests.svh
+++ b/tb/stop_tests.svh
@@ -429,9 +429,9 @@
     expect_register(ID_ADDRESS, ID_VALUE);
     expect_register(BREAKPOINT_ADDRESS, 32'd0);
     write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF);
-    expect_register(BREAKPOINT_ADDRESS, 32'h1FF);
+    expect_register(BREAKPOINT_ADDRESS, 32'h3FF);
     write_control(BREAKPOINT_OFFSET, 32'h0000_0000, 4'h1);
-    expect_register(BREAKPOINT_ADDRESS, 32'h100);
+    expect_register(BREAKPOINT_ADDRESS, 32'h300);
     write_control(BREAKPOINT_OFFSET, 32'h0000_00A5, 4'h2);
     expect_register(BREAKPOINT_ADDRESS, 32'h000);
     write_control(BREAKPOINT_OFFSET, 32'hFFFF_FF5A, 4'hD);
--- a/tb/tile_bench_pkg.sv
+++ b/tb/tile_bench_pkg.sv
@@ -49,6 +49,7 @@
     bit [31:0] cycles_low [HISTORY];
     bit [31:0] cycles_high [HISTORY];
     bit [31:0] stop_history [HISTORY][$];
+    bit [31:0] breakpoint_history [HISTORY][$];
 
     bit [127:0] program_instruction [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
     bit [127:0] program_schedule [SCHEDULE_SRAMS][ROWS];
@@ -125,6 +126,12 @@
         if (!(value inside {stop_history[edge_number % HISTORY]}))
           stop_history[edge_number % HISTORY].push_back(value);
       end
+      breakpoint_history[edge_number % HISTORY].delete();
+      foreach (candidates[i]) begin
+        bit [31:0] value = candidates[i].register_value(BREAKPOINT_OFFSET);
+        if (!(value inside {breakpoint_history[edge_number % HISTORY]}))
+          breakpoint_history[edge_number % HISTORY].push_back(value);
+      end
       cycles_low[edge_number % HISTORY] = low;
       cycles_high[edge_number % HISTORY] = high;
     endfunction
@@ -231,8 +238,11 @@
           return 1'b1;
         if (offset == STOP_OFFSET && data inside {stop_history[e % HISTORY]})
           return 1'b1;
+        if (offset == BREAKPOINT_OFFSET && data inside {breakpoint_history[e % HISTORY]})
+          return 1'b1;
       end
-      if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET || offset == STOP_OFFSET)
+      if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET || offset == STOP_OFFSET
+          || offset == BREAKPOINT_OFFSET)
         return 1'b0;
       foreach (candidates[i])
         if (candidates[i].register_value(offset) == data)
--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -163,6 +163,7 @@
   `include "axi_master.svh"
   `include "tile_tests.svh"
   `include "stop_tests.svh"
+  `include "advance_tests.svh"
 
   // Bench state as at time 0. The AXI engines are left alone, since every access of a test
   // ends with the test.
@@ -247,6 +248,15 @@
       "stop_review": test_stop_review();
       "stop_window": test_stop_window();
       "stop_flag": test_stop_flag();
+      "advance_fields": test_advance_fields();
+      "advance_cycle": test_advance_cycle();
+      "advance_early": test_advance_early();
+      "advance_last": test_advance_last();
+      "advance_meet": test_advance_meet();
+      "advance_set": test_advance_set();
+      "advance_clear": test_advance_clear();
+      "advance_reset": test_advance_reset();
+      "advance_short_reset": test_advance_short_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
