diff --git a/model/rto_model_pkg.sv b/model/rto_model_pkg.sv
index c2dc41b..cd758d9 100644
--- a/model/rto_model_pkg.sv
+++ b/model/rto_model_pkg.sv
@@ -148,6 +148,10 @@ package rto_model_pkg;
     longint halve_period;
     longint halve_start;
 
+    // Last clear of the slices, after a core reset or BIST. A PATH_TIMEOUT read that begins after it may return no
+    // value from before it.
+    longint timeout_floor;
+
     // State
     entry_t ring[PATHS][SLOTS];
     longint counts[PATHS][BUCKETS];
@@ -239,6 +243,7 @@ package rto_model_pkg;
 
     // Entries, heads and histograms, as when bist_mode falls
     function void discard(longint now);
+      timeout_floor = now;
       for (int p = 0; p < PATHS; p++) begin
         for (int s = 0; s < SLOTS; s++) begin
           ring[p][s].valid = 0;
@@ -395,15 +400,15 @@ package rto_model_pkg;
         refresh(p, now);
     endfunction
 
-    // Every timeout value that the path may have used between two times
-    function void candidates(int path, longint low, longint high, ref longint values[$]);
+    // Every timeout value that the path may have used between two times, leaving out spans that ended by floor
+    function void candidates(int path, longint low, longint high, ref longint values[$], input longint floor = -1);
       longint limit;
       int first;
       int last;
       values.delete();
       limit = (halve_period > 0 && high > halve_start) ? halve_start : high;
       for (int i = 0; i < spans[path].size(); i++)
-        if (spans[path][i].start <= limit && spans[path][i].stop >= low)
+        if (spans[path][i].start <= limit && spans[path][i].stop >= low && spans[path][i].stop > floor)
           values.push_back(spans[path][i].value);
       if (halve_period > 0 && high >= halve_start) begin
         first = (low > halve_start) ? int'((low - halve_start) / halve_period) : 0;
@@ -440,7 +445,8 @@ package rto_model_pkg;
     // PATH_TIMEOUT as read over an access that ran from start to stop
     function bit timeout_allowed(int path, longint value, longint start, longint stop);
       longint values[$];
-      candidates(path, start - window_back, stop + window_forward, values);
+      candidates(path, start - window_back, stop + window_forward, values,
+                 (start >= timeout_floor) ? timeout_floor : -1);
       foreach (values[i])
         if (values[i] == value)
           return 1;
diff --git a/tb/rto_engine_tb.sv b/tb/rto_engine_tb.sv
index fbc6c00..2087ab9 100644
--- a/tb/rto_engine_tb.sv
+++ b/tb/rto_engine_tb.sv
@@ -142,6 +142,14 @@ module rto_engine_tb;
   longint send_open_cycle = -1;
   longint ack_open_cycle = -1;
 
+  // Edges of bist_mode and rst_n at the pins, and the first cycle after the last fall or core reset in which a
+  // record port was ready again, as times (negative: none yet)
+  realtime bist_rise_time = -1.0e9;
+  realtime bist_fall_time = -1.0e9;
+  realtime reset_fall_time = -1.0e9;
+  realtime reopen_time = -1.0;
+  realtime open_at_rise = -1.0;
+
   // Records queued by the tests
   typedef struct {
     logic [47:0] data;
@@ -312,7 +320,9 @@ module rto_engine_tb;
         core_reset_fall = cycle;
         core_reset_length = 0;
         model_live = 0;
+        reset_fall_time = $realtime;
       end
+      reopen_time = -1.0;
       core_reset_length++;
     end else if (in_core_reset) begin
       in_core_reset = 0;
@@ -331,7 +341,16 @@ module rto_engine_tb;
     if (bist_mode != bist_mode_seen) begin
       bist_mode_seen = bist_mode;
       bist_mode_change = cycle;
+      if (bist_mode) begin
+        bist_rise_time = $realtime;
+        open_at_rise = reopen_time;
+      end else begin
+        bist_fall_time = $realtime;
+        reopen_time = -1.0;
+      end
     end
+    if (reopen_time < 0 && rst_n && !bist_mode && (send_ready === 1'b1 || ack_ready === 1'b1))
+      reopen_time = $realtime;
   endtask
 
   // Port rules that hold in every run once reset has acted
@@ -725,6 +744,7 @@ module rto_engine_tb;
   bit apb_abort = 0;
   longint apb_begin_cycle;
   longint apb_end_cycle;
+  realtime apb_setup_time;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit slverr, output bit done, input bit now = 0);
@@ -739,6 +759,7 @@ module rto_engine_tb;
     apb_begin_cycle = cycle;
     apb_ready_cycle = -1;
     @(posedge pclk);
