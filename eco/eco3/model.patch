--- a/model/tile_model.sv
+++ b/model/tile_model.sv
@@ -20,7 +20,7 @@
   localparam bit [7:0] BREAKPOINT_OFFSET = 8'h14;
   localparam bit [7:0] STOP_OFFSET = 8'h18;
 
-  localparam bit [31:0] ID_VALUE = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
+  localparam bit [31:0] ID_VALUE = {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)};
 
   typedef enum int {REGION_REGISTER, REGION_SCHEDULE, REGION_INSTRUCTION, REGION_UNMAPPED} region_e;
 
@@ -165,6 +165,7 @@
     bit [31:0] cycles;
     bit [7:0] breakpoint_step;
     bit breakpoint_enable;
+    bit advance;
     bit [4:1] stop_marks;
     bit [7:0] stop_step;
     bit stopped;
@@ -220,6 +221,7 @@
       twin.cycles = cycles;
       twin.breakpoint_step = breakpoint_step;
       twin.breakpoint_enable = breakpoint_enable;
+      twin.advance = advance;
       twin.stop_marks = stop_marks;
       twin.stop_step = stop_step;
       twin.stopped = stopped;
@@ -261,6 +263,7 @@
           && pipe_step == other.pipe_step && run == other.run
           && last_step == other.last_step && cycles == other.cycles && reset_hold == other.reset_hold
           && breakpoint_step == other.breakpoint_step && breakpoint_enable == other.breakpoint_enable
+          && advance == other.advance
           && stop_marks == other.stop_marks && stop_step == other.stop_step && stopped == other.stopped
           && stop_flag == other.stop_flag && stop_at_last_edge == other.stop_at_last_edge
           && reset_edges == other.reset_edges && powered_up == other.powered_up
@@ -283,6 +286,7 @@
       cycles = '0;
       breakpoint_step = '0;
       breakpoint_enable = 1'b0;
+      advance = 1'b0;
       stop_marks = '0;
       stop_step = '0;
       stopped = 1'b0;
@@ -325,7 +329,7 @@
         LAST_STEP_OFFSET: return {24'd0, last_step};
         STATUS_OFFSET: return {29'd0, status()};
         CYCLES_OFFSET: return cycles;
-        BREAKPOINT_OFFSET: return {23'd0, breakpoint_enable, breakpoint_step};
+        BREAKPOINT_OFFSET: return {22'd0, advance, breakpoint_enable, breakpoint_step};
         STOP_OFFSET: return {16'd0, stop_step, 7'd0, stop_flag};
         default: return '0;
       endcase
@@ -351,8 +355,10 @@
             BREAKPOINT_OFFSET: begin
               if (pending[i].strobe[0])
                 breakpoint_step = pending[i].data[7:0];
-              if (pending[i].strobe[1])
+              if (pending[i].strobe[1]) begin
                 breakpoint_enable = pending[i].data[8];
+                advance = pending[i].data[9];
+              end
             end
             // A write lands here one edge after the register loads, so a clear
             // that lands just after the stop edge met the set, which wins
@@ -558,6 +564,12 @@
         stop_step = step;
       stop_marks = {stop_marks[3:1], mark};
 
+      // Set the breakpoint to the resume step at every edge of a stop. A STEP
+      // write that the register loads at this edge lands here at the next
+      // edge, after this update, and so wins.
+      if (stopped && advance)
+        breakpoint_step = step < last_step ? step + 8'd1 : 8'd0;
+
       // Sequencer decision: stop, resume, cycle start, advance
       next_issue = 1'b0;
       next_step = '0;
