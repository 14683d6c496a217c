--- a/tb/stop_tests.svh
+++ b/tb/stop_tests.svh
@@ -44,6 +44,7 @@
       fail($sformatf("stopped after step %0d, expected %0d", model().step, step));
     expect_status(STATUS_STOPPED);
     expect_register(CONTROL_ADDRESS, 32'd0);
+    expect_register(STOP_ADDRESS, {16'd0, 8'(step), 8'd1});
   endtask
 
   // Give step_sync with run still 0, which leaves the tile stopped
@@ -604,3 +605,120 @@
     check_program_sample(8);
     check_all_registers();
   endtask
+
+  // Sticky stop flag and the stopped step in STOP
+  task automatic test_stop_flag();
+    int last = 15;
+    int clear_step;
+    int step;
+    int captured = 0;
+    int early = 0;
+    int met = 0;
+    int late = 0;
+    axi_result_t outcome;
+    bench.generate_program(last);
+    load_program();
+
+    $display("tile_tb: STOP after reset, with a read-only step field");
+    expect_register(STOP_ADDRESS, 32'd0);
+    write_expect(STOP_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    wait_cycles(5);
+    expect_register(STOP_ADDRESS, 32'd0);
+
+    $display("tile_tb: flag set by a breakpoint stop and kept after the resume");
+    start_program(last);
+    set_breakpoint(5);
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(5);
+    resume();
+    wait_idle();
+    expect_register(STOP_ADDRESS, 32'h0000_0501);
+
+    $display("tile_tb: writes that keep the flag");
+    write_expect(STOP_ADDRESS, 32'h0000_0000, 4'hF, OKAY);
+    write_expect(STOP_ADDRESS, 32'hFFFF_FFFF, 4'hE, OKAY);
+    write_expect(STOP_ADDRESS, 32'h0000_0001, 4'h0, OKAY);
+    wait_cycles(5);
+    expect_register(STOP_ADDRESS, 32'h0000_0501);
+
+    $display("tile_tb: a write of 1 clears the flag and keeps the step");
+    write_expect(STOP_ADDRESS, 32'h0000_FF01, 4'h3, OKAY);
+    wait_cycles(5);
+    expect_register(STOP_ADDRESS, 32'h0000_0500);
+
+    $display("tile_tb: flag set by a run clear stop");
+    set_breakpoint(5, 1'b0);
+    stop_by_clear(0, clear_step);
+    check_stop(clear_step);
+    bench.landing_delay = model().write_delay;
+    $display("tile_tb: control writes land %0d edges after the handshake", bench.landing_delay);
+    resume();
+    wait_idle();
+    expect_register(STOP_ADDRESS, {16'd0, 8'(clear_step), 8'd1});
+
+    $display("tile_tb: step taken at the mark, four edges before the flag");
+    for (int offset = 0; offset <= 10; offset++) begin
+      bit [31:0] data;
+      step = offset % 2 == 0 ? 12 : 11;
+      set_breakpoint(step);
+      write_expect(STOP_ADDRESS, 32'd1, 4'h1, OKAY);
+      axi_cycle();
+      fork
+        begin
+          repeat (offset) after_edge();
+          sync_pulses = 1;
+        end
+        begin
+          repeat (7) axi_cycle();
+          read_expect(STOP_ADDRESS, OKAY, data);
+        end
+      join
+      if (data == {16'd0, 8'(step), 8'd0})
+        captured++;
+      wait_stop();
+      check_stop(step);
+      resume();
+      wait_idle();
+    end
+    $display("tile_tb: %0d reads saw the new step before the flag", captured);
+    if (captured == 0)
+      fail("no read of STOP saw the new step with the flag still clear");
+
+    $display("tile_tb: clear of the flag in the cycle it is set");
+    set_breakpoint(8);
+    for (int offset = 0; offset <= 8; offset++) begin
+      longint landing;
+      start_with_write(offset, 7, STOP_ADDRESS, 32'd1, 4'h1, 1'b0, outcome);
+      wait_stop();
+      landing = outcome.accept_edge + bench.landing_delay;
+      if (landing == model().stop_edge + 1) begin
+        met++;
+        expect_register(STOP_ADDRESS, 32'h0000_0801);
+      end else if (landing <= model().stop_edge) begin
+        early++;
+        expect_register(STOP_ADDRESS, 32'h0000_0801);
+      end else begin
+        late++;
+        expect_register(STOP_ADDRESS, 32'h0000_0800);
+      end
+      resume();
+      wait_idle();
+    end
+    $display("tile_tb: clears landed %0d times before, %0d at and %0d after the set", early, met, late);
+    if (met == 0 || early == 0 || late == 0)
+      fail("clears of the flag did not reach both sides of the set");
+
+    $display("tile_tb: AXI reset keeps the flag, core reset clears it");
+    sync_pulses = 1;
+    wait_stop();
+    check_stop(8);
+    axi_reset_pulse();
+    first_access_after_axi_reset(STOP_ADDRESS);
+    expect_register(STOP_ADDRESS, 32'h0000_0801);
+    pulse_core_reset(6);
+    wait_cycles(8);
+    expect_register(STOP_ADDRESS, 32'd0);
+    expect_status(3'b000);
+    check_all_registers();
+  endtask
--- a/tb/tile_bench_pkg.sv
+++ b/tb/tile_bench_pkg.sv
@@ -48,6 +48,7 @@
     bit [7:0] status_history [HISTORY];
     bit [31:0] cycles_low [HISTORY];
     bit [31:0] cycles_high [HISTORY];
+    bit [31:0] stop_history [HISTORY][$];
 
     bit [127:0] program_instruction [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
     bit [127:0] program_schedule [SCHEDULE_SRAMS][ROWS];
@@ -118,6 +119,12 @@
           high = candidates[i].cycles;
       end
       status_history[edge_number % HISTORY] = seen;
+      stop_history[edge_number % HISTORY].delete();
+      foreach (candidates[i]) begin
+        bit [31:0] value = candidates[i].register_value(STOP_OFFSET);
+        if (!(value inside {stop_history[edge_number % HISTORY]}))
+          stop_history[edge_number % HISTORY].push_back(value);
+      end
       cycles_low[edge_number % HISTORY] = low;
       cycles_high[edge_number % HISTORY] = high;
     endfunction
@@ -186,7 +193,7 @@
       if (location.region != REGION_REGISTER)
         return "";
       if (location.offset != CONTROL_OFFSET && location.offset != LAST_STEP_OFFSET
-          && location.offset != BREAKPOINT_OFFSET)
+          && location.offset != BREAKPOINT_OFFSET && location.offset != STOP_OFFSET)
         return "";
       foreach (candidates[i]) begin
         if (candidates[i].in_reset()) begin
@@ -222,8 +229,10 @@
           return 1'b1;
         if (offset == CYCLES_OFFSET && data >= cycles_low[e % HISTORY] && data <= cycles_high[e % HISTORY])
           return 1'b1;
+        if (offset == STOP_OFFSET && data inside {stop_history[e % HISTORY]})
+          return 1'b1;
       end
-      if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET)
+      if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET || offset == STOP_OFFSET)
         return 1'b0;
       foreach (candidates[i])
         if (candidates[i].register_value(offset) == data)
--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -187,6 +187,7 @@
       "stop_meet": test_stop_meet();
       "stop_review": test_stop_review();
       "stop_window": test_stop_window();
+      "stop_flag": test_stop_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tile_tests.svh
+++ b/tb/tile_tests.svh
@@ -6,6 +6,7 @@
   localparam bit [19:0] STATUS_ADDRESS = 20'h0000C;
   localparam bit [19:0] CYCLES_ADDRESS = 20'h00010;
   localparam bit [19:0] BREAKPOINT_ADDRESS = 20'h00014;
+  localparam bit [19:0] STOP_ADDRESS = 20'h00018;
   localparam bit [2:0] STATUS_STOPPED = 3'b110;
 
   // Reset both domains with axi_phase in step with the master clock
@@ -94,6 +95,7 @@
     check_register(STATUS_OFFSET);
     check_register(CYCLES_OFFSET);
     check_register(BREAKPOINT_OFFSET);
+    check_register(STOP_OFFSET);
   endtask
 
   // Load every used row of every SRAM over the window
@@ -252,7 +254,7 @@
 
     $display("tile_tb: unmapped addresses");
     begin
-      bit [19:0] unmapped [$] = '{20'h00018, 20'h00040, 20'h000FC, 20'h00100, 20'h0FFFC,
+      bit [19:0] unmapped [$] = '{20'h0001C, 20'h00040, 20'h000FC, 20'h00100, 20'h0FFFC,
                                   20'h15000, 20'h1F000, 20'h20000, 20'h3FFFC, 20'h80000, 20'hFFFFC};
       for (int c = 0; c < CLUSTERS; c++)
         unmapped.push_back(instruction_address(c, INSTRUCTION_SRAMS, 3, 0));
