--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -3823,6 +3823,260 @@
     check_counters("ack_backlog_order");
   endtask
 
+  // A 1-cycle bist_mode pulse while slice 1 still applies a backlog. Slice 1 holds path 1 TSN 32 behind the ACK of
+  // TSN 0 (case 4), eight more sends to slice 1 fill its credits, so the last of them (path 81 TSN 32) waits in the
+  // distributor, and the late ACK of path 81 TSN 0 and more ACKs queue behind. The pulse comes d cycles after one of
+  // those ACKs moved and a send of path 0 k cycles after the pulse. The end of BIST must discard every record taken
+  // before the ports reopen, so a fresh window on each path after the reopen must see no overrun.
+  task automatic drain_trial(int d, int k, ref int survivors);
+    int lanes[$];
+    int fresh_paths[$];
+    int fresh_count[$];
+    int ack_id;
+    int last_id;
+    int trigger_id;
+    int prev_id;
+    int index;
+    longint closed;
+    longint reopened;
+    logic [31:0] overrun_before;
+    logic [31:0] overrun_after;
+    int sends;
+
+    // Fresh start, and path 81 TSN 0 requested, so that its TSN 32 may be sent and the ACK of TSN 0 comes late
+    core_reset(CORE_RESET_MIN + 4);
+    for (int p = 0; p < PATHS; p++)
+      next_tsn[p] = 0;
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 100);
+    void'(send_next(81, 0, cycle + 1));
+    wait_rtx(81, 0, 400, index);
+    if (index < 0) begin
+      fail("bist_pulse_drain: the request for path 81 TSN 0 never came");
+      return;
+    end
+    reg_write(ADDR_TIMEOUT_DEFAULT, 23'h7FFFFF);
+
+    // Outstanding on slice 1: path 1 TSN 0 to 31, path 81 TSN 1 to 31, TSN 0 to 7 on the other paths of bank 0
+    for (int i = 0; i < 32; i++)
+      void'(send_next(1, 0, cycle + 1));
+    for (int i = 1; i < 32; i++)
+      void'(send_next(81, 0, cycle + 1));
+    for (int j = 1; j < 8; j++)
+      for (int i = 0; i < 8; i++)
+        void'(send_next(8 * (4 * j) + 1, 0, cycle + 1));
+    wait_records_out(600);
+    wait_cycles(40);
+    while ((cycle - core_reset_rise) % 4 != 0)
+      @(tick);
+
+    // Two rounds of bank-0 ACKs, the ACK of path 1 TSN 0, then the window-edge send and eight more to slice 1
+    for (int i = 0; i < 2; i++)
+      for (int j = 1; j < 8; j++)
+        void'(queue_ack(8 * (4 * j) + 1, i, cycle + 1));
+    ack_id = queue_ack(1, 0, cycle + 1);
+    prev_id = send_linked(1, ack_id, 1);
+    lanes = '{1, 2, 3, 5, 6, 7, 9, 10};
+    foreach (lanes[i])
+      prev_id = send_linked(8 * lanes[i] + 1, prev_id, 1);
+    last_id = prev_id;
+
+    // The late ACK of path 81 TSN 0 one cycle after its TSN 32, then the other bank-0 ACKs
+    wait_moved(last_id, 400);
+    void'(queue_ack(81, 0, moved_at(last_id) + 1));
+    trigger_id = 0;
+    for (int i = 2; i < 8; i++)
+      for (int j = 1; j < 8; j++) begin
+        int id;
+        id = queue_ack(8 * (4 * j) + 1, i, moved_at(last_id) + 1);
+        if (i == 2 && j == 4)
+          trigger_id = id;
+      end
+
+    // The pulse, the send of path 0, and the close of both ports. Backpressure can hold both ports low before the
+    // pulse acts, so the close counts only from the fifth cycle after the rise.
+    wait_moved(trigger_id, 400);
+    wait_cycles(d);
+    bist_mode_next = 1'b1;
+    @(tick);
+    bist_mode_next = 1'b0;
+    wait_cycles(k);
+    void'(send_next(0, 0, cycle + 1));
+    closed = -1;
+    for (int waited = 0; waited < 40 && closed < 0; waited++) begin
+      @(tick);
+      if (cycle >= bist_mode_change + 5 && send_ready !== 1'b1 && ack_ready !== 1'b1)
+        closed = cycle;
+    end
+    if (closed < 0) begin
+      fail($sformatf("bist_pulse_drain d=%0d k=%0d: the record ports never closed", d, k));
+      return;
+    end
+
+    // The sender starts afresh. A record presented at the close still moves after the reopen, in the new window.
+    model.discard(closed);
+    send_queue.delete();
+    linked_sends.delete();
+    ack_queue.delete();
+    for (int p = 0; p < PATHS; p++) begin
+      next_tsn[p] = 0;
+      for (int s = 0; s < SLOTS; s++)
+        out_tsn[p][s] = -1;
+    end
+    if (send_valid) begin
+      next_tsn[int'(send_data[7:0])] = int'(send_data[31:8]) + 1;
+      out_tsn[int'(send_data[7:0])][int'(send_data[31:8]) % SLOTS] = int'(send_data[31:8]);
+    end
+    wait_ports_open();
+    reopened = cycle;
+    wait_records_out(200);
+
+    // A fresh window on every path of the trial
+    fresh_paths = '{0, 1, 81, 9, 17, 25, 41, 49, 57, 73};
+    fresh_count = '{32, 32, 32, 4, 4, 4, 4, 4, 4, 4};
+    for (int j = 1; j < 8; j++) begin
+      fresh_paths.push_back(8 * (4 * j) + 1);
+      fresh_count.push_back(8);
+    end
+    reg_read(ADDR_OVERRUN, overrun_before);
+    sends = 0;
+    foreach (fresh_paths[i])
+      while (next_tsn[fresh_paths[i]] < fresh_count[i]) begin
+        void'(send_next(fresh_paths[i], 0, cycle + 1));
+        sends++;
+      end
+    wait_records_out(400);
+    wait_cycles(20);
+    reg_read(ADDR_OVERRUN, overrun_after);
+    $display("bist_pulse_drain d=%0d k=%0d: ports closed in cycle %0d, reopened in %0d, %0d fresh sends, OVERRUN %0d -> %0d",
+             d, k, closed, reopened, sends, overrun_before, overrun_after);
+    if (overrun_after != overrun_before) begin
+      survivors++;
+      fail($sformatf("bist_pulse_drain d=%0d k=%0d: OVERRUN rose by %0d in the fresh window after the reopen in cycle %0d",
+                     d, k, overrun_after - overrun_before, reopened));
+    end
+  endtask
+
+  task automatic test_bist_pulse_drain();
+    int survivors;
+    watchdog_cycles = 60000;
+    start_run();
+    survivors = 0;
+    for (int d = 0; d <= 4; d++)
+      for (int k = 0; k <= 4; k++)
+        drain_trial(d, k, survivors);
+    $display("bist_pulse_drain: %0d of 25 trials left an entry behind the reopen", survivors);
+    check_counters("bist_pulse_drain");
+  endtask
+
+  // A send that waits in the distributor for a credit of its slice, and its own ACK. Stale ACKs on ring bank 0 of
+  // the slice, then the ACK of the oldest TSN of local path 0 with the send of its slot (case 4 holds that send in
+  // the slice), and sends to other local paths until the slice has no send credit left, so the last of them waits
+  // in the distributor. Its own ACK moves lag cycles after it and must clear it. The other sends get their ACKs
+  // 8 or more cycles after the last one.
+  task automatic held_send_trial(int slice, int lag, int skew, ref int trial_paths[$], ref int trial_tsn[$]);
+    logic [31:0] stale_before;
+    logic [31:0] acked_before;
+    logic [31:0] stale_after;
+    logic [31:0] acked_after;
+    int lanes[$];
+    int lane_tsn[$];
+    int lane_ids[$];
+    int path;
+    int base;
+    int ack_id;
+    int edge_id;
+    int prev_id;
+    int last_id;
+    int own_id;
+    int backlog;
+    longint target;
+    path = slice;
+    backlog = 16;
+    reg_read(ADDR_STALE_ACK, stale_before);
+    reg_read(ADDR_ACKED, acked_before);
+
+    // TSN base to base + 31 on local path 0, and the ACKs of base + 1 to base + 31
+    base = next_tsn[path];
+    for (int i = 0; i < 32; i++)
+      void'(send_next(path, 0, cycle + 2 + i));
+    for (int i = 1; i < 32; i++)
+      void'(queue_ack(path, base + i, cycle + 46 + i));
+    wait_records_out(200);
+    wait_cycles(20);
+
+    // Stale ACKs one a cycle on local paths 4 to 28, the ACK of base with the send of base + 32, and one send to
+    // each of INPUT_QUEUE_DEPTH other local paths right behind it
+    target = cycle + 2;
+    for (int i = 0; i < backlog; i++) begin
+      int other;
+      other = 8 * (4 + 4 * (i % 7)) + slice;
+      void'(queue_ack(other, next_tsn[other], target + i));
+    end
+    ack_id = queue_ack(path, base, target + backlog);
+    edge_id = send_linked(path, ack_id, skew);
+    prev_id = edge_id;
+    for (int i = 0; i < rto_pkg::INPUT_QUEUE_DEPTH; i++) begin
+      lanes.push_back(8 * (1 + i + i / 3) + slice);
+      lane_tsn.push_back(next_tsn[lanes[i]]);
+      prev_id = send_linked(lanes[i], prev_id, 1);
+      lane_ids.push_back(prev_id);
+    end
+    last_id = prev_id;
+
+    // The ACK of the last send, then the others
+    wait_moved(last_id, 300);
+    own_id = queue_ack(lanes[lanes.size() - 1], lane_tsn[lanes.size() - 1], moved_at(last_id) + lag);
+    for (int i = 0; i < lanes.size() - 1; i++)
+      void'(queue_ack(lanes[i], lane_tsn[i], moved_at(last_id) + lag + 8));
+    void'(queue_ack(path, base + 32, moved_at(last_id) + lag + 8));
+    wait_moved(own_id, 300);
+    $display("slice %0d, lag %0d: ACK of path %0d TSN %0d in cycle %0d, send of TSN %0d in %0d, last send path %0d TSN %0d in %0d, its ACK in %0d",
+             slice, lag, path, base, moved_at(ack_id), base + 32, moved_at(edge_id), lanes[lanes.size() - 1],
+             lane_tsn[lanes.size() - 1], moved_at(last_id), moved_at(own_id));
+    if (moved_at(own_id) - moved_at(last_id) != lag)
+      fail($sformatf("bench: slice %0d, the ACK of the last send moved %0d cycles after it, not %0d", slice,
+                     moved_at(own_id) - moved_at(last_id), lag));
+    wait_records_out(300);
+    foreach (lanes[i]) begin
+      trial_paths.push_back(lanes[i]);
+      trial_tsn.push_back(lane_tsn[i]);
+    end
+    trial_paths.push_back(path);
+    trial_tsn.push_back(base + 32);
+
+    wait_cycles(40);
+    reg_read(ADDR_STALE_ACK, stale_after);
+    reg_read(ADDR_ACKED, acked_after);
+    if (stale_after - stale_before != backlog || acked_after - acked_before != 33 + lanes.size())
+      fail($sformatf("slice %0d, ACK %0d cycles after the send that waited for a credit: STALE_ACK rose by %0d and ACKED by %0d, expected %0d and %0d",
+                     slice, lag, stale_after - stale_before, acked_after - acked_before, backlog, 33 + lanes.size()));
+  endtask
+
+  task automatic test_ack_behind_held_send();
+    int trial_paths[$];
+    int trial_tsn[$];
+    int lags[$];
+    watchdog_cycles = 40000;
+    start_run();
+
+    // From release 1.4 an ACK 1 to 7 cycles behind its own send clears, so the model counts it at once
+    model.free_window = 0;
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 400);
+    lags = '{1, 8, 9, 2};
+    for (int slice = 0; slice < 8; slice++)
+      foreach (lags[i])
+        held_send_trial(slice, lags[i], (slice + i) % 2, trial_paths, trial_tsn);
+
+    // Nothing may be requested, which every send here would be 400 cycles after it had its ACK been stale
+    wait_cycles(600);
+    foreach (trial_paths[i])
+      if (rtx_seen(trial_paths[i], trial_tsn[i]))
+        fail($sformatf("path %0d TSN %0d requested after its own ACK", trial_paths[i], trial_tsn[i]));
+    check_counters("ack_behind_held_send");
+  endtask
+
   initial begin
     model = new();
     model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
@@ -3860,6 +4114,8 @@
       "quantile_walk": test_quantile_walk();
       "bist_pulse_ports": test_bist_pulse_ports();
       "ack_backlog_order": test_ack_backlog_order();
+      "bist_pulse_drain": test_bist_pulse_drain();
+      "ack_behind_held_send": test_ack_behind_held_send();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -188,6 +188,23 @@
        the send), and the ACK of that send 8 to 10 cycles after it. In every trial STALE_ACK must rise by the
        number of stale ACKs and ACKED by 33, and no request may follow.
      -
