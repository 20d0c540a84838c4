diff --git a/model/rto_model_pkg.sv b/model/rto_model_pkg.sv
index 71e0802..c2dc41b 100644
--- a/model/rto_model_pkg.sv
+++ b/model/rto_model_pkg.sv
@@ -107,6 +107,14 @@ package rto_model_pkg;
     longint due;
   } expiry_check_t;
 
+  typedef struct {
+    longint moved;
+    longint age;
+  } rtx_move_t;
+
+  localparam int TELEMETRY_HISTORY = 1024;
+  localparam longint COUNTER_MODULUS = 64'd1 << 32;
+
   class rto_model;
 
     // Build and checking knobs
@@ -158,6 +166,23 @@ package rto_model_pkg;
     longint bad_path;
     longint expired;
 
+    // EXPIRED counts at the decision, and the model learns of it when the request moves, so a decision before the
+    // last counter clear is not counted and one inside that clear's access may be counted or not
+    longint clear_start;
+    longint clear_ready;
+    longint expired_either;
+
+    // Retransmit port telemetry. Held cycles are kept as a running total since the core reset, with the total at the
+    // end of each recent cycle, so that a counter clear or a read can be placed against them after its access.
+    longint held_total;
+    longint held_history[TELEMETRY_HISTORY];
+    longint held_base;
+    longint held_either;
+    longint telemetry_start;
+    rtx_move_t moves[$];
+    longint age_floor;
+    longint age_either[$];
+
     int errors;
 
     function new();
@@ -191,13 +216,27 @@ package rto_model_pkg;
       overrun = 0;
       bad_path = 0;
       expired = 0;
+      expired_either = 0;
+      clear_start = -1;
+      clear_ready = -1;
       phase = -1;
       for (int i = 0; i < 8; i++)
         last_decision[i] = 0;
       checks.delete();
+      reset_telemetry(now);
       discard(now);
     endfunction
 
+    function void reset_telemetry(longint now);
+      held_total = 0;
+      held_base = 0;
+      held_either = 0;
+      telemetry_start = now;
+      moves.delete();
+      age_floor = 0;
+      age_either.delete();
+    endfunction
+
     // Entries, heads and histograms, as when bist_mode falls
     function void discard(longint now);
       for (int p = 0; p < PATHS; p++) begin
@@ -225,6 +264,100 @@ package rto_model_pkg;
       overrun = 0;
       bad_path = 0;
       expired = 0;
+      expired_either = 0;
+    endfunction
+
+    // rtx handshake at the east pins in cycle now, outside core reset
+    function void watch_rtx(longint now, bit held, bit moved, longint age);
+      if (held)
+        held_total++;
+      held_history[now % TELEMETRY_HISTORY] = held_total;
+      if (moved)
+        moves.push_back('{moved: now, age: age});
+      while (moves.size() > 0 && moves[0].moved < now - TELEMETRY_HISTORY / 2) begin
+        if (moves[0].age > age_floor)
+          age_floor = moves[0].age;
+        void'(moves.pop_front());
+      end
+    endfunction
+
+    function longint held_at(longint when);
+      if (when < telemetry_start)
+        return 0;
+      return held_history[when % TELEMETRY_HISTORY];
+    endfunction
+
+    // COUNTER_CLEAR written by an access that began in cycle start and whose apb_ready was seen in cycle ready.
+    // Events before start land before the clear, events after ready after it, and those in between on either side.
+    function void counter_clear(longint start, longint ready, longint now);
+      rtx_move_t kept[$];
+      if (now - start >= TELEMETRY_HISTORY / 2)
+        error($sformatf("counter clear of cycles %0d to %0d placed too late, in cycle %0d (bench)", start, ready, now));
+      clear_start = start;
+      clear_ready = ready;
+      held_either = held_at(ready) - held_at(start - 1);
+      held_base = held_at(ready);
+      age_either.delete();
+      foreach (moves[i])
+        if (moves[i].moved > ready)
+          kept.push_back(moves[i]);
+        else if (moves[i].moved >= start)
+          age_either.push_back(moves[i].age);
+      moves = kept;
+      age_floor = 0;
+    endfunction
+
+    // RTX_HELD as the model has it now, without the cycles that may land before the clear
+    function longint held_now();
+      return held_total - held_base;
+    endfunction
+
+    // Largest age that counts for certain
+    function longint age_max_now();
+      longint result;
+      result = age_floor;
+      foreach (moves[i])
+        if (moves[i].age > result)
+          result = moves[i].age;
+      return result;
+    endfunction
+
+    // A read that began in cycle start and saw apb_ready in cycle ready returns the value of one core cycle inside
+    // it. We take every port event up to four cycles before the access as counted (two of lag, and the
+    // register's own edge) and every event up to apb_ready as possibly counted.
+    function bit held_allowed(longint value, longint start, longint ready);
+      longint low;
+      longint high;
+      low = held_at(start - 4) - held_base;
+      if (low < 0)
+        low = 0;
+      high = held_at(ready) - held_base + held_either;
+      return ((value - low) % COUNTER_MODULUS + COUNTER_MODULUS) % COUNTER_MODULUS <= high - low;
+    endfunction
+
+    function string held_range(longint start, longint ready);
+      longint low;
+      low = held_at(start - 4) - held_base;
+      if (low < 0)
+        low = 0;
+      return $sformatf("%0d to %0d", low, held_at(ready) - held_base + held_either);
+    endfunction
+
+    function bit age_allowed(longint value, longint start, longint ready);
+      longint low;
+      low = age_floor;
+      foreach (moves[i])
+        if (moves[i].moved <= start - 4 && moves[i].age > low)
+          low = moves[i].age;
+      if (value == low)
+        return 1;
+      foreach (moves[i])
+        if (moves[i].moved > start - 4 && moves[i].moved <= ready && moves[i].age == value && value > low)
+          return 1;
+      foreach (age_either[i])
+        if (age_either[i] == value && value > low)
+          return 1;
+      return 0;
     endfunction
 
     // Timeout bookkeeping
@@ -548,7 +681,10 @@ package rto_model_pkg;
 
       if (found == 1)
         remove(path, slot, now);
-      expired++;
+      if (decision > clear_ready)
+        expired++;
+      else if (decision >= clear_start)
+        expired_either++;
       checks.push_back('{path: path, tsn: tsn, decision: decision, age: age,
                          due: (now > decision + window_forward) ? now : decision + window_forward});
       return tsn;
