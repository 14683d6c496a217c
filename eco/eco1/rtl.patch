--- a/rtl/cluster.sv
+++ b/rtl/cluster.sv
@@ -24,6 +24,7 @@
 );
 
   logic                                        reset;
+  logic                                        cancel;
   logic                                        input_valid;
   logic [STEP_BITS-1:0]                        input_step;
   logic                                        read_valid;
@@ -46,6 +47,7 @@
   logic [OPERANDS-1:0][PROCESSORS-1:0]         stack_values;
   logic [STACK_DEPTH-1:0]                      row_clocks;
   logic [PROCESSORS-1:0]                       next_results;
+  logic                                        execute_step;
   logic                                        execute_load;
   logic                                        result_clock;
   logic                                        output_clock;
@@ -60,9 +62,14 @@
     reset <= rst;
   end
 
+  // Register the cancel of the steps behind a stop
+  always_ff @(posedge clk) begin
+    cancel <= spare_in[0];
+  end
+
   // Carry the valid bits of the step pipeline
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | cancel) begin
       input_valid <= 1'b0;
       read_valid <= 1'b0;
       decode_valid <= 1'b0;
@@ -159,11 +166,14 @@
     );
   end
 
+  // Drop the execute of the step behind a stop
+  assign execute_step = execute_valid & ~cancel;
+
   // Open one stack row per executed step
   for (genvar row = 0; row < STACK_DEPTH; row++) begin : g_row_gate
     clock_gate u_row_gate (
       .clk         (clk),
-      .enable      (execute_valid & (execute_entry == 6'(row))),
+      .enable      (execute_step & (execute_entry == 6'(row))),
       .test_enable (scan_en),
       .gated_clk   (row_clocks[row])
     );
@@ -194,7 +204,7 @@
   end
 
   // Load the step-path registers at the execute edge and in reset
-  assign execute_load = execute_valid | reset;
+  assign execute_load = execute_step | reset;
 
   clock_gate u_result_gate (
     .clk         (clk),
@@ -235,6 +245,6 @@
   // Tie off the scan and spare outputs
   assign scan_out = '0;
   assign spare_out = '0;
-  assign unused_inputs = ^{scan_in, spare_in};
+  assign unused_inputs = ^{scan_in, spare_in[3:1]};
 
 endmodule
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -10,11 +10,16 @@
   input  logic [7:2]           offset,
   input  logic [31:0]          write_data,
   input  logic [3:0]           write_strobe,
-  input  logic                 cycle_start,
+  input  logic                 step_zero_execute,
   input  logic                 issuing,
   input  logic                 busy,
+  input  logic                 stop,
+  input  logic [STEP_BITS-1:0] stop_step,
+  input  logic                 stopped,
   output logic                 run,
   output logic [STEP_BITS-1:0] last_step,
+  output logic [STEP_BITS-1:0] breakpoint,
+  output logic                 breakpoint_enable,
   output logic [1:0]           response,
   output logic [31:0]          read_data
 );
@@ -28,16 +33,19 @@
   localparam logic [7:2] LAST_STEP_OFFSET = 6'h02;
   localparam logic [7:2] STATUS_OFFSET = 6'h03;
   localparam logic [7:2] CYCLES_OFFSET = 6'h04;
+  localparam logic [7:2] BREAKPOINT_OFFSET = 6'h05;
 
-  localparam logic [31:0] IDENTITY = {8'd0, 8'd1, 8'(CLUSTERS), 8'(PROCESSORS)};
+  localparam logic [31:0] IDENTITY = {8'd0, 8'd2, 8'(CLUSTERS), 8'(PROCESSORS)};
 
   logic [31:0] cycles;
   logic [31:0] value;
   logic        control_write;
   logic        last_step_write;
+  logic        breakpoint_write;
   logic        last_step_clk;
   logic        cycles_clk;
   logic        unused_write_bits;
+  logic        unused_stop_step;
 
   // Decode the offset
   always_comb begin
@@ -45,6 +53,7 @@
     response = DECERR;
     control_write = 1'b0;
     last_step_write = 1'b0;
+    breakpoint_write = 1'b0;
     case (offset)
       ID_OFFSET: begin
         value = IDENTITY;
@@ -61,13 +70,18 @@
         last_step_write = access & write & write_strobe[0];
       end
       STATUS_OFFSET: begin
-        value = {30'd0, busy, issuing};
+        value = {29'd0, stopped, busy, issuing};
         response = write ? SLVERR : OKAY;
       end
       CYCLES_OFFSET: begin
         value = cycles;
         response = write ? SLVERR : OKAY;
       end
+      BREAKPOINT_OFFSET: begin
+        value = {23'd0, breakpoint_enable, breakpoint};
+        response = OKAY;
+        breakpoint_write = access & write;
+      end
       default: begin
         value = '0;
         response = DECERR;
@@ -76,14 +90,20 @@
   end
 
   assign read_data = (response == OKAY) ? value : '0;
-  assign unused_write_bits = ^{write_data[31:STEP_BITS], write_strobe[3:1]};
+  assign unused_write_bits = ^{write_data[31:9], write_strobe[3:2]};
+
+  // The stop step stays unread until the STOP register is added
+  assign unused_stop_step = ^stop_step;
 
-  // Update run and the last step from byte 0
+  // Update run and the last step from byte 0. A stop clears run, so that the
+  // next step_sync cannot resume the tile before software has seen the stop.
   always_ff @(posedge clk) begin
     if (reset)
       run <= 1'b0;
     else if (control_write)
       run <= write_data[0];
+    else if (stop)
+      run <= 1'b0;
   end
 
   clock_gate u_last_step_gate (
@@ -102,12 +122,12 @@
 
   clock_gate u_cycles_gate (
     .clk         (clk),
-    .enable      (cycle_start | reset),
+    .enable      (step_zero_execute | reset),
     .test_enable (scan_en),
     .gated_clk   (cycles_clk)
   );
 
-  // Count emulated cycles started
+  // Count emulated cycles whose step 0 has executed
   always_ff @(posedge cycles_clk) begin
     if (reset)
       cycles <= '0;
@@ -115,4 +135,19 @@
       cycles <= cycles + 32'd1;
   end
 
+  // Update the breakpoint step from byte 0 and its enable from byte 1
+  always_ff @(posedge clk) begin
+    if (reset)
+      breakpoint <= '0;
+    else if (breakpoint_write & write_strobe[0])
+      breakpoint <= write_data[STEP_BITS-1:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      breakpoint_enable <= 1'b0;
+    else if (breakpoint_write & write_strobe[1])
+      breakpoint_enable <= write_data[8];
+  end
+
 endmodule
--- a/rtl/schedule_fetch.sv
+++ b/rtl/schedule_fetch.sv
@@ -6,6 +6,8 @@
   input  logic                               reset,
   input  logic                               issue_valid,
   input  logic [STEP_BITS-1:0]               issue_step,
+  input  logic                               stop,
+  input  logic                               stopped,
   input  logic                               window_read,
   input  logic                               window_write,
   input  logic [13:0]                        window_address,
@@ -15,12 +17,15 @@
   output logic                               busy,
   output logic                               select_load,
   output logic                               execute,
+  output logic                               step_zero_execute,
   output logic [SCHEDULE_SRAMS-1:0][127:0]   rows
 );
 
   logic [4:1]                       stage_valid;
   logic [STEP_BITS-1:0]             step_delayed;
   logic [STEP_BITS-1:0]             fetch_address;
+  logic [4:3]                       step_zero;
+  logic                             window_busy;
   logic                             fetch;
   logic [3:0]                       window_sram;
   logic [7:0]                       window_row;
@@ -33,9 +38,10 @@
   logic [SCHEDULE_SRAMS-1:0][127:0] merged_rows;
   logic [15:0]                      byte_enable;
 
-  // Track every issued step up to its execute edge
+  // Track every issued step up to its execute edge. A stop drops the steps
+  // behind the stopped one.
   always_ff @(posedge clk) begin
-    if (reset)
+    if (reset | stop)
       stage_valid <= '0;
     else
       stage_valid <= {stage_valid[3:1], issue_valid};
@@ -46,24 +52,33 @@
     fetch_address <= step_delayed;
   end
 
+  // Carry step 0 to its execute edge for the cycle count
+  always_ff @(posedge clk) begin
+    step_zero[3] <= fetch_address == '0;
+    step_zero[4] <= step_zero[3];
+  end
+
   assign busy = issue_valid | (|stage_valid);
   assign fetch = stage_valid[2];
   assign select_load = stage_valid[3];
   assign execute = stage_valid[4];
+  assign step_zero_execute = stage_valid[4] & step_zero[4];
 
   // Split the window address
   assign window_sram = window_address[13:10];
   assign window_row = window_address[9:2];
   assign window_word = window_address[1:0];
 
-  // Give the port to the fetch whenever a step is in the pipeline
-  assign window_access = (window_read | window_write) & ~busy;
+  // Give the port to the fetch whenever a step is in the pipeline, and keep
+  // the windows closed while the tile is stopped
+  assign window_busy = busy | stopped;
+  assign window_access = (window_read | window_write) & ~window_busy;
   assign sram_address = fetch ? fetch_address : window_row;
 
   always_comb begin
     for (int m = 0; m < SCHEDULE_SRAMS; m++) begin
       sram_enable[m] = fetch | (window_access & (window_sram == 4'(m)));
-      sram_write[m] = window_write & ~busy & (window_sram == 4'(m));
+      sram_write[m] = window_write & ~window_busy & (window_sram == 4'(m));
     end
   end
 
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -6,40 +6,80 @@
   input  logic       step_sync,
   input  logic       run,
   input  logic [7:0] last_step,
+  input  logic [7:0] breakpoint,
+  input  logic       breakpoint_enable,
   output logic       issue_valid,
   output logic [7:0] issue_step,
-  output logic       cycle_start
+  output logic       stop,
+  output logic [7:0] stop_step,
+  output logic       stopped
 );
 
-  logic final_step;
-  logic advance;
-  logic step_clk;
+  logic       final_step;
+  logic       cycle_start;
+  logic       advance;
+  logic       resume;
+  logic       mark;
+  logic [4:1] stop_marks;
+  logic       step_clk;
 
   // Decide from the state before the edge
   assign final_step = issue_step >= last_step;
-  assign cycle_start = ~reset & step_sync & run & (~issue_valid | final_step);
-  assign advance = ~reset & issue_valid & ~final_step;
+  assign stop = stop_marks[4];
+  assign resume = ~reset & stopped & step_sync & run;
+  assign cycle_start = ~reset & ~stop & ~stopped & step_sync & run & (~issue_valid | final_step);
+  assign advance = ~reset & ~stop & issue_valid & ~final_step;
 
   always_ff @(posedge clk) begin
     if (reset)
       issue_valid <= 1'b0;
     else
-      issue_valid <= cycle_start | advance;
+      issue_valid <= cycle_start | advance | resume;
   end
 
   clock_gate u_step_gate (
     .clk         (clk),
-    .enable      (cycle_start | advance),
+    .enable      (cycle_start | advance | resume | stop),
     .test_enable (scan_en),
     .gated_clk   (step_clk)
   );
 
-  // Restart at step 0 or count up
+  // Hold the stopped step, restart at step 0 or count up
   always_ff @(posedge step_clk) begin
-    if (cycle_start)
+    if (stop)
+      issue_step <= stop_step;
+    else if (cycle_start | (resume & final_step))
       issue_step <= '0;
     else
       issue_step <= issue_step + 8'd1;
   end
 
+  // Mark the issued step that matches the breakpoint, or any issued step once
+  // run is cleared
+  assign mark = issue_valid & ~(|stop_marks) & ((breakpoint_enable & (issue_step == breakpoint)) | ~run);
+
+  // Carry the mark with its step to the execute edge, where it stops the tile
+  always_ff @(posedge clk) begin
+    if (reset)
+      stop_marks <= '0;
+    else
+      stop_marks <= {stop_marks[3:1], mark};
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      stop_step <= '0;
+    else if (mark)
+      stop_step <= issue_step;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      stopped <= 1'b0;
+    else if (stop)
+      stopped <= 1'b1;
+    else if (resume)
+      stopped <= 1'b0;
+  end
+
 endmodule
--- a/rtl/tile.sv
+++ b/rtl/tile.sv
@@ -41,10 +41,15 @@
   logic [STEP_BITS-1:0]                 last_step;
   logic                                 issue_valid;
   logic [STEP_BITS-1:0]                 issue_step;
-  logic                                 cycle_start;
+  logic [STEP_BITS-1:0]                 breakpoint;
+  logic                                 breakpoint_enable;
+  logic                                 stop;
+  logic [STEP_BITS-1:0]                 stop_step;
+  logic                                 stopped;
   logic                                 busy;
   logic                                 select_load;
   logic                                 execute;
+  logic                                 step_zero_execute;
   logic [SCHEDULE_SRAMS-1:0][127:0]     schedule_rows;
   logic [CLUSTERS-1:0][PROCESSORS-1:0]  results;
   logic [CLUSTERS-1:0][LANES-1:0]       lanes;
@@ -101,32 +106,39 @@
 
   // Step issue, schedule and network
   sequencer u_sequencer (
-    .clk         (clk),
-    .reset       (core_reset),
-    .scan_en     (scan_en),
-    .step_sync   (step_sync),
-    .run         (run),
-    .last_step   (last_step),
-    .issue_valid (issue_valid),
-    .issue_step  (issue_step),
-    .cycle_start (cycle_start)
+    .clk               (clk),
+    .reset             (core_reset),
+    .scan_en           (scan_en),
+    .step_sync         (step_sync),
+    .run               (run),
+    .last_step         (last_step),
+    .breakpoint        (breakpoint),
+    .breakpoint_enable (breakpoint_enable),
+    .issue_valid       (issue_valid),
+    .issue_step        (issue_step),
+    .stop              (stop),
+    .stop_step         (stop_step),
+    .stopped           (stopped)
   );
 
   schedule_fetch u_schedule_fetch (
-    .clk              (clk),
-    .reset            (core_reset),
-    .issue_valid      (issue_valid),
-    .issue_step       (issue_step),
-    .window_read      (window_read),
-    .window_write     (window_write),
-    .window_address   (load_addr),
-    .window_data      (load_wdata),
-    .window_strobe    (load_strobe),
-    .window_read_data (window_read_data),
-    .busy             (busy),
-    .select_load      (select_load),
-    .execute          (execute),
-    .rows             (schedule_rows)
+    .clk               (clk),
+    .reset             (core_reset),
+    .issue_valid       (issue_valid),
+    .issue_step        (issue_step),
+    .stop              (stop),
+    .stopped           (stopped),
+    .window_read       (window_read),
+    .window_write      (window_write),
+    .window_address    (load_addr),
+    .window_data       (load_wdata),
+    .window_strobe     (load_strobe),
+    .window_read_data  (window_read_data),
+    .busy              (busy),
+    .select_load       (select_load),
+    .execute           (execute),
+    .step_zero_execute (step_zero_execute),
+    .rows              (schedule_rows)
   );
 
   network u_network (
@@ -192,7 +204,7 @@
     .register_access    (register_access),
     .register_response  (register_response),
     .register_read_data (register_read_data),
-    .busy               (busy),
+    .busy               (busy | stopped),
     .load_addr          (load_addr),
     .load_wdata         (load_wdata),
     .load_strobe        (load_strobe),
@@ -207,21 +219,26 @@
   );
 
   control_registers u_control_registers (
-    .clk          (clk),
-    .reset        (core_reset),
-    .scan_en      (scan_en),
-    .access       (register_access),
-    .write        (request_write),
-    .offset       (request_address[7:2]),
-    .write_data   (request_data),
-    .write_strobe (request_strobe),
-    .cycle_start  (cycle_start),
-    .issuing      (issue_valid),
-    .busy         (busy),
-    .run          (run),
-    .last_step    (last_step),
-    .response     (register_response),
-    .read_data    (register_read_data)
+    .clk               (clk),
+    .reset             (core_reset),
+    .scan_en           (scan_en),
+    .access            (register_access),
+    .write             (request_write),
+    .offset            (request_address[7:2]),
+    .write_data        (request_data),
+    .write_strobe      (request_strobe),
+    .step_zero_execute (step_zero_execute),
+    .issuing           (issue_valid),
+    .busy              (busy | stopped),
+    .stop              (stop),
+    .stop_step         (stop_step),
+    .stopped           (stopped),
+    .run               (run),
+    .last_step         (last_step),
+    .breakpoint        (breakpoint),
+    .breakpoint_enable (breakpoint_enable),
+    .response          (register_response),
+    .read_data         (register_read_data)
   );
 
   // Cluster 0, southwest
@@ -243,7 +260,7 @@
     .scan_en     (scan_en),
     .scan_in     (scan_in),
     .scan_out    (scan_0_to_1),
-    .spare_in    (4'b0000),
+    .spare_in    ({3'b000, stop}),
     .spare_out   (unused_spares[0])
   );
 
@@ -266,7 +283,7 @@
     .scan_en     (scan_en),
     .scan_in     (scan_0_to_1),
     .scan_out    (scan_1_to_2),
-    .spare_in    (4'b0000),
+    .spare_in    ({3'b000, stop}),
     .spare_out   (unused_spares[1])
   );
 
@@ -289,7 +306,7 @@
     .scan_en     (scan_en),
     .scan_in     (scan_1_to_2),
     .scan_out    (scan_2_to_3),
-    .spare_in    (4'b0000),
+    .spare_in    ({3'b000, stop}),
     .spare_out   (unused_spares[2])
   );
 
@@ -312,7 +329,7 @@
     .scan_en     (scan_en),
     .scan_in     (scan_2_to_3),
     .scan_out    (scan_out),
-    .spare_in    (4'b0000),
+    .spare_in    ({3'b000, stop}),
     .spare_out   (unused_spares[3])
   );
 
