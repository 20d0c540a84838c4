--- a/rtl/rto_engine.sv
+++ b/rtl/rto_engine.sv
@@ -172,15 +172,21 @@
   end
 
   // Port state
-  logic ports_open;
-  logic init_busy;
+  // The landed slice_ready flags fall four edges after the synchronized bist_mode, so after a shorter pulse they
+  // would open the ports again while the slices go on to clear. We keep the ports closed for the three cycles by
+  // which the flags lag, since that clear can discard a record taken then.
+  logic       ports_open;
+  logic [2:0] bist_mode_recent;
+  logic       init_busy;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       ports_open <= 1'b0;
+      bist_mode_recent <= '0;
       init_busy <= 1'b1;
     end else begin
-      ports_open <= (&slice_ready_landed) & !bist_mode_sync;
+      ports_open <= (&slice_ready_landed) & !bist_mode_sync & !(|bist_mode_recent);
+      bist_mode_recent <= {bist_mode_recent[1:0], bist_mode_sync};
       init_busy <= !slice_bist_mode & !(&slice_ready_landed);
     end
   end
