--- a/rtl/rto_ring.sv
+++ b/rtl/rto_ring.sv
@@ -275,10 +275,23 @@
       logic             write_hit;
       logic             ack_hit;
       logic             scan_hit;
+      logic             row_load;
+      logic             mark_hit;
+      logic             pending_cleared;
 
       assign write_hit = write_valid && write_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
       assign ack_hit = compare_clear && compare_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
       assign scan_hit = scan_expire && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
+      assign mark_hit = scan_mark && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
+      assign pending_cleared = (ack_hit && compare_key[4:0] == pending_slot)
+                               || (scan_hit && scan_key[4:0] == pending_slot);
+
+      // Row load enable
+      // The row changes only on a send, ACK or scanner decision for its path, so the enable may be wider than the
+      // hits. It takes the ACK stage's valid rather than its clear to keep the epoch compare off the gate's enable.
+      assign row_load = !rst_n || state_clear || write_hit
+                        || (compare_valid && compare_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p))
+                        || ((scan_expire || scan_mark) && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p));
 
       always_comb begin
         set_bits = '0;
@@ -295,19 +308,18 @@
       end
 
       always_ff @(posedge clk) begin
-        if (!rst_n || state_clear) begin
-          valid_bits <= '0;
-          head <= '0;
-          pending <= 1'b0;
-        end else begin
-          valid_bits <= (valid_bits & ~clear_bits) | set_bits;
-          if (write_hit) begin
-            head <= write_key[4:0] + 5'd1;
-          end
-          if (scan_mark && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p)) begin
-            pending <= 1'b1;
-          end else if ((ack_hit && compare_key[4:0] == pending_slot) || (scan_hit && scan_key[4:0] == pending_slot)) begin
+        if (row_load) begin
+          if (!rst_n || state_clear) begin
+            valid_bits <= '0;
+            head <= '0;
             pending <= 1'b0;
+          end else begin
+            valid_bits <= (valid_bits & ~clear_bits) | set_bits;
+            if (write_hit) begin
+              head <= write_key[4:0] + 5'd1;
+            end
+            // One expression for the mark, so that it shares the row's clock gate
+            pending <= mark_hit || (pending && !pending_cleared);
           end
         end
       end
--- a/rtl/rto_histogram.sv
+++ b/rtl/rto_histogram.sv
@@ -83,8 +83,15 @@
     end else begin
       s1_valid <= sample_valid & ~clear_or_start;
     end
-    s1_path <= sample_path;
-    s1_rtt <= sample_rtt;
+  end
+
+  // The sample data registers load only when the stage before them holds a sample. Each value is read only while
+  // its own stage holds that sample.
+  always_ff @(posedge clk) begin
+    if (sample_valid) begin
+      s1_path <= sample_path;
+      s1_rtt <= sample_rtt;
+    end
   end
 
   // Scale by the shift
@@ -99,8 +106,13 @@
     end else begin
       s2_valid <= s1_valid & ~clear_or_start;
     end
