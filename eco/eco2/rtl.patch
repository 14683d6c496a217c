--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -34,6 +34,7 @@
   localparam logic [7:2] STATUS_OFFSET = 6'h03;
   localparam logic [7:2] CYCLES_OFFSET = 6'h04;
   localparam logic [7:2] BREAKPOINT_OFFSET = 6'h05;
+  localparam logic [7:2] STOP_OFFSET = 6'h06;
 
   localparam logic [31:0] IDENTITY = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
 
@@ -42,10 +43,11 @@
   logic        control_write;
   logic        last_step_write;
   logic        breakpoint_write;
+  logic        stop_clear;
+  logic        stop_flag;
   logic        last_step_clk;
   logic        cycles_clk;
   logic        unused_write_bits;
-  logic        unused_stop_step;
 
   // Decode the offset
   always_comb begin
@@ -54,6 +56,7 @@
     control_write = 1'b0;
     last_step_write = 1'b0;
     breakpoint_write = 1'b0;
+    stop_clear = 1'b0;
     case (offset)
       ID_OFFSET: begin
         value = IDENTITY;
@@ -82,6 +85,11 @@
         response = OKAY;
         breakpoint_write = access & write;
       end
+      STOP_OFFSET: begin
+        value = {16'd0, stop_step, 7'd0, stop_flag};
+        response = OKAY;
+        stop_clear = access & write & write_strobe[0] & write_data[0];
+      end
       default: begin
         value = '0;
         response = DECERR;
@@ -92,9 +100,6 @@
   assign read_data = (response == OKAY) ? value : '0;
   assign unused_write_bits = ^{write_data[31:9], write_strobe[3:2]};
 
-  // The stop step stays unread until the STOP register is added
-  assign unused_stop_step = ^stop_step;
-
   // Update run and the last step from byte 0. A stop clears run, so that the
   // next step_sync cannot resume the tile before software has seen the stop.
   always_ff @(posedge clk) begin
@@ -150,4 +155,15 @@
       breakpoint_enable <= write_data[8];
   end
 
+  // Set the stop flag at every stop and clear it on a write of 1. A set
+  // wins over a clear in the same cycle, so that no stop goes unseen.
+  always_ff @(posedge clk) begin
+    if (reset)
+      stop_flag <= 1'b0;
+    else if (stop)
+      stop_flag <= 1'b1;
+    else if (stop_clear)
+      stop_flag <= 1'b0;
+  end
+
 endmodule