diff --git a/tb/README.rst b/tb/README.rst
index 1b6e0be..da1db0d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,15 +5,16 @@ rto_engine testbench
 The testbench ``rto_engine_tb`` drives ``rto_engine`` at its ports only and checks it against the reference model
 in ``model/rto_model_pkg.sv``, which is written from the interface document (Imperatriz-RTO interface). The model
 keeps every path's ring, valid bits and head, the histograms with the bucket, quantile and margin arithmetic, the
-six counters, and the history of timeouts that each path may have had. Where the interface leaves the order free,
-or where a register write reaches the core a few cycles before its access ends, the model accepts every allowed
-outcome and no other.
+seven counters with RTX_AGE_MAX, and the history of timeouts that each path may have had. Where the interface leaves
+the order free, or where a register write reaches the core a few cycles before its access ends, the model accepts
+every allowed outcome and no other.
 
 The bench drives every input and samples every output at the falling edge of its clock, so that a record moves in
 the cycle in which the bench saw valid and ready high, the same in every simulator and on netlists without delays.
 Each run is chosen with ``+test=NAME``. ``+seed=N`` changes the random stream, ``+period_ns=N`` sets the ``clk``
 period (1.0 ns by default), and ``pclk`` runs at 10 ns. A run ends with ``BENCH PASS``, or with ``ERROR`` lines and
-``BENCH FAIL``. A watchdog ends every run that passes its own number of cycles.
+``BENCH FAIL``. A watchdog ends every run that passes its own number of cycles. ``+fault=NAME`` gives a run a bad
+expectation (`Bad expectations`_).
 
 Checks in every run
 ===================
@@ -33,9 +34,18 @@ Checks in every run
        and for a stale ACK that wins a visit); a lost request is an error.
    * - ACK against expiry
      - An expiry of an entry whose ACK moved 3 or more cycles before the decision is an error (the slack is raised
-       only in the workload, where an ACK can wait behind a busy bank).
+       only under sustained traffic in ``workload`` and ``rtx_telemetry``, where an ACK can wait behind a busy bank).
    * - Counters