+    apb_setup_time = $realtime;
     @(negedge pclk);
     apb_enable = 1'b1;
     waits = 0;
@@ -2712,6 +2733,51 @@ module rto_engine_tb;
     check_counters("telemetry");
   endtask
 
+  // ACK queues at their deepest. Bursts of twelve ACKs on two banks of one slice, in the bank order 2 0 2 0 2 0 and
+  // then 0 six times, make the head wait for the scanner every other cycle while the credits run out, which leaves
+  // six records in the queue when one alignment of the order meets the scanner's. Each of the four alignments is
+  // tried on every slice. The fault 'spread' sends one ACK every fourth cycle.
+  task automatic deep_ack_bursts(output int filled);
+    int order[12];
+    int trial;
+    order = '{2, 0, 2, 0, 2, 0, 0, 0, 0, 0, 0, 0};
+    filled = 0;
+    trial = 0;
+    for (int slice = 0; slice < 8; slice++)
+      for (int shift = 0; shift < 4; shift++) begin
+        int bank_path[4];
+        int first[4];
+        int used[4];
+        longint target;
+        for (int bank = 0; bank < 4; bank++) begin
+          bank_path[bank] = 8 * (bank + 4 * (trial % (model.paths_per_slice / 4))) + slice;
+          first[bank] = next_tsn[bank_path[bank]];
+          used[bank] = 0;
+        end
+        foreach (order[i])
+          void'(send_next(bank_path[(order[i] + shift) % 4], 0, cycle + 2));
+        wait_records_out(400);
+        wait_cycles(20);
+
+        // The scanner's bank follows the time base, so a start on a multiple of four keeps each alignment apart
+        target = cycle + 8;
+        while (target % 4 != 0)
+          target++;
+        ack_ready_fell = 0;
+        foreach (order[i]) begin
+          int bank;
+          bank = (order[i] + shift) % 4;
+          void'(queue_ack(bank_path[bank], first[bank] + used[bank], target + ((fault == "spread") ? 4 * i : i)));
+          used[bank]++;
+        end
+        wait_records_out(400);
+        if (ack_ready_fell)
+          filled++;
+        wait_cycles(30);
+        trial++;
+      end
+  endtask
+
   // Bursts of ACKs on one ring bank of one slice, for every bank of every slice. Bank = local path[1:0], so the
   // eight local paths b, b + 4, ... of a slice share bank b. Four entries on each are acknowledged back to back.
   localparam int BURST_LATENCY_BOUND = 24;
@@ -2781,6 +2847,13 @@ module rto_engine_tb;
     $display("bursts that took ack_ready low: %0d of 32", filled);
     if (filled < 32)
       fail($sformatf("only %0d of 32 bursts filled their ACK queue", filled));
+    check_counters("ack_burst, bank bursts");
+
+    // Deeper queues from bursts that follow the scanner's bank order; one alignment in four runs out of credits
+    deep_ack_bursts(filled);
+    $display("deep bursts that took ack_ready low: %0d of 32", filled);
+    if (filled < 8)
+      fail($sformatf("only %0d of 32 deep bursts ran out of ACK credits", filled));
 
     // No entry of a burst may expire, which it would 3,000 cycles after its send had its ACK been lost
     wait_cycles(3200);
@@ -2839,6 +2912,524 @@ module rto_engine_tb;
     check_counters("age23");
   endtask
 
