--- a/model/tile_model.sv
+++ b/model/tile_model.sv
@@ -20,7 +20,12 @@
   localparam bit [7:0] BREAKPOINT_OFFSET = 8'h14;
   localparam bit [7:0] STOP_OFFSET = 8'h18;
 
-  localparam bit [31:0] ID_VALUE = {8'd0, 8'd3, 8'(CLUSTERS), 8'(PROCESSORS)};
+  // ID version, 3 in a run of revision C, whose erratum it also selects
+  int tile_version = 4;
+
+  function automatic bit [31:0] id_value();
+    return {8'd0, 8'(tile_version), 8'(CLUSTERS), 8'(PROCESSORS)};
+  endfunction
 
   typedef enum int {REGION_REGISTER, REGION_SCHEDULE, REGION_INSTRUCTION, REGION_UNMAPPED} region_e;
 
@@ -33,6 +38,35 @@
     bit [7:0] offset;
   } location_t;
 
+  // Access rows of a core reset
+  typedef enum int {
+    ACCESS_BEFORE,    // at or before X: served with the state from before the reset
+    ACCESS_DEFERRED,  // at X + 1 = R: served at R + 4, after the reset
+    ACCESS_VOID,      // at X + 1 before R: SLVERR at X + 5, no effect
+    ACCESS_REFUSED,   // X + 2 to R + 3: never accepted
+    ACCESS_ERRATUM,   // X + 1 to X + 3 before revision D: old state or SLVERR
+    ACCESS_AFTER      // R + 4 or later
+  } reset_access_e;
+
+  localparam longint NO_EDGE = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  // Find the row of an acceptance edge
+  function automatic reset_access_e reset_access(longint acceptance, longint low_edge, longint high_edge,
+                                                 int version);
+    longint high = high_edge > low_edge ? high_edge : NO_EDGE;
+    if (low_edge < 0)
+      return ACCESS_AFTER;
+    if (acceptance <= low_edge)
+      return ACCESS_BEFORE;
+    if (acceptance >= high + 4)
+      return ACCESS_AFTER;
+    if (version < 4)
+      return acceptance <= low_edge + 3 ? ACCESS_ERRATUM : ACCESS_REFUSED;
+    if (acceptance == low_edge + 1)
+      return acceptance == high ? ACCESS_DEFERRED : ACCESS_VOID;
+    return ACCESS_REFUSED;
+  endfunction
+
   typedef struct {
     longint land_edge;
     bit [7:0] offset;
@@ -173,6 +207,8 @@
     bit stop_at_last_edge;
     int reset_hold;
     int reset_edges;
+    longint reset_low_edge;
+    longint reset_high_edge;
     bit powered_up;
     control_write_t pending[$];
 
@@ -205,6 +241,8 @@
     function new(tile_memory shared_memory);
       memory = shared_memory;
       powered_up = 1'b0;
+      reset_low_edge = -1;
+      reset_high_edge = -1;
       stack_known = '0;
       clear_core();
       link_out_known = '0;
@@ -229,6 +267,8 @@
       twin.stop_at_last_edge = stop_at_last_edge;
       twin.reset_hold = reset_hold;
       twin.reset_edges = reset_edges;
+      twin.reset_low_edge = reset_low_edge;
+      twin.reset_high_edge = reset_high_edge;
       twin.powered_up = powered_up;
       twin.pending = pending;
       twin.result = result;
@@ -324,7 +364,7 @@
     // Expected read value of a core register, valid once writes have landed
     function bit [31:0] register_value(bit [7:0] offset);
       case (offset)
-        ID_OFFSET: return ID_VALUE;
+        ID_OFFSET: return id_value();
         CONTROL_OFFSET: return {31'd0, run};
         LAST_STEP_OFFSET: return {24'd0, last_step};
         STATUS_OFFSET: return {29'd0, status()};
@@ -335,6 +375,18 @@
       endcase
     endfunction
 
+    // Find the serving edge of a control write. Return -1 for a write that
+    // leaves nothing behind, because the reset undoes or refuses it.
+    function longint write_serve_edge(longint acceptance);
+      case (reset_access(acceptance, reset_low_edge, reset_high_edge, tile_version))
+        ACCESS_BEFORE: return in_reset() ? -1 : acceptance + 1;
+        ACCESS_DEFERRED, ACCESS_REFUSED:
+          return reset_high_edge > reset_low_edge && acceptance >= reset_high_edge ? reset_high_edge + 4 : -1;
+        ACCESS_AFTER: return acceptance + 1;
+        default: return -1;
+      endcase
+    endfunction
+
     // Queue a control register write for a later edge
     function void post_write(longint land_edge, bit [7:0] offset, bit [31:0] data, bit [3:0] strobe);
       control_write_t entry;
@@ -527,6 +579,8 @@
 
       // Core reset: step-path state is open until the synchronizer has acted
       if (!reset_released) begin
+        if (reset_edges == 0)
+          reset_low_edge = edge_number;
         if (busy() || issuing)
           stack_known = '0;
         clear_core();
@@ -537,6 +591,8 @@
         reset_hold = 4;
         return;
       end
+      if (reset_edges > 0)
+        reset_high_edge = edge_number;
       reset_edges = 0;
       if (!powered_up)
         return;
