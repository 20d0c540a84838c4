--- a/rtl/rto_engine.sv
+++ b/rtl/rto_engine.sv
@@ -134,17 +134,24 @@
   logic slice_bist_mode;
   logic slice_bist_start;
   logic mbist_slice_start;
+  logic mbist_slices_drained;
+  logic [2:0] bist_mode_recent;
 
   always_ff @(posedge clk) begin
     slice_rst_n <= core_rst_n;
   end
 
+  // Once bist_mode falls, the slices stay in test mode, applying the records that they are sent, until the memory
+  // test controller sees every slice drained with nothing held for it in the distributor, since a slice that
+  // cleared while a record for it still waited there would apply that record after the clear. The controller's
+  // view is two cycles late, and the three cycles of bist_mode_recent cover that lag and the records taken before
+  // the ports closed.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       slice_bist_mode <= 1'b0;
       slice_bist_start <= 1'b0;
     end else begin
-      slice_bist_mode <= bist_mode_sync;
+      slice_bist_mode <= bist_mode_sync | (|bist_mode_recent) | (slice_bist_mode & !mbist_slices_drained);
       slice_bist_start <= mbist_slice_start;
     end
   end
@@ -176,7 +183,6 @@
   // would open the ports again while the slices go on to clear. We keep the ports closed for the three cycles by
   // which the flags lag, since that clear can discard a record taken then.
   logic       ports_open;
-  logic [2:0] bist_mode_recent;
   logic       init_busy;
 
   always_ff @(posedge clk) begin
@@ -187,7 +193,7 @@
     end else begin
       ports_open <= (&slice_ready_landed) & !bist_mode_sync & !(|bist_mode_recent);
       bist_mode_recent <= {bist_mode_recent[1:0], bist_mode_sync};
-      init_busy <= !slice_bist_mode & !(&slice_ready_landed);
+      init_busy <= !bist_mode_sync & !(&slice_ready_landed);
     end
   end
 
@@ -314,6 +320,7 @@
     .slice_bist_done (slice_bist_done_landed),
     .slice_bist_fail (slice_bist_fail_landed),
     .slice_bist_start(mbist_slice_start),
+    .slices_drained  (mbist_slices_drained),
     .bist_done       (bist_done),
     .bist_pass       (bist_pass),
     .busy            (bist_busy),
--- a/rtl/rto_mbist_ctrl.sv
+++ b/rtl/rto_mbist_ctrl.sv
@@ -14,6 +14,8 @@
   input  logic [SLICES-1:0]                    slice_bist_done,
   input  logic [SLICES*MACROS_PER_SLICE-1:0]   slice_bist_fail,
   output logic                                 slice_bist_start,
+  // every slice drained with nothing held for it, as registered here: two cycles after the distributor's state
+  output logic                                 slices_drained,
   output logic                                 bist_done,
   output logic                                 bist_pass,
   output logic                                 busy,
@@ -67,6 +69,7 @@
   end
 
   assign done_rise = slice_bist_done & ~done_previous;
+  assign slices_drained = &drained_q;
 
   // Run control
   always_ff @(posedge clk) begin
