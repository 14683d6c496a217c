--- a/model/tile_model.sv
+++ b/model/tile_model.sv
@@ -18,6 +18,7 @@
   localparam bit [7:0] STATUS_OFFSET = 8'h0C;
   localparam bit [7:0] CYCLES_OFFSET = 8'h10;
   localparam bit [7:0] BREAKPOINT_OFFSET = 8'h14;
+  localparam bit [7:0] STOP_OFFSET = 8'h18;
 
   localparam bit [31:0] ID_VALUE = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
 
@@ -49,7 +50,7 @@
     location.word = int'(address[3:2]);
     location.offset = {address[7:2], 2'b00};
     if (address[19:8] == 12'h000) begin
-      if (location.offset <= BREAKPOINT_OFFSET)
+      if (location.offset <= STOP_OFFSET)
         location.region = REGION_REGISTER;
     end else if (address[19:16] == 4'h1) begin
       if (location.sram < SCHEDULE_SRAMS)
@@ -167,6 +168,8 @@
     bit [4:1] stop_marks;
     bit [7:0] stop_step;
     bit stopped;
+    bit stop_flag;
+    bit stop_at_last_edge;
     int reset_hold;
     int reset_edges;
     bit powered_up;
@@ -220,6 +223,8 @@
       twin.stop_marks = stop_marks;
       twin.stop_step = stop_step;
       twin.stopped = stopped;
+      twin.stop_flag = stop_flag;
+      twin.stop_at_last_edge = stop_at_last_edge;
       twin.reset_hold = reset_hold;
       twin.reset_edges = reset_edges;
       twin.powered_up = powered_up;
@@ -257,6 +262,7 @@
           && last_step == other.last_step && cycles == other.cycles && reset_hold == other.reset_hold
           && breakpoint_step == other.breakpoint_step && breakpoint_enable == other.breakpoint_enable
           && stop_marks == other.stop_marks && stop_step == other.stop_step && stopped == other.stopped
+          && stop_flag == other.stop_flag && stop_at_last_edge == other.stop_at_last_edge
           && reset_edges == other.reset_edges && powered_up == other.powered_up
           && result == other.result && result_known == other.result_known
           && stack == other.stack && stack_known == other.stack_known
@@ -280,6 +286,8 @@
       stop_marks = '0;
       stop_step = '0;
       stopped = 1'b0;
+      stop_flag = 1'b0;
+      stop_at_last_edge = 1'b0;
       pending.delete();
       result = '0;
       result_known = '1;
@@ -318,6 +326,7 @@
         STATUS_OFFSET: return {29'd0, status()};
         CYCLES_OFFSET: return cycles;
         BREAKPOINT_OFFSET: return {23'd0, breakpoint_enable, breakpoint_step};
+        STOP_OFFSET: return {16'd0, stop_step, 7'd0, stop_flag};
         default: return '0;
       endcase
     endfunction
@@ -345,6 +354,12 @@
               if (pending[i].strobe[1])
                 breakpoint_enable = pending[i].data[8];
             end
+            // A write lands here one edge after the register loads, so a clear
+            // that lands just after the stop edge met the set, which wins
+            STOP_OFFSET: begin
+              if (pending[i].strobe[0] && pending[i].data[0] && !stop_at_last_edge)
+                stop_flag = 1'b0;
+            end
             default: ;
           endcase
         end else begin
@@ -550,6 +565,7 @@
         next_step = stop_step;
         run = 1'b0;
         stopped = 1'b1;
+        stop_flag = 1'b1;
         stop_edge = edge_number;
         cancelled = $countones(pipe_valid[3:0]);
       end else if (stopped) begin
@@ -569,6 +585,7 @@
       end
       issuing = next_issue;
       step = next_step;
+      stop_at_last_edge = stop;
 
       // Drop the steps behind a stop
       pipe_valid = stop ? 5'd0 : {pipe_valid[3:0], next_issue};