-    s2_path <= s1_path;
-    s2_scaled <= {s1_rtt, 1'b0} >> cfg_hist_shift;
+  end
+
+  always_ff @(posedge clk) begin
+    if (s1_valid) begin
+      s2_path <= s1_path;
+      s2_scaled <= {s1_rtt, 1'b0} >> cfg_hist_shift;
+    end
   end
 
   // Bucket from the leading one
@@ -129,8 +141,13 @@
     end else begin
       sp_a_hot <= (s2_valid & ~clear_or_start) ? HIST_BANKS'(1) << s2_path[1:0] : '0;
     end
-    sp_a_word <= {s2_path[4:2], bucket[4:2]};
-    sp_a_lane <= bucket[1:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (s2_valid) begin
+      sp_a_word <= {s2_path[4:2], bucket[4:2]};
+      sp_a_lane <= bucket[1:0];
+    end
   end
 
   // Halving sweep control
@@ -239,8 +256,13 @@
     end else begin
       sp_b_hot <= clear_or_start ? '0 : sp_a_hot;
     end
-    sp_b_word <= sp_a_word;
-    sp_b_lane <= sp_a_lane;
+  end
+
+  always_ff @(posedge clk) begin
+    if (|sp_a_hot) begin
+      sp_b_word <= sp_a_word;
+      sp_b_lane <= sp_a_lane;
+    end
   end
 
   // Background steering stage (B)
@@ -362,18 +384,30 @@
       sp_c_hot <= clear_or_start ? '0 : sp_b_hot;
       bp_c_hot <= clear_or_start ? '0 : bp_b_hot;
     end
-    sp_c_word <= sp_b_word;
-    sp_c_lane <= sp_b_lane;
-    sp_c_count <= sp_b_data[BUCKET_BITS*sp_b_lane +: BUCKET_BITS];
-    sp_c_newest <= sp_b_select[0];
-    sp_c_use_older <= |sp_b_select[5:1];
-    sp_c_older <= sp_b_older;
     bp_c_word <= bp_b_word;
     bp_c_sweep <= bp_b_sweep;
-    bp_c_data <= bp_b_data;
     bp_c_select <= bp_b_select;
   end
 
+  // Background read data is zero between background reads, so the register loads while a read is in stage B, its
+  // data is still held or reset is asserted, which clears data that the register powered up with.
+  always_ff @(posedge clk) begin
+    if (!rst_n || |bp_b_hot || |bp_c_data) begin
+      bp_c_data <= bp_b_data;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|sp_b_hot) begin
+      sp_c_word <= sp_b_word;
+      sp_c_lane <= sp_b_lane;
+      sp_c_count <= sp_b_data[BUCKET_BITS*sp_b_lane +: BUCKET_BITS];
+      sp_c_newest <= sp_b_select[0];
+      sp_c_use_older <= |sp_b_select[5:1];
+      sp_c_older <= sp_b_older;
+    end
+  end
+
   // Sample increment
   logic [BUCKET_BITS-1:0] sp_latest;
   logic [BUCKET_BITS-1:0] sp_next;
@@ -434,23 +468,57 @@
   end
 
   always_ff @(posedge clk) begin
-    sp_d_word <= sp_c_word;
-    sp_d_lane <= LANES'(1) << sp_c_lane;
-    sp_d_count <= sp_next;
-    sp_e_word <= sp_d_word;
-    sp_e_lane <= sp_d_lane;
-    sp_e_count <= sp_d_count;
-    sp_f_count <= sp_e_count;
+    if (|sp_c_hot) begin
+      sp_d_word <= sp_c_word;
+      sp_d_lane <= LANES'(1) << sp_c_lane;
+      sp_d_count <= sp_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|sp_d_hot) begin
+      sp_e_word <= sp_d_word;
+      sp_e_lane <= sp_d_lane;
+      sp_e_count <= sp_d_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|sp_e_hot) begin
+      sp_f_count <= sp_e_count;
+    end
+  end
+
+  // Background write register
+  // walk_data and the banks' write data show the data in every cycle. It is zero whenever stage C holds no read
+  // data and no forwarded count, so the enable covers each cycle in which the next value can differ, and reset.
+  logic background_load;
+
+  assign background_load = !rst_n || clearing || |bp_c_data || |bp_c_select || |bg_d_data;
 
+  always_ff @(posedge clk) begin
     if (clearing) begin
       bg_d_word <= clear_count[5:0];
-      bg_d_data <= '0;
     end else begin
       bg_d_word <= bp_c_word;
-      bg_d_data <= bp_c_sweep ? bp_halved : bp_latest;
     end
-    bg_e_word <= bg_d_word;
-    bg_e_data <= bg_d_data;
+  end
+
+  always_ff @(posedge clk) begin
+    if (background_load) begin
+      if (clearing) begin
+        bg_d_data <= '0;
+      end else begin
+        bg_d_data <= bp_c_sweep ? bp_halved : bp_latest;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (|bg_d_hot) begin
+      bg_e_word <= bg_d_word;
+      bg_e_data <= bg_d_data;
+    end
   end
 
   assign walk_data = bg_d_data;