-     - SENT, ACKED, STALE_ACK, OVERRUN, BAD_PATH and EXPIRED equal the model's at quiet points.
+     - SENT, ACKED, STALE_ACK, OVERRUN, BAD_PATH, EXPIRED, RTX_HELD and RTX_AGE_MAX equal the model's at quiet
+       points (all runs but ``bist_faults``, which has no records).
+   * - Port telemetry
+     - The model counts a cycle in RTX_HELD when the bench sees ``rtx_valid`` high and ``rtx_ready`` low, and keeps
+       the age of every request that moves. A COUNTER_CLEAR write is placed by the core cycle in which its access
+       began and the one in which ``apb_ready`` was first seen high: what came before the first is cleared, what
+       came after the second is kept, and what came in between may land on either side. A read of RTX_HELD or
+       RTX_AGE_MAX may return the value of any core cycle from four cycles before the access (two of lag at the
+       port, and the register's own edge) to its ``apb_ready``. EXPIRED counts at the decision, so a request that
+       was decided before a clear and leaves after it is not counted again.
    * - Resets and modes
      - ``send_ready`` and ``ack_ready`` are low from the second edge after ``rst_n`` falls and while ``bist_mode``
        is high, ``apb_ready`` from the second ``pclk`` edge after ``presetn`` falls, ``rtx_valid`` from the fifth
@@ -84,7 +94,8 @@ Runs
      - a ``BIST_LOG`` line for each of the twelve runs
    * - ``limits``
      - Reset values, field widths, TIMEOUT_DEFAULT and PATH_TIMEOUT at the 2^23-1 clamp, writes to read-only
-       registers, unmapped and misaligned accesses; bad paths when the build has fewer than 32 local paths;
+       registers, unmapped and misaligned accesses; bad paths when the build has fewer than 32 local paths, and with
+       32 two sends on each of paths 248 to 255, one acknowledged and one expired, with BAD_PATH at 0;
        overruns, stale, duplicate and wrong-epoch ACKs; ``rtx`` held for 3,000 cycles with full expiry queues (no
        request lost, and a pending mark whose entry is acknowledged never expires the fresh entries that follow);
        twice, pending marks on most paths and TIMEOUT_DEFAULT raised to 60,000 before ``rtx`` frees, after which
@@ -115,6 +126,98 @@ Runs
        halving every 1,200 cycles with losses on every path: every expiry and PATH_TIMEOUT read must match the
        histogram before or after a whole halving, and the paths fall back to the default after four halvings.
      -
+   * - ``rtx_telemetry``
+     - Reset values of RTX_HELD and RTX_AGE_MAX; ``apb_slverr`` on reads and writes of 0x04D to 0x04F, 0x059 to
+       0x05B, 0x05C and the addresses that stay unmapped (0x00C, 0x028, 0x02C, 0x070 to 0x080, 0x100, 0x44C, 0x858,
+       0xFFC), none on 0x04C and 0x058, whose writes are ignored. On a quiet engine, single requests held for
+       exactly 1, 2, 3, 17 and 250 cycles, each read against the bench's own sum and largest age. The workload's
+       traffic at 4% loss for 9,000 cycles, with ``rtx_ready`` low in runs that start while a request waits (1 and 2
+       cycles most often, up to 29 sometimes, 30 to 400 now and then), read during the traffic and at its end. A
+       counter clear in the middle of a 600-cycle hold, and one while 48 queued requests leave around the access.
+       A core reset in the middle of a hold: both read 0 after it, and a hold of 5 cycles then reads 5.
+     - ``held_runs_1``, ``held_runs_2``, ``held_runs_3_29``, ``held_runs_30_400``
+   * - ``ack_burst``
+     - For every ring bank of every slice, four entries on each of the bank's eight paths, then their 32 ACKs back to
+       back at the west port. Every burst must take ``ack_ready`` low, every ACK must clear its entry (counters
+       against the model after each bank), ACK_LATENCY_MAX must lie between 7 and 24, a lone ACK on the same bank
+       right after the burst must take 5 or 6 cycles, and no entry may expire in the 3,200 cycles after the last
+       burst (timeout 3,000).
+     - ``ack_burst_latency_max``
+
+The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
+It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
+(the 8 of the ACK queue and one in the west port's skid buffer) at three services in four cycles, plus 6 for the
+credit loop, which takes about five cycles (Imperatriz-RTO specification, Input queues). Every one of the 32 bursts
+measures 11.
+
+Long run
+--------
+
+``+test=rtx_age23`` holds ``rtx_ready`` low for 2^23 + 1,000 cycles while slice 0 has 14 requests: ten fill its
+expiry queue, its merge queue and the ``rtx`` skid buffer, and four wait with pending marks. When ``rtx`` frees,
+the marked entries are decided with ages above 2^23, and RTX_AGE_MAX must read the largest of them with bit 23 set,
+and RTX_HELD the held cycles. It took 8 minutes 38 seconds in Verilator and 89 seconds in the four-state simulator
+on two threads (8,391,413 cycles, largest age 8,390,435, RTX_HELD 8,390,112). The sign-off runs the bench in Verilator and
+gives all runs 40 seconds together, so this run is not in the sign-off list and is run by hand.
+
+Bad expectations
+----------------
+
+Each check added for the port telemetry, the ACK bursts and the full-size paths was seen failing once. The checks
+that read RTX_HELD or RTX_AGE_MAX fail on the release 1.0 RTL, which answers 0x04C and 0x058 with ``apb_slverr``:
+every run but ``bist_faults`` then ends with ``BENCH FAIL`` (``read of 04c: done 1 slverr 1``, and in
+``rtx_telemetry`` also ``RTX_HELD 0 after holds of 1 to 1 cycles, expected 1``). The others were seen failing on a
+bad expectation, chosen with ``+fault=NAME``, or on a changed copy of the RTL:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 42 42
+
+   * - Run and fault
+     - Bad expectation
+     - Error seen
+   * - ``rtx_telemetry``, ``held_ready``
+     - The model counts every cycle with ``rtx_ready`` low.
+     - ``RTX_HELD reads 228, model 276 to 342``
+   * - ``rtx_telemetry``, ``age_last``
+     - The model keeps the last age, not the largest.
+     - ``RTX_AGE_MAX reads 109, model 74``
+   * - ``rtx_telemetry``, ``decode``
+     - 0x05C is taken as mapped.
+     - ``read of 05c: done 1 slverr 1, expected slverr 0``
+   * - ``rtx_telemetry``, ``clear_ignored``
+     - The model leaves the telemetry as it is at a counter clear.
+     - ``RTX_HELD reads 58, model 2062 to 2102``
+   * - ``rtx_telemetry``, ``reset_kept``
+     - The values before a core reset are expected after it.
+     - ``register 04c reads 00000000, expected 0000015c``
+   * - ``rtx_telemetry``, ``short_holds``
+     - Runs of one cycle are stretched to two.
+     - ``the traffic lacked runs of rtx_ready low of 1, 2 or 30 and more cycles``
+   * - ``rtx_telemetry``, ``no_loss``
+     - No packet is lost under the traffic.
+     - ``only 5 requests under traffic``
+   * - ``ack_burst``, ``burst_latency``
+     - A burst is held to the uncontended bound of 7.
+     - ``ACK_LATENCY_MAX 11, expected 7 to 7``
+   * - ``ack_burst``, ``lone_latency``
+     - A lone ACK is held to 5 cycles.
+     - ``lone ACK on bank 1 of slice 0 after a burst: ACK_LATENCY_MAX 6``
+   * - ``ack_burst``, ``thin_burst``
+     - ACKs are sent four cycles apart.
+     - ``only 0 of 32 bursts filled their ACK queue``, ``ACK_LATENCY_MAX 5, expected 7 to 24``
+   * - ``limits``, ``bad_path``
+     - The model serves 31 local paths per slice.
+     - ``path 248 TSN 1 never expired``, ``highest paths: SENT reads 16, model 0``
+   * - ``rtx_age23``, ``short_hold``
+     - ``rtx`` is held for 20,000 cycles only.
+     - ``no age with bit 23 set: largest 20451``
+   * - ``ack_burst`` on a changed RTL
+     - An ACK queue whose storage moves whenever the next entry is valid (``ACK_QUEUE_SED`` of
+       ``mk/slice_bench.mk``, applied where ``WIDTH`` is the ACK record's 41 bits).
+     - ``path 64 TSN 1 expired at decision 3264 but its ACK moved in cycle 365``, ``ACKED reads 1, model -1``
+
+These runs are not in the sign-off list, and none of them is part of a make target.
 
 Memory faults and the BIST log
 ==============================
@@ -459,8 +562,10 @@ followed at one address that the solver picks, and returns a free word elsewhere
      - caught
      - Not a change of a kind in the table above: with two or more records queued and the head waiting for the
        scanner's cycle on its bank, the head record is overwritten by the next one. The slice bench's
-       ``ack_burst`` run fails on it (``26 of 32 ACKs cleared their entries``). The engine bench has no burst of
-       ACKs that clear entries on one bank, so the sign-off mutant check keeps missing it.
+       ``ack_burst`` run fails on it (``26 of 32 ACKs cleared their entries``). The engine bench's ``ack_burst`` run
+       fails on the same change limited to the ACK queue (`Bad expectations`_), but so do ``hazards``, ``limits``,
+       ``learning`` and ``bist``, so that change is not exactly the mutant of the sign-off's draw, and whether the
+       engine bench now catches that one shows only in the next mutant run.
    * - ``slice_drained_landed`` held at 1 in the BIST drained check (engine run)
      - open
      - The BIST start as a slice drains (table above): a run may start a cycle or two sooner, inside the time that
@@ -479,8 +584,17 @@ followed at one address that the solver picks, and returns a free word elsewhere
 The age wrap at 2^24, an age with bit 23 set, a sample with bit 23 set and a learned timeout at the clamp all need
 round-trip times of several hundred thousand cycles or more, which the time budget of the runs does not allow. The
 engine bench checks the clamp on TIMEOUT_DEFAULT and PATH_TIMEOUT only, and the slice bench (`Slice bench`_) covers
-these cases with jumps of the time base. With 32 local paths per slice no path is out of range, so
-BAD_PATH is checked only on a smaller build. Scan and ``test_mode`` are held low.
+these cases with jumps of the time base. The port telemetry sees an age with bit 23 set only in the long run
+(`Long run`_), outside the sign-off list, and the wrap of RTX_HELD at 2^32 in no run, since it needs more than four
+billion held cycles.
+
+With 32 local paths per slice every path is served, so no record can be out of range. ``limits`` checks that records
+on paths 248 to 255 are tracked and that BAD_PATH stays 0, but the drop of an out-of-range record and its count in
+BAD_PATH run only on a build with fewer than 32 local paths, which is not the design as built, so they stay
+unchecked.
+
+Scan and ``test_mode`` are held low, so it is unchecked that the telemetry counts nothing in scan mode.
+RTX_HELD counts through the start of BIST mode in ``bist``, where ``rtx`` is held as ``bist_mode`` rises.
 
 PATH_TIMEOUT while ``bist_mode`` is high is not defined by the interface and no run reads it then. A slice run during
 BIST showed it: the quantile walk learns from the March data, and the histogram extra-read survivor changes what it
diff --git a/tb/rto_engine_tb.sv b/tb/rto_engine_tb.sv
index 1a4e8ac..fbc6c00 100644
--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -21,8 +21,10 @@ module rto_engine_tb;
   localparam logic [11:0] ADDR_BAD_PATH = 12'h040;
   localparam logic [11:0] ADDR_EXPIRED = 12'h044;
   localparam logic [11:0] ADDR_ACK_LATENCY_MAX = 12'h048;
+  localparam logic [11:0] ADDR_RTX_HELD = 12'h04C;
   localparam logic [11:0] ADDR_PATH_SELECT = 12'h050;
   localparam logic [11:0] ADDR_PATH_TIMEOUT = 12'h054;
+  localparam logic [11:0] ADDR_RTX_AGE_MAX = 12'h058;
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h060;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h064;
   localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h068;
@@ -119,6 +121,7 @@ module rto_engine_tb;
   // Bench state
   rto_model model;
   string test_name;
+  string fault;
   int errors = 0;
   longint cycle = 0;
   longint watchdog_cycles = 200000;
@@ -183,9 +186,15 @@ module rto_engine_tb;
   int retransmit_queue[$];
   logic [47:0] recent_acks[$];
 
-  // rtx sink: 0 always ready, 1 random, 2 held
+  // rtx sink: 0 always ready, 1 random, 2 held, 3 held in random runs while a request waits, 4 ready but for the
+  // forced runs
   int rtx_mode = 0;
   int rtx_ready_per_16 = 14;
+  int forced_hold = 0;
+  int hold_left = 0;
+  bit hold_gap = 0;
+  int hold_length = 0;
+  longint hold_runs[4];
 
   // Port statistics
   longint sends_moved = 0;
@@ -204,6 +213,9 @@ module rto_engine_tb;
   rtx_event_t rtx_log[$];
   longint rtx_valid_since = -1;
 
+  // Core cycle in which the current APB access first shows apb_ready high
+  longint apb_ready_cycle = -1;
+
   // Random numbers: xorshift, so that every simulator draws the same stream
   function automatic int unsigned draw();
     random_state ^= random_state << 13;
@@ -274,6 +286,10 @@ module rto_engine_tb;
     rtx_moved = (rtx_valid === 1'b1) && rtx_ready;
     if (rtx_valid === 1'b1 && rtx_valid_since < 0)
       rtx_valid_since = cycle;
+    if (!in_core_reset)
+      watch_telemetry();
+    if (apb_sel && apb_enable && apb_ready === 1'b1 && apb_ready_cycle < 0)
+      apb_ready_cycle = cycle;
     if (rtx_moved)
       take_rtx();
     if (ack_moved)
@@ -415,10 +431,59 @@ module rto_engine_tb;
     case (rtx_mode)
       0: rtx_ready = 1'b1;
       1: rtx_ready = (below(16) < rtx_ready_per_16);
+      3: drive_rtx_runs(1);
+      4: drive_rtx_runs(0);
       default: rtx_ready = 1'b0;
     endcase
   endtask
 
+  // Runs of rtx_ready low, each started in a cycle in which a request waits, so that rtx_valid stays high through
+  // the run. A forced run has the length that a test asks for; random ones are 1 and 2 cycles long most often,
+  // 3 to 29 sometimes, and 30 to 400 now and then.
+  task automatic drive_rtx_runs(bit random_runs);
+    int pick;
+    if (hold_gap)
+      hold_gap = 0;
+    else if (hold_left == 0 && rtx_valid === 1'b1 && forced_hold > 0) begin
+      hold_length = forced_hold;
+      hold_left = forced_hold;
+      forced_hold = 0;
+    end else if (hold_left == 0 && rtx_valid === 1'b1 && random_runs && below(4) == 0) begin
+      pick = below(100);
+      if (pick < 40)
+        hold_length = 1;
+      else if (pick < 70)
+        hold_length = 2;
+      else if (pick < 95)
+        hold_length = 3 + below(27);
+      else
+        hold_length = 30 + below(371);
+      if (fault == "short_holds" && hold_length == 1)
+        hold_length = 2;
+      hold_left = hold_length;
+    end
+    rtx_ready = (hold_left == 0);
+    if (hold_left > 0) begin
+      hold_left--;
+      if (hold_left == 0) begin
+        hold_runs[(hold_length >= 30) ? 3 : (hold_length >= 3) ? 2 : hold_length - 1]++;
+        hold_gap = 1;
+      end
+    end
+  endtask
+
+  // Telemetry as the interface defines it at the pins. The fault 'held_ready' counts every cycle with rtx_ready
+  // low, and 'age_last' keeps the last age instead of the largest.
+  task automatic watch_telemetry();
+    bit held;
+    held = (rtx_valid === 1'b1) && !rtx_ready;
+    if (fault == "held_ready")
+      held = !rtx_ready;
+    if (fault == "age_last" && rtx_moved)
+      model.moves.delete();
+    model.watch_rtx(cycle, held, rtx_moved, longint'(rtx_data[43:20]));
+  endtask
+
   task automatic drive_ack(bit moved);
     logic [47:0] data;
     while (calendar[cycle % 4096].size() > 0)
@@ -672,6 +737,7 @@ module rto_engine_tb;
     apb_addr = address;
     apb_wdata = wdata;
     apb_begin_cycle = cycle;
+    apb_ready_cycle = -1;
     @(posedge pclk);
     @(negedge pclk);
     apb_enable = 1'b1;
@@ -711,8 +777,11 @@ module rto_engine_tb;
     apb_access(1, address, data, rdata, slverr, done);
     if (!done || slverr)
       fail($sformatf("write of %h to %h: done %0d slverr %0d", data, address, done, slverr));
-    else
+    else begin
       model.configure(address, data, cycle);
+      if (address == ADDR_CTRL && data[1] && fault != "clear_ignored")
+        model.counter_clear(apb_begin_cycle, apb_ready_cycle, cycle);
+    end
   endtask
 
   task automatic reg_read(logic [11:0] address, output logic [31:0] data);
@@ -743,6 +812,21 @@ module rto_engine_tb;
                      what, path, data, data[31], data[22:0], model.timeout_now(path)));
   endtask
 
+  // RTX_HELD and RTX_AGE_MAX against the model, for a read at any time outside a counter clear
+  task automatic check_telemetry(string what);
+    logic [31:0] held;
+    logic [31:0] age;
+    reg_read(ADDR_RTX_HELD, held);
+    if (!model.held_allowed(longint'(held), apb_begin_cycle, apb_ready_cycle))
+      fail($sformatf("%s: RTX_HELD reads %0d, model %s", what, held,
+                     model.held_range(apb_begin_cycle, apb_ready_cycle)));
+    reg_read(ADDR_RTX_AGE_MAX, age);
+    if (!model.age_allowed(longint'(age), apb_begin_cycle, apb_ready_cycle))
+      fail($sformatf("%s: RTX_AGE_MAX reads %0d, model %0d", what, age, model.age_max_now()));
+    $display("cycle %0d: %s: RTX_HELD %0d (model %0d, %0d on either side of a clear), RTX_AGE_MAX %0d (model %0d)",
+             cycle, what, held, model.held_now(), model.held_either, age, model.age_max_now());
+  endtask
+
   // Counters against the model; the engine must be quiet
   task automatic check_counters(string what);
     logic [31:0] value;
@@ -754,11 +838,15 @@ module rto_engine_tb;
     expected = '{model.sent, model.acked, model.stale, model.overrun, model.bad_path, model.expired};
     for (int i = 0; i < 6; i++) begin
       reg_read(address[i], value);
+      if (address[i] == ADDR_EXPIRED && longint'(value) > expected[i] &&
+          longint'(value) <= expected[i] + model.expired_either)
+        continue;
       if (longint'(value) != (expected[i] & 64'hffff_ffff))
         fail($sformatf("%s: %s reads %0d, model %0d", what, name[i], value, expected[i]));
     end
     $display("cycle %0d: %s: sent %0d acked %0d stale %0d overrun %0d bad_path %0d expired %0d", cycle, what,
              model.sent, model.acked, model.stale, model.overrun, model.bad_path, model.expired);
+    check_telemetry(what);
   endtask
 
   // Core reset of a given length; returns once the record ports are open again
@@ -1522,7 +1610,7 @@ module rto_engine_tb;
     expect_reg(ADDR_PATH_TIMEOUT, 32'h7f_ffff, "PATH_TIMEOUT after a write");
 
     // Unmapped and misaligned accesses
-    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h04C, 12'h058, 12'h05C, 12'h070, 12'h100, 12'hffc};
+    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h05C, 12'h070, 12'h100, 12'hffc};
     foreach (unmapped[i]) begin
       apb_access(0, unmapped[i], 0, rdata, slverr, done);
       if (!done || !slverr)
@@ -1555,8 +1643,37 @@ module rto_engine_tb;
       void'(queue_ack(8 * model.paths_per_slice + 7, 0, cycle + 1));
       void'(queue_send(255, 5, 0, cycle + 2));
       wait_cycles(30);
-    end else
-      $display("every path is served (PATHS_PER_SLICE 32): no bad-path records");
+    end else begin
+      int top_paths[$];
+      int top_tsn[$];
+
+      // Every path is served, so no record can be out of range. The highest local path of every slice must be
+      // tracked like any other: one TSN acknowledged, one expired, and BAD_PATH stays 0.
+      $display("every path is served (PATHS_PER_SLICE 32): records on paths 248 to 255 must be tracked");
+      if (fault == "bad_path")
+        model.paths_per_slice = 31;
+      reg_write(ADDR_TIMEOUT_DEFAULT, 200);
+      for (int slice = 0; slice < 8; slice++) begin
+        top_paths.push_back(248 + slice);
+        top_tsn.push_back(next_tsn[248 + slice]);
+        void'(send_next(248 + slice, 0, cycle + 1 + slice));
+        void'(send_next(248 + slice, 0, cycle + 9 + slice));
+      end
+      foreach (top_paths[i])
+        void'(queue_ack(top_paths[i], top_tsn[i], cycle + 40 + i));
+      foreach (top_paths[i]) begin
+        wait_rtx(top_paths[i], top_tsn[i] + 1, 600, index);
+        if (index < 0)
+          fail($sformatf("path %0d TSN %0d never expired", top_paths[i], top_tsn[i] + 1));
+      end
+      foreach (top_paths[i])
+        if (rtx_seen(top_paths[i], top_tsn[i]))
+          fail($sformatf("path %0d TSN %0d expired after its ACK", top_paths[i], top_tsn[i]));
+      wait_cycles(40);
+      check_counters("highest paths");
+      model.paths_per_slice = 32;
+      reg_write(ADDR_TIMEOUT_DEFAULT, 20000);
+    end
 
     // Overrun: the window is broken on purpose; stale, duplicate and wrong-epoch ACKs
     path = 17;
@@ -2322,6 +2439,405 @@ module rto_engine_tb;
     check_counters("learning");
   endtask
 
+  // Waits for a request to show on rtx; a time-out is an error
+  task automatic wait_rtx_valid(int limit, string what);
+    int waited;
+    waited = 0;
+    while (rtx_valid !== 1'b1 && waited < limit) begin
+      @(tick);
+      waited++;
+    end
+    if (rtx_valid !== 1'b1)
+      fail($sformatf("%s: no request on rtx within %0d cycles", what, limit));
+  endtask
+
+  // Retransmit port telemetry: decode, exact holds, held runs under the workload's traffic, clears and resets
+  task automatic test_rtx_telemetry();
+    logic [31:0] held;
+    logic [31:0] age;
+    logic [31:0] rdata;
+    bit slverr;
+    bit done;
+    int index;
+    int path;
+    int tsn;
+    int hold_cycles[5];
+    int hold_timeouts[5];
+    int clear_paths[$];
+    int clear_tsn[$];
+    int moved_before;
+    int moved_during;
+    int moved_after;
+    longint expected_held;
+    longint largest;
+    longint runs_before[4];
+    longint clear_begin;
+    longint clear_ready;
+    logic [31:0] held_before;
+    logic [31:0] age_before;
+    logic [11:0] refused[$];
+    logic [11:0] telemetry[2];
+    watchdog_cycles = 60000;
+    start_run();
+
+    // Reset values
+    expect_reg(ADDR_RTX_HELD, 0, "RTX_HELD reset value");
+    expect_reg(ADDR_RTX_AGE_MAX, 0, "RTX_AGE_MAX reset value");
+
+    // Neighbours of the new registers and the addresses that stay unmapped end with apb_slverr; the fault 'decode'
+    // expects 0x05C to be mapped
+    refused = '{12'h04D, 12'h04E, 12'h04F, 12'h059, 12'h05A, 12'h05B, 12'h05C, 12'h00C, 12'h028, 12'h02C, 12'h070,
+                12'h074, 12'h078, 12'h07C, 12'h080, 12'h100, 12'h44C, 12'h858, 12'hffc};
+    foreach (refused[i]) begin
+      bit expected;
+      expected = !(fault == "decode" && refused[i] == 12'h05C);
+      apb_access(0, refused[i], 0, rdata, slverr, done);
+      if (!done || slverr != expected)
+        fail($sformatf("read of %h: done %0d slverr %0d, expected slverr %0d", refused[i], done, slverr, expected));
+      apb_access(1, refused[i], 32'hffff_ffff, rdata, slverr, done);
+      if (!done || slverr != expected)
+        fail($sformatf("write of %h: done %0d slverr %0d, expected slverr %0d", refused[i], done, slverr, expected));
+    end
+
+    // The new registers answer without an error, and ignore writes
+    telemetry = '{ADDR_RTX_HELD, ADDR_RTX_AGE_MAX};
+    foreach (telemetry[i]) begin
+      apb_access(0, telemetry[i], 0, rdata, slverr, done);
+      if (!done || slverr)
+        fail($sformatf("read of %h: done %0d slverr %0d", telemetry[i], done, slverr));
+      apb_access(1, telemetry[i], 32'h5a5a_5a5a, rdata, slverr, done);
+      if (!done || slverr)
+        fail($sformatf("write to read-only %h: done %0d slverr %0d", telemetry[i], done, slverr));
+    end
+    expect_reg(ADDR_RTX_HELD, 0, "RTX_HELD after a write");
+    expect_reg(ADDR_RTX_AGE_MAX, 0, "RTX_AGE_MAX after a write");
+    check_counters("decode");
+
+    // Exact holds on a quiet engine: one request at a time, rtx_ready low for k cycles from its first cycle on rtx.
+    // The timeouts differ, so that RTX_AGE_MAX must keep the largest age and not the last.
+    hold_cycles = '{1, 2, 3, 17, 250};
+    hold_timeouts = '{40, 90, 60, 40, 120};
+    reg_write(ADDR_CTRL, 1);
+    rtx_mode = 4;
+    expected_held = 0;
+    largest = 0;
+    foreach (hold_cycles[i]) begin
+      reg_write(ADDR_TIMEOUT_DEFAULT, hold_timeouts[i]);
+      path = 8 * (3 + i) + i;
+      tsn = next_tsn[path];
+      forced_hold = hold_cycles[i];
+      void'(send_next(path, 0, cycle + 2));
+      wait_rtx(path, tsn, hold_timeouts[i] + 100 + hold_cycles[i], index);
+      if (index < 0) begin
+        fail($sformatf("no request for path %0d TSN %0d", path, tsn));
+        continue;
+      end
+      if (rtx_log[index].moved - rtx_log[index].first_valid != hold_cycles[i])
+        fail($sformatf("bench: request of path %0d waited %0d cycles, not %0d", path,
+                       rtx_log[index].moved - rtx_log[index].first_valid, hold_cycles[i]));
+      expected_held += hold_cycles[i];
+      if (rtx_log[index].age > largest)
+        largest = rtx_log[index].age;
+      wait_cycles(4);
+      reg_read(ADDR_RTX_HELD, held);
+      reg_read(ADDR_RTX_AGE_MAX, age);
+      $display("hold of %0d cycles on path %0d (age %0d): RTX_HELD %0d, expected %0d; RTX_AGE_MAX %0d, expected %0d",
+               hold_cycles[i], path, rtx_log[index].age, held, expected_held, age, largest);
+      if (held !== expected_held)
+        fail($sformatf("RTX_HELD %0d after holds of 1 to %0d cycles, expected %0d", held, hold_cycles[i],
+                       expected_held));
+      if (age !== largest)
+        fail($sformatf("RTX_AGE_MAX %0d, largest age seen %0d", age, largest));
+      check_telemetry($sformatf("hold of %0d cycles", hold_cycles[i]));
+    end
+
+    // The workload's traffic, with a higher loss rate, and runs of rtx_ready low of 1, 2 and many cycles
+    reg_write(ADDR_CTRL, 0);
+    reg_write(ADDR_MIN_SAMPLES, 16);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 1500);
+
+    // An ACK that waits behind a busy bank may lose to the expiry later than on a quiet engine, and a request may
+    // wait out a run of 400 cycles and the queue behind it
+    model.race_slack = 24;
+    model.rtx_slack = 600;
+    foreach (runs_before[i])
+      runs_before[i] = hold_runs[i];
+    rtx_mode = 3;
+    gen_paths.delete();
+    for (int p = 0; p < PATHS; p++)
+      if (model.path_served(p))
+        gen_paths.push_back(p);
+    gen_loss_per_1024 = (fault == "no_loss") ? 0 : 40;
+    gen_rtt_base = 200;
+    gen_rtt_spread = 256;
+    gen_retransmit = 1;
+    gen_filler = 1;
+    gen_send = 1;
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(1500);
+      check_telemetry($sformatf("held runs under traffic, read %0d", i));
+    end
+    stop_traffic(8000);
+    model.rtx_slack = 24;
+    check_counters("held runs under traffic");
+    $display("FIGURE held_runs_1 %0d", hold_runs[0] - runs_before[0]);
+    $display("FIGURE held_runs_2 %0d", hold_runs[1] - runs_before[1]);
+    $display("FIGURE held_runs_3_29 %0d", hold_runs[2] - runs_before[2]);
+    $display("FIGURE held_runs_30_400 %0d", hold_runs[3] - runs_before[3]);
+    if (hold_runs[0] == runs_before[0] || hold_runs[1] == runs_before[1] || hold_runs[3] == runs_before[3])
+      fail("the traffic lacked runs of rtx_ready low of 1, 2 or 30 and more cycles with a request waiting");
+    if (model.expired < 100)
+      fail($sformatf("only %0d requests under traffic", model.expired));
+
+    // Writes to the read-only registers with values in them
+    reg_read(ADDR_RTX_HELD, held_before);
+    reg_read(ADDR_RTX_AGE_MAX, age_before);
+    foreach (telemetry[i]) begin
+      apb_access(1, telemetry[i], 32'hffff_ffff, rdata, slverr, done);
+      if (!done || slverr)
+        fail($sformatf("write to read-only %h: done %0d slverr %0d", telemetry[i], done, slverr));
+      apb_access(1, telemetry[i], 0, rdata, slverr, done);
+      if (!done || slverr)
+        fail($sformatf("write to read-only %h: done %0d slverr %0d", telemetry[i], done, slverr));
+    end
+    expect_reg(ADDR_RTX_HELD, held_before, "RTX_HELD after writes");
+    expect_reg(ADDR_RTX_AGE_MAX, age_before, "RTX_AGE_MAX after writes");
+
+    // Counter clear in the middle of a hold of one request
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 40);
+    model.late_check = 0;
+    rtx_mode = 2;
+    path = 8 * 5 + 2;
+    tsn = next_tsn[path];
+    void'(send_next(path, 0, cycle + 2));
+    wait_rtx_valid(200, "clear in a hold");
+    wait_cycles(300);
+    reg_write(ADDR_CTRL, 3);
+    clear_begin = apb_begin_cycle;
+    clear_ready = apb_ready_cycle;
+    $display("cycle %0d: counter clear from cycle %0d to %0d in a hold, %0d held cycles on either side", cycle,
+             clear_begin, clear_ready, model.held_either);
+    check_telemetry("in a hold after a counter clear");
+    wait_cycles(300);
+    rtx_mode = 0;
+    wait_rtx(path, tsn, 20, index);
+    if (index < 0)
+      fail($sformatf("held request of path %0d TSN %0d never moved", path, tsn));
+    wait_cycles(8);
+    check_counters("after a counter clear in a hold");
+
+    // Counter clear while requests leave: six requests per slice are decided and queued with rtx held, then leave
+    // in a quarter of the cycles from 15 cycles before the clear's access begins
+    rtx_mode = 2;
+    for (int slice = 0; slice < 8; slice++)
+      for (int j = 0; j < 6; j++) begin
+        path = 8 * (5 * j + 1) + slice;
+        clear_paths.push_back(path);
+        clear_tsn.push_back(next_tsn[path]);
+        void'(send_next(path, 0, cycle + 2 + j));
+      end
+    wait_records_out(200);
+    wait_cycles(200);
+    rtx_ready_per_16 = 4;
+    rtx_mode = 1;
+    wait_cycles(15);
+    reg_write(ADDR_CTRL, 3);
+    clear_begin = apb_begin_cycle;
+    clear_ready = apb_ready_cycle;
+    for (int waited = 0; waited < 600; waited++) begin
+      int missing;
+      missing = 0;
+      foreach (clear_paths[i])
+        if (!rtx_seen(clear_paths[i], clear_tsn[i]))
+          missing++;
+      if (missing == 0)
+        break;
+      @(tick);
+    end
+    rtx_mode = 0;
+    rtx_ready_per_16 = 14;
+    model.late_check = 1;
+    moved_before = 0;
+    moved_during = 0;
+    moved_after = 0;
+    foreach (clear_paths[i]) begin
+      wait_rtx(clear_paths[i], clear_tsn[i], 0, index);
+      if (index < 0)
+        fail($sformatf("request of path %0d TSN %0d missing", clear_paths[i], clear_tsn[i]));
+      else if (rtx_log[index].moved < clear_begin)
+        moved_before++;
+      else if (rtx_log[index].moved <= clear_ready)
+        moved_during++;
+      else
+        moved_after++;
+    end
+    $display("counter clear from cycle %0d to %0d: %0d requests moved before, %0d during, %0d after", clear_begin,
+             clear_ready, moved_before, moved_during, moved_after);
+    if (moved_before == 0 || moved_during == 0 || moved_after == 0)
+      fail("bench: the requests did not straddle the counter clear");
+    check_counters("after a counter clear while requests leave");
+
+    // Core reset in the middle of a hold: both read 0 once it ends, and count afresh
+    reg_write(ADDR_TIMEOUT_DEFAULT, 40);
+    model.late_check = 0;
+    rtx_mode = 2;
+    path = 8 * 7 + 6;
+    void'(send_next(path, 0, cycle + 2));
+    wait_rtx_valid(200, "core reset in a hold");
+    wait_cycles(100);
+    check_telemetry("in a hold before a core reset");
+    reg_read(ADDR_RTX_HELD, held_before);
+    reg_read(ADDR_RTX_AGE_MAX, age_before);
+    if (held_before == 0 || age_before == 0)
+      fail($sformatf("bench: RTX_HELD %0d and RTX_AGE_MAX %0d before the core reset", held_before, age_before));
+    core_reset(CORE_RESET_MIN);
+    model.late_check = 1;
+    expect_reg(ADDR_RTX_HELD, (fault == "reset_kept") ? held_before : 0, "RTX_HELD after a core reset in a hold");
+    expect_reg(ADDR_RTX_AGE_MAX, (fault == "reset_kept") ? age_before : 0,
+               "RTX_AGE_MAX after a core reset in a hold");
+    check_counters("after a core reset in a hold");
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 40);
+    rtx_mode = 4;
+    tsn = next_tsn[path];
+    forced_hold = 5;
+    void'(send_next(path, 0, cycle + 2));
+    wait_rtx(path, tsn, 200, index);
+    wait_cycles(4);
+    expect_reg(ADDR_RTX_HELD, 5, "RTX_HELD after a hold of 5 cycles following the core reset");
+    if (index >= 0)
+      expect_reg(ADDR_RTX_AGE_MAX, rtx_log[index].age, "RTX_AGE_MAX after the first request after the core reset");
+    rtx_mode = 0;
+    check_counters("telemetry");
+  endtask
+
+  // Bursts of ACKs on one ring bank of one slice, for every bank of every slice. Bank = local path[1:0], so the
+  // eight local paths b, b + 4, ... of a slice share bank b. Four entries on each are acknowledged back to back.
+  localparam int BURST_LATENCY_BOUND = 24;
+
+  task automatic test_ack_burst();
+    logic [31:0] latency;
+    int tsn;
+    int id;
+    int burst_path;
+    int log_start;
+    longint bound;
+    longint worst;
+    int filled;
+    watchdog_cycles = 40000;
+    start_run();
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 3000);
+    log_start = rtx_log.size();
+    bound = (fault == "burst_latency") ? 7 : BURST_LATENCY_BOUND;
+    worst = 0;
+    filled = 0;
+    for (int bank = 0; bank < 4; bank++) begin
+      for (int slice = 0; slice < 8; slice++) begin
+        int paths[$];
+        int first[$];
+        for (int local_path = bank; local_path < model.paths_per_slice; local_path += 4) begin
+          paths.push_back(8 * local_path + slice);
+          first.push_back(next_tsn[8 * local_path + slice]);
+        end
+        for (int i = 0; i < 4; i++)
+          foreach (paths[j])
+            void'(send_next(paths[j], 0, cycle + 2));
+        wait_records_out(400);
+        wait_cycles(20);
+        reg_write(ADDR_CTRL, 3);
+        ack_ready_fell = 0;
+        for (int i = 0; i < 4; i++)
+          foreach (paths[j])
+            void'(queue_ack(paths[j], first[j] + i, cycle + 2 + ((fault == "thin_burst") ? 4 * (8 * i + j) : 0)));
+        wait_records_out(400);
+        if (ack_ready_fell)
+          filled++;
+        wait_cycles(20);
+        reg_read(ADDR_ACK_LATENCY_MAX, latency);
+        if (latency > worst)
+          worst = latency;
+        if (latency < 7 || latency > bound)
+          fail($sformatf("burst on bank %0d of slice %0d: ACK_LATENCY_MAX %0d, expected 7 to %0d", bank, slice,
+                         latency, bound));
+
+        // A lone ACK on the same bank right after the burst takes the uncontended time
+        burst_path = paths[slice % paths.size()];
+        tsn = next_tsn[burst_path];
+        reg_write(ADDR_CTRL, 3);
+        id = send_next(burst_path, 0, cycle + 2);
+        wait_moved(id, 40);
+        void'(queue_ack(burst_path, tsn, cycle + 20));
+        wait_cycles(40);
+        reg_read(ADDR_ACK_LATENCY_MAX, latency);
+        if (latency < 5 || latency > ((fault == "lone_latency") ? 5 : 6))
+          fail($sformatf("lone ACK on bank %0d of slice %0d after a burst: ACK_LATENCY_MAX %0d, expected 5 or 6", bank,
+                         slice, latency));
+      end
+      check_counters($sformatf("bursts on bank %0d", bank));
+    end
+    $display("FIGURE ack_burst_latency_max %0d", worst);
+    $display("bursts that took ack_ready low: %0d of 32", filled);
+    if (filled < 32)
+      fail($sformatf("only %0d of 32 bursts filled their ACK queue", filled));
+
+    // No entry of a burst may expire, which it would 3,000 cycles after its send had its ACK been lost
+    wait_cycles(3200);
+    if (rtx_log.size() != log_start)
+      fail($sformatf("%0d requests after the bursts, none expected", rtx_log.size() - log_start));
+    check_counters("ack_burst");
+  endtask
+
+  // An age with bit 23 set: rtx held for more than 2^23 cycles while entries wait behind full queues with pending
+  // marks. Not in the sign-off list, since it runs for minutes. The fault 'short_hold' holds for 20,000
+  // cycles.
+  task automatic test_rtx_age23();
+    logic [31:0] value;
+    int paths[$];
+    int first[$];
+    int index;
+    longint hold;
+    longint oldest_age;
+    longint held_from;
+    hold = (fault == "short_hold") ? 20000 : (64'd1 << 23) + 1000;
+    watchdog_cycles = hold + 20000;
+    start_run();
+    reg_write(ADDR_CTRL, 1);
+    reg_write(ADDR_TIMEOUT_DEFAULT, 300);
+    model.late_check = 0;
+    rtx_mode = 2;
+
+    // Slice 0 gets 14 requests: ten fill its expiry queue, its merge queue and the rtx skid buffer, four are marked
+    for (int local_path = 0; local_path < 14; local_path++) begin
+      paths.push_back(8 * local_path);
+      first.push_back(next_tsn[8 * local_path]);
+      void'(send_next(8 * local_path, 0, cycle + 2 + local_path));
+    end
+    wait_rtx_valid(600, "age23");
+    held_from = cycle;
+    while (cycle < held_from + hold)
+      wait_cycles(10000);
+    check_telemetry("at the end of the long hold");
+    rtx_mode = 0;
+    wait_cycles(200);
+    oldest_age = 0;
+    foreach (paths[i]) begin
+      wait_rtx(paths[i], first[i], 0, index);
+      if (index < 0)
+        fail($sformatf("request of path %0d TSN %0d lost in the long hold", paths[i], first[i]));
+      else if (rtx_log[index].age > oldest_age)
+        oldest_age = rtx_log[index].age;
+    end
+    $display("largest age after a hold of %0d cycles: %0d", cycle - held_from, oldest_age);
+    if (oldest_age < (64'd1 << 23))
+      fail($sformatf("no age with bit 23 set: largest %0d", oldest_age));
+    reg_read(ADDR_RTX_AGE_MAX, value);
+    if (value !== oldest_age || value[23] !== 1'b1)
+      fail($sformatf("RTX_AGE_MAX %0d, largest age %0d", value, oldest_age));
+    model.late_check = 1;
+    check_counters("age23");
+  endtask
 
   initial begin
     model = new();
@@ -2340,7 +2856,9 @@ module rto_engine_tb;
       if ($value$plusargs("seed=%d", seed))
         random_state = 32'h9e37_79b9 ^ seed;
     end
-    $display("run %s, clk period %0.3f ns", test_name, period_ns);
+    if (!$value$plusargs("fault=%s", fault))
+      fault = "";
+    $display("run %s%s, clk period %0.3f ns", test_name, (fault == "") ? "" : {", fault ", fault}, period_ns);
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
@@ -2350,6 +2868,9 @@ module rto_engine_tb;
       "resets": test_resets();
       "hazards": test_hazards();
       "learning": test_learning();
+      "rtx_telemetry": test_rtx_telemetry();
+      "ack_burst": test_ack_burst();
+      "rtx_age23": test_rtx_age23();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
