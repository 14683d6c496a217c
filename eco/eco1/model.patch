--- a/model/tile_model.sv
+++ b/model/tile_model.sv
@@ -17,8 +17,9 @@
   localparam bit [7:0] LAST_STEP_OFFSET = 8'h08;
   localparam bit [7:0] STATUS_OFFSET = 8'h0C;
   localparam bit [7:0] CYCLES_OFFSET = 8'h10;
+  localparam bit [7:0] BREAKPOINT_OFFSET = 8'h14;
 
-  localparam bit [31:0] ID_VALUE = {8'd0, 8'd1, 8'(CLUSTERS), 8'(PROCESSORS)};
+  localparam bit [31:0] ID_VALUE = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
 
   typedef enum int {REGION_REGISTER, REGION_SCHEDULE, REGION_INSTRUCTION, REGION_UNMAPPED} region_e;
 
@@ -48,7 +49,7 @@
     location.word = int'(address[3:2]);
     location.offset = {address[7:2], 2'b00};
     if (address[19:8] == 12'h000) begin
-      if (location.offset <= CYCLES_OFFSET)
+      if (location.offset <= BREAKPOINT_OFFSET)
         location.region = REGION_REGISTER;
     end else if (address[19:16] == 4'h1) begin
       if (location.sram < SCHEDULE_SRAMS)
@@ -158,10 +159,14 @@
     bit [7:0] step;
     bit [4:0] pipe_valid;
     bit [4:0][7:0] pipe_step;
-    bit [4:0][31:0] pipe_cycle;
     bit run;
     bit [7:0] last_step;
     bit [31:0] cycles;
+    bit [7:0] breakpoint_step;
+    bit breakpoint_enable;
+    bit [4:1] stop_marks;
+    bit [7:0] stop_step;
+    bit stopped;
     int reset_hold;
     int reset_edges;
     bit powered_up;
@@ -186,6 +191,13 @@
     bit [7:0] executed_step;
     bit [31:0] executed_cycle;
 
+    // Landing delay of the last forked write, and the last stop and resume,
+    // for the bench's checks
+    int write_delay;
+    longint stop_edge;
+    longint resume_edge;
+    int cancelled;
+
     function new(tile_memory shared_memory);
       memory = shared_memory;
       powered_up = 1'b0;
@@ -200,10 +212,14 @@
       twin.step = step;
       twin.pipe_valid = pipe_valid;
       twin.pipe_step = pipe_step;
-      twin.pipe_cycle = pipe_cycle;
       twin.run = run;
       twin.last_step = last_step;
       twin.cycles = cycles;
+      twin.breakpoint_step = breakpoint_step;
+      twin.breakpoint_enable = breakpoint_enable;
+      twin.stop_marks = stop_marks;
+      twin.stop_step = stop_step;
+      twin.stopped = stopped;
       twin.reset_hold = reset_hold;
       twin.reset_edges = reset_edges;
       twin.powered_up = powered_up;
@@ -223,6 +239,10 @@
       twin.executed = executed;
       twin.executed_step = executed_step;
       twin.executed_cycle = executed_cycle;
+      twin.write_delay = write_delay;
+      twin.stop_edge = stop_edge;
+      twin.resume_edge = resume_edge;
+      twin.cancelled = cancelled;
       return twin;
     endfunction
 
@@ -233,8 +253,10 @@
         if (pending[i] != other.pending[i])
           return 1'b0;
       return issuing == other.issuing && step == other.step && pipe_valid == other.pipe_valid
-          && pipe_step == other.pipe_step && pipe_cycle == other.pipe_cycle && run == other.run
+          && pipe_step == other.pipe_step && run == other.run
           && last_step == other.last_step && cycles == other.cycles && reset_hold == other.reset_hold
+          && breakpoint_step == other.breakpoint_step && breakpoint_enable == other.breakpoint_enable
+          && stop_marks == other.stop_marks && stop_step == other.stop_step && stopped == other.stopped
           && reset_edges == other.reset_edges && powered_up == other.powered_up
           && result == other.result && result_known == other.result_known
           && stack == other.stack && stack_known == other.stack_known
@@ -250,10 +272,14 @@
       step = '0;
       pipe_valid = '0;
       pipe_step = '0;
-      pipe_cycle = '0;
       run = 1'b0;
       last_step = 8'd255;
       cycles = '0;
+      breakpoint_step = '0;
+      breakpoint_enable = 1'b0;
+      stop_marks = '0;
+      stop_step = '0;
+      stopped = 1'b0;
       pending.delete();
       result = '0;
       result_known = '1;
@@ -266,14 +292,17 @@
       inbound = '0;
       inbound_known = '1;
       executed = 1'b0;
+      stop_edge = -1;
+      resume_edge = -1;
     endfunction
 
     function bit busy();
       return |pipe_valid;
     endfunction
 
-    function bit [1:0] status();
-      return {busy(), pipe_valid[0]};
+    // STATUS.busy also reads 1 while stopped, since the windows are closed
+    function bit [2:0] status();
+      return {stopped, busy() | stopped, pipe_valid[0]};
     endfunction
 
     function bit in_reset();
@@ -286,13 +315,14 @@
         ID_OFFSET: return ID_VALUE;
         CONTROL_OFFSET: return {31'd0, run};
         LAST_STEP_OFFSET: return {24'd0, last_step};
-        STATUS_OFFSET: return {30'd0, status()};
+        STATUS_OFFSET: return {29'd0, status()};
         CYCLES_OFFSET: return cycles;
+        BREAKPOINT_OFFSET: return {23'd0, breakpoint_enable, breakpoint_step};
         default: return '0;
       endcase
     endfunction
 
-    // Queue a CONTROL or LAST_STEP write for a later edge
+    // Queue a control register write for a later edge
     function void post_write(longint land_edge, bit [7:0] offset, bit [31:0] data, bit [3:0] strobe);
       control_write_t entry;
       entry.land_edge = land_edge;
@@ -306,10 +336,17 @@
       control_write_t waiting[$];
       foreach (pending[i]) begin
         if (pending[i].land_edge <= edge_number) begin
-          if (pending[i].offset == CONTROL_OFFSET)
-            run = merge_bytes({31'd0, run}, pending[i].data, pending[i].strobe) & 32'd1;
-          else
-            last_step = merge_bytes({24'd0, last_step}, pending[i].data, pending[i].strobe) & 32'hFF;
+          case (pending[i].offset)
+            CONTROL_OFFSET: run = merge_bytes({31'd0, run}, pending[i].data, pending[i].strobe) & 32'd1;
+            LAST_STEP_OFFSET: last_step = merge_bytes({24'd0, last_step}, pending[i].data, pending[i].strobe) & 32'hFF;
+            BREAKPOINT_OFFSET: begin
+              if (pending[i].strobe[0])
+                breakpoint_step = pending[i].data[7:0];
+              if (pending[i].strobe[1])
+                breakpoint_enable = pending[i].data[8];
+            end
+            default: ;
+          endcase
         end else begin
           waiting.push_back(pending[i]);
         end
@@ -463,6 +500,8 @@
     function void clock(bit reset_released, bit step_sync, bit [LINK_WIDTH-1:0] link_in, longint edge_number);
       bit next_issue;
       bit [7:0] next_step;
+      bit mark;
+      bit stop;
       executed = 1'b0;
 
       // Core reset: step-path state is open until the synchronizer has acted
@@ -487,20 +526,43 @@
 
       land_writes(edge_number);
 
+      // Execute; CYCLES counts the execute of every step 0
       if (pipe_valid[4]) begin
         execute(int'(pipe_step[4]), link_in);
+        if (pipe_step[4] == 8'd0)
+          cycles++;
         executed = 1'b1;
         executed_step = pipe_step[4];
-        executed_cycle = pipe_cycle[4];
+        executed_cycle = cycles;
       end
 
-      // Sequencer decision
+      // Mark the issued step at the breakpoint or once run reads 0
+      stop = stop_marks[4];
+      mark = issuing && stop_marks == '0 && (breakpoint_enable && step == breakpoint_step || !run);
+      if (mark)
+        stop_step = step;
+      stop_marks = {stop_marks[3:1], mark};
+
+      // Sequencer decision: stop, resume, cycle start, advance
       next_issue = 1'b0;
       next_step = '0;
-      if (step_sync && run && (!issuing || step >= last_step)) begin
+      if (stop) begin
+        next_step = stop_step;
+        run = 1'b0;
+        stopped = 1'b1;
+        stop_edge = edge_number;
+        cancelled = $countones(pipe_valid[3:0]);
+      end else if (stopped) begin
+        next_step = step;
+        if (step_sync && run) begin
+          next_issue = 1'b1;
+          next_step = step < last_step ? step + 8'd1 : 8'd0;
+          stopped = 1'b0;
+          resume_edge = edge_number;
+        end
+      end else if (step_sync && run && (!issuing || step >= last_step)) begin
         next_issue = 1'b1;
         next_step = '0;
-        cycles++;
       end else if (issuing && step < last_step) begin
         next_issue = 1'b1;
         next_step = step + 8'd1;
@@ -508,15 +570,15 @@
       issuing = next_issue;
       step = next_step;
 
-      pipe_valid = {pipe_valid[3:0], next_issue};
+      // Drop the steps behind a stop
+      pipe_valid = stop ? 5'd0 : {pipe_valid[3:0], next_issue};
       pipe_step = {pipe_step[3:0], next_step};
-      pipe_cycle = {pipe_cycle[3:0], cycles};
     endfunction
 
     // Step that executes at the coming edge, if any
     function bit next_execute(output bit [7:0] next_step, output bit [31:0] next_cycle);
       next_step = pipe_step[4];
-      next_cycle = pipe_cycle[4];
+      next_cycle = pipe_step[4] == 8'd0 ? cycles + 32'd1 : cycles;
       return pipe_valid[4] && !in_reset();
     endfunction
 
