--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -4204,6 +4204,122 @@
     check_counters("histogram_edges");
   endtask
 
+  // A core reset in a BIST run, with bist_mode high throughout, must end the run: no bist_done until a new start,
+  // and that start runs in full. A drain trial pulls rst_n 0 to 6 cycles after bist_start rises, which lands the
+  // reset in the controller's wait for the slices (two synchronizer flops, then eight drained cycles, and the reset
+  // reaches the logic about three cycles after the pin). A run trial pulls it hundreds of cycles into the March run.
+  task automatic bist_core_reset_trial(string phase, int offset);
+    string trial;
+    logic [31:0] value;
+    longint start;
+    longint released;
+    longint cycles;
+    bit done_rose;
+    trial = $sformatf("bist_core_reset/%s+%0d", phase, offset);
+
+    // Start 100 cycles after the last bist_done, and the core reset offset cycles later
+    wait_cycles(100);
+    start = cycle + 1;
+    bist_start_next = 1'b1;
+    fork
+      begin
+        wait_cycles(4);
+        bist_start_next = 1'b0;
+      end
+      begin
+        if (phase == "run") begin
+          reg_read(ADDR_BIST_STATUS, value);
+          if (value[2:0] !== 3'b100)
+            fail($sformatf("%s: BIST_STATUS reads %h %0d cycles after the start, before the core reset", trial,
+                           value, apb_end_cycle - start));
+        end
+      end
+      begin
+        wait_cycles(offset);
+        if (phase == "run" && bist_done !== 1'b0)
+          fail($sformatf("%s: bist_done %b when rst_n fell %0d cycles after the start, so the reset missed the run",
+                         trial, bist_done, cycle + 1 - start));
+        core_reset(CORE_RESET_MIN, 0);
+      end
+    join
+    wait_release();
+    released = core_reset_rise;
+
+    // No run ends without a new start. We watch for the interface's bound of 10,000 cycles after the release, so a
+    // run that went on from the start before the reset would end inside the window.
+    done_rose = 0;
+    fork
+      begin
+        while (cycle < released + BIST_BOUND) begin
+          if (bist_done !== 1'b0 && !done_rose) begin
+            done_rose = 1;
+            fail($sformatf("%s: bist_done rose %0d cycles after the core reset with no start (bist_done %b)", trial,
+                           cycle - released, bist_done));
+          end
+          @(tick);
+        end
+      end
+      begin
+        wait_cycles(20);
+        reg_read(ADDR_STATUS, value);
+        if (value !== 32'h2)
+          fail($sformatf("%s: STATUS reads %h after the core reset with bist_mode high, expected 00000002", trial,
+                         value));
+        reg_read(ADDR_BIST_STATUS, value);
+        while (value === 32'h0 && cycle + 2100 < released + BIST_BOUND) begin
+          wait_cycles(2000);
+          reg_read(ADDR_BIST_STATUS, value);
+        end
+        if (value !== 32'h0)
+          fail($sformatf("%s: BIST_STATUS reads %h %0d cycles after the core reset with no start", trial, value,
+                         apb_end_cycle - released));
+      end
+    join
+    $display("cycle %0d: %s: rst_n low in cycles %0d to %0d, bist_done %s before the new start", cycle, trial,
+             core_reset_fall, released - 1, done_rose ? "rose" : "stayed low");
+
+    // A new start runs in full
+    bist_port_run(cycles);
+    if (bist_done !== 1'b1)
+      fail($sformatf("%s: no bist_done within %0d cycles of the start after the core reset", trial, BIST_BOUND));
+    else
+      check_bist_result(trial, "none", NO_MACRO, cycles);
+  endtask
+
+  task automatic test_bist_core_reset();
+    int drain_offsets[$];
+    int run_offsets[$];
+    longint cycles;
+    watchdog_cycles = 150000;
+    start_run();
+    bist_mode_next = 1'b1;
+    model.late_check = 0;
+    wait_cycles(100);
+
+    // A clean run first, so that bist_done is high when the first trial starts
+    bist_port_run(cycles);
+    check_bist_result("bist_core_reset/first", "none", NO_MACRO, cycles);
+
+    // Resets in the wait for the slices, then in the March run
+    drain_offsets = '{0, 3, 6};
+    run_offsets = '{200, 1000, 2000};
+    foreach (drain_offsets[i])
+      bist_core_reset_trial("drain", drain_offsets[i]);
+    foreach (run_offsets[i])
+      bist_core_reset_trial("run", run_offsets[i]);
+
+    // Back to function
+    bist_mode_next = 1'b0;
+    @(tick);
+    model.discard(cycle);
+    model.late_check = 1;
+    wait_ports_open();
+    gen_send = 1;
+    wait_cycles(1000);
+    stop_traffic(3000);
+    check_counters("bist_core_reset");
+  endtask
+
   initial begin
     model = new();
     model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
@@ -4244,6 +4360,7 @@
       "bist_pulse_drain": test_bist_pulse_drain();
       "ack_behind_held_send": test_ack_behind_held_send();
       "histogram_edges": test_histogram_edges();
+      "bist_core_reset": test_bist_core_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -212,6 +212,13 @@
        of one path of every slice in consecutive cycles and their ACKs 600 cycles after each, so that four samples
        land on bucket 19 back to back: each path must learn 768. Every read must also match the model.
      -
+   * - ``bist_core_reset``
+     - Release 1.4. With ``bist_mode`` high throughout, a clean BIST run, then six trials, each a start from the port
+       and a 16-cycle core reset 0, 3 or 6 cycles after it (while the controller waits for the slices to drain) or
+       200, 1,000 or 2,000 cycles after it (in the March run). After each reset STATUS must read 2, and
+       ``bist_done`` must stay low and BIST_STATUS read 0 for 10,000 cycles, the bound of a run. A new start must
+       then run in full and pass. The ports then open and traffic runs, and the counters must match.
+     - a ``BIST_LOG`` line for each of the seven runs that end
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
@@ -458,13 +465,20 @@
        selected (``sp_b_select[0]`` held at 0); ``hazards`` passes on it.
      - ``histogram_edges, four samples back to back in bucket 19: PATH_TIMEOUT of path 160 reads 00007530,
        expected a learned 768`` on every path
+   * - ``bist_core_reset`` on a changed RTL
+     - The memory test controller's state without its reset (``state <= IDLE`` left out of the reset branch).
+     - ``bist_core_reset/drain+0: bist_done rose 2971 cycles after the core reset with no start`` in each drain
+       trial, and ``bist_core_reset/run+200: no bist_done within 10000 cycles of the start after the core reset``,
+       after which the controller takes no start
 
 These runs are not in the sign-off list. ``make bench-faults-eco`` builds the patched bench in Verilator and runs
 the release 1.1 ones but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL``
 and its error. ``make bench-faults-eco2`` (``mk/bench_eco2.mk``) does the same for the release 1.2 ones, and ``make
 bench-path-timeout-r11`` builds the release 1.1 sources with the release 1.2 bench patch and fails unless
 ``path_timeout`` ends with ``BENCH FAIL`` and its error. The changed RTL of the ACK queue, of the distributor, of the
-quantile unit and of the histogram, and the release 1.4 sources without their changes were run by hand.
+quantile unit and of the histogram were run by hand. ``make bench-r14-unmended`` runs each release 1.4 change's run
+on the sources without that change, and ``make bench-r14-faults`` runs ``bist_core_reset`` on the controller without
+its state reset, and each fails unless the run ends with ``BENCH FAIL``.
 
 Memory faults and the BIST log
 ==============================
