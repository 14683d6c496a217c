--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -16,6 +16,7 @@
   input  logic                 stop,
   input  logic [STEP_BITS-1:0] stop_step,
   input  logic                 stopped,
+  input  logic [STEP_BITS-1:0] resume_step,
   output logic                 run,
   output logic [STEP_BITS-1:0] last_step,
   output logic [STEP_BITS-1:0] breakpoint,
@@ -36,7 +37,7 @@
   localparam logic [7:2] BREAKPOINT_OFFSET = 6'h05;
   localparam logic [7:2] STOP_OFFSET = 6'h06;
 
-  localparam logic [31:0] IDENTITY = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
+  localparam logic [31:0] IDENTITY = {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)};
 
   logic [31:0] cycles;
   logic [31:0] value;
@@ -45,6 +46,7 @@
   logic        breakpoint_write;
   logic        stop_clear;
   logic        stop_flag;
+  logic        advance;
   logic        last_step_clk;
   logic        cycles_clk;
   logic        unused_write_bits;
@@ -81,7 +83,7 @@
         response = write ? SLVERR : OKAY;
       end
       BREAKPOINT_OFFSET: begin
-        value = {23'd0, breakpoint_enable, breakpoint};
+        value = {22'd0, advance, breakpoint_enable, breakpoint};
         response = OKAY;
         breakpoint_write = access & write;
       end
@@ -98,7 +100,7 @@
   end
 
   assign read_data = (response == OKAY) ? value : '0;
-  assign unused_write_bits = ^{write_data[31:9], write_strobe[3:2]};
+  assign unused_write_bits = ^{write_data[31:10], write_strobe[3:2]};
 
   // Update run and the last step from byte 0. A stop clears run, so that the
   // next step_sync cannot resume the tile before software has seen the stop.
@@ -140,12 +142,23 @@
       cycles <= cycles + 32'd1;
   end
 
-  // Update the breakpoint step from byte 0 and its enable from byte 1
+  // Update the breakpoint step from byte 0, or with the resume step while
+  // stopped with advance set. A write of byte 0 wins over the update.
   always_ff @(posedge clk) begin
     if (reset)
       breakpoint <= '0;
     else if (breakpoint_write & write_strobe[0])
       breakpoint <= write_data[STEP_BITS-1:0];
+    else if (stopped & advance)
+      breakpoint <= resume_step;
+  end
+
+  // Update advance from byte 1
+  always_ff @(posedge clk) begin
+    if (reset)
+      advance <= 1'b0;
+    else if (breakpoint_write & write_strobe[1])
+      advance <= write_data[9];
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,7 +12,8 @@
   output logic [7:0] issue_step,
   output logic       stop,
   output logic [7:0] stop_step,
-  output logic       stopped
+  output logic       stopped,
+  output logic [7:0] resume_step
 );
 
   logic       final_step;
@@ -54,6 +55,9 @@
       issue_step <= issue_step + 8'd1;
   end
 
+  // Step that a resume at this edge issues
+  assign resume_step = final_step ? 8'd0 : issue_step + 8'd1;
+
   // Mark the issued step that matches the breakpoint, or any issued step once
   // run is cleared
   assign mark = issue_valid & ~(|stop_marks) & ((breakpoint_enable & (issue_step == breakpoint)) | ~run);
--- a/rtl/tile.sv
+++ b/rtl/tile.sv
@@ -46,6 +46,7 @@
   logic                                 stop;
   logic [STEP_BITS-1:0]                 stop_step;
   logic                                 stopped;
+  logic [STEP_BITS-1:0]                 resume_step;
   logic                                 busy;
   logic                                 select_load;
   logic                                 execute;
@@ -118,7 +119,8 @@
     .issue_step        (issue_step),
     .stop              (stop),
     .stop_step         (stop_step),
-    .stopped           (stopped)
+    .stopped           (stopped),
+    .resume_step       (resume_step)
   );
 
   schedule_fetch u_schedule_fetch (
@@ -233,6 +235,7 @@
     .stop              (stop),
     .stop_step         (stop_step),
     .stopped           (stopped),
+    .resume_step       (resume_step),
     .run               (run),
     .last_step         (last_step),
     .breakpoint        (breakpoint),
