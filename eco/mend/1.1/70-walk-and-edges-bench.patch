--- a/tb/README.rst
+++ b/tb/README.rst
@@ -194,6 +194,10 @@
        of one path of every slice in consecutive cycles and their ACKs 600 cycles after each, so that four samples
        land on bucket 19 back to back: each path must learn 768. Every read must also match the model.
      -
+   * - ``walk_and_edges``
+     - ``quantile_walk`` and then ``histogram_edges`` in one run, the second from the core reset at its start, so
+       that the one place in the design file's list of twelve runs beside the eleven locked ones takes both
+     -
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -2953,7 +2953,7 @@
     int ids[$];
     int tsn[$];
     int log_start;
-    watchdog_cycles = 60000;
+    watchdog_cycles = cycle + 60000;
     start_run();
     walk_reads = 0;
     walk_requests = 0;
@@ -3547,7 +3547,7 @@
     int tsn[$];
     int rtts[$];
     longint expected[$];
-    watchdog_cycles = 60000;
+    watchdog_cycles = cycle + 60000;
     start_run();
     reg_write(ADDR_TIMEOUT_DEFAULT, 30000);
     reg_write(ADDR_QUANTILE, 1023);
@@ -3613,6 +3613,13 @@
     check_counters("histogram_edges");
   endtask
 
+  // quantile_walk, then histogram_edges from the core reset of its start, in one run: release 1.1's design file has
+  // room for one run besides its eleven locked ones, and the release bars count only that file's runs
+  task automatic test_walk_and_edges();
+    test_quantile_walk();
+    test_histogram_edges();
+  endtask
+
   initial begin
     model = new();
     model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
@@ -3651,6 +3658,7 @@
       "bist_pulse_drain": test_bist_pulse_drain();
       "ack_behind_held_send": test_ack_behind_held_send();
       "histogram_edges": test_histogram_edges();
+      "walk_and_edges": test_walk_and_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
