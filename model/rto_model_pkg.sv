// Reference model and scoreboard of the retransmit timeout engine, at its ports
package rto_model_pkg;

  localparam int PATHS = 256;
  localparam int SLOTS = 32;
  localparam int BUCKETS = 32;
  localparam longint TIMEOUT_MAX = (64'd1 << 23) - 1;
  localparam longint AGE_MODULUS = 64'd1 << 24;
  localparam longint OPEN = 64'h7fff_ffff_ffff_ffff;

  // Register reset values
  localparam int RESET_QUANTILE = 1014;
  localparam int RESET_MARGIN = 24;
  localparam int RESET_TIMEOUT_DEFAULT = 65536;
  localparam int RESET_MIN_SAMPLES = 32;
  localparam int RESET_HIST_SHIFT = 8;

  // Outcomes of a record at the west port
  typedef enum int {
    OUTCOME_WRITTEN,
    OUTCOME_OVERRUN,
    OUTCOME_CLEARED,
    OUTCOME_STALE,
    OUTCOME_FREE,
    OUTCOME_BAD_PATH
  } outcome_t;

  // Bucket of a round-trip sample
  function automatic int bucket_of(longint sample, int shift);
    int lead;
    int below;
    int bucket;
    if (sample < (64'd1 << shift))
      return 0;
    lead = 0;
    for (int i = 0; i < 24; i++)
      if (((sample >> i) & 1) != 0)
        lead = i;
    below = (lead > 0) ? int'((sample >> (lead - 1)) & 1) : 0;
    bucket = 2 * (lead - shift) + 1 + below;
    return (bucket > 31) ? 31 : bucket;
  endfunction

  // Twice the upper edge of a bucket, so that odd buckets stay whole
  function automatic longint edge_twice(int bucket, int shift);
    if (bucket == 0)
      return 64'd1 << (shift + 1);
    if (bucket % 2 == 1)
      return 64'd3 << (shift + (bucket - 1) / 2);
    return 64'd1 << (shift + bucket / 2 + 1);
  endfunction

  // Timeout of one histogram; bit 31 tells that it was learned
  function automatic longint timeout_of(longint counts[BUCKETS], int shift, int quantile, int margin,
                                        int timeout_default, int min_samples, bit fixed);
    longint total;
    longint running;
    longint value;
    total = 0;
    for (int b = 0; b < BUCKETS; b++)
      total += counts[b];
    if (fixed || total == 0 || total < min_samples)
      return longint'(timeout_default);
    running = 0;
    for (int b = 0; b < BUCKETS; b++) begin
      running += counts[b];
      if (1024 * running >= longint'(quantile) * total) begin
        value = edge_twice(b, shift) * margin / 32;
        if (value > TIMEOUT_MAX)
          value = TIMEOUT_MAX;
        return value | (64'd1 << 31);
      end
    end
    return longint'(timeout_default);
  endfunction

  typedef struct {
    bit valid;
    int tsn;
    longint stamp;
    bit resend;
    longint oldest_since;
    bit free_ack;
    longint free_ack_time;
    bit late_reported;
  } entry_t;

  typedef struct {
    int tsn;
    longint ack_time;
    longint stamp;
    int bucket;
    bit counted;
  } cleared_t;

  typedef struct {
    longint value;
    longint start;
    longint stop;
  } timeout_span_t;

  typedef struct {
    int path;
    int tsn;
    longint decision;
    longint age;
    longint due;
  } expiry_check_t;

  class rto_model;

    // Build and checking knobs
    int paths_per_slice = 32;

    // A path's timeout may lag its histogram by a whole walk of the quantile unit (2,048 cycles and the pipeline),
    // and a register write acts in the core before its APB access ends
    longint window_back = 2600;
    longint window_forward = 300;

    // Cycles an ACK may wait behind busy banks and still lose to an expiry, and slack for overdue requests
    longint race_slack = 0;
    longint late_slack = 72;
    bit late_check = 1;
    bit exact_rtx = 0;
    longint rtx_slack = 24;
    longint keep_cleared = 3000;

    // An ACK this close behind its own send may meet the ring before the send is written
    longint free_window = 8;

    // Configuration as the registers hold it
    int quantile;
    int margin;
    int timeout_default;
    int min_samples;
    int hist_shift;
    bit fixed_timeout;

    // Halving, once the bench starts it with no samples to follow
    longint halve_period;
    longint halve_start;

    // State
    entry_t ring[PATHS][SLOTS];
    longint counts[PATHS][BUCKETS];
    timeout_span_t spans[PATHS][$];
    cleared_t cleared[PATHS][$];
    expiry_check_t checks[$];
    int phase;
    longint last_sweep;
    longint last_decision[8];

    // Counters
    longint sent;
    longint acked;
    longint stale;
    longint overrun;
    longint bad_path;
    longint expired;

    int errors;

    function new();
      errors = 0;
      reset(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR model: %s", text);
    endfunction

    function bit path_served(int path);
      return (path >> 3) < paths_per_slice;
    endfunction

    // Core reset: every entry, counter, histogram and register
    function void reset(longint now);
      quantile = RESET_QUANTILE;
      margin = RESET_MARGIN;
      timeout_default = RESET_TIMEOUT_DEFAULT;
      min_samples = RESET_MIN_SAMPLES;
      hist_shift = RESET_HIST_SHIFT;
      fixed_timeout = 0;
      halve_period = 0;
      halve_start = 0;
      sent = 0;
      acked = 0;
      stale = 0;
      overrun = 0;
      bad_path = 0;
      expired = 0;
      phase = -1;
      for (int i = 0; i < 8; i++)
        last_decision[i] = 0;
      checks.delete();
      discard(now);
    endfunction

    // Entries, heads and histograms, as when bist_mode falls
    function void discard(longint now);
      for (int p = 0; p < PATHS; p++) begin
        for (int s = 0; s < SLOTS; s++) begin
          ring[p][s].valid = 0;
          ring[p][s].free_ack = 0;
          ring[p][s].late_reported = 0;
        end
        cleared[p].delete();
      end
      clear_histograms(now);
    endfunction

    function void clear_histograms(longint now);
      for (int p = 0; p < PATHS; p++)
        for (int b = 0; b < BUCKETS; b++)
          counts[p][b] = 0;
      refresh_all(now);
    endfunction

    function void clear_counters();
      sent = 0;
      acked = 0;
      stale = 0;
      overrun = 0;
      bad_path = 0;
      expired = 0;
    endfunction

    // Timeout bookkeeping
    function longint timeout_now(int path);
      longint row[BUCKETS];
      for (int b = 0; b < BUCKETS; b++)
        row[b] = counts[path][b];
      return timeout_of(row, hist_shift, quantile, margin, timeout_default, min_samples, fixed_timeout);
    endfunction

    function longint timeout_halved(int path, int times);
      longint row[BUCKETS];
      for (int b = 0; b < BUCKETS; b++)
        row[b] = counts[path][b] >> times;
      return timeout_of(row, hist_shift, quantile, margin, timeout_default, min_samples, fixed_timeout);
    endfunction

    function void refresh(int path, longint now);
      longint value;
      int last;
      value = timeout_now(path);
      last = spans[path].size() - 1;
      if (last >= 0 && spans[path][last].stop == OPEN) begin
        if (spans[path][last].value == value)
          return;
        spans[path][last].stop = now;
      end
      spans[path].push_back('{value: value, start: now, stop: OPEN});
      while (spans[path].size() > 1 && spans[path][0].stop < now - 4 * window_back - 40000)
        void'(spans[path].pop_front());
    endfunction

    function void refresh_all(longint now);
      for (int p = 0; p < PATHS; p++)
        refresh(p, now);
    endfunction

    // Every timeout value that the path may have used between two times
    function void candidates(int path, longint low, longint high, ref longint values[$]);
      longint limit;
      int first;
      int last;
      values.delete();
      limit = (halve_period > 0 && high > halve_start) ? halve_start : high;
      for (int i = 0; i < spans[path].size(); i++)
        if (spans[path][i].start <= limit && spans[path][i].stop >= low)
          values.push_back(spans[path][i].value);
      if (halve_period > 0 && high >= halve_start) begin
        first = (low > halve_start) ? int'((low - halve_start) / halve_period) : 0;
        last = int'((high - halve_start) / halve_period) + 1;
        if (last > 24)
          last = 24;
        for (int k = first; k <= last; k++)
          values.push_back(timeout_halved(path, k));
      end
    endfunction

    function longint lowest(int path, longint low, longint high);
      longint values[$];
      longint result;
      candidates(path, low, high, values);
      result = OPEN;
      foreach (values[i])
        if ((values[i] & TIMEOUT_MAX) < result)
          result = values[i] & TIMEOUT_MAX;
      return result;
    endfunction

    function longint highest(int path, longint low, longint high);
      longint values[$];
      longint result;
      candidates(path, low, high, values);
      result = 0;
      foreach (values[i])
        if ((values[i] & TIMEOUT_MAX) > result)
          result = values[i] & TIMEOUT_MAX;
      return result;
    endfunction

    // PATH_TIMEOUT as read over an access that ran from start to stop
    function bit timeout_allowed(int path, longint value, longint start, longint stop);
      longint values[$];
      candidates(path, start - window_back, stop + window_forward, values);
      foreach (values[i])
        if (values[i] == value)
          return 1;
      return 0;
    endfunction

    // Configuration written over APB, applied when the access ends
    function void configure(int address, longint data, longint now);
      case (address)
        12'h004: begin
          fixed_timeout = data[0];
          if (data[1])
            clear_counters();
        end
        12'h010: quantile = int'(data & 10'h3ff);
        12'h014: margin = int'(data & 8'hff);
        12'h018: timeout_default = int'(data & TIMEOUT_MAX);
        12'h01C: min_samples = int'(data & 16'hffff);
        12'h020: begin
          hist_shift = int'(data & 4'hf);
          for (int p = 0; p < PATHS; p++)
            for (int b = 0; b < BUCKETS; b++)
              counts[p][b] = 0;
        end
        default: ;
      endcase
      refresh_all(now);
    endfunction

    // Halving from now on; the bench sends no sample after this
    function void start_halving(longint period, longint now);
      halve_period = period;
      halve_start = now;
    endfunction

    // Ring helpers
    function int oldest_slot(int path);
      int best;
      best = -1;
      for (int s = 0; s < SLOTS; s++)
        if (ring[path][s].valid && (best < 0 || ring[path][s].tsn < ring[path][best].tsn))
          best = s;
      return best;
    endfunction

    function void remove(int path, int slot, longint now);
      int previous;
      int next_oldest;
      previous = oldest_slot(path);
      ring[path][slot].valid = 0;
      ring[path][slot].free_ack = 0;
      next_oldest = oldest_slot(path);
      if (next_oldest >= 0 && next_oldest != previous)
        ring[path][next_oldest].oldest_since = now;
    endfunction

    function void add_sample(int path, longint sample, longint now, ref cleared_t record);
      record.bucket = bucket_of(sample, hist_shift);
      record.counted = 0;
      if (halve_period > 0)
        error($sformatf("sample on path %0d after halving started (bench)", path));
      if (counts[path][record.bucket] < 65535) begin
        counts[path][record.bucket]++;
        record.counted = 1;
      end
      refresh(path, now);
    endfunction

    // Send record moved at the west port in cycle now
    function outcome_t send(longint now, logic [47:0] data);
      int path;
      int tsn;
      int slot;
      path = int'(data[7:0]);
      tsn = int'(data[31:8]);
      slot = tsn % SLOTS;
      if (!path_served(path)) begin
        bad_path++;
        return OUTCOME_BAD_PATH;
      end
      if (ring[path][slot].valid) begin
        overrun++;
        return OUTCOME_OVERRUN;
      end
      ring[path][slot].valid = 1;
      ring[path][slot].tsn = tsn;
      ring[path][slot].stamp = now;
      ring[path][slot].resend = data[32];
      ring[path][slot].free_ack = 0;
      ring[path][slot].late_reported = 0;
      if (oldest_slot(path) == slot)
        ring[path][slot].oldest_since = now;
      sent++;
      return OUTCOME_WRITTEN;
    endfunction

    // ACK record moved at the west port in cycle now (after any send of the same cycle is known)
    function outcome_t ack(longint now, logic [47:0] data);
      int path;
      int tsn;
      int slot;
      longint sample;
      cleared_t record;
      path = int'(data[7:0]);
      tsn = int'(data[31:8]);
      slot = tsn % SLOTS;
      if (!path_served(path)) begin
        bad_path++;
        return OUTCOME_BAD_PATH;
      end
      if (!ring[path][slot].valid || (ring[path][slot].tsn % 4096) != (tsn % 4096) || ring[path][slot].free_ack) begin
        stale++;
        return OUTCOME_STALE;
      end

      // An ACK right behind its own send may meet the ring before the send is written
      if (now - ring[path][slot].stamp <= free_window && now > ring[path][slot].stamp) begin
        ring[path][slot].free_ack = 1;
        ring[path][slot].free_ack_time = now;
        return OUTCOME_FREE;
      end

      sample = (now - ring[path][slot].stamp) % AGE_MODULUS;
      record.tsn = ring[path][slot].tsn;
      record.ack_time = now;
      record.stamp = ring[path][slot].stamp;
      record.bucket = -1;
      record.counted = 0;
      if (!ring[path][slot].resend && sample < (64'd1 << 23))
        add_sample(path, sample, now, record);
      cleared[path].push_back(record);
      while (cleared[path].size() > 0 && cleared[path][0].ack_time < now - keep_cleared)
        void'(cleared[path].pop_front());
      remove(path, slot, now);
      acked++;
      return OUTCOME_CLEARED;
    endfunction

    // An ACK whose outcome was free and that no expiry contradicted: it cleared its entry
    function void settle_free(int path, int slot, longint now);
      longint sample;
      cleared_t record;
      sample = (ring[path][slot].free_ack_time - ring[path][slot].stamp) % AGE_MODULUS;
      record.tsn = ring[path][slot].tsn;
      record.ack_time = ring[path][slot].free_ack_time;
      record.stamp = ring[path][slot].stamp;
      record.bucket = -1;
      if (!ring[path][slot].resend)
        add_sample(path, sample, now, record);
      cleared[path].push_back(record);
      remove(path, slot, now);
      acked++;
    endfunction

    // Retransmit request moved on rtx in cycle now; returns the full TSN, or -1
    function int expiry(longint now, logic [47:0] data);
      int path;
      int tsn12;
      int slot;
      longint age;
      longint stamp;
      longint decision;
      int tsn;
      int found;
      path = int'(data[7:0]);
      tsn12 = int'(data[19:8]);
      age = longint'(data[43:20]);
      slot = tsn12 % SLOTS;
      if (data[47:44] != 0)
        error($sformatf("cycle %0d: rtx bits 47:44 not zero: %h", now, data));
      if (!path_served(path)) begin
        error($sformatf("cycle %0d: rtx for path %0d that the build does not serve", now, path));
        return -1;
      end

      // Live entry, or one that an ACK cleared in the model but that lost the race
      found = -1;
      if (ring[path][slot].valid && (ring[path][slot].tsn % 4096) == tsn12) begin
        tsn = ring[path][slot].tsn;
        stamp = ring[path][slot].stamp;
        decision = stamp + age;
        if (ring[path][slot].free_ack)
          stale++;
        found = 1;
      end else begin
        for (int i = cleared[path].size() - 1; i >= 0; i--)
          if ((cleared[path][i].tsn % 4096) == tsn12) begin
            found = 0;
            tsn = cleared[path][i].tsn;
            stamp = cleared[path][i].stamp;
            decision = stamp + age;
            if (cleared[path][i].ack_time < decision - 2 - race_slack)
              error($sformatf("cycle %0d: path %0d TSN %0d expired at decision %0d but its ACK moved in cycle %0d (ACK must win from decision-3)",
                              now, path, tsn, decision, cleared[path][i].ack_time));
            acked--;
            stale++;
            if (cleared[path][i].counted) begin
              counts[path][cleared[path][i].bucket]--;
              refresh(path, now);
            end
            cleared[path].delete(i);
            break;
          end
      end
      if (found < 0) begin
        error($sformatf("cycle %0d: rtx for path %0d TSN[11:0] %0d age %0d that is not outstanding", now, path, tsn12, age));
        return -1;
      end

      // Decision cycle against the port timing and the scanner order
      if (decision + 4 > now)
        error($sformatf("cycle %0d: path %0d TSN %0d: age %0d puts the decision at %0d, less than 4 cycles before rtx",
                        now, path, tsn, age, decision));
      if (exact_rtx && decision + 4 != now)
        error($sformatf("cycle %0d: path %0d TSN %0d: rtx %0d cycles after its decision (expected 4)",
                        now, path, tsn, now - decision));
      if (phase < 0)
        phase = int'(((decision - (path >> 3)) % 32 + 32) % 32);
      else if (((decision - phase - (path >> 3)) % 32 + 32) % 32 != 0)
        error($sformatf("cycle %0d: path %0d (local %0d) decided in cycle %0d, off the scanner order (phase %0d)",
                        now, path, path >> 3, decision, phase));

      // One slice's requests leave in the order of their decisions
      if (decision < last_decision[path % 8])
        error($sformatf("cycle %0d: slice %0d request decided in cycle %0d after one decided in cycle %0d",
                        now, path % 8, decision, last_decision[path % 8]));
      last_decision[path % 8] = decision;

      // Only the oldest entry is looked at
      for (int s = 0; s < SLOTS; s++)
        if (ring[path][s].valid && ring[path][s].tsn < tsn && ring[path][s].stamp < decision - 8)
          error($sformatf("cycle %0d: path %0d TSN %0d expired while older TSN %0d was outstanding",
                          now, path, tsn, ring[path][s].tsn));
      for (int i = 0; i < cleared[path].size(); i++)
        if (cleared[path][i].tsn < tsn && cleared[path][i].ack_time >= decision - 1)
          error($sformatf("cycle %0d: path %0d TSN %0d expired at %0d while older TSN %0d was outstanding until %0d",
                          now, path, tsn, decision, cleared[path][i].tsn, cleared[path][i].ack_time));

      if (found == 1)
        remove(path, slot, now);
      expired++;
      checks.push_back('{path: path, tsn: tsn, decision: decision, age: age,
                         due: (now > decision + window_forward) ? now : decision + window_forward});
      return tsn;
    endfunction

    // Deferred age checks and the overdue sweep, once a cycle
    function void tick(longint now);
      longint limit;
      while (checks.size() > 0 && checks[0].due <= now) begin
        expiry_check_t item;
        item = checks.pop_front();
        limit = lowest(item.path, item.decision - window_back, item.decision + window_forward);
        if (item.age <= limit && item.age < (64'd1 << 23))
          error($sformatf("path %0d TSN %0d expired at age %0d (decision %0d), not above any timeout it may have had (lowest %0d)",
                          item.path, item.tsn, item.age, item.decision, limit));
      end
      if (now - last_sweep >= 16) begin
        last_sweep = now;
        if (late_check)
          sweep(now);
      end
    endfunction

    function void sweep(longint now);
      int slot;
      longint deadline;
      longint start;
      for (int p = 0; p < PATHS; p++) begin
        slot = oldest_slot(p);
        if (slot < 0)
          continue;
        if (ring[p][slot].free_ack) begin
          if (now > ring[p][slot].stamp + highest(p, ring[p][slot].stamp - window_forward, now) + late_slack + 64)
            settle_free(p, slot, now);
          continue;
        end
        if (ring[p][slot].late_reported)
          continue;
        start = ring[p][slot].stamp + highest(p, now - window_back - 64, now) + 1;
        if (ring[p][slot].oldest_since + 8 > start)
          start = ring[p][slot].oldest_since + 8;
        deadline = start + 32 + late_slack + 4 + rtx_slack;
        if (now > deadline) begin
          ring[p][slot].late_reported = 1;
          error($sformatf("cycle %0d: path %0d TSN %0d (sent %0d, oldest since %0d) overdue: no request by %0d",
                          now, p, ring[p][slot].tsn, ring[p][slot].stamp, ring[p][slot].oldest_since, deadline));
        end
      end
    endfunction

  endclass

endpackage
