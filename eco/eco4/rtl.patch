diff -ru a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -3,6 +3,7 @@
   input  logic        axi_clk,
   input  logic        reset,
   input  logic        core_reset,
+  input  logic        core_reset_pending,
   input  logic        scan_en,
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -28,6 +29,7 @@
   output logic [3:0]  request_strobe,
   input  logic        engine_idle,
   input  logic        engine_acknowledge,
+  input  logic        engine_void,
   input  logic [1:0]  engine_response,
   input  logic [31:0] engine_read_data
 );
@@ -53,9 +55,9 @@
   logic        response_clk;
   logic        unused_address_bits;
 
-  // Accept one access at a time, writes first, never while the core is
-  // in reset or the core engine still finishes an earlier access
-  assign accepting = (state == IDLE) & ~core_reset & engine_idle;
+  // Accept one access at a time, writes first, never while a core reset is
+  // on its way or the core engine still finishes an earlier access
+  assign accepting = (state == IDLE) & ~core_reset_pending & engine_idle;
   assign write_accept = accepting & axi_awvalid & axi_wvalid;
   assign read_accept = accepting & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
   assign accept = write_accept | read_accept;
@@ -120,7 +122,7 @@
     if (reset) begin
       response <= OKAY;
       axi_rdata <= '0;
-    end else if (engine_acknowledge) begin
+    end else if (engine_acknowledge & ~engine_void) begin
       response <= engine_response;
       axi_rdata <= engine_read_data;
     end else begin
diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -37,7 +37,7 @@
   localparam logic [7:2] BREAKPOINT_OFFSET = 6'h05;
   localparam logic [7:2] STOP_OFFSET = 6'h06;
 
-  localparam logic [31:0] IDENTITY = {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)};
+  localparam logic [31:0] IDENTITY = {8'd0, 8'd4, 8'(CLUSTERS), 8'(PROCESSORS)};
 
   logic [31:0] cycles;
   logic [31:0] value;
