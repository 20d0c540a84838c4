--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -2839,6 +2839,693 @@
     check_counters("age23");
   endtask
 
+  // Quantile walks against a stream of samples. Each listed path first takes a tail sample and enough short ones
+  // that every histogram state it then passes through gives the tail's bucket, and short samples keep arriving
+  // while PATH_TIMEOUT is read. Every read must return the value of a state that the path held since that setup,
+  // and with losses every request must come above that timeout.
+  int walk_paths[$];
+  longint walk_setup_done;
+  bit walk_stream_on;
+  int walk_reads;
+  int walk_requests;
+
+  // Sends on the listed paths every low to high cycles, each acknowledged rtt_low to rtt_high cycles after it moved,
+  // and one in lose_every lost (0: none). A path whose next slot still waits skips its turn. Once the stream stops,
+  // the sends already queued still get their ACKs.
+  task automatic walk_stream(int low, int high, int rtt_low, int rtt_high, int lose_every);
+    longint next_send[$];
+    int pending_ids[$];
+    int pending_paths[$];
+    int pending_tsn[$];
+    int pending_rtt[$];
+    int count;
+    count = 0;
+    foreach (walk_paths[i])
+      next_send.push_back(cycle + 1 + below(high));
+    while (walk_stream_on || pending_ids.size() > 0) begin
+      foreach (walk_paths[i])
+        if (walk_stream_on && cycle >= next_send[i]) begin
+          int path;
+          path = walk_paths[i];
+          next_send[i] = cycle + low + below(high - low + 1);
+          if (out_tsn[path][next_tsn[path] % SLOTS] >= 0)
+            continue;
+          count++;
+          pending_paths.push_back(path);
+          pending_tsn.push_back(next_tsn[path]);
+          if (lose_every > 0 && count % lose_every == 0)
+            pending_rtt.push_back(-1);
+          else
+            pending_rtt.push_back(rtt_low + below(rtt_high - rtt_low + 1));
+          pending_ids.push_back(send_next(path, 0, cycle + 1));
+        end
+      for (int i = pending_ids.size() - 1; i >= 0; i--)
+        if (moved_at(pending_ids[i]) >= 0) begin
+          if (pending_rtt[i] >= 0)
+            void'(queue_ack(pending_paths[i], pending_tsn[i], moved_at(pending_ids[i]) + pending_rtt[i]));
+          pending_ids.delete(i);
+          pending_paths.delete(i);
+          pending_tsn.delete(i);
+          pending_rtt.delete(i);
+        end
+      @(tick);
+    end
+  endtask
+
+  // PATH_TIMEOUT of the listed paths in turn, a few reads after each PATH_SELECT write, while the stream runs
+  task automatic walk_reader(int reads_per_path);
+    logic [31:0] value;
+    int turn;
+    turn = 0;
+    while (walk_stream_on) begin
+      int path;
+      path = walk_paths[turn % walk_paths.size()];
+      turn++;
+      reg_write(ADDR_PATH_SELECT, path);
+      for (int k = 0; k < reads_per_path && walk_stream_on; k++) begin
+        longint start;
+        bit seen;
+        string values;
+        start = cycle;
+        reg_read(ADDR_PATH_TIMEOUT, value);
+        walk_reads++;
+        seen = 0;
+        values = "";
+        for (int i = 0; i < model.spans[path].size(); i++)
+          if (model.spans[path][i].stop >= walk_setup_done) begin
+            values = {values, $sformatf(" %h", 32'(model.spans[path][i].value))};
+            if (model.spans[path][i].value == longint'(value))
+              seen = 1;
+          end
+        if (!seen)
+          fail($sformatf("PATH_TIMEOUT of path %0d reads %h, but its histogram states since cycle %0d give%s", path,
+                         value, walk_setup_done, values));
+        else if (!model.timeout_allowed(path, longint'(value), start, cycle))
+          fail($sformatf("PATH_TIMEOUT of path %0d reads %h; model now %h", path, value, model.timeout_now(path)));
+      end
+    end
+  endtask
+
+  // Requests of the listed paths: each must come above the lowest timeout of the path's states since the setup
+  task automatic walk_rtx_check(int log_start);
+    for (int i = log_start; i < rtx_log.size(); i++) begin
+      longint lowest;
+      bit listed;
+      listed = 0;
+      foreach (walk_paths[j])
+        if (walk_paths[j] == rtx_log[i].path)
+          listed = 1;
+      if (!listed)
+        continue;
+      walk_requests++;
+      lowest = TIMEOUT_MAX;
+      for (int k = 0; k < model.spans[rtx_log[i].path].size(); k++)
+        if (model.spans[rtx_log[i].path][k].stop >= walk_setup_done &&
+            (model.spans[rtx_log[i].path][k].value & TIMEOUT_MAX) < lowest)
+          lowest = model.spans[rtx_log[i].path][k].value & TIMEOUT_MAX;
+      if (rtx_log[i].age <= lowest)
+        fail($sformatf("path %0d TSN %0d requested at age %0d, not above %0d, its lowest timeout since cycle %0d",
+                       rtx_log[i].path, rtx_log[i].tsn, rtx_log[i].age, lowest, walk_setup_done));
+    end
+  endtask
+
+  task automatic test_quantile_walk();
+    int ids[$];
+    int tsn[$];
+    int log_start;
+    watchdog_cycles = 60000;
+    start_run();
+    walk_reads = 0;
+    walk_requests = 0;
+    walk_paths.delete();
+    for (int i = 0; i < 8; i++)
+      walk_paths.push_back(8 * ((31 - 4 * i) % model.paths_per_slice) + (i + 1) % 8);
+
+    // Quantile 1023 with HIST_SHIFT 3: a tail sample of 2,171 cycles (bucket 17, edge 3,072) and one of 9 cycles.
+    // While a path holds fewer than 1,024 samples, only the tail's bucket meets the quantile.
+    reg_write(ADDR_HIST_SHIFT, 3);
+    reg_write(ADDR_QUANTILE, 1023);
+    reg_write(ADDR_MARGIN, 16);
+    reg_write(ADDR_MIN_SAMPLES, 1);
+    wait_cycles(100);
+    foreach (walk_paths[i]) begin
+      tsn.push_back(next_tsn[walk_paths[i]]);
+      ids.push_back(send_next(walk_paths[i], 0, cycle + 1 + i));
+    end
+    foreach (ids[i]) begin
+      wait_moved(ids[i], 50);
+      void'(queue_ack(walk_paths[i], tsn[i], moved_at(ids[i]) + 2171));
+    end
+    wait_records_out(2400);
+    ids.delete();
+    tsn.delete();
+    foreach (walk_paths[i]) begin
+      tsn.push_back(next_tsn[walk_paths[i]]);
+      ids.push_back(send_next(walk_paths[i], 0, cycle + 1 + i));
+    end
+    foreach (ids[i]) begin
+      wait_moved(ids[i], 50);
+      void'(queue_ack(walk_paths[i], tsn[i], moved_at(ids[i]) + 9));
+    end
+    wait_records_out(100);
+    walk_setup_done = cycle;
+    foreach (walk_paths[i])
+      $display("path %0d: model timeout %h after the setup", walk_paths[i], model.timeout_now(walk_paths[i]));
+
+    // Samples of 9 to 14 cycles every 5 to 25 cycles on every listed path, and reads, once every timeout is fresh
+    wait_cycles(2600);
+    walk_stream_on = 1;
+    fork
+      walk_stream(5, 25, 9, 14, 0);
+      walk_reader(3);
+      begin
+        wait_cycles(6000);
+        walk_stream_on = 0;
+      end
+    join
+    wait_records_out(200);
+    stop_traffic(400);
+    $display("cycle %0d: quantile 1023: %0d PATH_TIMEOUT reads", cycle, walk_reads);
+    check_counters("quantile walk, quantile 1023");
+
+    // The reset values of QUANTILE, MARGIN and MIN_SAMPLES with HIST_SHIFT 8: a tail sample of 2,000 cycles
+    // (bucket 6, edge 2,048) and 40 of 40 to 60 cycles (bucket 0) give 3,072 until a path holds 103 samples
+    reg_write(ADDR_QUANTILE, 1014);
+    reg_write(ADDR_MARGIN, 24);
+    reg_write(ADDR_MIN_SAMPLES, 32);
+    reg_write(ADDR_HIST_SHIFT, 8);
+    wait_cycles(100);
+    ids.delete();
+    tsn.delete();
+    foreach (walk_paths[i]) begin
+      tsn.push_back(next_tsn[walk_paths[i]]);
+      ids.push_back(send_next(walk_paths[i], 0, cycle + 1 + i));
+    end
+    foreach (ids[i]) begin
+      wait_moved(ids[i], 50);
+      void'(queue_ack(walk_paths[i], tsn[i], moved_at(ids[i]) + 2000));
+    end
+    wait_records_out(2200);
+    for (int n = 0; n < 40; n++) begin
+      ids.delete();
+      tsn.delete();
+      foreach (walk_paths[i]) begin
+        tsn.push_back(next_tsn[walk_paths[i]]);
+        ids.push_back(send_next(walk_paths[i], 0, cycle + 1 + i));
+      end
+      foreach (ids[i]) begin
+        wait_moved(ids[i], 50);
+        void'(queue_ack(walk_paths[i], tsn[i], moved_at(ids[i]) + 40 + below(21)));
+      end
+      wait_cycles(4);
+    end
+    wait_records_out(200);
+    walk_setup_done = cycle;
+    foreach (walk_paths[i])
+      $display("path %0d: model timeout %h after the setup", walk_paths[i], model.timeout_now(walk_paths[i]));
+
+    // Samples of 40 to 60 cycles every 60 to 140 cycles and one send in four lost, with the learned timeouts
+    wait_cycles(2600);
+    log_start = rtx_log.size();
+    walk_stream_on = 1;
+    fork
+      walk_stream(60, 140, 40, 60, 4);
+      walk_reader(3);
+      begin
+        wait_cycles(6000);
+        walk_stream_on = 0;
+      end
+    join
+    wait_records_out(200);
+    stop_traffic(4000);
+    walk_rtx_check(log_start);
+    $display("cycle %0d: reset values: %0d PATH_TIMEOUT reads in both parts, %0d requests", cycle, walk_reads,
+             walk_requests);
+    if (walk_requests < 40)
+      fail($sformatf("bench: only %0d requests on the listed paths", walk_requests));
+    check_counters("quantile_walk");
+  endtask
+
+  // Short bist_mode pulses with a send presented in every cycle, all to one slice, and ACKs to that slice up to the
+  // rise, so that the slice is still applying records when the ports close. The end of BIST discards what the ports
+  // took before they closed. A send that a port takes once it has closed must be tracked like any other: it is
+  // requested after its timeout unless it is acknowledged, and then its ACK clears it.
+  task automatic bist_pulse_trial(int length, int slice, int phase, ref int tracked, ref int early);
+    int pulse_paths[$];
+    int pulse_ids[$];
+    int pulse_tsn[$];
+    int tracked_paths[$];
+    int tracked_tsn[$];
+    bit tracked_acked[$];
+    longint rise;
+    longint closed;
+    int path;
+    int first;
+
+    // The rise comes at a chosen count of the time base modulo 4
+    rise = cycle + 48;
+    while ((rise - core_reset_rise) % 4 != phase)
+      rise++;
+
+    // Sends whose ACKs reach the slice up to the rise, then one send a cycle from 8 cycles before the rise
+    first = below(model.paths_per_slice);
+    for (int i = 0; i < 14; i++) begin
+      path = 8 * ((first + i) % model.paths_per_slice) + slice;
+      void'(queue_ack(path, next_tsn[path], rise - 12 + i));
+      void'(send_next(path, 0, rise - 40 + i));
+    end
+    for (int i = 0; i < 24; i++) begin
+      path = 8 * ((first + 14 + i) % model.paths_per_slice) + slice;
+      pulse_paths.push_back(path);
+      pulse_tsn.push_back(next_tsn[path]);
+      pulse_ids.push_back(send_next(path, 0, rise - 8 + i));
+    end
+
+    // The pulse, and the cycle in which both ports are first seen closed after its rise; what they took before
+    // that is discarded
+    while (cycle < rise - 1)
+      @(tick);
+    bist_mode_next = 1'b1;
+    closed = -1;
+    while (cycle < rise + 40 && closed < 0) begin
+      @(tick);
+      if (cycle >= rise + length - 1)
+        bist_mode_next = 1'b0;
+      if (send_ready !== 1'b1 && ack_ready !== 1'b1) begin
+        closed = cycle;
+        model.discard(cycle);
+        for (int p = 0; p < PATHS; p++)
+          for (int s = 0; s < SLOTS; s++)
+            out_tsn[p][s] = -1;
+      end
+    end
+    while (cycle < rise + length - 1)
+      @(tick);
+    bist_mode_next = 1'b0;
+    if (closed < 0) begin
+      fail($sformatf("pulse of %0d cycles: the record ports never closed", length));
+      return;
+    end
+    wait_ports_open();
+    wait_records_out(200);
+
+    // Every send taken after the close: one in two is acknowledged, the others must be requested
+    foreach (pulse_ids[i])
+      if (moved_at(pulse_ids[i]) >= closed) begin
+        tracked_paths.push_back(pulse_paths[i]);
+        tracked_tsn.push_back(pulse_tsn[i]);
+        tracked_acked.push_back(i % 2 == 0);
+        if (i % 2 == 0)
+          void'(queue_ack(pulse_paths[i], pulse_tsn[i], moved_at(pulse_ids[i]) + 12));
+        if (moved_at(pulse_ids[i]) < closed + 20) begin
+          early++;
+          $display("pulse of %0d cycles, rise %0d, close %0d: send of path %0d TSN %0d taken in cycle %0d", length,
+                   rise, closed, pulse_paths[i], pulse_tsn[i], moved_at(pulse_ids[i]));
+        end
+      end
+    tracked += tracked_paths.size();
+    for (int waited = 0; waited < 300; waited++) begin
+      int missing;
+      missing = 0;
+      foreach (tracked_paths[i])
+        if (!tracked_acked[i] && !rtx_seen(tracked_paths[i], tracked_tsn[i]))
+          missing++;
+      if (missing == 0)
+        break;
+      @(tick);
+    end
+    foreach (tracked_paths[i])
+      if (!tracked_acked[i] && !rtx_seen(tracked_paths[i], tracked_tsn[i]))
+        fail($sformatf("pulse of %0d cycles: path %0d TSN %0d, sent after the close in cycle %0d, never requested",
+                       length, tracked_paths[i], tracked_tsn[i], closed));
+      else if (tracked_acked[i] && rtx_seen(tracked_paths[i], tracked_tsn[i]))
+        fail($sformatf("pulse of %0d cycles: path %0d TSN %0d, sent after the close in cycle %0d, requested after ACK",
+                       length, tracked_paths[i], tracked_tsn[i], closed));
+    wait_cycles(20);
+  endtask
+
+  task automatic test_bist_pulse_ports();
+    int tracked;
+    int early;
+    watchdog_cycles = 60000;
+    start_run();
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 40);
+    tracked = 0;
+    early = 0;
+
+    // Pulses of 1 to 3 cycles end before the slices have closed: every slice at every phase of the scanner's banks
+    for (int length = 1; length <= 3; length++)
+      for (int slice = 0; slice < 8; slice++)
+        for (int phase = 0; phase < 4; phase++)
+          bist_pulse_trial(length, slice, phase, tracked, early);
+    for (int length = 4; length <= 12; length++)
+      bist_pulse_trial(length, length % 8, length % 4, tracked, early);
+    $display("%0d sends taken after the ports closed, %0d of them within 20 cycles of the close", tracked, early);
+    check_counters("bist_pulse_ports");
+  endtask
+
+  // A full window on one path, every ACK back but the oldest's, then a backlog of stale ACKs on the other paths of
+  // its ring bank, the oldest ACK with the send of its slot (case 4 holds the send until that ACK is applied), and
+  // the ACK of that send 8 or more cycles after it. Both ACKs must clear and the backlog count as stale.
+  task automatic ack_backlog_trial(int path, int backlog, int skew, int delay, ref int trial_paths[$],
+                                   ref int trial_tsn[$]);
+    logic [31:0] stale_before;
+    logic [31:0] acked_before;
+    logic [31:0] stale_after;
+    logic [31:0] acked_after;
+    int neighbours[$];
+    int base;
+    int ack_id;
+    int send_id;
+    int last_id;
+    longint target;
+    for (int other = (path >> 3) % 4; other < model.paths_per_slice; other += 4)
+      if (other != path >> 3)
+        neighbours.push_back(8 * other + path % 8);
+    reg_read(ADDR_STALE_ACK, stale_before);
+    reg_read(ADDR_ACKED, acked_before);
+
+    // TSN base to base + 31, and the ACKs of base + 1 to base + 31
+    base = next_tsn[path];
+    for (int i = 0; i < 32; i++)
+      void'(send_next(path, 0, cycle + 2 + i));
+    for (int i = 1; i < 32; i++)
+      void'(queue_ack(path, base + i, cycle + 46 + i));
+    wait_records_out(200);
+    wait_cycles(20);
+
+    // Stale ACKs one a cycle, then the ACK of base with the send of base + 32, then that send's own ACK
+    target = cycle + 2;
+    for (int i = 0; i < backlog; i++)
+      void'(queue_ack(neighbours[i % neighbours.size()], next_tsn[neighbours[i % neighbours.size()]], target + i));
+    ack_id = queue_ack(path, base, target + backlog);
+    send_id = send_linked(path, ack_id, skew);
+    wait_moved(send_id, 200);
+    last_id = queue_ack(path, base + 32, moved_at(send_id) + delay);
+    wait_moved(last_id, 200);
+    trial_paths.push_back(path);
+    trial_tsn.push_back(base + 32);
+    $display("path %0d, %0d stale ACKs: ACK of TSN %0d in cycle %0d, send of TSN %0d in %0d, its ACK in %0d", path,
+             backlog, base, moved_at(ack_id), base + 32, moved_at(send_id), moved_at(last_id));
+    if (moved_at(last_id) - moved_at(send_id) < 8 || moved_at(send_id) < moved_at(ack_id))
+      fail($sformatf("bench: path %0d moved its records outside the sender's rules", path));
+
+    wait_cycles(40);
+    reg_read(ADDR_STALE_ACK, stale_after);
+    reg_read(ADDR_ACKED, acked_after);
+    if (stale_after - stale_before != backlog || acked_after - acked_before != 33)
+      fail({$sformatf("path %0d, %0d stale ACKs, send %0d cycles after the oldest ACK and its own ACK %0d after it: ",
+                      path, backlog, moved_at(send_id) - moved_at(ack_id), moved_at(last_id) - moved_at(send_id)),
+            $sformatf("STALE_ACK rose by %0d and ACKED by %0d, expected %0d and 33", stale_after - stale_before,
+                      acked_after - acked_before, backlog)});
+  endtask
+
+  // The model takes an ACK up to 8 cycles behind its own send as either outcome. The interface counts one of 8
+  // cycles for the window, so this run holds the model to 7.
+  task automatic test_ack_backlog_order();
+    int trial_paths[$];
+    int trial_tsn[$];
+    int trial;
+    int path;
+    watchdog_cycles = 40000;
+    start_run();
+    model.free_window = 7;
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 400);
+
+    // Every slice and bank, path 31 first
+    trial = 0;
+    for (int backlog = 11; backlog <= 20; backlog += 3)
+      for (int skew = 0; skew < 2; skew++)
+        for (int delay = 8; delay <= 10; delay++) begin
+          path = 8 * ((3 + 5 * trial) % model.paths_per_slice) + (7 + trial) % 8;
+          ack_backlog_trial(path, backlog, skew, delay, trial_paths, trial_tsn);
+          trial++;
+        end
+
+    // Nothing may be requested, which TSN base + 32 would be 400 cycles after its send had its ACK been stale
+    wait_cycles(600);
+    foreach (trial_paths[i])
+      if (rtx_seen(trial_paths[i], trial_tsn[i]))
+        fail($sformatf("path %0d TSN %0d requested after its own ACK", trial_paths[i], trial_tsn[i]));
+    check_counters("ack_backlog_order");
+  endtask
+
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
+    // An ACK 1 to 7 cycles behind its own send must clear, so the model counts it at once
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
@@ -2871,6 +3558,11 @@
       "rtx_telemetry": test_rtx_telemetry();
       "ack_burst": test_ack_burst();
       "rtx_age23": test_rtx_age23();
+      "quantile_walk": test_quantile_walk();
+      "bist_pulse_ports": test_bist_pulse_ports();
+      "ack_backlog_order": test_ack_backlog_order();
+      "bist_pulse_drain": test_bist_pulse_drain();
+      "ack_behind_held_send": test_ack_behind_held_send();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -143,6 +143,50 @@
        right after the burst must take 5 or 6 cycles, and no entry may expire in the 3,200 cycles after the last
        burst (timeout 3,000).
      - ``ack_burst_latency_max``
+   * - ``quantile_walk``
+     - Eight paths, one in each slice, are set up so that every histogram state they pass through gives one
+       timeout: with QUANTILE 1023, MARGIN 16, MIN_SAMPLES 1 and HIST_SHIFT 3, a sample of 2,171 cycles and one of 9
+       give 3,072 for as long as a path holds fewer than 1,024 samples. For 6,000 cycles each path then takes a
+       sample of 9 to 14 cycles every 5 to 25 cycles, while PATH_TIMEOUT of the eight paths is read in turn, three
+       reads after each PATH_SELECT write. Every read must return the value of a state that its path has held since
+       the setup, and one that the model allows. The second part takes the reset values of QUANTILE, MARGIN and
+       MIN_SAMPLES with HIST_SHIFT 8 (a sample of 2,000 cycles and 40 of 40 to 60 give 3,072 until a path holds 103
+       samples), a sample every 60 to 140 cycles and one send in four lost. There every request on the eight paths
+       must also come above 3,072, and at least 40 requests must come.
+     -
+   * - ``bist_pulse_ports``
+     - With TIMEOUT_DEFAULT 40, ``bist_mode`` pulses of 1, 2 and 3 cycles for every slice in each phase of the time
+       base modulo 4, then one pulse of each length from 4 to 12 cycles. From 8 cycles before the rise a send is
+       presented in every cycle, all to the pulse's slice, and ACKs of earlier sends to that slice move up to the
+       cycle after the rise, so that the slice is still applying records when the ports close. A send that a port
+       takes after both ports were first seen low must be tracked like any other: every second one is acknowledged
+       12 cycles after it moved and must not be requested, and the others must be requested. The counters must
+       match the model at the end.
+     -
+   * - ``ack_backlog_order``
+     - 24 trials on paths that cover every slice and ring bank, path 31 first. A full window goes out on the path
+       and every TSN but the oldest is acknowledged. Then come 11, 14, 17 or 20 stale ACKs one a cycle on the other
+       paths of the same slice and bank, the ACK of the oldest TSN with the send of its slot in the same cycle or the
+       next (case 4 holds the send), and the ACK of that send 8, 9 or 10 cycles after it. In every trial STALE_ACK
+       must rise by the number of stale ACKs and ACKED by 33, and no request may follow (TIMEOUT_DEFAULT 400).
+     -
+   * - ``bist_pulse_drain``
+     - 25 trials, each after a core reset. Slice 1 holds path 1 TSN 32 behind the ACK of TSN 0 (case 4), which waits
+       behind two rounds of ACKs on ring bank 0. Eight sends to other paths of slice 1 follow, the last of them path
+       81 TSN 32 (its TSN 0 was requested with TIMEOUT_DEFAULT 100), so that it waits in the distributor for a send
+       credit. The late ACK of path 81 TSN 0 moves one cycle after it, and more ACKs on bank 0 follow. A
+       ``bist_mode`` pulse of one cycle comes 0 to 4 cycles after one of those ACKs moved, and a send of path 0 0 to
+       4 cycles after the pulse. Once the ports reopen, the sender starts a fresh window on every path of the trial
+       (180 sends), and OVERRUN must not rise. The counters must match the model at the end.
+     -
+   * - ``ack_behind_held_send``
+     - Four trials in every slice. Local path 0 sends a full window and gets the ACKs of all but its oldest TSN.
+       Then come 16 stale ACKs one a cycle on other paths of ring bank 0, the ACK of the oldest TSN with the send of
+       its slot (case 4 holds the send in the slice), and one send to each of 8 other local paths right behind it.
+       The last of those finds no send credit and waits in the distributor. Its own ACK moves 1, 2, 8 or 9 cycles
+       after it, and the other ACKs later. In every trial STALE_ACK must rise by 16 and ACKED by 41, and no request
+       may follow (TIMEOUT_DEFAULT 400).
+     -
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
@@ -160,6 +204,41 @@
 on two threads (8,391,413 cycles, largest age 8,390,435, RTX_HELD 8,390,112). The sign-off runs the bench in Verilator and
 gives all runs 40 seconds together, so this run is not in the sign-off list and is run by hand.
 
+Walk, pulse and order runs
+--------------------------
+
+``quantile_walk``, ``bist_pulse_ports``, ``ack_backlog_order``, ``bist_pulse_drain`` and ``ack_behind_held_send``
+add checks of their own to the model's, so that a failure names the read, the send or the trial at fault. They are
+not in the sign-off list and are run by name like any other run.
+
+``quantile_walk`` holds every PATH_TIMEOUT read to the timeouts of the histogram states that its path has held since
+the setup, which the model keeps as the spans of its timeout history. The reads begin 2,600 cycles after the setup.
+Every path has had a fresh timeout by then, since the walk reaches each path at least every 2,048 cycles, so the
+model's own window of 2,600 cycles back allows the same single value. A request must come above the lowest of those
+timeouts.
+
+``bist_pulse_ports`` takes the first cycle after the rise in which both ports are seen low as the point up to which
+the end of BIST discards what the ports took, and the model discards its entries in that cycle. A send taken after
+that point must be tracked, and the run keeps its own list of such sends besides the model's check for missing
+requests. The interface does not say whether an ACK that moves between the fall of ``bist_mode`` and the clear meets
+its entry, so no ACK of an older entry moves later than the cycle after the rise, which is before the earliest close
+that the interface allows.
+
+``ack_backlog_order`` sets the model's free window to 7 cycles, as the rules for the sender have it (an ACK counts
+for the window when it moves 8 or more cycles after its own send). The model's default of 8, which every other run
+keeps, also accepts a stale outcome at exactly 8 cycles.
+
+``bist_pulse_drain`` discards the model's entries in the first cycle in which both ports are low, counted from the
+fifth cycle after the rise, because the backlog can hold both ports low before the pulse acts. A record that is
+presented then still moves after the reopen and belongs to the new window. The run relies on the rule that every
+record taken before the reopen is discarded, so a fresh TSN on any slot that the trial used must be written,
+whichever slice the record was bound for.
+
+``ack_behind_held_send`` sets the model's free window to 0. A send that waits in the distributor for its credits
+must still be written before its own ACK is applied, so an ACK that moves 1 to 7 cycles after its own send clears.
+Which send waits follows from the slice's 8 send credits (``INPUT_QUEUE_DEPTH``), and at the ports the run checks
+only that the ACK moved exactly that many cycles after it.
+
 Bad expectations
 ----------------
 
@@ -216,10 +295,38 @@
      - An ACK queue whose storage moves whenever the next entry is valid (``ACK_QUEUE_SED`` of
        ``mk/slice_bench.mk``, applied where ``WIDTH`` is the ACK record's 41 bits).
      - ``path 64 TSN 1 expired at decision 3264 but its ACK moved in cycle 365``, ``ACKED reads 1, model -1``
+   * - ``quantile_walk`` on a changed RTL
+     - A quantile unit whose walk sums N in one pass over the path's words and searches in a second, so that a
+       sample that lands between the passes counts in C(b) but not in N.
+     - ``PATH_TIMEOUT of path 218 reads 80000010, but its histogram states since cycle 2661 give 80000c00``, and
+       reads of 8000000c, 80000010 or 80000018 on all eight paths. With the reset values, early requests such as
+       ``path 94 TSN 464 expired at age 2540 (decision 20707), not above any timeout it may have had (lowest 3072)``
+   * - ``bist_pulse_ports`` on a changed RTL
+     - Record ports that open again for 4 - L cycles after a pulse of L cycles up to 3, while the slices go on to
+       clear.
+     - ``pulse of 1 cycles: path 16 TSN 0, sent after the close in cycle 297, never requested`` in every pulse of 1
+       cycle and in those of 2 cycles, 135 errors in all
+   * - ``ack_backlog_order`` on a changed RTL
+     - A slice in which a send waits for every ACK of its slot, its own among them, so that its own ACK reads the
+       slot before the send is written.
+     - ``path 31, 11 stale ACKs, send 0 cycles after the oldest ACK and its own ACK 8 after it: STALE_ACK rose by
+       12 and ACKED by 32, expected 11 and 33`` and ``path 31 TSN 32 expired at decision 891 but its ACK moved in
+       cycle 486``, in 14 of the 24 trials
+   * - ``bist_pulse_drain`` on a changed RTL
+     - Slices that leave test mode as soon as the synchronized ``bist_mode`` falls, so that a slice can clear while
+       a record for it still waits in the distributor, and apply that record after the clear.
+     - ``bist_pulse_drain d=0 k=2: OVERRUN rose by 1 in the fresh window after the reopen in cycle 2524``, in 1 of
+       the 25 trials
+   * - ``ack_behind_held_send`` on a changed RTL
+     - The distributor without its ACK hold (``ack_slice_open[i]`` is ``ack_credit_available[i]``).
+     - ``slice 0, ACK 1 cycles after the send that waited for a credit: STALE_ACK rose by 17 and ACKED by 40,
+       expected 16 and 41`` and ``path 80 TSN 0 expired at decision 898 but its ACK moved in cycle 492``, with lags
+       1 and 2 in every slice. The changed slice of the ``ack_backlog_order`` row fails this run in 28 of its 32
+       trials, with lags 8 and 9 as well.
 
 These runs are not in the sign-off list. ``make bench-faults-eco`` builds the patched bench in Verilator and runs
 every one of them but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL`` and
-its error.
+its error. The changed copies of the RTL were run by hand.
 
 Memory faults and the BIST log
 ==============================