+  // PATH_TIMEOUT refused while STATUS.READY is 0 (release 1.2). The outcome that a read must have follows from the
+  // pins alone: the interface's window table around a rise of bist_mode, and the record ports after a fall or a core
+  // reset. A read whose setup phase ends once a record port is ready again must be served, and one that ends six or
+  // more cycles before that must be refused, since the core serves it two to four cycles after that pclk edge and
+  // STATUS.READY rises a cycle before the ports do.
+  localparam int READ_SERVED = 0;
+  localparam int READ_REFUSED = 1;
+  localparam int READ_EITHER = 2;
+  localparam int RISE_WINDOW = 4;
+  localparam int OPEN_WINDOW = 6;
+
+  bit timeout_judged = 1;
+  // A read that follows another transfer with no idle cycle is taken up one pclk edge after its setup phase
+  realtime timeout_take_up_delay = 0;
+  int timeout_served = 0;
+  int timeout_refused = 0;
+  logic [31:0] timeout_data;
+
+  function automatic int timeout_rule(realtime setup);
+    real rise_offset;
+    realtime opened;
+    if (fault == "served_in_bist")
+      return READ_SERVED;
+    if (setup - reset_fall_time > -OPEN_WINDOW * period_ns && setup - reset_fall_time < OPEN_WINDOW * period_ns)
+      return READ_EITHER;
+    rise_offset = (bist_rise_time - setup) / period_ns;
+    if (rise_offset > -RISE_WINDOW && rise_offset < RISE_WINDOW)
+      return READ_EITHER;
+    if (rise_offset <= -RISE_WINDOW && bist_fall_time < bist_rise_time)
+      return READ_REFUSED;
+    opened = (rise_offset >= RISE_WINDOW) ? open_at_rise : reopen_time;
+    if (opened < 0 || opened >= setup + OPEN_WINDOW * period_ns)
+      return READ_REFUSED;
+    if (opened > setup)
+      return READ_EITHER;
+    if (fault == "refused_after_ready" && opened > bist_fall_time && bist_fall_time > 0)
+      return READ_REFUSED;
+    return READ_SERVED;
+  endfunction
+
+  // One read of PATH_TIMEOUT for the path that PATH_SELECT holds. A served read must return a value that the
+  // model allows for the path; a refused one may return anything.
+  task automatic timeout_read(int path, string what, output bit served, input bit now = 0);
+    bit slverr;
+    bit done;
+    int rule;
+    real rise_offset;
+    apb_access(0, ADDR_PATH_TIMEOUT, 0, timeout_data, slverr, done, now);
+    if (!done)
+      return;
+    served = !slverr;
+    rule = timeout_judged ? timeout_rule(apb_setup_time + timeout_take_up_delay) : READ_EITHER;
+    rise_offset = (apb_setup_time - bist_rise_time) / period_ns;
+    if (rule == READ_SERVED && !served)
+      fail($sformatf("%s: PATH_TIMEOUT read refused, expected served (setup phase %0.1f after the rise)",
+                     what, rise_offset));
+    else if (rule == READ_REFUSED && served)
+      fail($sformatf("%s: PATH_TIMEOUT read served with %h, expected apb_slverr (setup phase %0.1f after the rise)",
+                     what, timeout_data, rise_offset));
+    if ((served || fault == "refused_data") &&
+        !model.timeout_allowed(path, longint'(timeout_data), apb_begin_cycle, cycle))
+      fail($sformatf("%s: PATH_TIMEOUT of path %0d %s with %h, model %h", what, path, served ? "served" : "refused",
+                     timeout_data, model.timeout_now(path)));
+    if (served)
+      timeout_served++;
+    else
+      timeout_refused++;
+    $display("cycle %0d: %s: PATH_TIMEOUT read %s (rule %s), data %h", cycle, what, served ? "served" : "refused",
+             (rule == READ_SERVED) ? "served" : (rule == READ_REFUSED) ? "refused" : "either", timeout_data);
+  endtask
+
+  // bist_mode changes at the last clk falling edge at or before each time; the slices clear after the fall
+  task automatic drive_pulse(realtime rise, realtime fall);
+    @(tick);
+    while ($realtime + 2.0 * period_ns <= rise + 0.01)
+      @(tick);
+    bist_mode_next = 1'b1;
+    @(tick);
+    while ($realtime + 2.0 * period_ns <= fall + 0.01)
+      @(tick);
+    bist_mode_next = 1'b0;
+    @(tick);
+    model.discard(cycle);
+  endtask
+
+  // A bist_mode pulse and one read whose setup phase ends at a pclk edge chosen so that the pulse rises and falls
+  // the given numbers of core cycles after that edge (negative: before it)
+  // Where pclk's period is not a whole number of core cycles, the edge at which a setup phase ends meets clk at a
+  // phase that moves from read to read. A read placed alike with an earlier one (pair_phase at or above 0) therefore
+  // waits for a pclk edge at the same phase, in ps after a clk rising edge, which comes back within the common multiple
+  // of the two periods (52 pclk cycles at 832 ps, one at 1 ns); pulse_phase gives the phase of each read.
+  // The phase is measured against clk as the simulator makes it, whose half periods are rounded to the time
+  // precision (a real becomes an integer rounded to the nearest).
+  longint pulse_phase;
+  realtime clk_rise_first;
+  realtime clk_rise_second;
+
+  initial begin
+    @(posedge clk);
+    clk_rise_first = $realtime;
+    @(posedge clk);
+    clk_rise_second = $realtime;
+  end
+
+  function automatic longint clk_phase_ps(realtime t);
+    longint period_ps;
+    period_ps = longint'((clk_rise_second - clk_rise_first) * 1000.0);
+    return longint'((t - clk_rise_first) * 1000.0) % period_ps;
+  endfunction
+
+  task automatic pulse_read(int path, real rise, real fall, logic [11:0] address, string what, output bit served,
+                            output logic [31:0] data, input longint pair_phase = -1);
+    realtime setup;
+    bit slverr;
+    bit done;
+    int lead;
+    @(negedge pclk);
+    lead = 0;
+    while (5.0 + 10.0 * lead + rise * period_ns < 2.0)
+      lead++;
+    setup = $realtime + 5.0 + 10.0 * lead;
+    if (pair_phase >= 0) begin
+      longint align_start;
+      align_start = cycle;
+      for (int waited = 0; clk_phase_ps(setup) != pair_phase; waited++) begin
+        if (waited > 100000) begin
+          fail($sformatf("%s: no pclk edge at %0d ps after a clk edge", what, pair_phase));
+          break;
+        end
+        @(negedge pclk);
+        setup = $realtime + 5.0 + 10.0 * lead;
+      end
+      // the wait for the phase is the period ratio's, not the design's: the watchdog gives it back
+      watchdog_cycles += cycle - align_start;
+    end
+    pulse_phase = clk_phase_ps(setup);
+    fork
+      drive_pulse(setup + rise * period_ns, setup + fall * period_ns);
+      begin
+        while ($realtime < setup - 5.01)
+          @(negedge pclk);
+        if (address == ADDR_PATH_TIMEOUT) begin
+          timeout_read(path, what, served, 1);
+          data = timeout_data;
+        end else begin
+          apb_access(0, address, 0, data, slverr, done, 1);
+          served = done && !slverr;
+        end
+      end
+    join
+  endtask
+
+  // A write to PATH_SELECT and then, with no idle cycle, a read of PATH_TIMEOUT, with a bist_mode pulse that rises
+  // the given number of core cycles after the edge at which the read is taken up. The write returns at the falling
+  // edge after the one that completed it, so the read's setup phase ends 5 ns later and it is taken up 10 ns after that.
+  task automatic back_to_back_read(int path, real rise, string what, output bit served);
+    realtime taken_up;
+    reg_write(ADDR_PATH_SELECT, path);
+    taken_up = $realtime + 15.0;
+    // The fault 'setup_reference' judges the read from its setup phase, as the interface first had it
+    timeout_take_up_delay = (fault == "setup_reference") ? 0.0 : 10.0;
+    fork
+      drive_pulse(taken_up + rise * period_ns, taken_up + (rise + 24) * period_ns);
+      timeout_read(path, what, served, 1);
+    join
+    timeout_take_up_delay = 0;
+    if (apb_setup_time + 10.0 != taken_up)
+      fail($sformatf("%s: setup phase ended at %0.1f ns, expected %0.1f", what, apb_setup_time, taken_up - 10.0));
+  endtask
+
+  // Waits for STATUS.READY, which must rise within the limit
+  task automatic wait_ready(int limit, string what);
+    logic [31:0] value;
+    longint start;
+    start = cycle;
+    do
+      reg_read(ADDR_STATUS, value);
+    while (!value[0] && cycle < start + limit);
+    if (!value[0])
+      fail($sformatf("%s: STATUS.READY still 0 after %0d cycles", what, cycle - start));
+  endtask
+
+  // Learned timeouts on a few paths of different slices from a short spell of traffic
+  task automatic learn_paths(int paths[$], int cycles);
+    gen_paths = paths;
+    gen_rtt_base = 120;
+    gen_rtt_spread = 64;
+    gen_loss_per_1024 = 0;
+    gen_retransmit = 0;
+    gen_send = 1;
+    wait_cycles(cycles);
+    stop_traffic(3000);
+  endtask
+
+  // Every register but PATH_TIMEOUT answers during BIST as in release 1.1, and PATH_TIMEOUT takes a write. Reads of
+  // PATH_TIMEOUT go in between, so that some of them meet the March run.
+  task automatic registers_in_bist(string what, int path, logic [31:0] latency_max);
+    logic [31:0] rdata;
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    bit served;
+    logic [11:0] config_address[8];
+    logic [31:0] config_test[8];
+    logic [31:0] config_now[8];
+    logic [11:0] read_only[$];
+    logic [11:0] unmapped[$];
+    expect_reg(ADDR_ID, {ID_VALUE[31:8], 8'(model.paths_per_slice)}, {what, ", ID"});
+    reg_read(ADDR_STATUS, value);
+    if (value[1:0] !== 2'b10)
+      fail($sformatf("%s: STATUS %h, expected READY 0 and BIST_MODE 1", what, value));
+    expect_reg(ADDR_ACK_LATENCY_MAX, latency_max, {what, ", ACK_LATENCY_MAX"});
+    expect_reg(ADDR_BIST_FAIL_LO, 0, {what, ", BIST_FAIL_LO"});
+    expect_reg(ADDR_BIST_FAIL_HI, 0, {what, ", BIST_FAIL_HI"});
+    expect_reg(ADDR_BIST_CTRL, 0, {what, ", BIST_CTRL"});
+    check_counters(what);
+
+    // Configuration: each register takes a new value and then its own back
+    config_address = '{ADDR_CTRL, ADDR_QUANTILE, ADDR_MARGIN, ADDR_TIMEOUT_DEFAULT, ADDR_MIN_SAMPLES, ADDR_HIST_SHIFT,
+                       ADDR_HALVE_PERIOD, ADDR_PATH_SELECT};
+    config_test = '{32'h1, 32'h155, 32'h33, 32'h1234, 32'h77, 32'h6, 32'h5a5a, 32'h3c};
+    config_now = '{32'(model.fixed_timeout), model.quantile, model.margin, model.timeout_default, model.min_samples,
+                   model.hist_shift, 32'd1048576, path};
+    foreach (config_address[i]) begin
+      expect_reg(config_address[i], config_now[i], {what, ", configuration"});
+      reg_write(config_address[i], config_test[i]);
+      expect_reg(config_address[i], config_test[i], {what, ", configuration written"});
+      reg_write(config_address[i], config_now[i]);
+      expect_reg(config_address[i], config_now[i], {what, ", configuration written back"});
+      timeout_read(path, what, served);
+    end
+
+    // Read-only registers ignore writes without an error; PATH_TIMEOUT among them
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SENT, ADDR_ACKED, ADDR_STALE_ACK, ADDR_OVERRUN, ADDR_BAD_PATH,
+                  ADDR_EXPIRED, ADDR_ACK_LATENCY_MAX, ADDR_RTX_HELD, ADDR_PATH_TIMEOUT, ADDR_RTX_AGE_MAX,
+                  ADDR_BIST_STATUS, ADDR_BIST_FAIL_LO, ADDR_BIST_FAIL_HI};
+    foreach (read_only[i]) begin
+      bit expected;
+      expected = (fault == "write_refused" && read_only[i] == ADDR_PATH_TIMEOUT);
+      apb_access(1, read_only[i], 32'h5a5a_5a5a, rdata, slverr, done);
+      if (!done || slverr != expected)
+        fail($sformatf("%s: write to %h: done %0d slverr %0d, expected slverr %0d", what, read_only[i], done, slverr,
+                       expected));
+      if (i % 4 == 3)
+        timeout_read(path, what, served);
+    end
+    expect_reg(ADDR_ID, {ID_VALUE[31:8], 8'(model.paths_per_slice)}, {what, ", ID after writes"});
+    expect_reg(ADDR_ACK_LATENCY_MAX, latency_max, {what, ", ACK_LATENCY_MAX after writes"});
+    expect_reg(ADDR_PATH_SELECT, path, {what, ", PATH_SELECT after writes"});
+    check_counters({what, ", after writes"});
+
+    // Unmapped and misaligned accesses are refused as before
+    unmapped = '{12'h00C, 12'h028, 12'h05C, 12'h070, 12'h055, 12'h056};
+    foreach (unmapped[i]) begin
+      apb_access(0, unmapped[i], 0, rdata, slverr, done);
+      if (!done || !slverr)
+        fail($sformatf("%s: read of %h: done %0d slverr %0d", what, unmapped[i], done, slverr));
+      apb_access(1, unmapped[i], 32'h1, rdata, slverr, done);
+      if (!done || !slverr)
+        fail($sformatf("%s: write of %h: done %0d slverr %0d", what, unmapped[i], done, slverr));
+    end
+  endtask
+
+  task automatic test_path_timeout();
+    logic [31:0] value;
+    logic [31:0] latency_max;
+    logic [31:0] learned_before[$];
+    int paths[$];
+    int path;
+    bit served;
+    longint start;
+    real reopen_delay;
+    realtime setup_offset;
+    watchdog_cycles = 150000;
+    start_run();
+    reg_write(ADDR_TIMEOUT_DEFAULT, 5000);
+    reg_write(ADDR_MIN_SAMPLES, 8);
+    reg_write(ADDR_HIST_SHIFT, 4);
+    paths = '{3, 8 * 5 + 6, 8 * 17 + 1, 8 * (model.paths_per_slice - 1) + 4};
+    path = paths[0];
+
+    // Traffic teaches the four paths their timeouts, which every read then serves
+    learn_paths(paths, 2500);
+    foreach (paths[i]) begin
+      reg_write(ADDR_PATH_SELECT, paths[i]);
+      timeout_read(paths[i], "before BIST", served);
+      $display("cycle %0d: path %0d: PATH_TIMEOUT %h before BIST, model %h", cycle, paths[i], timeout_data,
+               model.timeout_now(paths[i]));
+      if (!timeout_data[31])
+        fail($sformatf("path %0d not learned before BIST", paths[i]));
+      learned_before.push_back(timeout_data);
+    end
+    reg_read(ADDR_ACK_LATENCY_MAX, latency_max);
+
+    // A full BIST run started over APB: refused before, during and after the run, served once READY is 1 again
+    reg_write(ADDR_PATH_SELECT, path);
+    bist_mode_next = 1'b1;
+    wait_cycles(40);
+    timeout_read(path, "BIST mode, before the run", served);
+    reg_write(ADDR_BIST_CTRL, 1);
+    start = apb_begin_cycle;
+    expect_reg(ADDR_BIST_STATUS, 32'h4, "BIST_STATUS during the run");
+    timeout_read(path, "BIST run", served);
+    registers_in_bist("registers in BIST mode", path, latency_max);
+    while (bist_done !== 1'b1 && cycle < start + BIST_BOUND) begin
+      timeout_read(path, "BIST run", served);
+      wait_cycles(200);
+    end
+    if (bist_done !== 1'b1 || bist_pass !== 1'b1)
+      fail($sformatf("BIST run with register traffic: done %b pass %b", bist_done, bist_pass));
+    $display("cycle %0d: bist_done seen %0d cycles after the start", cycle, cycle - start);
+    timeout_read(path, "BIST mode, after the run", served);
+    bist_mode_next = 1'b0;
+    wait_cycles(2);
+    model.discard(cycle);
+    timeout_read(path, "slices clearing after BIST", served);
+    wait_ready(400, "after BIST");
+    timeout_read(path, "READY after BIST", served);
+    foreach (paths[i]) begin
+      reg_write(ADDR_PATH_SELECT, paths[i]);
+      timeout_read(paths[i], "after BIST", served);
+      if (served && timeout_data !== model.timeout_default)
+        fail($sformatf("path %0d: PATH_TIMEOUT %h after BIST, expected the default %h (before BIST %h)", paths[i],
+                       timeout_data, model.timeout_default, learned_before[i]));
+    end
+
+    // Traffic again, then bist_mode falls in the middle of a run from the port: the run finishes and READY stays
+    // 0 until the slices have cleared after it
+    learn_paths(paths, 2500);
+    reg_write(ADDR_PATH_SELECT, path);
+    timeout_read(path, "before the second BIST", served);
+    if (!timeout_data[31])
+      fail($sformatf("path %0d not learned again after BIST", path));
+    bist_mode_next = 1'b1;
+    wait_cycles(100);
+    bist_start_next = 1'b1;
+    start = cycle;
+    wait_cycles(12);
+    bist_start_next = 1'b0;
+    wait_cycles(1000);
+    bist_mode_next = 1'b0;
+    wait_cycles(2);
+    model.discard(cycle);
+    while (bist_done !== 1'b1 && cycle < start + BIST_BOUND) begin
+      timeout_read(path, "bist_mode fallen, run going on", served);
+      wait_cycles(100);
+    end
+    $display("cycle %0d: BIST run ended %0d cycles after its start, bist_mode fell after 1012", cycle, cycle - start);
+    wait_ready(400, "after a run that bist_mode left");
+    foreach (paths[i]) begin
+      reg_write(ADDR_PATH_SELECT, paths[i]);
+      timeout_read(paths[i], "after a run that bist_mode left", served);
+      if (served && timeout_data !== model.timeout_default)
+        fail($sformatf("path %0d: PATH_TIMEOUT %h after a run that bist_mode left, expected the default %h", paths[i],
+                       timeout_data, model.timeout_default));
+    end
+    check_counters("after two BIST runs");
+
+    // Each cycle offset around the rise, the fall and the opening of the record ports, with pulses of 24 cycles
+    reg_write(ADDR_PATH_SELECT, path);
+    for (int offset = -8; offset <= 8; offset++) begin
+      pulse_read(path, offset, offset + 24, ADDR_PATH_TIMEOUT,
+                 $sformatf("rise %0d cycles after the setup phase", offset), served, value);
+      $display("rise sweep: setup phase ends %0.1f cycles before bist_mode rises: %s",
+               (bist_rise_time - apb_setup_time) / period_ns, served ? "served" : "refused");
+      wait_ready(400, "rise sweep");
+    end
+    for (int offset = -8; offset <= 8; offset++) begin
+      back_to_back_read(path, offset, $sformatf("back to back, rise %0d cycles after the take-up", offset), served);
+      $display("back-to-back sweep: read taken up %0.1f cycles before bist_mode rises: %s",
+               (bist_rise_time - apb_setup_time - 10.0) / period_ns, served ? "served" : "refused");
+      wait_ready(400, "back-to-back sweep");
+    end
+    for (int offset = -8; offset <= 8; offset++) begin
+      pulse_read(path, offset - 24, offset, ADDR_PATH_TIMEOUT,
+                 $sformatf("fall %0d cycles after the setup phase", offset), served, value);
+      $display("fall sweep: setup phase ends %0.1f cycles before bist_mode falls: %s",
+               (bist_fall_time - apb_setup_time) / period_ns, served ? "served" : "refused");
+      wait_ready(400, "fall sweep");
+    end
+    pulse_read(path, 0, 24, ADDR_STATUS, "calibration", served, value);
+    wait_ready(400, "calibration");
+    reopen_delay = (reopen_time - bist_fall_time) / period_ns;
+    $display("record ports ready again %0.1f cycles after the fall of bist_mode", reopen_delay);
+    for (int offset = -8; offset <= 8; offset++) begin
+      pulse_read(path, -offset - reopen_delay - 24, -offset - reopen_delay, ADDR_PATH_TIMEOUT,
+                 $sformatf("setup phase %0d cycles after the ports open", offset), served, value);
+      setup_offset = apb_setup_time;
+      wait_ready(400, "opening sweep");
+      $display("opening sweep: setup phase ends %0.1f cycles after the record ports open: %s",
+               (setup_offset - reopen_time) / period_ns, served ? "served" : "refused");
+    end
+    expect_reg(ADDR_PATH_SELECT, path, "PATH_SELECT after the sweeps");
+
+    // Core reset alone: refused in the first pclk cycle after it and until READY, then the reset values
+    core_reset(CORE_RESET_MIN, 0);
+    wait_release();
+    timeout_read(0, "first pclk cycle after rst_n", served, 1);
+    do begin
+      reg_read(ADDR_STATUS, value);
+      if (!value[0])
+        timeout_read(0, "after a STATUS read with READY 0 after rst_n", served);
+    end while (!value[0]);
+    timeout_read(0, "READY after rst_n", served);
+    if (served && timeout_data !== 32'd65536)
+      fail($sformatf("PATH_TIMEOUT %h after the core reset, expected 65536", timeout_data));
+    check_counters("after the core reset");
+
+    // Core reset in the middle of a BIST run, with bist_mode high until after the reads that follow it
+    reg_write(ADDR_TIMEOUT_DEFAULT, 5000);
+    reg_write(ADDR_MIN_SAMPLES, 8);
+    reg_write(ADDR_HIST_SHIFT, 4);
+    learn_paths(paths, 2500);
+    reg_write(ADDR_PATH_SELECT, path);
+    bist_mode_next = 1'b1;
+    wait_cycles(100);
+    bist_start_next = 1'b1;
+    wait_cycles(12);
+    bist_start_next = 1'b0;
+    wait_cycles(500);
+    fork
+      core_reset(CORE_RESET_MIN, 0);
+      begin
+        wait_cycles(2);
+        timeout_read(path, "core reset during BIST", served);
+      end
+    join
+    timeout_read(0, "BIST mode after a core reset", served);
+    reg_read(ADDR_STATUS, value);
+    $display("cycle %0d: STATUS %h after a core reset in BIST mode", cycle, value);
+    if (value[1:0] !== 2'b10)
+      fail($sformatf("STATUS %h after a core reset in BIST mode", value));
+    expect_reg(ADDR_BIST_STATUS, 0, "BIST_STATUS after a core reset during a run");
+    expect_reg(ADDR_PATH_SELECT, 0, "PATH_SELECT after a core reset during BIST");
+    timeout_read(0, "BIST mode after a core reset", served);
+    bist_mode_next = 1'b0;
+    wait_cycles(2);
+    model.discard(cycle);
+    timeout_read(0, "slices clearing after BIST and a core reset", served);
+    wait_ready(400, "after BIST and a core reset");
+    timeout_read(0, "READY after BIST and a core reset", served);
+    if (served && timeout_data !== 32'd65536)
+      fail($sformatf("PATH_TIMEOUT %h after BIST and a core reset, expected 65536", timeout_data));
+
+    // Pulses of 1 to 8 cycles
+    reg_write(ADDR_TIMEOUT_DEFAULT, 5000);
+    reg_write(ADDR_MIN_SAMPLES, 8);
+    reg_write(ADDR_HIST_SHIFT, 4);
+    short_pulses();
+
+    // Traffic after it all, and the counters
+    resume_traffic();
+    wait_cycles(1500);
+    stop_traffic(4000);
+    check_counters("path_timeout");
+    $display("PATH_TIMEOUT reads: %0d served, %0d refused", timeout_served, timeout_refused);
+  endtask
+
+  // bist_mode pulses of 1 to 8 cycles, shorter than the interface's windows hold for. A read may be served or
+  // refused, but a STATUS read placed the same way must tell which, and a served read must return what the records
+  // taught. path_timeout runs them too, and this run them alone. The fault 'windows' holds the reads to the
+  // windows of longer pulses.
+  task automatic test_path_timeout_short();
+    watchdog_cycles = 90000;
+    start_run();
+    reg_write(ADDR_TIMEOUT_DEFAULT, 5000);
+    reg_write(ADDR_MIN_SAMPLES, 8);
+    reg_write(ADDR_HIST_SHIFT, 4);
+    short_pulses();
+    check_counters("path_timeout_short");
+  endtask
+
+  task automatic short_pulses();
+    logic [31:0] value;
+    int path;
+    int selected[$];
+    bit served;
+    path = 3;
+    reg_write(ADDR_PATH_SELECT, path);
+    selected.push_back(path);
+    timeout_judged = (fault == "windows");
+    for (int length = 1; length <= 8; length++) begin
+      string opened;
+      opened = "";
+      for (int offset = -8; offset <= 2; offset++) begin
+        logic [31:0] status;
+        real after_rise;
+        longint phase;
+        pulse_read(path, offset, offset + length, ADDR_STATUS, "short pulse", served, status);
+        phase = pulse_phase;
+        after_rise = (apb_setup_time - bist_rise_time) / period_ns;
+        wait_ready(400, "short pulse");
+
+        // A read served well after the rise needs a learned value to show where it comes from
+        if (status[0] && after_rise > 1) begin
+          opened = {opened, $sformatf(" %0.1f", after_rise)};
+          learn_paths(selected, 1200);
+          wait_cycles(2200);
+        end
+        pulse_read(path, offset, offset + length, ADDR_PATH_TIMEOUT, $sformatf("pulse of %0d cycles", length), served,
+                   value, phase);
+        wait_ready(400, "short pulse");
+        if (served != status[0])
+          fail($sformatf("pulse of %0d cycles, setup phase %0.1f cycles after the rise: READY %0d, PATH_TIMEOUT %s",
+                         length, after_rise, status[0], served ? "served" : "refused"));
+        if (served && after_rise > 1 && !value[31])
+          fail($sformatf("pulse of %0d cycles: PATH_TIMEOUT served with %h, not a learned value", length, value));
+      end
+      if (opened == "")
+        $display("pulse of %0d cycles: READY read 0 whenever the setup phase ended more than a cycle after the rise",
+                 length);
+      else
+        $display("pulse of %0d cycles: READY read 1 again with the setup phase ending%s cycles after the rise", length,
+                 opened);
+    end
+    timeout_judged = 1;
+  endtask
+
   initial begin
     model = new();
     model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
@@ -2871,6 +3462,8 @@ module rto_engine_tb;
       "rtx_telemetry": test_rtx_telemetry();
       "ack_burst": test_ack_burst();
       "rtx_age23": test_rtx_age23();
+      "path_timeout": test_path_timeout();
+      "path_timeout_short": test_path_timeout_short();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
