// Slice-level testbench of rto_slice for ages, samples and timeouts near the 24-bit wrap and the 2^23 limits
`timescale 1ns / 1ps

module rto_slice_tb;
  import rto_model_pkg::*;

  localparam longint TIME_MODULUS = 64'd1 << 24;
  localparam longint BIT23 = 64'd1 << 23;
  localparam int SLICE = 0;
  localparam int INPUT_CREDITS = rto_pkg::INPUT_QUEUE_DEPTH;
  localparam int EXPIRY_CREDITS = rto_pkg::MERGE_QUEUE_DEPTH;

  // Cycles after the last sample or setting change by which every path has a fresh timeout
  localparam int SETTLE_CYCLES = 3000;

  logic clk = 1'b1;

  initial forever #0.5 clk = ~clk;

  // Ports
  logic rst_n = 1'b0;
  logic [rto_pkg::SCAN_SEGMENTS-1:0] scan_out;
  logic [23:0] time_now = 24'd1;
  logic send_valid = 1'b0;
  logic [4:0] send_path = '0;
  logic [11:0] send_tsn = '0;
  logic send_resend = 1'b0;
  logic [23:0] send_stamp = '0;
  logic send_credit;
  logic ack_valid = 1'b0;
  logic [4:0] ack_path = '0;
  logic [11:0] ack_tsn = '0;
  logic [23:0] ack_stamp = '0;
  logic ack_credit;
  logic expiry_valid;
  logic [4:0] expiry_path;
  logic [11:0] expiry_tsn;
  logic [23:0] expiry_age;
  logic expiry_credit = 1'b0;
  logic cfg_fixed_timeout = 1'b0;
  logic [9:0] cfg_quantile = 10'(RESET_QUANTILE);
  logic [7:0] cfg_margin = 8'(RESET_MARGIN);
  logic [22:0] cfg_timeout_default = 23'(RESET_TIMEOUT_DEFAULT);
  logic [15:0] cfg_min_samples = 16'(RESET_MIN_SAMPLES);
  logic [3:0] cfg_hist_shift = 4'(RESET_HIST_SHIFT);
  logic hist_clear = 1'b0;
  logic [4:0] cfg_path_select = '0;
  logic [22:0] path_timeout;
  logic path_learned;
  logic event_sent;
  logic event_overrun;
  logic event_acked;
  logic event_stale;
  logic event_expired;
  logic [7:0] event_ack_latency;
  logic slice_ready;
  logic slice_drained;
  logic bist_done;
  logic [rto_pkg::MACROS_PER_SLICE-1:0] bist_fail;

  // Scan, test mode, BIST and halving stay off: the runs stand for an engine with HALVE_PERIOD 0
  rto_slice dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .time_now           (time_now),
    .send_valid         (send_valid),
    .send_path          (send_path),
    .send_tsn           (send_tsn),
    .send_resend        (send_resend),
    .send_stamp         (send_stamp),
    .send_credit        (send_credit),
    .ack_valid          (ack_valid),
    .ack_path           (ack_path),
    .ack_tsn            (ack_tsn),
    .ack_stamp          (ack_stamp),
    .ack_credit         (ack_credit),
    .expiry_valid       (expiry_valid),
    .expiry_path        (expiry_path),
    .expiry_tsn         (expiry_tsn),
    .expiry_age         (expiry_age),
    .expiry_credit      (expiry_credit),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (1'b0),
    .cfg_path_select    (cfg_path_select),
    .path_timeout       (path_timeout),
    .path_learned       (path_learned),
    .event_sent         (event_sent),
    .event_overrun      (event_overrun),
    .event_acked        (event_acked),
    .event_stale        (event_stale),
    .event_expired      (event_expired),
    .event_ack_latency  (event_ack_latency),
    .bist_mode          (1'b0),
    .bist_start         (1'b0),
    .slice_ready        (slice_ready),
    .slice_drained      (slice_drained),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Bench state
  rto_model model;
  string test_name;
  string fault;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  event tick;
  bit live = 0;
  bit finished = 0;

  // Time base
  // now is the time-base count of the coming cycle and stamp_next the count of the cycle before it, which a record
  // requested now is stamped with, as if it had moved at the west port then. Counts are kept whole, so the model
  // never sees the wrap; the slice gets them modulo 2^24, one count ahead as from the top. A jump inserts idle
  // cycles between two cycles.
  longint now = 0;
  longint stamp_next = -1;
  longint jump_pending = 0;

  // Records requested by the test for the next cycle; the stamp is the count of the cycle before it reaches the
  // slice, where it would have moved at the west port
  typedef struct {
    int path;
    int tsn;
    bit resend;
  } record_t;

  record_t send_wanted[$];
  record_t ack_wanted[$];
  int send_credits = INPUT_CREDITS;
  int ack_credits = INPUT_CREDITS;
  int expiry_credits_due[$];
  longint last_record = -1000;
  longint last_expiry = -1000;
  longint last_change = -1000;
  longint last_ack_cycle = -1000;

  // ACKs in flight, in the order of their compares
  typedef struct {
    int path;
    longint stamp;
    int latency;
  } ack_flight_t;

  ack_flight_t ack_flight[$];

  // Counters from the event pulses
  longint sent = 0;
  longint acked = 0;
  longint stale = 0;
  longint overrun = 0;
  longint expired = 0;

  // Requests seen and requests expected
  typedef struct {
    int path;
    int tsn;
    longint age;
    longint seen;
  } request_t;

  request_t requests[$];
  request_t expected[$];

  task automatic fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d count %0d: %s", cycle, now, text);
  endtask

  function automatic int global_path(int path);
    return path * 8 + SLICE;
  endfunction

  // Time as the model is told it; the fault 'wrap' stands for a model without the 24-bit wrap
  function automatic longint model_time(longint value);
    return (fault == "wrap") ? value % TIME_MODULUS : value;
  endfunction

  function automatic logic [47:0] send_record(int path, int tsn, bit resend);
    logic [47:0] data;
    data = '0;
    data[7:0] = 8'(global_path(path));
    data[31:8] = 24'(tsn);
    data[32] = resend;
    return data;
  endfunction

  function automatic logic [47:0] ack_record(int path, int tsn);
    logic [47:0] data;
    data = '0;
    data[7:0] = 8'(global_path(path));
    data[31:8] = 24'(tsn);
    return data;
  endfunction

  // ACK latency as the interface gives it: 5 cycles, one more when the scanner holds the bank at the read, and
  // 255 once the age at the read passes 253
  function automatic int ack_latency(int path, longint stamp);
    int latency;
    latency = ((path % 4) == int'(stamp % 4)) ? 6 : 5;
    if (fault == "latency")
      latency = 5;
    return latency;
  endfunction

  // Cycle driver and monitor, at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (live)
      monitor();

    drive_records();

    // Credits for the expiry bus come back two cycles after each request, as from an empty merge queue
    expiry_credit = 1'b0;
    foreach (expiry_credits_due[i])
      expiry_credits_due[i]--;
    while (expiry_credits_due.size() > 0 && expiry_credits_due[0] <= 0) begin
      void'(expiry_credits_due.pop_front());
      expiry_credit = 1'b1;
    end

    if (live)
      model.tick(model_time(now));

    // The coming cycle's count
    if (live) begin
      stamp_next = now;
      now = now + 1 + jump_pending;
      jump_pending = 0;
    end
    time_now = 24'(now % TIME_MODULUS);

    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    -> tick;
  end

  task automatic monitor();
    if ($isunknown({send_credit, ack_credit, expiry_valid, event_sent, event_overrun, event_acked, event_stale,
                    event_expired, slice_ready}))
      fail("control output unknown");
    if (send_credit)
      send_credits++;
    if (ack_credit)
      ack_credits++;
    if (send_credits > INPUT_CREDITS || ack_credits > INPUT_CREDITS)
      fail("more input credits returned than taken");
    sent += event_sent;
    overrun += event_overrun;
    acked += event_acked;
    stale += event_stale;
    expired += event_expired;
    if (event_acked || event_stale) begin
      ack_flight_t flight;
      if (ack_flight.size() == 0) begin
        fail("ACK outcome with no ACK in flight");
      end else begin
        flight = ack_flight.pop_front();
        if (event_acked && flight.latency >= 0 && event_ack_latency != 8'(flight.latency))
          fail($sformatf("path %0d ACK stamped %0d: latency %0d, expected %0d", flight.path, flight.stamp,
                         event_ack_latency, flight.latency));
      end
    end
    if (expiry_valid)
      take_expiry();
  endtask

  // A request on the slice's expiry bus leaves rtx two cycles later in the engine
  task automatic take_expiry();
    logic [47:0] data;
    data = '0;
    data[7:0] = 8'(global_path(int'(expiry_path)));
    data[19:8] = expiry_tsn;
    data[43:20] = expiry_age;
    void'(model.expiry(model_time(now + 2), data));
    requests.push_back('{path: int'(expiry_path), tsn: int'(expiry_tsn), age: longint'(expiry_age), seen: now});
    expiry_credits_due.push_back(2);
    last_expiry = cycle;
  endtask

  task automatic drive_records();
    outcome_t outcome;
    record_t record;
    longint stamp;
    stamp = stamp_next;
    send_valid = 1'b0;
    ack_valid = 1'b0;
    if (send_wanted.size() > 0) begin
      if (send_credits == 0) begin
        fail("send requested without a credit (bench)");
      end else begin
        record = send_wanted.pop_front();
        send_valid = 1'b1;
        send_path = 5'(record.path);
        send_tsn = 12'(record.tsn);
        send_resend = record.resend;
        send_stamp = 24'(stamp % TIME_MODULUS);
        send_credits--;
        last_record = cycle;
        outcome = model.send(model_time(stamp), send_record(record.path, record.tsn, record.resend));
      end
    end
    if (ack_wanted.size() > 0 && ack_credits > 0) begin
      record = ack_wanted.pop_front();
      ack_valid = 1'b1;
      ack_path = 5'(record.path);
      ack_tsn = 12'(record.tsn);
      ack_stamp = 24'(stamp % TIME_MODULUS);
      ack_credits--;
      last_record = cycle;
      last_change = cycle;
      outcome = model.ack(model_time(stamp), ack_record(record.path, record.tsn));
      ack_flight.push_back('{path: record.path, stamp: stamp,
                             latency: (cycle - last_ack_cycle >= 4) ? ack_latency(record.path, stamp) : -1});
      last_ack_cycle = cycle;
      if (fault == "sample23" && outcome == OUTCOME_CLEARED && (stamp - model.cleared[global_path(record.path)][$].stamp) >= BIT23) begin
        cleared_t entry;
        entry = model.cleared[global_path(record.path)][$];
        model.add_sample(global_path(record.path), stamp - entry.stamp, model_time(stamp), entry);
      end
    end
  endtask

  // Test steps
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(tick);
  endtask

  // Waits until a record requested now would carry this stamp
  task automatic wait_stamp(longint stamp);
    while (stamp_next < stamp)
      @(tick);
    if (stamp_next != stamp)
      fail($sformatf("stamp %0d passed before its record (bench)", stamp));
  endtask

  // Waits until the stamp of the next record has the given residue modulo 32
  task automatic wait_residue(longint residue);
    while (((stamp_next % 32) + 32) % 32 != ((residue % 32) + 32) % 32)
      @(tick);
  endtask

  task automatic send(int path, int tsn);
    send_wanted.push_back('{path: path, tsn: tsn, resend: 1'b0});
    @(tick);
  endtask

  task automatic ack(int path, int tsn);
    ack_wanted.push_back('{path: path, tsn: tsn, resend: 1'b0});
    @(tick);
  endtask

  // The first decision on a local path at or after a count, which is where an entry stamped at stamp with
  // timeout T first expires when the count is stamp + T + 1
  function automatic longint visit_from(int path, longint from);
    return from + (((path - from) % 32) + 32) % 32;
  endfunction

  function automatic longint expiry_age_of(int path, longint stamp, longint timeout);
    longint due;
    due = stamp + timeout + 1;
    if (fault == "age23")
      due++;
    return visit_from(path, due) - stamp;
  endfunction

  task automatic expect_expiry(int path, int tsn, longint age);
    expected.push_back('{path: path, tsn: tsn, age: age, seen: -1});
  endtask

  // Idle cycles added at once. The slice must be quiet: no record or request in flight, and no oldest entry whose
  // first due decision falls in the skipped counts, because those decisions never take place.
  task automatic jump_to(longint target);
    longint skipped;
    longint first;
    longint last;
    int slot;
    int path;
    longint timeout;
    longint due;
    while (cycle - last_record < 16 || cycle - last_expiry < 8 || cycle - last_change < SETTLE_CYCLES ||
           send_wanted.size() > 0 || ack_wanted.size() > 0 || ack_flight.size() > 0 || expiry_credits_due.size() > 0)
      @(tick);
    skipped = ((target - now - 1) / 32) * 32;
    if (skipped <= 0)
      return;
    first = now + 1;
    last = now + skipped;
    for (int p = 0; p < 32; p++) begin
      path = global_path(p);
      slot = model.oldest_slot(path);
      if (slot < 0)
        continue;
      timeout = model.timeout_now(path) & TIMEOUT_MAX;
      due = model.ring[path][slot].stamp + timeout + 1;
      if (fault != "jump" && visit_from(p, (due > first - 8) ? due : first - 8) <= last)
        fail($sformatf("jump over the due decision of path %0d TSN %0d (bench)", p, model.ring[path][slot].tsn));
    end
    if (fault == "jump")
      skipped += 512;
    jump_pending = skipped;
    @(tick);
    @(tick);
    while (now < target)
      @(tick);
  endtask

  // Settings as the registers would carry them
  task automatic set_fixed(bit value);
    cfg_fixed_timeout = value;
    model.configure(12'h004, longint'(value), model_time(now));
    last_change = cycle;
    @(tick);
  endtask

  task automatic set_timeout_default(longint value);
    cfg_timeout_default = 23'(value);
    model.configure(12'h018, value, model_time(now));
    last_change = cycle;
    @(tick);
  endtask

  task automatic set_min_samples(int value);
    cfg_min_samples = 16'(value);
    model.configure(12'h01C, longint'(value), model_time(now));
    last_change = cycle;
    @(tick);
  endtask

  task automatic set_margin(int value);
    cfg_margin = 8'(value);
    model.configure(12'h014, longint'(value), model_time(now));
    last_change = cycle;
    @(tick);
  endtask

  // A HIST_SHIFT write clears the histograms, which takes about 70 cycles
  task automatic set_hist_shift(int value);
    cfg_hist_shift = 4'(value);
    hist_clear = 1'b1;
    @(tick);
    hist_clear = 1'b0;
    model.configure(12'h020, longint'(value), model_time(now));
    last_change = cycle;
    wait_cycles(100);
  endtask

  // PATH_TIMEOUT of each local path against the model, once every path has had a fresh timeout
  task automatic check_timeouts(int paths[$]);
    longint value;
    longint wanted;
    bit learned;
    wait_cycles(SETTLE_CYCLES);
    foreach (paths[i]) begin
      cfg_path_select = 5'(paths[i]);
      wait_cycles(4);
      value = model.timeout_now(global_path(paths[i]));
      wanted = value & TIMEOUT_MAX;
      learned = value[31];
      if (fault == "clamp" && wanted == TIMEOUT_MAX)
        wanted = BIT23;
      if (longint'(path_timeout) != wanted || path_learned != learned)
        fail($sformatf("path %0d timeout %0d learned %0b, model %0d learned %0b", paths[i], path_timeout,
                       path_learned, wanted, learned));
      else
        $display("path %0d timeout %0d learned %0b", paths[i], path_timeout, path_learned);
    end
  endtask

  // Counters against the model at a quiet point
  task automatic check_counters();
    wait_cycles(40);
    if (sent != model.sent || acked != model.acked || stale != model.stale || overrun != model.overrun ||
        expired != model.expired)
      fail($sformatf("counters sent %0d acked %0d stale %0d overrun %0d expired %0d, model %0d %0d %0d %0d %0d",
                     sent, acked, stale, overrun, expired, model.sent, model.acked, model.stale, model.overrun,
                     model.expired));
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    model.reset(0);
    live = 1;
    @(tick);
    while (!slice_ready)
      @(tick);
    $display("slice ready at count %0d", now);
  endtask

  task automatic finish_run();
    finished = 1;
    foreach (expected[i]) begin
      bit found;
      found = 0;
      foreach (requests[j])
        if (requests[j].path == expected[i].path && (requests[j].tsn % 4096) == (expected[i].tsn % 4096)) begin
          found = 1;
          if (requests[j].age != expected[i].age)
            fail($sformatf("path %0d TSN %0d expired with age %0d, expected %0d", expected[i].path,
                           expected[i].tsn, requests[j].age, expected[i].age));
          else
            $display("path %0d TSN %0d expired with age %0d at count %0d", expected[i].path, expected[i].tsn,
                     requests[j].age, requests[j].seen);
        end
      if (!found)
        fail($sformatf("no request for path %0d TSN %0d", expected[i].path, expected[i].tsn));
    end
    errors += model.errors;
    $display("counters sent %0d acked %0d stale %0d overrun %0d expired %0d", sent, acked, stale, overrun, expired);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  // Decisions and ACKs around the wrap of the time base, with a fixed timeout, then the learned timeouts from
  // samples that span the wrap
  task automatic test_wrap();
    localparam longint TIMEOUT = 1000;
    localparam longint WRAP = TIME_MODULUS;
    int paths[$];
    int decision_paths[$];
    longint decisions[$];
    longint stamps[$];
    longint ack_stamps[$];
    start_run();
    set_fixed(1);
    set_timeout_default(TIMEOUT);

    // Sends whose age passes the timeout at the decisions from two below to two above the wrap, one that is exactly
    // at the timeout at the decision after them and expires a visit later, and sends stamped on either side of it
    jump_to(WRAP - 1400);
    decisions = '{WRAP - 2, WRAP - 1, WRAP, WRAP + 1, WRAP + 2};
    foreach (decisions[i]) begin
      decision_paths.push_back(int'(decisions[i] % 32));
      stamps.push_back(decisions[i] - TIMEOUT - 1);
    end
    decision_paths.push_back(3);
    stamps.push_back(WRAP + 3 - TIMEOUT);
    for (longint stamp = WRAP - 2; stamp <= WRAP + 1; stamp++) begin
      decision_paths.push_back(int'(4 + stamp - (WRAP - 2)));
      stamps.push_back(stamp);
    end
    foreach (stamps[i]) begin
      wait_stamp(stamps[i]);
      send(decision_paths[i], 100 + i);
      expect_expiry(decision_paths[i], 100 + i, expiry_age_of(decision_paths[i], stamps[i], TIMEOUT));
    end
    wait_cycles(TIMEOUT + 80);
    check_counters();

    // ACKs whose read, compare or stamp meets the wrap, on all four banks; the samples span the wrap
    set_fixed(0);
    set_timeout_default(100000);
    set_min_samples(1);
    jump_to(2 * WRAP - 1000);
    for (int i = 0; i < 8; i++) begin
      wait_stamp(2 * WRAP - 900 + 37 * i);
      send(8 + i, 300 + i);
    end
    ack_stamps = '{2 * WRAP - 12, 2 * WRAP - 8, 2 * WRAP - 4, 2 * WRAP, 2 * WRAP + 4, 2 * WRAP + 9, 2 * WRAP + 13,
                   2 * WRAP + 400};
    foreach (ack_stamps[i]) begin
      wait_stamp(ack_stamps[i]);
      ack(8 + i, 300 + i);
    end
    check_counters();
    for (int p = 8; p < 16; p++)
      paths.push_back(p);
    paths.push_back(0);
    check_timeouts(paths);
  endtask

  // Ages with bit 23 set: with the timeout at the clamp an entry expires at the first decision with an age of 2^23
  // or more, and one below the clamp compares as usual
  task automatic test_age23();
    longint ages[$];
    int path;
    longint stamp;
    longint first;
    start_run();
    set_fixed(1);
    set_timeout_default(TIMEOUT_MAX);

    // Age at a decision: 2^23 - 1 (expires one visit later), 2^23, 2^23 + 1, 2^23 - 16
    ages = '{BIT23 - 1, BIT23, BIT23 + 1, BIT23 - 16, BIT23 - 32};
    first = -1;
    foreach (ages[i]) begin
      path = i;
      wait_residue(path - ages[i]);
      stamp = stamp_next;
      if (first < 0)
        first = stamp;
      send(path, 40 + i);
      expect_expiry(path, 40 + i, expiry_age_of(path, stamp, TIMEOUT_MAX));
    end
    jump_to(first + BIT23 - 300);
    wait_cycles(300);
    check_counters();

    // One below the clamp: an age of 2^23 - 1 is over it, 2^23 - 2 is not
    set_timeout_default(TIMEOUT_MAX - 1);
    ages = '{BIT23 - 1, BIT23 - 2};
    first = -1;
    foreach (ages[i]) begin
      path = 8 + i;
      wait_residue(path - ages[i]);
      stamp = stamp_next;
      if (first < 0)
        first = stamp;
      send(path, 60 + i);
      expect_expiry(path, 60 + i, expiry_age_of(path, stamp, TIMEOUT_MAX - 1));
    end
    jump_to(first + BIT23 - 300);
    wait_cycles(300);
    check_counters();
  endtask

  // Samples with bit 23 set count as ACKED and give no sample. The timeout is at the clamp, so every entry is
  // looked at with an age of 2^23 - 1 and expires at the decision 32 cycles later unless its ACK wins.
  task automatic test_sample23();
    longint rtts[$];
    longint stamps[$];
    int paths[$];
    start_run();
    set_timeout_default(TIMEOUT_MAX);
    set_min_samples(1);
    set_margin(8);
    rtts = '{BIT23 - 2, BIT23 - 1, BIT23, BIT23 + 1, BIT23 + 28, BIT23 + 29};
    foreach (rtts[i]) begin
      wait_residue(i - (BIT23 - 1));
      stamps.push_back(stamp_next);
      send(i, 70 + i);
      paths.push_back(i);
    end
    expect_expiry(5, 75, BIT23 + 31);
    jump_to(stamps[0] + BIT23 - 300);
    foreach (rtts[i]) begin
      wait_stamp(stamps[i] + rtts[i]);
      ack(i, 70 + i);
    end
    wait_cycles(100);
    check_counters();
    check_timeouts(paths);
  endtask

  // Learned timeouts around the clamp: with HIST_SHIFT 10 and MARGIN 128 the bucket edges 786,432, 2^20 and
  // 1,572,864 give 6,291,456, 2^23 (clamped) and 12,582,912 (clamped); MARGIN 127 then puts 2^20 just below the
  // clamp. An entry on a path that learned the clamp expires only with bit 23 of its age set.
  task automatic test_clamp();
    longint rtts[$];
    longint stamps[$];
    int paths[$];
    longint stamp;
    longint other;
    start_run();
    set_timeout_default(TIMEOUT_MAX);
    set_min_samples(1);
    set_hist_shift(10);
    set_margin(128);
    rtts = '{600000, 900000, 1100000, BIT23 - 1};
    foreach (rtts[i]) begin
      wait_residue(i - rtts[i] - 16);
      stamps.push_back(stamp_next);
      send(i, 80 + i);
      paths.push_back(i);
    end
    foreach (rtts[i]) begin
      jump_to(stamps[i] + rtts[i] - 200);
      wait_stamp(stamps[i] + rtts[i]);
      ack(i, 80 + i);
    end
    check_counters();
    check_timeouts(paths);
    set_margin(127);
    check_timeouts(paths);

    // Expiry under the learned clamp (MARGIN 128 again): not at an age of 2^23 - 1, at the next decision
    set_margin(128);
    wait_cycles(SETTLE_CYCLES);
    wait_residue(1 - (BIT23 - 1));
    stamp = stamp_next;
    send(1, 90);
    expect_expiry(1, 90, BIT23 + 31);
    other = stamp_next;
    send(0, 91);
    expect_expiry(0, 91, expiry_age_of(0, other, 6291456));
    jump_to(stamp + 6291456 - 300);
    wait_cycles(400);
    jump_to(stamp + BIT23 - 300);
    wait_cycles(400);
    check_counters();
  endtask

  // ACKs back to back on one ring bank, so that the ACK queue fills while its head waits for the scanner
  task automatic test_ack_burst();
    int paths[$];
    start_run();
    set_fixed(1);
    set_timeout_default(2000);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 32; p += 4) begin
        while (send_credits == 0)
          @(tick);
        send(p, round);
      end
    wait_cycles(100);
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 32; p += 4)
        ack_wanted.push_back('{path: p, tsn: round, resend: 1'b0});
    while (ack_wanted.size() > 0)
      @(tick);
    wait_cycles(2200);
    check_counters();
    if (acked != 32)
      fail($sformatf("%0d of 32 ACKs cleared their entries", acked));
  endtask

  initial begin
    model = new();
    model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
    model.exact_rtx = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wrap";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    $display("run %s%s", test_name, (fault == "") ? "" : {", fault ", fault});
    case (test_name)
      "wrap": test_wrap();
      "age23": test_age23();
      "sample23": test_sample23();
      "clamp": test_clamp();
      "ack_burst": test_ack_burst();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
