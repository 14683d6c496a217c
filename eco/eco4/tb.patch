--- a/tb/advance_tests.svh
+++ b/tb/advance_tests.svh
@@ -47,8 +47,8 @@
     bench.generate_program(last);
     load_program();
 
-    $display("tile_tb: ID version 3");
-    expect_register(ID_ADDRESS, {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)});
+    $display("tile_tb: ID version %0d", tile_version);
+    expect_register(ID_ADDRESS, id_value());
     check_register(ID_OFFSET);
 
     $display("tile_tb: ADVANCE written by byte 1");
@@ -519,9 +519,9 @@
   endtask
 
   // Shortest core reset with a single step in flight and BREAKPOINT read at
-  // once. This run fails: the read is accepted two edges after rst_n is
-  // sampled high, before the staged reset reaches the registers, and returns
-  // the value from before the reset.
+  // once. The read is accepted at R, the edge after X. Revision C fails this
+  // run: it serves the read before the staged reset reaches the registers and
+  // returns the value from before the reset.
   task automatic test_advance_short_reset();
     bench.generate_program(15);
     load_program();
--- a/tb/axi_master.svh
+++ b/tb/axi_master.svh
@@ -40,12 +40,15 @@
     axi_edge();
   endtask
 
-  function automatic bit core_reset_settled(longint at_edge);
+  // Flag acceptance edges that a core reset refuses
+  function automatic bit core_reset_refuses(longint at_edge);
+    longint acceptance = acceptance_edge(at_edge);
+    longint first = core_reset_low_edge + (tile_version >= 4 ? 2 : 4);
     if (core_reset_low_edge < 0)
       return 1'b0;
     if (core_reset_low_edge > core_reset_high_edge)
-      return at_edge >= core_reset_low_edge + 6;
-    return at_edge >= core_reset_low_edge + 6 && at_edge <= core_reset_high_edge + 2;
+      return acceptance >= first;
+    return acceptance >= first && acceptance <= core_reset_high_edge + 3;
   endfunction
 
   function automatic bit axi_reset_settled(longint at_edge);
@@ -71,7 +74,7 @@
         fail("awready and wready differ");
       if (axi_awvalid && axi_awready && !axi_wvalid)
         fail("write address accepted without write data");
