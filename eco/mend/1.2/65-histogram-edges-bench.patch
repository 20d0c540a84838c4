--- a/tb/README.rst
+++ b/tb/README.rst
@@ -205,6 +205,13 @@
        after it, and the other ACKs later. In every trial STALE_ACK must rise by 16 and ACKED by 41, and no request
        may follow (TIMEOUT_DEFAULT 400).
      -
+   * - ``histogram_edges``
+     - With HIST_SHIFT 0, QUANTILE 1023, MARGIN 16 and MIN_SAMPLES 1, one sample of 3,500 cycles
+       (bucket 24) on one path of every slice and one of 5,000 cycles (bucket 25) on another: each path must learn
+       4,096 or 6,144, the edge of the only bucket that it holds. Then, after a clear, with MIN_SAMPLES 4, four sends
+       of one path of every slice in consecutive cycles and their ACKs 600 cycles after each, so that four samples
+       land on bucket 19 back to back: each path must learn 768. Every read must also match the model.
+     -
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -4117,6 +4117,93 @@
     check_counters("ack_behind_held_send");
   endtask
 
+  // Buckets that no other run fills, and one bucket that takes samples in back-to-back cycles. With HIST_SHIFT 0, QUANTILE
+  // 1023 and MARGIN 16 a path with one sample of 3,500 cycles holds only bucket 24 (word 6, lane 0) and learns its
+  // edge, 4,096, and one of 5,000 cycles holds bucket 25 and learns 6,144. With MIN_SAMPLES 4, four ACKs of one path in
+  // consecutive cycles, each 600 cycles after its send, land on bucket 19 one after another, and the path learns 768
+  // only if the histogram counts all four.
+  task automatic histogram_edges_check(int paths[$], longint expected[$], string what);
+    logic [31:0] value;
+    foreach (paths[i]) begin
+      check_path_timeout(paths[i], what, value);
+      if (longint'(value[22:0]) != expected[i] || !value[31])
+        fail($sformatf("%s: PATH_TIMEOUT of path %0d reads %h, expected a learned %0d", what, paths[i], value,
+                       expected[i]));
+    end
+  endtask
+
+  task automatic test_histogram_edges();
+    int paths[$];
+    int ids[$];
+    int tsn[$];
+    int rtts[$];
+    longint expected[$];
+    watchdog_cycles = 60000;
+    start_run();
+    reg_write(ADDR_TIMEOUT_DEFAULT, 30000);
+    reg_write(ADDR_QUANTILE, 1023);
+    reg_write(ADDR_MARGIN, 16);
+    reg_write(ADDR_MIN_SAMPLES, 1);
+    reg_write(ADDR_HIST_SHIFT, 0);
+    wait_cycles(100);
+
+    // One sample in a high bucket on two paths of every slice
+    for (int slice = 0; slice < 8; slice++) begin
+      paths.push_back(8 * (3 + slice % 4) + slice);
+      rtts.push_back(3500);
+      expected.push_back(4096);
+      paths.push_back(8 * (9 + slice % 4) + slice);
+      rtts.push_back(5000);
+      expected.push_back(6144);
+    end
+    foreach (paths[i]) begin
+      tsn.push_back(next_tsn[paths[i]]);
+      ids.push_back(send_next(paths[i], 0, cycle + 1));
+    end
+    foreach (ids[i]) begin
+      wait_moved(ids[i], 100);
+      void'(queue_ack(paths[i], tsn[i], moved_at(ids[i]) + rtts[i]));
+    end
+    wait_records_out(6000);
+    // Every path is walked at least every 2,048 cycles
+    wait_cycles(4200);
+    histogram_edges_check(paths, expected, "histogram_edges, one sample in bucket 24 or 25");
+
+    // Back-to-back samples on one bucket of one path in every slice, after a clear of the histograms
+    reg_write(ADDR_MIN_SAMPLES, 4);
+    reg_write(ADDR_HIST_SHIFT, 0);
+    wait_cycles(200);
+    paths.delete();
+    ids.delete();
+    tsn.delete();
+    expected.delete();
+    for (int slice = 0; slice < 8; slice++)
+      for (int k = 0; k < 4; k++) begin
+        paths.push_back(8 * (20 + slice % 4) + slice);
+        tsn.push_back(next_tsn[8 * (20 + slice % 4) + slice]);
+        ids.push_back(send_next(8 * (20 + slice % 4) + slice, 0, cycle + 1));
+      end
+    foreach (ids[i]) begin
+      wait_moved(ids[i], 100);
+      void'(queue_ack(paths[i], tsn[i], moved_at(ids[i]) + 600));
+    end
+    wait_records_out(1000);
+    for (int i = 1; i < ids.size(); i++)
+      if (paths[i] == paths[i-1] && moved_at(ids[i]) != moved_at(ids[i-1]) + 1)
+        fail($sformatf("histogram_edges: sends of path %0d moved in cycles %0d and %0d, not back to back", paths[i],
+                       moved_at(ids[i-1]), moved_at(ids[i])));
+    wait_cycles(4200);
+    begin
+      int learned_paths[$];
+      for (int i = 0; i < paths.size(); i += 4) begin
+        learned_paths.push_back(paths[i]);
+        expected.push_back(768);
+      end
+      histogram_edges_check(learned_paths, expected, "histogram_edges, four samples back to back in bucket 19");
+    end
+    check_counters("histogram_edges");
+  endtask
+
   initial begin
     model = new();
     model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
@@ -4156,6 +4243,7 @@
       "ack_backlog_order": test_ack_backlog_order();
       "bist_pulse_drain": test_bist_pulse_drain();
       "ack_behind_held_send": test_ack_behind_held_send();
+      "histogram_edges": test_histogram_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