+   * - ``bist_pulse_drain``
+     - Release 1.4. Slice 1 holds path 1 TSN 32 behind the ACK of TSN 0 (case 4), which waits behind two rounds of
+       ACKs on ring bank 0. Eight sends to other paths of slice 1 follow, the last of them path 81 TSN 32 (its TSN 0
+       was requested with TIMEOUT_DEFAULT 100), so that it waits in the distributor for a credit. The late ACK of
+       path 81 TSN 0 comes one cycle after it, then more bank-0 ACKs. A 1-cycle ``bist_mode`` pulse comes 0 to 4
+       cycles after one of those ACKs moved, and a send of path 0 0 to 4 cycles after the pulse, in 25 trials, each
+       after a core reset. After the reopen the sender starts a fresh window on every path of the trial (180
+       sends), and OVERRUN must not rise. The counters must match the model at the end.
+     -
+   * - ``ack_behind_held_send``
+     - Release 1.4. In every slice: a full window on local path 0 with the ACKs of all but its oldest TSN, 16 stale
+       ACKs one a cycle on the other paths of ring bank 0, the ACK of the oldest TSN with the send of its slot
+       (case 4 holds the send in the slice), and one send to each of 8 other local paths right behind it. The last
+       of those finds no send credit and waits in the distributor. Its own ACK moves 1, 2, 8 or 9 cycles after it,
+       and the others' ACKs later. In every trial STALE_ACK must rise by 16 and ACKED by 41, and no request may
+       follow with TIMEOUT_DEFAULT 400.
+     -
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
@@ -299,6 +316,16 @@
 for the window when it moves 8 or more cycles after its own send). The model's default of 8, which every other run
 keeps, also accepts a stale outcome at exactly 8 cycles.
 