-      if ((core_reset_settled(coming) || axi_reset_settled(coming))
+      if ((core_reset_refuses(coming) || axi_reset_settled(coming))
           && (axi_awready || axi_wready || axi_arready))
         fail("access accepted during a reset");
       if (axi_reset_settled(coming) && (axi_bvalid || axi_rvalid))
@@ -86,9 +89,11 @@
         fail("write and read responses at once");
       if ((axi_bvalid && !axi_bready || axi_rvalid && !axi_rready) && (axi_awvalid && axi_awready || axi_arvalid && axi_arready))
         fail("access accepted while a response waits");
-      held_bvalid = axi_bvalid && !axi_bready;
+      // Drop a held response once rst_axi_n is seen low, since the AXI reset
+      // may clear it before its synchronizer releases
+      held_bvalid = axi_bvalid && !axi_bready && rst_axi_n;
       held_bresp = axi_bresp;
-      held_rvalid = axi_rvalid && !axi_rready;
+      held_rvalid = axi_rvalid && !axi_rready && rst_axi_n;
       held_rresp = axi_rresp;
       held_rdata = axi_rdata;
     end
--- a/tb/reset_tests.svh
+++ b/tb/reset_tests.svh
@@ -0,0 +1,558 @@
+// Accesses that meet a core reset
+
+  localparam int CASE_READ = 0;
+  localparam int CASE_CONTROL = 1;
+  localparam int CASE_LAST_STEP = 2;
+  localparam int CASE_BREAKPOINT = 3;
+  localparam int CASE_WINDOW_READ = 4;
+  localparam int CASE_WINDOW_WRITE = 5;
+  localparam int CASE_KINDS = 6;
+
+  localparam int SWEEP_CORE = 0;
+  localparam int SWEEP_AXI = 1;
+  localparam int SWEEP_ADVANCE = 2;
+
+  localparam int SWEEP_LAST = 15;
+  localparam int SPARE_ROW = 200;
+  localparam bit [31:0] HELD_LAST_STEP = 32'h2A;
+  localparam bit [31:0] HELD_BREAKPOINT = 32'h1C3;
+  localparam bit [19:0] TRAIN_WINDOW = 20'h65090;
+
+  // Sweep tallies
+  int sweep_cases = 0;
+  int sweep_misses = 0;
+  int sweep_erratum = 0;
+
+  // Wait past a rising edge
+  task automatic wait_past_edge(longint edge_wanted, real fraction);
+    while (edge_number < edge_wanted) begin
+      @(posedge clk);
+      #(period_ns * fraction);
+    end
+  endtask
+
+  // Name an edge by X or R
+  function automatic string edge_name(longint at_edge, longint low_edge, longint high_edge);
+    longint from_low = at_edge - low_edge;
+    if (at_edge < 0)
+      return "none";
+    if (from_low == 0)
+      return "X";
+    if (from_low < 0)
+      return $sformatf("X-%0d", -from_low);
+    if (from_low <= 3 || at_edge < high_edge)
+      return $sformatf("X+%0d", from_low);
+    return at_edge == high_edge ? "R" : $sformatf("R+%0d", at_edge - high_edge);
+  endfunction
+
+  // Find revision D's acceptance edge
+  function automatic longint allowed_acceptance(longint presented, longint low_edge, longint high_edge);
+    longint edge_taken = presented;
+    while (edge_taken >= low_edge + 2 && edge_taken <= high_edge + 3)
+      edge_taken += 2;
+    return edge_taken;
+  endfunction
+
+  // Expect a window response, -1 for either
+  function automatic int window_response(longint served_after);
+    bit [7:0] seen = bench.status_history[served_after % HISTORY];
+    if (seen == 8'b0000_0001)
+      return OKAY;
+    if (!seen[0])
+      return SLVERR;
+    return -1;
+  endfunction
+
+  function automatic string case_name(int kind, bit [7:0] offset);
+    case (kind)
+      CASE_READ: return $sformatf("register %h read", offset);
+      CASE_CONTROL: return "CONTROL write";
+      CASE_LAST_STEP: return "LAST_STEP write";
+      CASE_BREAKPOINT: return "BREAKPOINT write";
+      CASE_WINDOW_READ: return "window read";
+      default: return "window write";
+    endcase
+  endfunction
+
+  function automatic string sweep_name(int sweep);
+    case (sweep)
+      SWEEP_CORE: return "core reset";
+      SWEEP_AXI: return "both resets";
+      default: return "core reset while single stepping";
+    endcase
+  endfunction
+
+  // Pulse the resets. Hold rst_axi_n for four AXI cycles at least, one more
+  // than the slave needs, so that the handshake checks see the slave in reset.
+  task automatic drive_reset_pulse(bit with_axi, longint low_edge, int low_cycles);
+    wait_past_edge(low_edge - 1, 0.3);
+    rst_n = 1'b0;
+    if (with_axi)
+      rst_axi_n = 1'b0;
+    wait_past_edge(low_edge + low_cycles - 1, 0.6);
+    rst_n = 1'b1;
+    if (with_axi) begin
+      wait_past_edge(low_edge + (low_cycles > 8 ? low_cycles : 8) - 1, 0.6);
+      rst_axi_n = 1'b1;
+    end
+  endtask
+
+  // Present an access. Present it again in the first AXI cycle after an AXI
+  // reset that cut it off, since the master is reset with the slave.
+  task automatic present_access(int kind, bit [19:0] address, bit [31:0] data, output axi_result_t outcome,
+                                output longint presented, output bit aborted);
+    aborted = 1'b0;
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      if (!rst_axi_n) begin
+        wait (rst_axi_n);
+        axi_cycle();
+      end
+      presented = edge_number + 2;
+      if (kind == CASE_READ || kind == CASE_WINDOW_READ)
+        axi_read(address, outcome);
+      else
+        axi_write(address, data, 4'hF, outcome);
+      if (!outcome.aborted)
+        return;
+      aborted = 1'b1;
+    end
+  endtask
+
+  // Set up the state before the reset
+  task automatic prepare_reset_case(int sweep, int kind, bit [19:0] window, int stop_step, bit run_set);
+    if (kind == CASE_WINDOW_READ || kind == CASE_WINDOW_WRITE)
+      write_expect(window, random32(), 4'hF, OKAY);
+    if (sweep == SWEEP_ADVANCE) begin
+      start_program(SWEEP_LAST);
+      set_advance(stop_step);
+      sync_pulses = 1;
+      wait_stop();
+      if (run_set)
+        write_control(CONTROL_OFFSET, 32'd1);
+    end else begin
+      write_control(CONTROL_OFFSET, 32'd1);
+      write_control(LAST_STEP_OFFSET, HELD_LAST_STEP);
+      write_control(BREAKPOINT_OFFSET, HELD_BREAKPOINT);
+    end
+  endtask
+
+  // Run one reset case
+  task automatic reset_case(int sweep, int low_cycles, int phase, int offset, int kind);
+    bit [7:0] idle_reads [3] = '{LAST_STEP_OFFSET, BREAKPOINT_OFFSET, CONTROL_OFFSET};
+    bit [7:0] stepping_reads [6] = '{BREAKPOINT_OFFSET, STATUS_OFFSET, STOP_OFFSET, LAST_STEP_OFFSET, CYCLES_OFFSET,
+                                     CONTROL_OFFSET};
+    int turn = sweep_cases / CASE_KINDS;
+    bit in_flight = sweep == SWEEP_ADVANCE && (turn + kind) % 2 == 1;
+    bit read = kind == CASE_READ || kind == CASE_WINDOW_READ;
+    bit window = kind == CASE_WINDOW_READ || kind == CASE_WINDOW_WRITE;
+    bit [19:0] window_address = (turn + kind) % 2 == 0
+        ? instruction_address(turn % CLUSTERS, turn % INSTRUCTION_SRAMS, SPARE_ROW, turn % 4)
+        : schedule_address(turn % SCHEDULE_SRAMS, SPARE_ROW, turn % 4);
+    bit [7:0] offset_used;
+    bit [19:0] address;
+    bit [31:0] data = '0;
+    axi_result_t outcome;
+    longint start_edge;
+    longint low_edge;
+    longint high_edge;
+    longint target;
+    longint presented;
+    longint acceptance;
+    longint expected_acceptance;
+    longint valid_edge;
+    longint latest;
+    bit aborted;
+    bit took_effect;
+    bit erratum_fits;
+    int expected_response;
+    reset_access_e row;
+    reset_access_e model_row;
+    tile_model after;
+    tile_model reset_state;
+    string misses = "";
+    string message;
+
+    // Pick the access
+    case (kind)
+      CASE_READ: offset_used = sweep == SWEEP_ADVANCE ? stepping_reads[turn % 6] : idle_reads[turn % 3];
+      CASE_CONTROL: offset_used = CONTROL_OFFSET;
+      CASE_LAST_STEP: offset_used = LAST_STEP_OFFSET;
+      CASE_BREAKPOINT: offset_used = BREAKPOINT_OFFSET;
+      default: offset_used = '0;
+    endcase
+    address = window ? window_address : {12'd0, offset_used};
+    case (kind)
+      CASE_CONTROL: data = 32'd1;
+      CASE_LAST_STEP: data = 32'h40 + 32'(turn % 64);
+      CASE_BREAKPOINT: data = 32'h280 + 32'(turn % 64);
+      CASE_WINDOW_WRITE: data = random32();
+      default: ;
+    endcase
+    prepare_reset_case(sweep, kind, window_address, (turn + kind) % 12, in_flight);
+
+    // Place X for the phase
+    axi_cycle();
+    start_edge = edge_number;
+    low_edge = start_edge + 4 + phase;
+    high_edge = low_edge + low_cycles;
+    target = low_edge + offset;
+    fork
+      drive_reset_pulse(sweep == SWEEP_AXI, low_edge, low_cycles);
+      begin
+        wait_past_edge(target - 2, 0.25);
+        present_access(kind, address, data, outcome, presented, aborted);
+      end
+      begin
+        if (in_flight) begin
+          wait_past_edge(low_edge - 4, 0.25);
+          sync_pulses = 1;
+        end
+      end
+    join
+    wait_past_edge(high_edge, 0.25);
+    sweep_cases++;
+    if (core_reset_low_edge != low_edge || core_reset_high_edge != high_edge) begin
+      fail($sformatf("core reset sampled from %0d to %0d, placed from %0d to %0d", core_reset_low_edge,
+                     core_reset_high_edge, low_edge, high_edge));
+      return;
+    end
+
+    // Check the acceptance edge
+    acceptance = acceptance_edge(outcome.accept_edge);
+    valid_edge = outcome.done_edge - 2;
+    expected_acceptance = allowed_acceptance(presented, low_edge, high_edge);
+    latest = expected_acceptance;
+    if (sweep == SWEEP_AXI && axi_reset_high_edge + 16 > latest)
+      latest = axi_reset_high_edge + 16;
+    if (acceptance < expected_acceptance || acceptance > latest)
+      misses = {misses, $sformatf(", accepted at %s, expected %s", edge_name(acceptance, low_edge, high_edge),
+                                  edge_name(expected_acceptance, low_edge, high_edge))};
+
+    // Check the response and its edge
+    row = reset_access(acceptance, low_edge, high_edge, 4);
+    expected_response = OKAY;
+    case (row)
+      ACCESS_VOID: begin
+        expected_response = SLVERR;
+        if (valid_edge != low_edge + 5)
+          misses = {misses, $sformatf(", response valid from %s, expected X+5",
+                                      edge_name(valid_edge, low_edge, high_edge))};
+      end
+      ACCESS_DEFERRED: begin
+        if (window)
+          expected_response = window_response(high_edge + 3);
+        if (window ? valid_edge < high_edge + 6 : valid_edge != high_edge + 6)
+          misses = {misses, $sformatf(", response valid from %s, expected %sR+6",
+                                      edge_name(valid_edge, low_edge, high_edge), window ? "at or after " : "")};
+      end
+      ACCESS_BEFORE, ACCESS_AFTER: begin
+        if (!window && valid_edge != acceptance + 2)
+          misses = {misses, $sformatf(", response valid from %s, expected %s",
+                                      edge_name(valid_edge, low_edge, high_edge),
+                                      edge_name(acceptance + 2, low_edge, high_edge))};
+        if (window && row == ACCESS_BEFORE && valid_edge > low_edge + 3)
+          expected_response = SLVERR;
+        else if (window && row == ACCESS_BEFORE && valid_edge == low_edge + 3)
+          expected_response = -1;
+        else if (window)
+          expected_response = window_response(acceptance);
+      end
+      default: expected_response = -1;
+    endcase
+    if (expected_response >= 0 && outcome.response != 2'(expected_response))
+      misses = {misses, $sformatf(", %s, expected %s", response_name(outcome.response),
+                                  response_name(2'(expected_response)))};
+
+    // Check the read data
+    if (read && outcome.response != OKAY && outcome.data != 0)
+      misses = {misses, $sformatf(", %s with data %h", response_name(outcome.response), outcome.data)};
+    if (read && outcome.response == OKAY && !window) begin
+      longint first_edge = row == ACCESS_DEFERRED ? high_edge + 3 : acceptance;
+      longint last_edge = row == ACCESS_BEFORE && acceptance + 1 > low_edge ? low_edge : first_edge + 1;
+      if (!bench.register_held(offset_used, outcome.data, first_edge, last_edge))
+        misses = {misses, $sformatf(", read %h, expected %h", outcome.data,
+                                    bench.register_history[first_edge % HISTORY][offset_used / 4][0])};
+      else
+        message = bench.check_read(address, OKAY, outcome);
+      if (message != "")
+        misses = {misses, ", ", message};
+    end
+    if (read && outcome.response == OKAY && window) begin
+      message = bench.check_read(address, OKAY, outcome);
+      if (message != "")
+        misses = {misses, ", ", message};
+    end
+
+    // Follow the window write
+    model_row = reset_access(acceptance, low_edge, high_edge, tile_version);
+    if (kind == CASE_WINDOW_WRITE) begin
+      if (outcome.response == OKAY)
+        bench.note_window_write(address, data, 4'hF);
+      else if (model_row == ACCESS_BEFORE || model_row == ACCESS_ERRATUM || aborted)
+        bench.memory.forget_word(decode(address));
+    end
+
+    // Read back the registers and the window. Expect an access taken where
+    // revision D refuses it to end as revision D's later one.
+    wait_past_edge(high_edge + 12, 0.25);
+    if (row == ACCESS_REFUSED)
+      row = reset_access(expected_acceptance, low_edge, high_edge, 4);
+    took_effect = row == ACCESS_DEFERRED || row == ACCESS_AFTER;
+    erratum_fits = acceptance <= low_edge + 3 && (outcome.response == SLVERR || kind != CASE_READ
+        || bench.register_unreset(offset_used, outcome.data, acceptance, acceptance + 1));
+    reset_state = new(bench.memory);
+    after = new(bench.memory);
+    if (took_effect && !read && !window) begin
+      after.post_write(0, offset_used, data, 4'hF);
+      after.land_writes(0);
+    end
+    for (int r = 0; r < REGISTERS; r++) begin
+      axi_result_t readback;
+      bit [7:0] register_offset = 8'(4 * r);
+      axi_read({12'd0, register_offset}, readback);
+      if (readback.response != OKAY || readback.data != after.register_value(register_offset)) begin
+        misses = {misses, $sformatf(", register %h %s %h after the reset, expected %h", register_offset,
+                                    response_name(readback.response), readback.data,
+                                    after.register_value(register_offset))};
+        if (readback.data != reset_state.register_value(register_offset))
+          erratum_fits = 1'b0;
+      end
+      if (!bench.keep_register(register_offset, readback.data))
+        misses = {misses, $sformatf(", register %h read %h after the reset, which no model candidate holds",
+                                    register_offset, readback.data)};
+    end
+    if (window) begin
+      axi_result_t readback;
+      axi_read(address, readback);
+      message = bench.check_read(address, OKAY, readback);
+      if (message != "") begin
+        misses = {misses, ", ", message, " after the reset"};
+        erratum_fits = 1'b0;
+      end
+    end
+
+    // Report a miss on one line
+    if (misses != "") begin
+      string line = $sformatf("reset case miss: pulse %0d, phase %0d, %s, %s presented for %s%s", low_cycles,
+                              phase, sweep_name(sweep), case_name(kind, offset_used),
+                              edge_name(target, low_edge, high_edge), misses);
+      sweep_misses++;
+      if (tile_version < 4 && erratum_fits) begin
+        sweep_erratum++;
+        $display("tile_tb: %s; within the erratum of revision C", line);
+      end else begin
+        fail(line);
+      end
+    end
+  endtask
+
+  // Sweep pulses, phases and edges
+  task automatic reset_sweep(int sweep);
+    int pulses [5] = '{1, 2, 3, 4, 10};
+    sweep_cases = 0;
+    sweep_misses = 0;
+    sweep_erratum = 0;
+    if (sweep == SWEEP_ADVANCE) begin
+      bench.generate_program(SWEEP_LAST);
+      load_program();
+    end
+    expect_register(ID_ADDRESS, id_value());
+
+    foreach (pulses[p])
+      for (int phase = 0; phase < 2; phase++) begin
+        int cases = sweep_cases;
+        int misses = sweep_misses;
+        for (int offset = phase == 0 ? 0 : -1; offset < pulses[p] + 6; offset += 2)
+          for (int kind = 0; kind < CASE_KINDS; kind++)
+            reset_case(sweep, pulses[p], phase, offset, kind);
+        $display("tile_tb: %s, pulse of %0d core cycles, phase %0d: %0d cases, %0d missed", sweep_name(sweep),
+                 pulses[p], phase, sweep_cases - cases, sweep_misses - misses);
+        check_all_registers();
+      end
+    $display("tile_tb: %s sweep, %0d cases, %0d missed, %0d of them within the erratum", sweep_name(sweep),
+             sweep_cases, sweep_misses, sweep_erratum);
+  endtask
+
+  task automatic test_reset_sweep();
+    reset_sweep(SWEEP_CORE);
+  endtask
+
+  task automatic test_reset_sweep_axi();
+    reset_sweep(SWEEP_AXI);
+  endtask
+
+  task automatic test_reset_sweep_advance();
+    reset_sweep(SWEEP_ADVANCE);
+  endtask
+
+  // Pulse rst_n low for one cycle at every other edge
+  task automatic drive_reset_train(longint low_edge, int pulses);
+    for (int p = 0; p < pulses; p++)
+      drive_reset_pulse(1'b0, low_edge + 2 * p, 1);
+  endtask
+
+  // Name an edge by X1 or by the last R
+  function automatic string train_edge_name(longint at_edge, longint low_edge, int pulses);
+    longint last_high = low_edge + 2 * pulses - 1;
+    if (at_edge < 0)
+      return "none";
+    if (at_edge < low_edge)
+      return $sformatf("X1-%0d", low_edge - at_edge);
+    if (at_edge == low_edge)
+      return "X1";
+    if (at_edge < last_high)
+      return $sformatf("X1+%0d", at_edge - low_edge);
+    return at_edge == last_high ? $sformatf("R%0d", pulses) : $sformatf("R%0d+%0d", pulses, at_edge - last_high);
+  endfunction
+
+  // Run one access against a train of one-cycle core resets
+  task automatic pulse_train_case(int pulses, int kind, int offset, inout int misses_seen);
+    bit read = kind == CASE_READ || kind == CASE_WINDOW_READ;
+    bit window = kind == CASE_WINDOW_READ || kind == CASE_WINDOW_WRITE;
+    bit [7:0] offset_used = kind == CASE_CONTROL ? CONTROL_OFFSET : LAST_STEP_OFFSET;
+    bit [19:0] address = window ? TRAIN_WINDOW : {12'd0, offset_used};
+    bit [31:0] stored = random32();
+    bit [31:0] data;
+    bit [7:0] changed [$];
+    axi_result_t outcome;
+    longint low_edge;
+    longint last_low;
+    longint last_high;
+    longint target;
+    longint presented;
+    longint acceptance;
+    longint valid_edge;
+    bit aborted;
+    tile_model reset_state;
+    string label;
+    string message;
+    string misses = "";
+
+    // Pick the data and fill the window word
+    case (kind)
+      CASE_CONTROL: data = 32'd1;
+      CASE_LAST_STEP: data = 32'd7;
+      CASE_WINDOW_WRITE: data = ~stored;
+      default: data = '0;
+    endcase
+    if (window)
+      write_expect(address, stored, 4'hF, OKAY);
+
+    // Place X1 so that X1 + 1 is an AXI edge
+    axi_cycle();
+    low_edge = edge_number + 5;
+    last_low = low_edge + 2 * (pulses - 1);
+    last_high = last_low + 1;
+    target = low_edge + offset;
+    label = $sformatf("%0d pulses, %s presented for %s", pulses, case_name(kind, offset_used),
+                      train_edge_name(target, low_edge, pulses));
+    fork
+      drive_reset_train(low_edge, pulses);
+      begin
+        wait_past_edge(target - 2, 0.25);
+        present_access(kind, address, data, outcome, presented, aborted);
+      end
+    join
+    wait_past_edge(last_high + 12, 0.25);
+    if (core_reset_low_edge != last_low || core_reset_high_edge != last_high) begin
+      fail($sformatf("%s: last core reset sampled from %0d to %0d, placed from %0d to %0d", label,
+                     core_reset_low_edge, core_reset_high_edge, last_low, last_high));
+      return;
+    end
+
+    // Report the edges the tile took
+    acceptance = acceptance_edge(outcome.accept_edge);
+    valid_edge = outcome.done_edge - 2;
+    $display("tile_tb: %s: accepted at %s, %s valid from %s, data %h", label,
+             train_edge_name(acceptance, low_edge, pulses), response_name(outcome.response),
+             train_edge_name(valid_edge, low_edge, pulses), outcome.data);
+    if (acceptance != target)
+      misses = {misses, $sformatf(", accepted at %s", train_edge_name(acceptance, low_edge, pulses))};
+
+    // Check the response
+    if (aborted)
+      misses = {misses, ", cut off"};
+    if (outcome.response != SLVERR)
+      misses = {misses, $sformatf(", %s, expected SLVERR", response_name(outcome.response))};
+    if (read && outcome.data != 0)
+      misses = {misses, $sformatf(", read data %h, expected 0", outcome.data)};
+    if (valid_edge < last_high + 4)
+      misses = {misses, $sformatf(", response valid from %s, expected R%0d+4 or later",
+                                  train_edge_name(valid_edge, low_edge, pulses), pulses)};
+
+    // Read back the registers
+    reset_state = new(bench.memory);
+    for (int r = 0; r < REGISTERS; r++) begin
+      axi_result_t readback;
+      bit [7:0] register_offset = 8'(4 * r);
+      bit [31:0] expected = reset_state.register_value(register_offset);
+      axi_read({12'd0, register_offset}, readback);
+      if (readback.response != OKAY || readback.data != expected) begin
+        misses = {misses, $sformatf(", register %h %s %h after the resets, expected %h", register_offset,
+                                    response_name(readback.response), readback.data, expected)};
+        changed.push_back(register_offset);
+      end
+      if (!bench.keep_register(register_offset, readback.data))
+        misses = {misses, $sformatf(", register %h read %h after the resets, which no model candidate holds",
+                                    register_offset, readback.data)};
+    end
+
+    // Read back the window word
+    if (kind == CASE_WINDOW_READ) begin
+      axi_result_t readback;
+      axi_read(address, readback);
+      message = bench.check_read(address, OKAY, readback);
+      if (message != "")
+        misses = {misses, ", ", message, " after the resets"};
+    end
+
+    // Accept the window write whole or not at all. It met the reset, so it
+    // may have landed before the cluster's reset even though it failed.
+    if (kind == CASE_WINDOW_WRITE) begin
+      axi_result_t readback;
+      axi_read(address, readback);
+      if (readback.response != OKAY || (readback.data != stored && readback.data != data))
+        misses = {misses, $sformatf(", window %h %s %h after the resets, expected %h or %h", address,
+                                    response_name(readback.response), readback.data, stored, data)};
+      else
+        $display("tile_tb: %s: window word %s", label, readback.data == data ? "written" : "kept");
+      if (readback.response == OKAY && readback.data == data)
+        bench.note_window_write(address, data, 4'hF);
+      else if (readback.data != stored)
+        bench.memory.forget_word(decode(address));
+    end
+
+    // Report a miss on one line
+    if (misses != "") begin
+      misses_seen++;
+      fail($sformatf("pulse train case miss: %s%s", label, misses));
+    end
+
+    // Write back the reset values that a miss left behind, so that the next case starts idle
+    foreach (changed[i])
+      if (changed[i] == CONTROL_OFFSET || changed[i] == LAST_STEP_OFFSET || changed[i] == BREAKPOINT_OFFSET)
+        write_control(changed[i], reset_state.register_value(changed[i]));
+  endtask
+
+  // Meet two and three one-cycle core resets, one cycle apart, with window
+  // accesses in flight and register accesses held at R1
+  task automatic test_reset_pulse_train();
+    int window_kinds [2] = '{CASE_WINDOW_READ, CASE_WINDOW_WRITE};
+    int register_kinds [3] = '{CASE_CONTROL, CASE_LAST_STEP, CASE_READ};
+    int cases = 0;
+    int misses = 0;
+    expect_register(ID_ADDRESS, id_value());
+    for (int pulses = 2; pulses <= 3; pulses++) begin
+      foreach (window_kinds[k])
+        for (int offset = -1; offset >= -3; offset -= 2) begin
+          pulse_train_case(pulses, window_kinds[k], offset, misses);
+          cases++;
+        end
+      foreach (register_kinds[k]) begin
+        pulse_train_case(pulses, register_kinds[k], 1, misses);
+        cases++;
+      end
+    end
+    check_all_registers();
+    $display("tile_tb: core reset pulse trains, %0d cases, %0d missed", cases, misses);
+  endtask
--- a/tb/stop_tests.svh
+++ b/tb/stop_tests.svh
@@ -426,7 +426,7 @@
     load_program();
 
     $display("tile_tb: ID version and BREAKPOINT fields");
-    expect_register(ID_ADDRESS, ID_VALUE);
+    expect_register(ID_ADDRESS, id_value());
     expect_register(BREAKPOINT_ADDRESS, 32'd0);
     write_control(BREAKPOINT_OFFSET, 32'hFFFF_FFFF);
     expect_register(BREAKPOINT_ADDRESS, 32'h3FF);
--- a/tb/tile_bench_pkg.sv
+++ b/tb/tile_bench_pkg.sv
@@ -6,6 +6,7 @@
 
   localparam int HISTORY = 1024;
   localparam int MAX_CANDIDATES = 64;
+  localparam int REGISTERS = 7;
 
   typedef struct {
     bit [1:0] response;
@@ -27,6 +28,12 @@
     return {5'(source), 6'(entry)};
   endfunction
 
+  // The slave takes the address at the AXI edge before the handshake, where
+  // its readies rise
+  function automatic longint acceptance_edge(longint handshake_edge);
+    return handshake_edge - 2;
+  endfunction
+
   function automatic string response_name(bit [1:0] response);
     case (response)
       OKAY: return "OKAY";
@@ -44,12 +51,16 @@
 
     tile_memory memory;
     tile_model candidates[$];
+    tile_model shadows[$];
+    int shadow_edges;
     int landing_delay;
     bit [7:0] status_history [HISTORY];
     bit [31:0] cycles_low [HISTORY];
     bit [31:0] cycles_high [HISTORY];
     bit [31:0] stop_history [HISTORY][$];
     bit [31:0] breakpoint_history [HISTORY][$];
+    bit [31:0] register_history [HISTORY][REGISTERS][$];
+    bit [31:0] unreset_history [HISTORY][REGISTERS][$];
 
     bit [127:0] program_instruction [CLUSTERS][INSTRUCTION_SRAMS][ROWS];
     bit [127:0] program_schedule [SCHEDULE_SRAMS][ROWS];
@@ -62,6 +73,7 @@
       candidates.push_back(first);
       seed = run_seed;
       landing_delay = -1;
+      shadow_edges = 0;
       random_state = 32'h2545_F491 ^ (run_seed * 32'h9E37_79B9);
       foreach (test_name[i])
         random_state = random_state * 32'd33 + 32'(test_name[i]);
@@ -94,12 +106,25 @@
       return candidates[0];
     endfunction
 
-    // Advance every candidate by one edge and merge those that agree
+    // Advance every candidate by one edge and merge those that agree. At the
+    // first edge of a core reset the core has not seen it yet, so the
+    // histories take shadows clocked as if rst_n were high. The shadows run
+    // on for four edges, until the staged reset reaches the registers.
     function void clock(bit reset_released, bit step_sync, bit [LINK_WIDTH-1:0] link_in, longint edge_number);
       tile_model kept[$];
+      tile_model shown[$];
       bit [7:0] seen = '0;
       bit [31:0] low = '1;
       bit [31:0] high = '0;
+      bit first_low = !reset_released && candidates.size() > 0 && !candidates[0].in_reset();
+      if (first_low) begin
+        shadows.delete();
+        foreach (candidates[i])
+          shadows.push_back(candidates[i].copy());
+        shadow_edges = 4;
+      end
+      foreach (shadows[i])
+        shadows[i].clock(1'b1, step_sync, link_in, edge_number);
       foreach (candidates[i])
         candidates[i].clock(reset_released, step_sync, link_in, edge_number);
       foreach (candidates[i]) begin
@@ -111,31 +136,67 @@
           kept.push_back(candidates[i]);
       end
       candidates = kept;
-      foreach (candidates[i]) begin
-        bit [2:0] state = candidates[i].status();
+      shown = first_low ? shadows : candidates;
+      foreach (shown[i]) begin
+        bit [2:0] state = shown[i].status();
         seen[state] = 1'b1;
-        if (candidates[i].cycles < low)
-          low = candidates[i].cycles;
-        if (candidates[i].cycles > high)
-          high = candidates[i].cycles;
+        if (shown[i].cycles < low)
+          low = shown[i].cycles;
+        if (shown[i].cycles > high)
+          high = shown[i].cycles;
       end
       status_history[edge_number % HISTORY] = seen;
       stop_history[edge_number % HISTORY].delete();
-      foreach (candidates[i]) begin
-        bit [31:0] value = candidates[i].register_value(STOP_OFFSET);
+      foreach (shown[i]) begin
+        bit [31:0] value = shown[i].register_value(STOP_OFFSET);
         if (!(value inside {stop_history[edge_number % HISTORY]}))
           stop_history[edge_number % HISTORY].push_back(value);
       end
       breakpoint_history[edge_number % HISTORY].delete();
-      foreach (candidates[i]) begin
-        bit [31:0] value = candidates[i].register_value(BREAKPOINT_OFFSET);
+      foreach (shown[i]) begin
+        bit [31:0] value = shown[i].register_value(BREAKPOINT_OFFSET);
         if (!(value inside {breakpoint_history[edge_number % HISTORY]}))
           breakpoint_history[edge_number % HISTORY].push_back(value);
       end
+      for (int r = 0; r < REGISTERS; r++) begin
+        register_history[edge_number % HISTORY][r].delete();
+        foreach (shown[i]) begin
+          bit [31:0] value = shown[i].register_value(8'(4 * r));
+          if (!(value inside {register_history[edge_number % HISTORY][r]}))
+            register_history[edge_number % HISTORY][r].push_back(value);
+        end
+        unreset_history[edge_number % HISTORY][r] = register_history[edge_number % HISTORY][r];
+        foreach (shadows[i]) begin
+          bit [31:0] value = shadows[i].register_value(8'(4 * r));
+          if (!(value inside {unreset_history[edge_number % HISTORY][r]}))
+            unreset_history[edge_number % HISTORY][r].push_back(value);
+        end
+      end
+      if (shadow_edges > 0) begin
+        shadow_edges--;
+        if (shadow_edges == 0)
+          shadows.delete();
+      end
       cycles_low[edge_number % HISTORY] = low;
       cycles_high[edge_number % HISTORY] = high;
     endfunction
 
+    // Find a register value in the history
+    function bit register_held(bit [7:0] offset, bit [31:0] data, longint first_edge, longint last_edge);
+      for (longint e = first_edge; e <= last_edge; e++)
+        if (data inside {register_history[e % HISTORY][offset / 4]})
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Find one that the core held before the reset reached it
+    function bit register_unreset(bit [7:0] offset, bit [31:0] data, longint first_edge, longint last_edge);
+      for (longint e = first_edge; e <= last_edge; e++)
+        if (data inside {unreset_history[e % HISTORY][offset / 4]})
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     // Keep the candidates that match link_out; none left is a mismatch
     function bit compare_link(logic [LINK_WIDTH-1:0] link_out);
       tile_model kept[$];
@@ -193,7 +254,8 @@
 
     // Fork the model for each edge from the handshake to four edges later
     // at which a control write can first steer the sequencer, or only for
-    // the landing delay once a run has measured it
+    // the landing delay once a run has measured it. A write served late, after
+    // a core reset, moves by as many edges as its service.
     function string note_write(bit [19:0] address, bit [31:0] data, bit [3:0] strobe, longint accept_edge);
       location_t location = decode(address);
       tile_model forked[$];
@@ -203,7 +265,9 @@
           && location.offset != BREAKPOINT_OFFSET && location.offset != STOP_OFFSET)
         return "";
       foreach (candidates[i]) begin
-        if (candidates[i].in_reset()) begin
+        longint acceptance = acceptance_edge(accept_edge);
+        longint serve_edge = candidates[i].write_serve_edge(acceptance);
+        if (serve_edge < 0) begin
           forked.push_back(candidates[i]);
           continue;
         end
@@ -212,7 +276,7 @@
           if (landing_delay >= 0 && delay != landing_delay)
             continue;
           twin = candidates[i].copy();
-          twin.post_write(accept_edge + delay, location.offset, data, strobe);
+          twin.post_write(accept_edge + serve_edge - (acceptance + 1) + delay, location.offset, data, strobe);
           twin.write_delay = delay;
           forked.push_back(twin);
         end
@@ -244,6 +308,11 @@
       if (offset == STATUS_OFFSET || offset == CYCLES_OFFSET || offset == STOP_OFFSET
           || offset == BREAKPOINT_OFFSET)
         return 1'b0;
+
+      // Look up reads served before a core reset
+      if (model().reset_low_edge >= first_edge && model().reset_low_edge <= last_edge
+          && register_held(offset, data, first_edge, model().reset_low_edge))
+        return 1'b1;
       foreach (candidates[i])
         if (candidates[i].register_value(offset) == data)
           return 1'b1;
--- a/tb/tile_tb.sv
+++ b/tb/tile_tb.sv
@@ -14,6 +14,7 @@
   real period_ns = 1.111;
   string test_list = "workload";
   string test_name = "workload";
+  string revision = "d";
   int unsigned seed = 1;
   longint watchdog_edges = 400000;
 
@@ -164,6 +165,7 @@
   `include "tile_tests.svh"
   `include "stop_tests.svh"
   `include "advance_tests.svh"
+  `include "reset_tests.svh"
 
   // Bench state as at time 0. The AXI engines are left alone, since every access of a test
   // ends with the test.
@@ -227,7 +229,8 @@
   // Run one test from power-on reset with a new model
   task automatic run_test(output bit passed);
     bench = new(seed, test_name);
-    $display("tile_tb: test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
+    $display("tile_tb: test %s, seed %0d, revision %s, clock period %0.3f ns", test_name, seed, revision,
+             period_ns);
 
     power_on_reset();
     case (test_name)
@@ -257,6 +260,10 @@
       "advance_clear": test_advance_clear();
       "advance_reset": test_advance_reset();
       "advance_short_reset": test_advance_short_reset();
+      "reset_sweep": test_reset_sweep();
+      "reset_sweep_axi": test_reset_sweep_axi();
+      "reset_sweep_advance": test_reset_sweep_advance();
+      "reset_pulse_train": test_reset_pulse_train();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -273,6 +280,14 @@
     automatic int failures = 0;
     void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%d", seed));
+
+    // Take the revision under test
+    void'($value$plusargs("revision=%s", revision));
+    if (revision == "c")
+      tile_version = 3;
+    else if (revision != "d")
+      $fatal(1, "unknown revision %s, expected c or d", revision);
+
     split_tests(test_list, tests);
 
     // Restart a tenth of a period after the falling edge, once the bench's own falling-edge
--- a/tb/tile_tests.svh
+++ b/tb/tile_tests.svh
@@ -223,8 +223,8 @@
 
     $display("tile_tb: register reset values");
     read_expect(ID_ADDRESS, OKAY, data);
-    if (data != ID_VALUE)
-      fail($sformatf("ID %h, expected %h", data, ID_VALUE));
+    if (data != id_value())
+      fail($sformatf("ID %h, expected %h", data, id_value()));
     check_all_registers();
 
     $display("tile_tb: read-only registers");