diff -ru a/rtl/core_access.sv b/rtl/core_access.sv
--- a/rtl/core_access.sv
+++ b/rtl/core_access.sv
@@ -4,6 +4,8 @@
 (
   input  logic                         clk,
   input  logic                         reset,
+  input  logic                         synchronized_reset,
+  input  logic                         cluster_reset,
   input  logic                         scan_en,
   input  logic                         request,
   input  logic                         request_write,
@@ -12,6 +14,8 @@
   input  logic [3:0]                   request_strobe,
   output logic                         idle,
   output logic                         acknowledge,
+  output logic                         reset_pending,
+  output logic                         answer_void,
   output logic [1:0]                   response,
   output logic [31:0]                  read_data,
   output logic                         register_access,
@@ -47,6 +51,13 @@
   state_t      state;
   state_t      next_state;
   logic        aborted;
+  logic        aborted_next;
+  logic        reset_late_n;
+  logic        blocked_late_n;
+  logic        hold;
+  logic        blocked;
+  logic        request_seen;
+  logic        reset_begins;
   logic        register_hit;
   logic        schedule_hit;
   logic        instruction_hit;
@@ -68,7 +79,18 @@
 
   assign idle = state == IDLE;
   assign acknowledge = state == RESPOND;
-  assign register_access = (state == IDLE) & request & ~aborted & register_hit;
+
+  // A core reset is on its way through the staging from the first edge at
+  // which the second synchronizer flop has seen rst_n low until the engine's
+  // own reset ends. An idle engine then holds a request without acting on it,
+  // so that a request accepted as rst_n rises is served after the reset has
+  // reached the registers, and the slave accepts nothing. The cluster and core
+  // stages, and aborted with them, are kept a cycle ahead in registers of
+  // their own, so that the request decode reads them straight from a register.
+  assign reset_pending = synchronized_reset | ~reset_late_n;
+  assign hold = reset_pending & (state == IDLE);
+  assign blocked = ~blocked_late_n | synchronized_reset;
+  assign register_access = (state == IDLE) & request & ~blocked & register_hit;
   assign window_read = state == SCHEDULE_READ;
   assign window_write = state == SCHEDULE_WRITE;
 
@@ -81,7 +103,7 @@
     finish_data = '0;
     case (state)
       IDLE: begin
-        if (request && aborted) begin
+        if (request && blocked) begin
           finish = 1'b1;
           finish_response = SLVERR;
         end else if (request && register_hit) begin
@@ -138,19 +160,46 @@
 
   // Advance the engine
   always_ff @(posedge clk) begin
-    if (reset)
+    if (reset || hold)
       state <= IDLE;
     else
       state <= next_state;
   end
 
-  // Fail a request that was already waiting when the core left reset.
-  // The AXI slave can miss a short core reset, so the engine answers it.
-  always_ff @(posedge clk) begin
-    if (reset)
-      aborted <= 1'b1;
+  // Fail a request that was present at the edge before the synchronized
+  // reset rose, so at the start of every rst_n pulse, however short, and one
+  // that the engine was serving when its reset came. The AXI slave can miss a
+  // short core reset, so the engine answers it. A request held while idle is
+  // not failed by the reset it is held for, and a hold keeps an abort already
+  // set while its request is present.
+  assign reset_begins = synchronized_reset & ~cluster_reset;
+
+  always_comb begin
+    if (request_seen && reset_begins)
+      aborted_next = 1'b1;
+    else if (hold)
+      aborted_next = aborted & request;
+    else if (reset)
+      aborted_next = 1'b1;
     else if (!request)
-      aborted <= 1'b0;
+      aborted_next = 1'b0;
+    else
+      aborted_next = aborted;
+  end
+
+  always_ff @(posedge clk) begin
+    aborted <= aborted_next;
+    request_seen <= request;
+    reset_late_n <= ~(synchronized_reset | cluster_reset);
+    blocked_late_n <= ~(aborted_next | synchronized_reset | cluster_reset);
+  end
+
+  // Mark an answer formed while a core reset was on its way, which the slave
+  // turns into SLVERR: only an answer formed by the edge after rst_n is first
+  // sampled low stands
+  always_ff @(posedge clk) begin
+    if (!acknowledge)
+      answer_void <= reset_pending;
   end
 
   // Hold the window command for the SRAM that serves it
diff -ru a/rtl/tile.sv b/rtl/tile.sv
--- a/rtl/tile.sv
+++ b/rtl/tile.sv
@@ -35,6 +35,8 @@
   logic                                 synchronized_reset;
   logic                                 cluster_reset;
   logic                                 core_reset;
+  logic                                 core_reset_pending;
+  logic                                 engine_void;
   logic                                 axi_clk;
   logic                                 axi_reset;
   logic                                 run;
@@ -161,6 +163,7 @@
     .axi_clk            (axi_clk),
     .reset              (axi_reset),
     .core_reset         (core_reset),
+    .core_reset_pending (core_reset_pending),
     .scan_en            (scan_en),
     .axi_awvalid        (axi_awvalid),
     .axi_awready        (axi_awready),
@@ -186,6 +189,7 @@
     .request_strobe     (request_strobe),
     .engine_idle        (engine_idle),
     .engine_acknowledge (engine_acknowledge),
+    .engine_void        (engine_void),
     .engine_response    (engine_response),
     .engine_read_data   (engine_read_data)
   );
@@ -193,6 +197,8 @@
   core_access u_core_access (
     .clk                (clk),
     .reset              (core_reset),
+    .synchronized_reset (synchronized_reset),
+    .cluster_reset      (cluster_reset),
     .scan_en            (scan_en),
     .request            (request),
     .request_write      (request_write),
@@ -201,6 +207,8 @@
     .request_strobe     (request_strobe),
     .idle               (engine_idle),
     .acknowledge        (engine_acknowledge),
+    .reset_pending      (core_reset_pending),
+    .answer_void        (engine_void),
     .response           (engine_response),
     .read_data          (engine_read_data),
     .register_access    (register_access),