+``bist_pulse_drain`` discards the model's entries in the first cycle in which both ports are low, counted from the
+fifth cycle after the rise, because the backlog can hold both ports low before the pulse acts. A record that is
+presented then still moves after the reopen and belongs to the new window. The run counts on the interface's rule
+that every record taken before the reopen is discarded, so a fresh TSN on any slot that the trial used must be
+written, whichever slice the record was bound for.
+
+``ack_behind_held_send`` sets the model's free window to 0, because from release 1.4 an ACK that moves 1 to 7
+cycles after its own send clears. Which send waits in the distributor follows from the slice's 8 send credits
+(``INPUT_QUEUE_DEPTH``), and the run checks at the ports only that the ACK moved exactly that many cycles after it.
+
 Bad expectations
 ----------------
 
@@ -402,13 +429,23 @@
      - ``path 31, 11 stale ACKs, send 0 cycles after the oldest ACK and its own ACK 8 after it: STALE_ACK rose by
        12 and ACKED by 32, expected 11 and 33`` and ``path 31 TSN 32 expired at decision 955 but its ACK moved in
        cycle 548``, in 14 of the 24 trials
+   * - ``bist_pulse_drain`` on the release 1.4 RTL
+     - The release 1.4 sources before the change that keeps the slices in test mode until every slice is drained
+       and the distributor holds nothing for it.
+     - ``bist_pulse_drain d=0 k=2: OVERRUN rose by 1 in the fresh window after the reopen in cycle 2686``, in 1 of
+       the 25 trials
+   * - ``ack_behind_held_send`` on a changed RTL
+     - The distributor without its ACK hold (``ack_slice_open[i]`` is ``ack_credit_available[i]``).
+     - ``slice 0, ACK 1 cycles after the send that waited for a credit: STALE_ACK rose by 17 and ACKED by 40,
+       expected 16 and 41`` and ``path 80 TSN 0 expired at decision 962 but its ACK moved in cycle 553``, with lags
+       1 and 2 in every slice
 
 These runs are not in the sign-off list. ``make bench-faults-eco`` builds the patched bench in Verilator and runs
 the release 1.1 ones but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL``
 and its error. ``make bench-faults-eco2`` (``mk/bench_eco2.mk``) does the same for the release 1.2 ones, and ``make
 bench-path-timeout-r11`` builds the release 1.1 sources with the release 1.2 bench patch and fails unless
-``path_timeout`` ends with ``BENCH FAIL`` and its error. The changed RTL of the ACK queue and the release 1.4 sources
-without their changes were run by hand.
+``path_timeout`` ends with ``BENCH FAIL`` and its error. The changed RTL of the ACK queue and of the distributor and
+the release 1.4 sources without their changes were run by hand.
 
 Memory faults and the BIST log
 ==============================
