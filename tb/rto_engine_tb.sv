// Self-checking top-level testbench of rto_engine
`timescale 1ns / 1ps

module rto_engine_tb;
  import rto_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_QUANTILE = 12'h010;
  localparam logic [11:0] ADDR_MARGIN = 12'h014;
  localparam logic [11:0] ADDR_TIMEOUT_DEFAULT = 12'h018;
  localparam logic [11:0] ADDR_MIN_SAMPLES = 12'h01C;
  localparam logic [11:0] ADDR_HIST_SHIFT = 12'h020;
  localparam logic [11:0] ADDR_HALVE_PERIOD = 12'h024;
  localparam logic [11:0] ADDR_SENT = 12'h030;
  localparam logic [11:0] ADDR_ACKED = 12'h034;
  localparam logic [11:0] ADDR_STALE_ACK = 12'h038;
  localparam logic [11:0] ADDR_OVERRUN = 12'h03C;
  localparam logic [11:0] ADDR_BAD_PATH = 12'h040;
  localparam logic [11:0] ADDR_EXPIRED = 12'h044;
  localparam logic [11:0] ADDR_ACK_LATENCY_MAX = 12'h048;
  localparam logic [11:0] ADDR_PATH_SELECT = 12'h050;
  localparam logic [11:0] ADDR_PATH_TIMEOUT = 12'h054;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h060;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h064;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h068;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h5254_0820;

  // Reset lengths of the interface's Resets table
  localparam int CORE_RESET_MIN = 16;
  localparam int APB_RESET_MIN = 4;

  // The interface gives no cycle for rtx_valid to fall in reset: we allow the synchronizer and two more registers
  localparam int RTX_RESET_CYCLES = 5;

  // Clocks
  real period_ns;
  logic clk = 1'b1;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.7;
    forever #5.0 pclk = ~pclk;
  end

  // Ports; the tests set the *_next values, which the cycle driver applies
  logic rst_n = 1'b0;
  logic rst_n_next = 1'b0;
  logic bist_mode_next = 1'b0;
  logic bist_start_next = 1'b0;
  logic presetn = 1'b0;
  logic send_valid = 1'b0;
  logic send_ready;
  logic [47:0] send_data = '0;
  logic ack_valid = 1'b0;
  logic ack_ready;
  logic [47:0] ack_data = '0;
  logic rtx_valid;
  logic rtx_ready = 1'b0;
  logic [47:0] rtx_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [rto_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [rto_pkg::SCAN_CHAINS-1:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_pass;

  rto_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .send_valid (send_valid),
    .send_ready (send_ready),
    .send_data  (send_data),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_data   (ack_data),
    .rtx_valid  (rtx_valid),
    .rtx_ready  (rtx_ready),
    .rtx_data   (rtx_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass)
  );

  // Bench state
  rto_model model;
  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  event tick;
  bit [31:0] random_state = 32'h1234_5678;
  bit finished = 0;

  // Reset tracking
  bit judge = 0;
  bit in_core_reset = 1;
  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  int core_reset_length = 0;
  bit model_live = 0;
  longint bist_mode_change = 0;
  bit bist_mode_seen = 0;
  longint ports_open_cycle = -1;
  longint send_open_cycle = -1;
  longint ack_open_cycle = -1;

  // Records queued by the tests
  typedef struct {
    logic [47:0] data;
    longint not_before;
    int id;
    int link;
    int offset;
  } record_t;

  record_t send_queue[$];
  record_t linked_sends[$];
  bit ack_presented = 0;
  record_t ack_queue[$];
  record_t send_current;
  record_t ack_current;
  bit send_current_generated;
  bit drop_presented = 0;
  bit send_current_lost;
  int send_current_rtt;
  int next_id = 1;
  longint moved_cycle[int];

  // Sender bookkeeping: next TSN and the TSN each slot still waits for
  int next_tsn[PATHS];
  int out_tsn[PATHS][SLOTS];

  // Generated traffic
  bit gen_send = 0;
  bit gen_ack = 1;
  bit gen_filler = 0;
  bit gen_retransmit = 0;
  int gen_paths[$];
  int gen_loss_per_1024 = 0;
  int gen_rtt_base = 200;
  int gen_rtt_spread = 256;
  bit gen_bimodal = 0;
  int low_sent[PATHS];
  int high_sent[PATHS];
  bit lose_next[PATHS];
  logic [47:0] calendar[4096][$];
  logic [47:0] ack_fifo[$];
  int retransmit_queue[$];
  logic [47:0] recent_acks[$];

  // rtx sink: 0 always ready, 1 random, 2 held
  int rtx_mode = 0;
  int rtx_ready_per_16 = 14;

  // Port statistics
  longint sends_moved = 0;
  longint acks_moved = 0;
  longint fillers_moved = 0;
  bit ack_ready_fell = 0;

  typedef struct {
    int path;
    int tsn;
    longint age;
    longint moved;
    longint first_valid;
  } rtx_event_t;

  rtx_event_t rtx_log[$];
  longint rtx_valid_since = -1;

  // Random numbers: xorshift, so that every simulator draws the same stream
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [47:0] send_record(int path, int tsn, bit resend);
    logic [47:0] data;
    data = {draw(), draw()};
    data[7:0] = path[7:0];
    data[31:8] = tsn[23:0];
    data[32] = resend;
    return data;
  endfunction

  function automatic logic [47:0] ack_record(int path, int tsn);
    logic [47:0] data;
    data = {draw(), draw()};
    data[7:0] = path[7:0];
    data[31:8] = tsn[23:0];
    return data;
  endfunction

  function automatic void clear_sender();
    for (int p = 0; p < PATHS; p++)
      for (int s = 0; s < SLOTS; s++)
        out_tsn[p][s] = -1;
    send_queue.delete();
    linked_sends.delete();
    ack_queue.delete();
    ack_fifo.delete();
    retransmit_queue.delete();
    recent_acks.delete();
    for (int i = 0; i < 4096; i++)
      calendar[i].delete();
  endfunction

  // Monitor and drivers, once per core cycle. Everything runs at the falling edge: the outputs of the cycle are
  // stable there, and inputs set there reach the design at the next rising edge, in every simulator alike.
  bit send_moved = 0;
  bit ack_moved = 0;
  bit rtx_moved = 0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    rst_n = rst_n_next;
    bist_mode = bist_mode_next;
    bist_start = bist_start_next;
    track_resets();
    check_ports();
    drive_rtx();
    drive_ack(ack_moved);
    drive_send(send_moved);
    send_moved = send_valid && (send_ready === 1'b1);
    ack_moved = ack_valid && (ack_ready === 1'b1);
    rtx_moved = (rtx_valid === 1'b1) && rtx_ready;
    if (rtx_valid === 1'b1 && rtx_valid_since < 0)
      rtx_valid_since = cycle;
    if (rtx_moved)
      take_rtx();
    if (ack_moved)
      take_ack();
    if (send_moved)
      take_send();
    if (model_live)
      model.tick(cycle);
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    -> tick;
  end

  task automatic track_resets();
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        core_reset_fall = cycle;
        core_reset_length = 0;
        model_live = 0;
      end
      core_reset_length++;
    end else if (in_core_reset) begin
      in_core_reset = 0;
      core_reset_rise = cycle;
      ports_open_cycle = -1;
      send_open_cycle = -1;
      ack_open_cycle = -1;
      clear_sender();
      drop_presented = 1;
      model.reset(cycle);
      if (judge || core_reset_length >= CORE_RESET_MIN) begin
        model_live = 1;
        judge = 1;
      end
    end
    if (bist_mode != bist_mode_seen) begin
      bist_mode_seen = bist_mode;
      bist_mode_change = cycle;
    end
  endtask

  // Port rules that hold in every run once reset has acted
  task automatic check_ports();
    if (!judge)
      return;
    if (in_core_reset) begin
      if (cycle >= core_reset_fall + 2 && (send_ready !== 1'b0 || ack_ready !== 1'b0))
        fail($sformatf("record port ready in cycle %0d of core reset", cycle - core_reset_fall));
      if (cycle >= core_reset_fall + RTX_RESET_CYCLES && rtx_valid !== 1'b0)
        fail($sformatf("rtx_valid %b in cycle %0d of core reset", rtx_valid, cycle - core_reset_fall));
      return;
    end
    if ($isunknown(send_ready) || $isunknown(ack_ready) || $isunknown(rtx_valid) || $isunknown(bist_done) ||
        $isunknown(bist_pass))
      fail("control output unknown after reset");
    if (rtx_valid === 1'b1 && $isunknown(rtx_data))
      fail("rtx_data unknown with rtx_valid");
    if (ports_open_cycle < 0 && (send_ready === 1'b1 || ack_ready === 1'b1))
      ports_open_cycle = cycle;
    if (send_open_cycle < 0 && send_ready === 1'b1)
      send_open_cycle = cycle;
    if (ack_open_cycle < 0 && ack_ready === 1'b1)
      ack_open_cycle = cycle;
    if (ports_open_cycle < 0 && !bist_mode && cycle - core_reset_rise > 400 && cycle - bist_mode_change > 400)
      fail("record ports still closed 400 cycles after reset");
    if (bist_mode && cycle >= bist_mode_change + 4 && (send_ready !== 1'b0 || ack_ready !== 1'b0))
      fail("record port ready while bist_mode is high");
    if (ack_ready === 1'b0 && ports_open_cycle >= 0 && !bist_mode)
      ack_ready_fell = 1;
  endtask

  task automatic take_rtx();
    int path;
    int tsn;
    if (in_core_reset && judge && cycle >= core_reset_fall + RTX_RESET_CYCLES)
      fail($sformatf("rtx moved in cycle %0d of core reset", cycle - core_reset_fall));

    // A request may still leave in the first cycles of a core reset; it is checked against the state before it
    if (!model_live && !(in_core_reset && judge)) begin
      rtx_valid_since = -1;
      return;
    end
    path = int'(rtx_data[7:0]);
    tsn = model.expiry(cycle, rtx_data);
    rtx_log.push_back('{path: path, tsn: tsn, age: longint'(rtx_data[43:20]), moved: cycle,
                        first_valid: rtx_valid_since});
    rtx_valid_since = -1;
    if (tsn >= 0 && out_tsn[path][tsn % SLOTS] == tsn) begin
      out_tsn[path][tsn % SLOTS] = -1;
      if (gen_retransmit)
        retransmit_queue.push_back(path);
    end
  endtask

  task automatic take_ack();
    int path;
    int tsn;
    outcome_t outcome;
    acks_moved++;
    moved_cycle[ack_current.id] = cycle;
    if (ack_current.id < 0)
      fillers_moved++;
    if (in_core_reset || !model_live)
      return;
    path = int'(ack_data[7:0]);
    tsn = int'(ack_data[31:8]);
    outcome = model.ack(cycle, ack_data);
    if (out_tsn[path][tsn % SLOTS] == tsn)
      out_tsn[path][tsn % SLOTS] = -1;
    if (outcome == OUTCOME_CLEARED) begin
      recent_acks.push_back(ack_data);
      if (recent_acks.size() > 64)
        void'(recent_acks.pop_front());
    end
  endtask

  task automatic take_send();
    int path;
    int tsn;
    outcome_t outcome;
    logic [47:0] data;
    sends_moved++;
    moved_cycle[send_current.id] = cycle;
    if (in_core_reset || !model_live)
      return;
    path = int'(send_data[7:0]);
    tsn = int'(send_data[31:8]);
    outcome = model.send(cycle, send_data);
    if (send_current_generated && !send_current_lost && outcome == OUTCOME_WRITTEN) begin
      data = ack_record(path, tsn);
      calendar[(cycle + send_current_rtt) % 4096].push_back(data);
    end
  endtask

  task automatic drive_rtx();
    case (rtx_mode)
      0: rtx_ready = 1'b1;
      1: rtx_ready = (below(16) < rtx_ready_per_16);
      default: rtx_ready = 1'b0;
    endcase
  endtask

  task automatic drive_ack(bit moved);
    logic [47:0] data;
    while (calendar[cycle % 4096].size() > 0)
      ack_fifo.push_back(calendar[cycle % 4096].pop_front());
    if (ack_valid && !moved && !drop_presented)
      return;
    ack_presented = 1;
    if (ack_queue.size() > 0 && ack_queue[0].not_before <= cycle) begin
      ack_current = ack_queue.pop_front();
      ack_valid = 1'b1;
      ack_data = ack_current.data;
    end else if (gen_ack && ack_fifo.size() > 0) begin
      ack_current.id = 0;
      ack_valid = 1'b1;
      ack_data = ack_fifo.pop_front();
    end else if (gen_filler && recent_acks.size() > 0) begin
      data = recent_acks[below(recent_acks.size())];
      data[47:32] = draw();
      ack_current.id = -1;
      ack_valid = 1'b1;
      ack_data = data;
    end else begin
      ack_presented = 0;
      ack_valid = 1'b0;
      ack_data = {draw(), draw()};
    end
  endtask

  task automatic drive_send(bit moved);
    int path;
    int slot;
    bit resend;
    bit found;
    if (send_valid && !moved && !drop_presented)
      return;
    drop_presented = 0;
    send_current_generated = 0;

    // A send tied to an ACK goes with it (offset 0, only when that ACK moves next cycle) or a number of cycles after
    if (linked_sends.size() > 0) begin
      record_t item;
      item = linked_sends[0];
      if ((item.offset == 0 && ack_presented && ack_current.id == item.link && ack_ready === 1'b1) ||
          (item.offset > 0 && moved_cycle.exists(item.link) && cycle >= moved_cycle[item.link] + item.offset)) begin
        send_current = linked_sends.pop_front();
        send_valid = 1'b1;
        send_data = send_current.data;
        return;
      end
    end
    if (send_queue.size() > 0 && send_queue[0].not_before <= cycle) begin
      send_current = send_queue.pop_front();
      send_valid = 1'b1;
      send_data = send_current.data;
      return;
    end
    found = 0;
    if (gen_send && gen_paths.size() > 0) begin
      resend = 0;
      if (retransmit_queue.size() > 0) begin
        path = retransmit_queue[0];
        slot = next_tsn[path] % SLOTS;
        if (out_tsn[path][slot] < 0) begin
          void'(retransmit_queue.pop_front());
          resend = 1;
          found = 1;
        end
      end
      for (int attempt = 0; attempt < 8 && !found; attempt++) begin
        path = gen_paths[below(gen_paths.size())];
        slot = next_tsn[path] % SLOTS;
        found = (out_tsn[path][slot] < 0);
      end
      if (found) begin
        send_current.id = 0;
        send_current.data = send_record(path, next_tsn[path], resend);
        out_tsn[path][slot] = next_tsn[path];
        next_tsn[path]++;
        send_current_generated = 1;
        pick_fate(path);
        send_valid = 1'b1;
        send_data = send_current.data;
      end
    end
    if (!found) begin
      send_valid = 1'b0;
      send_data = {draw(), draw()};
    end
  endtask

  // Loss and round-trip time of a generated send
  function automatic void pick_fate(int path);
    if (gen_bimodal) begin
      send_current_lost = 0;
      if (high_sent[path] * 60 < low_sent[path]) begin
        high_sent[path]++;
        send_current_rtt = 1100;
      end else begin
        low_sent[path]++;
        send_current_rtt = 36;
      end
      return;
    end
    send_current_lost = (below(1024) < gen_loss_per_1024) || lose_next[path];
    lose_next[path] = 0;
    send_current_rtt = gen_rtt_base + below(gen_rtt_spread);
  endfunction

  // Test-side record helpers
  function automatic int queue_send(int path, int tsn, bit resend, longint not_before);
    record_t item;
    int position;
    item.data = send_record(path, tsn, resend);
    item.not_before = not_before;
    item.id = next_id++;
    item.link = 0;
    item.offset = 0;
    position = send_queue.size();
    while (position > 0 && send_queue[position-1].not_before > not_before)
      position--;
    send_queue.insert(position, item);
    if (path < PATHS && out_tsn[path][tsn % SLOTS] < 0)
      out_tsn[path][tsn % SLOTS] = tsn;
    return item.id;
  endfunction

  function automatic int queue_ack(int path, int tsn, longint not_before);
    record_t item;
    int position;
    item.data = ack_record(path, tsn);
    item.not_before = not_before;
    item.id = next_id++;
    item.link = 0;
    item.offset = 0;
    position = ack_queue.size();
    while (position > 0 && ack_queue[position-1].not_before > not_before)
      position--;
    ack_queue.insert(position, item);
    return item.id;
  endfunction

  function automatic int send_linked(int path, int ack_id, int offset);
    record_t item;
    int tsn;
    tsn = next_tsn[path];
    next_tsn[path]++;
    item.data = send_record(path, tsn, 0);
    item.not_before = 0;
    item.id = next_id++;
    item.link = ack_id;
    item.offset = offset;
    linked_sends.push_back(item);
    if (out_tsn[path][tsn % SLOTS] < 0)
      out_tsn[path][tsn % SLOTS] = tsn;
    return item.id;
  endfunction

  function automatic int send_next(int path, bit resend, longint not_before);
    int tsn;
    tsn = next_tsn[path];
    next_tsn[path]++;
    return queue_send(path, tsn, resend, not_before);
  endfunction

  function automatic longint moved_at(int id);
    return moved_cycle.exists(id) ? moved_cycle[id] : -1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_moved(int id, int limit);
    int waited;
    waited = 0;
    while (!moved_cycle.exists(id) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!moved_cycle.exists(id))
      fail($sformatf("record %0d did not move within %0d cycles", id, limit));
  endtask

  task automatic wait_records_out(int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || ack_queue.size() > 0 || send_valid || ack_valid) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("queued records not accepted within %0d cycles", limit));
  endtask

  // Waits for the request of one transmission; returns its log entry index or -1
  task automatic wait_rtx(int path, int tsn, int limit, output int index);
    int waited;
    index = -1;
    waited = 0;
    while (index < 0 && waited <= limit) begin
      foreach (rtx_log[i])
        if (rtx_log[i].path == path && rtx_log[i].tsn == tsn)
          index = i;
      if (index < 0) begin
        @(tick);
        waited++;
      end
    end
  endtask

  function automatic bit rtx_seen(int path, int tsn);
    foreach (rtx_log[i])
      if (rtx_log[i].path == path && rtx_log[i].tsn == tsn)
        return 1;
    return 0;
  endfunction

  // Decision cycle the scanner must take for an entry of a quiet path
  function automatic longint expected_decision(int path, longint stamp, longint timeout);
    longint first;
    longint delta;
    first = stamp + timeout + 1;
    delta = (((path >> 3) + model.phase - first) % 32 + 32) % 32;
    return first + delta;
  endfunction

  // Outstanding entries of the sender
  function automatic int open_count();
    int count;
    count = 0;
    for (int p = 0; p < PATHS; p++)
      for (int s = 0; s < SLOTS; s++)
        if (out_tsn[p][s] >= 0)
          count++;
    return count;
  endfunction

  // APB master
  bit apb_abort = 0;
  longint apb_begin_cycle;
  longint apb_end_cycle;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done, input bit now = 0);
    int waits;
    if (!now)
      @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    apb_begin_cycle = cycle;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    done = 0;
    slverr = 0;
    rdata = 'x;
    forever begin
      if (apb_abort)
        break;
      if (apb_ready === 1'b1) begin
        done = 1;
        rdata = apb_rdata;
        slverr = (apb_slverr === 1'b1);
        if ($isunknown(apb_slverr) || (!write && !slverr && $isunknown(apb_rdata)))
          fail($sformatf("APB %s of %h ended with unknown response", write ? "write" : "read", address));
        break;
      end
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB %s of %h never ended", write ? "write" : "read", address));
        break;
      end
      @(negedge pclk);
    end
    if (!apb_abort)
      @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_end_cycle = cycle;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1, address, data, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("write of %h to %h: done %0d slverr %0d", data, address, done, slverr));
    else
      model.configure(address, data, cycle);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(0, address, 0, data, slverr, done);
    if (!done || slverr)
      fail($sformatf("read of %h: done %0d slverr %0d", address, done, slverr));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // PATH_TIMEOUT of one path against the timeouts the model allows
  task automatic check_path_timeout(int path, string what, output logic [31:0] data);
    longint start;
    reg_write(ADDR_PATH_SELECT, path);
    start = cycle;
    reg_read(ADDR_PATH_TIMEOUT, data);
    $display("cycle %0d: %s: PATH_TIMEOUT of path %0d reads %h, model %h", cycle, what, path, data,
             model.timeout_now(path));
    if (!model.timeout_allowed(path, longint'(data), start, cycle))
      fail($sformatf("%s: PATH_TIMEOUT of path %0d reads %h (learned %0d, %0d cycles); model now %h",
                     what, path, data, data[31], data[22:0], model.timeout_now(path)));
  endtask

  // Counters against the model; the engine must be quiet
  task automatic check_counters(string what);
    logic [31:0] value;
    longint expected[6];
    logic [11:0] address[6];
    string name[6];
    address = '{ADDR_SENT, ADDR_ACKED, ADDR_STALE_ACK, ADDR_OVERRUN, ADDR_BAD_PATH, ADDR_EXPIRED};
    name = '{"SENT", "ACKED", "STALE_ACK", "OVERRUN", "BAD_PATH", "EXPIRED"};
    expected = '{model.sent, model.acked, model.stale, model.overrun, model.bad_path, model.expired};
    for (int i = 0; i < 6; i++) begin
      reg_read(address[i], value);
      if (longint'(value) != (expected[i] & 64'hffff_ffff))
        fail($sformatf("%s: %s reads %0d, model %0d", what, name[i], value, expected[i]));
    end
    $display("cycle %0d: %s: sent %0d acked %0d stale %0d overrun %0d bad_path %0d expired %0d", cycle, what,
             model.sent, model.acked, model.stale, model.overrun, model.bad_path, model.expired);
  endtask

  // Core reset of a given length; returns once the record ports are open again
  task automatic core_reset(int length, bit wait_open = 1);
    gen_send = 0;
    rst_n_next = 1'b0;
    wait_cycles(length);
    rst_n_next = 1'b1;
    if (wait_open)
      wait_ports_open();
  endtask

  task automatic wait_release();
    do
      @(tick);
    while (in_core_reset);
  endtask

  task automatic wait_ports_open();
    int waited;
    waited = 0;
    @(tick);
    while (!(send_ready === 1'b1 && ack_ready === 1'b1) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (waited >= 400)
      fail("record ports still closed 400 cycles after reset or BIST");
  endtask

  task automatic apb_reset(int length);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // First reset of a run, both domains, and the build's size
  task automatic start_run();
    logic [31:0] id;
    fork
      apb_reset(APB_RESET_MIN + 2);
      core_reset(CORE_RESET_MIN + 4);
    join
    reg_read(ADDR_ID, id);
    if (id[31:8] !== ID_VALUE[31:8] || id[7:0] < 24 || id[7:0] > 32)
      fail($sformatf("ID reads %h", id));
    else
      model.paths_per_slice = id[7:0];
    gen_paths.delete();
    for (int p = 0; p < PATHS; p++)
      if (model.path_served(p))
        gen_paths.push_back(p);
  endtask

  // Calibrate the scanner phase with one expiry on a quiet engine
  task automatic calibrate(int path, int timeout);
    int id;
    int index;
    id = send_next(path, 0, cycle + 2);
    wait_rtx(path, next_tsn[path] - 1, timeout + 200, index);
    if (index < 0)
      fail($sformatf("calibration expiry of path %0d never came", path));
    else
      $display("cycle %0d: scanner phase %0d (core reset released in cycle %0d)", cycle, model.phase,
               core_reset_rise);
  endtask

  task automatic finish_run();
    finished = 1;
    errors += model.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic stop_traffic(int limit);
    int waited;
    gen_send = 0;
    gen_filler = 0;
    gen_retransmit = 0;
    waited = 0;
    while ((open_count() > 0 || ack_fifo.size() > 0 || send_queue.size() > 0 || ack_queue.size() > 0 || ack_valid ||
            send_valid) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain within %0d cycles: %0d entries open", limit, open_count()));
    wait_cycles(40);
  endtask

  // Sustained traffic over every path, learned timeouts, some losses
  task automatic test_workload();
    logic [31:0] value;
    longint window_start;
    longint window_end;
    longint sends_start;
    longint acks_start;
    longint fillers_start;
    longint send_rate;
    longint ack_rate;
    watchdog_cycles = 40000;
    start_run();
    reg_write(ADDR_MIN_SAMPLES, 16);
    reg_write(ADDR_TIMEOUT_DEFAULT, 6000);

    // An ACK that waits behind a busy bank may lose to the expiry later than on a quiet engine
    model.race_slack = 24;
    rtx_mode = 1;
    gen_loss_per_1024 = 12;
    gen_rtt_base = 200;
    gen_rtt_spread = 256;
    gen_retransmit = 1;
    gen_filler = 1;
    gen_send = 1;
    wait_cycles(3000);

    // Steady window
    window_start = cycle;
    sends_start = sends_moved;
    acks_start = acks_moved;
    fillers_start = fillers_moved;

    // Three rounds of one loss on every path, once every path has learned, so that each path's own timeout gives
    // its requests
    fork
      begin
        wait_cycles(3500);
        for (int round = 0; round < 3; round++) begin
          foreach (gen_paths[i]) begin
            lose_next[gen_paths[i]] = 1;
            wait_cycles(2);
          end
          wait_cycles(1500);
        end
      end
    join_none
    for (int i = 0; i < 10; i++) begin
      check_path_timeout(gen_paths[below(gen_paths.size())], "workload", value);
      wait_cycles(600);
    end
    while (cycle < window_start + 10000)
      @(tick);
    window_end = cycle;
    send_rate = (sends_moved - sends_start) * 1000 / (window_end - window_start);
    ack_rate = (acks_moved - acks_start) * 1000 / (window_end - window_start);
    $display("cycle %0d: steady window of %0d cycles: %0d sends, %0d ACKs (%0d duplicates), %0d requests",
             cycle, window_end - window_start, sends_moved - sends_start, acks_moved - acks_start,
             fillers_moved - fillers_start, model.expired);
    $display("FIGURE send_rate_permille %0d", send_rate);
    $display("FIGURE ack_rate_permille %0d", ack_rate);
    if (send_rate < 1000 || ack_rate < 1000)
      fail($sformatf("record rates %0d and %0d per 1000 cycles, below one per cycle", send_rate, ack_rate));
    if (model.expired < 20)
      fail($sformatf("only %0d requests in the workload", model.expired));

    stop_traffic(8000);
    check_counters("workload");
    reg_read(ADDR_ACK_LATENCY_MAX, value);
    $display("ACK_LATENCY_MAX after the workload: %0d cycles", value);
    if (value < 5 || value > 255)
      fail($sformatf("ACK_LATENCY_MAX %0d after the workload", value));
  endtask

  // Latencies over the four bank phases and the ACK-against-expiry boundary
  task automatic test_latency();
    logic [31:0] value;
    int id;
    int index;
    int path;
    int tsn;
    longint stamp;
    longint decision;
    longint target;
    longint expected;
    longint worst_ack;
    longint worst_expiry;
    longint edges;
    watchdog_cycles = 30000;
    start_run();
    model.exact_rtx = 1;
    model.race_slack = 0;
    reg_write(ADDR_TIMEOUT_DEFAULT, 40);
    reg_write(ADDR_CTRL, 1);
    calibrate(0, 40);
    worst_ack = 0;
    worst_expiry = 0;

    // Head read to request, one path per decision phase
    for (int phase = 0; phase < 4; phase++) begin
      path = 8 * (4 + phase) + 1 + phase;
      tsn = next_tsn[path];
      id = send_next(path, 0, cycle + 2);
      wait_moved(id, 50);
      stamp = moved_at(id);
      decision = expected_decision(path, stamp, 40);
      wait_rtx(path, tsn, 200, index);
      if (index < 0) begin
        fail($sformatf("no request for path %0d", path));
        continue;
      end
      if (stamp + rtx_log[index].age != decision)
        fail($sformatf("path %0d: decision in cycle %0d, expected %0d", path, stamp + rtx_log[index].age, decision));
      edges = rtx_log[index].first_valid - (stamp + rtx_log[index].age) + 1;
      $display("expiry of path %0d: decision %0d, rtx_valid from %0d, %0d cycles from head read", path,
               stamp + rtx_log[index].age, rtx_log[index].first_valid, edges);
      if (edges > worst_expiry)
        worst_expiry = edges;
      wait_cycles(8);
    end

    // A newer send of the same path lands while the scanner searches: the oldest entry still expires at its visit.
    // Each round takes one path of every slice, on local paths that differ so that their decisions do too.
    for (int gap = 0; gap < 12; gap++) begin
      int round_paths[8];
      int round_tsn[8];
      longint round_stamp[8];
      longint round_decision[8];
      int round_ids[8];
      longint last;
      for (int slice = 0; slice < 8; slice++) begin
        round_paths[slice] = 8 * (12 + (gap + slice) % 12) + slice;
        round_tsn[slice] = next_tsn[round_paths[slice]];
        round_ids[slice] = send_next(round_paths[slice], 0, cycle + 2);
      end
      last = 0;
      for (int slice = 0; slice < 8; slice++) begin
        wait_moved(round_ids[slice], 50);
        round_stamp[slice] = moved_at(round_ids[slice]);
        round_decision[slice] = expected_decision(round_paths[slice], round_stamp[slice], 40);
        round_ids[slice] = send_next(round_paths[slice], 0, round_decision[slice] - gap);
        if (round_decision[slice] > last)
          last = round_decision[slice];
      end
      while (cycle < last + 24)
        @(tick);
      for (int slice = 0; slice < 8; slice++) begin
        path = round_paths[slice];
        if (moved_at(round_ids[slice]) != round_decision[slice] - gap)
          fail($sformatf("path %0d: second send moved in cycle %0d, not %0d", path, moved_at(round_ids[slice]),
                         round_decision[slice] - gap));
        wait_rtx(path, round_tsn[slice], 0, index);
        if (index < 0)
          fail($sformatf("path %0d: no request for TSN %0d with a send %0d cycles before its decision", path,
                         round_tsn[slice], gap));
        else if (round_stamp[slice] + rtx_log[index].age != round_decision[slice])
          fail($sformatf("path %0d: send %0d cycles before the decision moved it from cycle %0d to %0d", path, gap,
                         round_decision[slice], round_stamp[slice] + rtx_log[index].age));
      end
      wait_cycles(80);
    end

    // ACK to clear, every bank against every scanner phase
    for (int bank = 0; bank < 4; bank++)
      for (int phase = 0; phase < 4; phase++) begin
        path = 8 * bank + 3;
        reg_write(ADDR_CTRL, 3);
        tsn = next_tsn[path];
        id = send_next(path, 0, cycle + 2);
        wait_moved(id, 50);
        target = cycle + 10;
        while (((target - model.phase) % 4 + 4) % 4 != phase)
          target++;
        expected = (bank == ((target + 4 - model.phase) % 4 + 4) % 4) ? 6 : 5;
        id = queue_ack(path, tsn, target);
        wait_moved(id, 50);
        if (moved_at(id) != target)
          fail($sformatf("ACK moved in cycle %0d, not %0d", moved_at(id), target));
        wait_cycles(12);
        reg_read(ADDR_ACK_LATENCY_MAX, value);
        $display("ACK of path %0d (bank %0d) moved at count phase %0d: ACK_LATENCY_MAX %0d, expected %0d", path,
                 bank, phase, value, expected);
        if (value != expected)
          fail($sformatf("ACK clear of path %0d in phase %0d took %0d cycles, expected %0d", path, phase, value,
                         expected));
        if (value > worst_ack)
          worst_ack = value;
      end

    // ACK moved k cycles before the decision: k >= 3 wins, k <= 2 loses. At 6 to 8 cycles the ACK clears the
    // oldest entry while the scanner finds and reads it, and the search must hand over to the next entry. Each round takes one path of every slice, on one bank and on local paths that differ between slices,
    // so that the decisions and ACKs of a round never share a cycle.
    reg_write(ADDR_CTRL, 1);
    for (int phase = 0; phase < 4; phase++)
      for (int k = 0; k <= 12; k++) begin
        int round_paths[$];
        int round_tsn[$];
        longint round_stamp[$];
        longint round_decision[$];
        int round_ids[$];
        longint last;
        for (int slice = 0; slice < 8; slice++) begin
          int local_path;
          local_path = 4 * ((slice + k + phase) % 8) + phase;
          if (local_path >= model.paths_per_slice)
            continue;
          path = 8 * local_path + slice;
          round_paths.push_back(path);
          round_tsn.push_back(next_tsn[path]);
          round_ids.push_back(send_next(path, 0, cycle + 2));
        end
        last = 0;
        foreach (round_paths[i]) begin
          wait_moved(round_ids[i], 50);
          round_stamp.push_back(moved_at(round_ids[i]));
          round_decision.push_back(expected_decision(round_paths[i], round_stamp[i], 40));
          round_ids[i] = queue_ack(round_paths[i], round_tsn[i], round_decision[i] - k);
          if (round_decision[i] > last)
            last = round_decision[i];
        end
        while (cycle < last + 24)
          @(tick);
        foreach (round_paths[i]) begin
          path = round_paths[i];
          if (moved_at(round_ids[i]) != round_decision[i] - k)
            fail($sformatf("boundary ACK of path %0d moved in cycle %0d, not %0d", path, moved_at(round_ids[i]),
                           round_decision[i] - k));
          wait_rtx(path, round_tsn[i], 0, index);
          if (k >= 3 && index >= 0)
            fail($sformatf("path %0d: ACK %0d cycles before the decision lost to the expiry", path, k));
          if (k <= 2 && index < 0)
            fail($sformatf("path %0d: ACK %0d cycles before the decision won; the interface has the expiry win", path,
                           k));
          if (index >= 0) begin
            edges = rtx_log[index].first_valid - (round_stamp[i] + rtx_log[index].age) + 1;
            if (edges > worst_expiry)
              worst_expiry = edges;
          end
        end
      end

    wait_cycles(50);
    check_counters("latency");
    $display("FIGURE ack_clear_cycles %0d", worst_ack);
    $display("FIGURE expiry_cycles %0d", worst_expiry);
    if (worst_ack > 7 || worst_ack < 5)
      fail($sformatf("ack_clear_cycles %0d", worst_ack));
    if (worst_expiry > 7 || worst_expiry < 5)
      fail($sformatf("expiry_cycles %0d", worst_expiry));
  endtask

  // Memory test results
  // Macro m of slice i has fail flag 8i + m, in BIST_FAIL_LO for slices 0 to 3 and BIST_FAIL_HI for 4 to 7. Macro
  // m is ring bank m for m below 4 and histogram bank m - 4 from 4 on.
  localparam int BIST_BOUND = 10000;
  localparam int NO_MACRO = -1;
  localparam int EVERY_MACRO = 64;

  function automatic string macro_instance(int flag);
    if (flag % 8 < 4)
      return $sformatf("g_ring_bank[%0d].u_collar.g_ring_macro.u_sram.u_regfile", flag % 8);
    return $sformatf("g_hist_bank[%0d].u_collar.g_histogram_macro.u_sram.u_regfile", flag % 8 - 4);
  endfunction

  function automatic logic [63:0] flags_of(int flag);
    if (flag == EVERY_MACRO)
      return '1;
    if (flag == NO_MACRO)
      return '0;
    return 64'd1 << flag;
  endfunction

  // One run from the port; bist_done must fall at the start and rise within the bound
  task automatic bist_port_run(output longint cycles);
    longint start;
    bit done_fell;
    done_fell = 0;
    bist_start_next = 1'b1;
    start = cycle + 1;
    repeat (12) begin
      @(tick);
      if (bist_done === 1'b0)
        done_fell = 1;
    end
    bist_start_next = 1'b0;
    if (!done_fell)
      fail("bist_done did not fall at the start of a BIST run");
    while (bist_done !== 1'b1 && cycle < start + BIST_BOUND)
      @(tick);
    cycles = cycle - start;
    if (bist_done !== 1'b1)
      fail($sformatf("no bist_done within %0d cycles of the start", BIST_BOUND));
  endtask

  // Reads the result over APB, checks it and prints the run's BIST_LOG line
  task automatic check_bist_result(string run, string fault, int flag, longint cycles);
    logic [31:0] status;
    logic [31:0] fail_lo;
    logic [31:0] fail_hi;
    logic [63:0] expected;
    logic pass;
    string macro;
    string flag_text;
    expected = flags_of(flag);
    pass = bist_pass;
    if (pass !== (expected == '0))
      fail($sformatf("run %s: bist_pass %b with expected flags %h", run, pass, expected));
    reg_read(ADDR_BIST_STATUS, status);
    reg_read(ADDR_BIST_FAIL_LO, fail_lo);
    reg_read(ADDR_BIST_FAIL_HI, fail_hi);
    if (status !== {29'd0, 1'b0, expected == '0, 1'b1})
      fail($sformatf("run %s: BIST_STATUS %h", run, status));
    if ({fail_hi, fail_lo} !== expected)
      fail($sformatf("run %s: BIST_FAIL_HI/LO %h_%h, expected %h", run, fail_hi, fail_lo, expected));
    if (flag == NO_MACRO) begin
      macro = "-";
      flag_text = "-";
    end else if (flag == EVERY_MACRO) begin
      macro = "all";
      flag_text = "all";
    end else begin
      macro = $sformatf("u_slice_%0d/%s", flag / 8, macro_instance(flag));
      flag_text = $sformatf("%0d", flag);
    end
    $display("BIST_LOG run=%s fault=%s macro=%s bit=%s cycles=%0d status=%h fail_lo=%h fail_hi=%h pass=%b", run, fault,
             macro, flag_text, cycles, status, fail_lo, fail_hi, pass);
  endtask

  // Faults in the macro models
  // A model takes the fault when the end of its path matches the target, so ".u_sram.u_regfile" plants it in
  // every macro of that size. The target starts at the slice instance, whose name a flattened netlist may prefix.
  typedef struct {
    string kind;
    int flag;
    int address;
    int alias_address;
    int bit_index;
  } fault_t;

  task automatic plant_fault(fault_t fault);
    string target;
    target = ".u_sram.u_regfile";
    if (fault.flag != EVERY_MACRO)
      target = $sformatf("u_slice_%0d.%s", fault.flag / 8, macro_instance(fault.flag));
    if (fault.flag == EVERY_MACRO || fault.flag % 8 < 4)
      case (fault.kind)
        "stuck_at_0": fakeregfile_128x64_fault::plant(fakeregfile_128x64_fault::STUCK_AT_0, target, fault.address,
                                                      fault.alias_address, fault.bit_index);
        "stuck_at_1": fakeregfile_128x64_fault::plant(fakeregfile_128x64_fault::STUCK_AT_1, target, fault.address,
                                                      fault.alias_address, fault.bit_index);
        "no_rise": fakeregfile_128x64_fault::plant(fakeregfile_128x64_fault::NO_RISE, target, fault.address,
                                                   fault.alias_address, fault.bit_index);
        "address_alias": fakeregfile_128x64_fault::plant(fakeregfile_128x64_fault::ADDRESS_ALIAS, target,
                                                         fault.address, fault.alias_address, fault.bit_index);
        "mask_ignored": fakeregfile_128x64_fault::plant(fakeregfile_128x64_fault::MASK_IGNORED, target,
                                                        fault.address, fault.alias_address, fault.bit_index);
        default: fail($sformatf("unknown fault %s", fault.kind));
      endcase
    if (fault.flag == EVERY_MACRO || fault.flag % 8 >= 4)
      case (fault.kind)
        "stuck_at_0": fakeregfile_64x64_fault::plant(fakeregfile_64x64_fault::STUCK_AT_0, target, fault.address,
                                                     fault.alias_address, fault.bit_index);
        "stuck_at_1": fakeregfile_64x64_fault::plant(fakeregfile_64x64_fault::STUCK_AT_1, target, fault.address,
                                                     fault.alias_address, fault.bit_index);
        "no_rise": fakeregfile_64x64_fault::plant(fakeregfile_64x64_fault::NO_RISE, target, fault.address,
                                                  fault.alias_address, fault.bit_index);
        "address_alias": fakeregfile_64x64_fault::plant(fakeregfile_64x64_fault::ADDRESS_ALIAS, target,
                                                        fault.address, fault.alias_address, fault.bit_index);
        "mask_ignored": fakeregfile_64x64_fault::plant(fakeregfile_64x64_fault::MASK_IGNORED, target,
                                                       fault.address, fault.alias_address, fault.bit_index);
        default: fail($sformatf("unknown fault %s", fault.kind));
      endcase
  endtask

  task automatic clear_faults();
    fakeregfile_128x64_fault::clear();
    fakeregfile_64x64_fault::clear();
  endtask

  // Memory test: refused start, port and register starts, traffic around it
  task automatic test_bist();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int lost_paths[$];
    int lost_tsn[$];
    int bist_paths[$];
    int bist_tsn[$];
    int due_paths[$];
    int due_tsn[$];
    int waiting_id;
    int learned_path;
    int epoch_path;
    int epoch_first;
    int id;
    longint start;
    longint bist_cycles;
    longint worst;
    watchdog_cycles = 40000;
    start_run();

    // Start refused while bist_mode is low
    apb_access(1, ADDR_BIST_CTRL, 1, rdata, slverr, done);
    if (!done || !slverr)
      fail($sformatf("BIST start with bist_mode low: done %0d slverr %0d", done, slverr));
    wait_cycles(20);
    expect_reg(ADDR_BIST_STATUS, 0, "no BIST run after a refused start");
    if (bist_done !== 1'b0)
      fail("bist_done high after a refused start");

    // Traffic that teaches half the paths, and losses on paths that stay at the default
    reg_write(ADDR_TIMEOUT_DEFAULT, 12000);
    reg_write(ADDR_MIN_SAMPLES, 4);
    gen_paths.delete();
    for (int p = 0; p < 128; p++)
      if (model.path_served(p))
        gen_paths.push_back(p);
    gen_rtt_base = 100;
    gen_rtt_spread = 64;
    gen_send = 1;
    for (int i = 0; i < 16; i++) begin
      lost_paths.push_back(128 + 8 * i + (i % 8));
      lost_tsn.push_back(next_tsn[128 + 8 * i + (i % 8)]);
      void'(send_next(128 + 8 * i + (i % 8), 0, cycle + 10 + i));
    end

    // A full window on an idle path: TSN 0 and 1, the ACK of 0, then TSN 2 to 32, all outstanding into BIST
    epoch_path = 8 * (model.paths_per_slice - 1) + 2;
    epoch_first = next_tsn[epoch_path];
    void'(send_next(epoch_path, 0, cycle + 2));
    void'(send_next(epoch_path, 0, cycle + 3));
    void'(queue_ack(epoch_path, epoch_first, cycle + 20));
    for (int i = 2; i <= 32; i++)
      void'(send_next(epoch_path, 0, cycle + 30 + i));
    wait_cycles(1500);
    gen_send = 0;
    learned_path = gen_paths[5];
    wait_cycles(400);
    check_path_timeout(learned_path, "before BIST", value);
    if (!value[31])
      fail($sformatf("path %0d not learned before BIST", learned_path));

    // Losses on learned paths expire with rtx held; they leave once bist_mode is high
    rtx_mode = 2;
    for (int i = 0; i < 4; i++) begin
      bist_paths.push_back(gen_paths[i]);
      bist_tsn.push_back(next_tsn[gen_paths[i]]);
      void'(send_next(gen_paths[i], 0, cycle + 1 + i));
    end
    wait_cycles(model.timeout_now(gen_paths[0]) % 32'h8000_0000 + 100);

    // Losses that fall due during the BIST run may expire or be discarded
    for (int i = 4; i < 8; i++) begin
      due_paths.push_back(gen_paths[i]);
      due_tsn.push_back(next_tsn[gen_paths[i]]);
      void'(send_next(gen_paths[i], 0, cycle + 1 + i));
    end
    wait_cycles(12);
    bist_mode_next = 1'b1;
    model.late_check = 0;
    wait_cycles(20);
    rtx_mode = 0;
    wait_cycles(20);
    foreach (bist_paths[i])
      if (!rtx_seen(bist_paths[i], bist_tsn[i]))
        fail($sformatf("request of path %0d TSN %0d did not leave while bist_mode was high", bist_paths[i],
                       bist_tsn[i]));
    waiting_id = send_next(200, 0, cycle + 1);
    wait_cycles(20);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("STATUS %h with bist_mode high", value));

    // Start from the port
    bist_start_next = 1'b1;
    start = cycle + 1;
    wait_cycles(12);
    bist_start_next = 1'b0;
    while (bist_done !== 1'b1 && cycle < start + 10000)
      @(tick);
    bist_cycles = cycle - start;
    worst = bist_cycles;
    $display("BIST from the port: bist_done after %0d cycles, bist_pass %b", bist_cycles, bist_pass);
    if (bist_done !== 1'b1 || bist_pass !== 1'b1)
      fail($sformatf("BIST from the port: done %b pass %b", bist_done, bist_pass));
    check_bist_result("bist/1", "none", NO_MACRO, bist_cycles);

    // Start from the register
    apb_access(1, ADDR_BIST_CTRL, 1, rdata, slverr, done);
    start = apb_begin_cycle;
    if (!done || slverr)
      fail($sformatf("BIST start over APB: done %0d slverr %0d", done, slverr));
    if (bist_done !== 1'b0)
      fail("bist_done still high after a new start");
    reg_read(ADDR_BIST_STATUS, value);
    if (value[2:0] !== 3'b100)
      fail($sformatf("BIST_STATUS %h during the register's run", value));
    while (bist_done !== 1'b1 && cycle < start + 10000)
      @(tick);
    bist_cycles = cycle - start;
    $display("BIST over APB: bist_done %0d cycles after the access began", bist_cycles);
    if (bist_pass !== 1'b1)
      fail("BIST over APB did not pass");
    check_bist_result("bist/2", "none", NO_MACRO, bist_cycles);
    $display("FIGURE bist_cycles %0d", worst);
    if (worst > 10000)
      fail($sformatf("BIST took %0d cycles", worst));
    if (moved_at(waiting_id) >= 0)
      fail("a send moved while bist_mode was high");

    // A start from the port that bist_mode leaves before the run begins, then leave BIST: every entry is gone and
    // the histograms are empty
    bist_start_next = 1'b1;
    wait_cycles(2);
    bist_mode_next = 1'b0;
    wait_cycles(2);
    bist_start_next = 1'b0;
    @(tick);
    model.discard(cycle);
    model.late_check = 1;
    wait_ports_open();
    wait_moved(waiting_id, 50);
    reg_write(ADDR_PATH_SELECT, learned_path);
    reg_read(ADDR_PATH_TIMEOUT, value);
    if (value !== 32'd12000)
      fail($sformatf("PATH_TIMEOUT of path %0d after BIST %h, expected the default", learned_path, value));
    reg_read(ADDR_BIST_STATUS, value);
    if (value[2] !== 1'b0)
      fail($sformatf("BIST_STATUS %h: a start left busy after bist_mode fell", value));
    reg_write(ADDR_TIMEOUT_DEFAULT, 200);

    // The sender's window is fresh: TSN 33 takes the slot of the discarded TSN 1, and a late duplicate ACK of
    // TSN 1 is stale and leaves TSN 33 to expire
    for (int s = 0; s < SLOTS; s++)
      out_tsn[epoch_path][s] = -1;
    id = send_next(epoch_path, 0, cycle + 1);
    wait_moved(id, 40);
    void'(queue_ack(epoch_path, epoch_first + 1, cycle + 12));
    for (int i = 2; i <= 32; i++)
      void'(queue_ack(epoch_path, epoch_first + i, cycle + 12 + i));
    wait_cycles(1200);
    if (!rtx_seen(epoch_path, epoch_first + 33))
      fail($sformatf("path %0d TSN %0d not requested after the stale ACK of TSN %0d", epoch_path, epoch_first + 33,
                     epoch_first + 1));
    foreach (lost_paths[i]) begin
      if (rtx_seen(lost_paths[i], lost_tsn[i]))
        fail($sformatf("entry of path %0d TSN %0d expired after BIST discarded it", lost_paths[i], lost_tsn[i]));
      void'(queue_ack(lost_paths[i], lost_tsn[i], cycle + 1));
    end
    foreach (due_paths[i])
      if (!rtx_seen(due_paths[i], due_tsn[i]))
        void'(queue_ack(due_paths[i], due_tsn[i], cycle + 1));

    // Traffic after BIST
    gen_loss_per_1024 = 16;
    gen_send = 1;
    wait_cycles(1500);
    stop_traffic(4000);
    check_counters("bist");
  endtask

  // Memory test with one planted fault per run, each run followed by a clean one
  task automatic test_bist_faults();
    fault_t faults[$];
    longint cycles;
    watchdog_cycles = 60000;
    start_run();
    bist_mode_next = 1'b1;
    model.late_check = 0;
    wait_cycles(40);

    // Both macro sizes, flags 0 and 63 among them; the mask fault is one that only the masked element finds
    faults.push_back('{"stuck_at_0", 0, 77, 0, 9});
    faults.push_back('{"stuck_at_1", 63, 63, 0, 63});
    faults.push_back('{"no_rise", 21, 33, 0, 40});
    faults.push_back('{"address_alias", 42, 100, 37, 0});
    faults.push_back('{"mask_ignored", 33, 0, 0, 62});
    faults.push_back('{"stuck_at_0", EVERY_MACRO, 12, 0, 31});

    foreach (faults[i]) begin
      plant_fault(faults[i]);
      bist_port_run(cycles);
      check_bist_result($sformatf("bist_faults/%0d", 2 * i + 1), faults[i].kind, faults[i].flag, cycles);
      clear_faults();
      bist_port_run(cycles);
      check_bist_result($sformatf("bist_faults/%0d", 2 * i + 2), "none", NO_MACRO, cycles);
    end

    // Back to function
    bist_mode_next = 1'b0;
    @(tick);
    model.discard(cycle);
    model.late_check = 1;
    wait_ports_open();
  endtask

  // Registers, overruns, stale ACKs, held rtx with pending marks, HIST_SHIFT in mid-traffic
  task automatic test_limits();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int path;
    int queue_path;
    int first;
    int index;
    int ids[$];
    int held_paths[$];
    int held_start;
    int held_tsn[$];
    logic [11:0] unmapped[$];
    watchdog_cycles = 45000;
    start_run();

    // Reset values
    expect_reg(ADDR_ID, {ID_VALUE[31:8], 8'(model.paths_per_slice)}, "ID");
    expect_reg(ADDR_CTRL, 0, "CTRL reset value");
    expect_reg(ADDR_STATUS, 1, "STATUS after reset");
    expect_reg(ADDR_QUANTILE, 1014, "QUANTILE reset value");
    expect_reg(ADDR_MARGIN, 24, "MARGIN reset value");
    expect_reg(ADDR_TIMEOUT_DEFAULT, 65536, "TIMEOUT_DEFAULT reset value");
    expect_reg(ADDR_MIN_SAMPLES, 32, "MIN_SAMPLES reset value");
    expect_reg(ADDR_HIST_SHIFT, 8, "HIST_SHIFT reset value");
    expect_reg(ADDR_HALVE_PERIOD, 1048576, "HALVE_PERIOD reset value");
    expect_reg(ADDR_ACK_LATENCY_MAX, 0, "ACK_LATENCY_MAX reset value");
    expect_reg(ADDR_PATH_SELECT, 0, "PATH_SELECT reset value");
    expect_reg(ADDR_PATH_TIMEOUT, 65536, "PATH_TIMEOUT after reset");
    expect_reg(ADDR_BIST_STATUS, 0, "BIST_STATUS reset value");
    expect_reg(ADDR_BIST_FAIL_LO, 0, "BIST_FAIL_LO reset value");
    expect_reg(ADDR_BIST_FAIL_HI, 0, "BIST_FAIL_HI reset value");
    check_counters("after reset");

    // Fields and the timeout clamp
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    expect_reg(ADDR_CTRL, 1, "CTRL written with ones");
    reg_write(ADDR_QUANTILE, 32'hffff_ffff);
    expect_reg(ADDR_QUANTILE, 32'h3ff, "QUANTILE written with ones");
    reg_write(ADDR_MARGIN, 32'hffff_ffff);
    expect_reg(ADDR_MARGIN, 32'hff, "MARGIN written with ones");
    reg_write(ADDR_TIMEOUT_DEFAULT, 32'hffff_ffff);
    expect_reg(ADDR_TIMEOUT_DEFAULT, 32'h7f_ffff, "TIMEOUT_DEFAULT written with ones");
    reg_write(ADDR_MIN_SAMPLES, 32'hffff_ffff);
    expect_reg(ADDR_MIN_SAMPLES, 32'hffff, "MIN_SAMPLES written with ones");
    reg_write(ADDR_HIST_SHIFT, 32'hffff_ffff);
    expect_reg(ADDR_HIST_SHIFT, 32'hf, "HIST_SHIFT written with ones");
    reg_write(ADDR_HALVE_PERIOD, 32'hffff_ffff);
    expect_reg(ADDR_HALVE_PERIOD, 32'hffff_ffff, "HALVE_PERIOD written with ones");
    reg_write(ADDR_PATH_SELECT, 32'hffff_ffff);
    expect_reg(ADDR_PATH_SELECT, 32'hff, "PATH_SELECT written with ones");
    expect_reg(ADDR_PATH_TIMEOUT, 32'h7f_ffff, "PATH_TIMEOUT at the clamp");

    // Read-only registers ignore writes without an error
    begin
      logic [11:0] read_only[$];
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SENT, ADDR_EXPIRED, ADDR_PATH_TIMEOUT, ADDR_BIST_STATUS,
                    ADDR_BIST_FAIL_LO};
      foreach (read_only[i]) begin
        apb_access(1, read_only[i], 32'h5a5a_5a5a, rdata, slverr, done);
        if (!done || slverr)
          fail($sformatf("write to read-only %h: done %0d slverr %0d", read_only[i], done, slverr));
      end
    end
    expect_reg(ADDR_ID, {ID_VALUE[31:8], 8'(model.paths_per_slice)}, "ID after a write");
    expect_reg(ADDR_SENT, 0, "SENT after a write");
    expect_reg(ADDR_PATH_TIMEOUT, 32'h7f_ffff, "PATH_TIMEOUT after a write");

    // Unmapped and misaligned accesses
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h04C, 12'h058, 12'h05C, 12'h070, 12'h100, 12'hffc};
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, rdata, slverr, done);
      if (!done || !slverr)
        fail($sformatf("read of unmapped %h: done %0d slverr %0d", unmapped[i], done, slverr));
      apb_access(1, unmapped[i], 32'h1, rdata, slverr, done);
      if (!done || !slverr)
        fail($sformatf("write of unmapped %h: done %0d slverr %0d", unmapped[i], done, slverr));
    end
    apb_access(1, ADDR_QUANTILE + 1, 32'h5, rdata, slverr, done);
    if (!done || !slverr)
      fail("misaligned write not refused");
    apb_access(0, ADDR_MARGIN + 2, 0, rdata, slverr, done);
    if (!done || !slverr)
      fail("misaligned read not refused");
    expect_reg(ADDR_QUANTILE, 32'h3ff, "QUANTILE after a misaligned write");

    // Back to working values
    reg_write(ADDR_QUANTILE, 1014);
    reg_write(ADDR_MARGIN, 24);
    reg_write(ADDR_MIN_SAMPLES, 32);
    reg_write(ADDR_HIST_SHIFT, 8);
    reg_write(ADDR_HALVE_PERIOD, 1048576);
    reg_write(ADDR_PATH_SELECT, 0);
    reg_write(ADDR_TIMEOUT_DEFAULT, 20000);
    reg_write(ADDR_CTRL, 1);

    // Paths the build does not serve
    if (model.paths_per_slice < 32) begin
      void'(queue_send(8 * model.paths_per_slice, 0, 0, cycle + 1));
      void'(queue_ack(8 * model.paths_per_slice + 7, 0, cycle + 1));
      void'(queue_send(255, 5, 0, cycle + 2));
      wait_cycles(30);
    end else
      $display("every path is served (PATHS_PER_SLICE 32): no bad-path records");

    // Overrun: the window is broken on purpose; stale, duplicate and wrong-epoch ACKs
    path = 17;
    for (int i = 0; i < 4; i++)
      void'(send_next(path, 0, cycle + 2 + i));
    wait_cycles(20);
    void'(queue_send(path, 32, 0, cycle + 1));
    void'(queue_send(path, 33, 0, cycle + 2));
    next_tsn[path] = 34;
    wait_cycles(20);
    void'(queue_ack(path, 32, cycle + 1));
    void'(queue_ack(path, 7, cycle + 2));
    void'(queue_ack(path, 0, cycle + 3));
    void'(queue_ack(path, 0, cycle + 14));
    void'(queue_ack(path, 1, cycle + 15));
    void'(queue_ack(path, 2, cycle + 16));
    void'(queue_ack(path, 3, cycle + 17));
    void'(queue_ack(path, 4000, cycle + 18));
    void'(queue_ack(40, 9, cycle + 19));
    wait_cycles(40);
    check_counters("overrun and stale ACKs");
    if (model.overrun != 2)
      fail("bench: overrun case not set up");

    // rtx held for a long time: queues fill, pending marks
    reg_write(ADDR_TIMEOUT_DEFAULT, 300);
    model.late_check = 0;
    rtx_mode = 2;
    @(tick);
    held_start = rtx_log.size();
    for (int local_path = 0; local_path < 20 && local_path < model.paths_per_slice; local_path++) begin
      held_paths.push_back(8 * local_path);
      held_tsn.push_back(next_tsn[8 * local_path]);
      void'(send_next(8 * local_path, 0, cycle + 1 + local_path));
    end
    for (int local_path = 0; local_path < 8; local_path++) begin
      held_paths.push_back(8 * local_path + 1);
      held_tsn.push_back(next_tsn[8 * local_path + 1]);
      void'(send_next(8 * local_path + 1, 0, cycle + 21 + local_path));
    end
    queue_path = 8 * ((model.paths_per_slice > 24) ? 24 : model.paths_per_slice - 1);
    first = next_tsn[queue_path];
    for (int i = 0; i < 32; i++)
      void'(send_next(queue_path, 0, cycle + 30 + i));
    for (int i = 1; i < 32; i++)
      void'(queue_ack(queue_path, first + i, cycle + 80 + i));
    wait_cycles(3000);
    if (rtx_log.size() != held_start)
      fail("rtx moved while rtx_ready was held low");
    if (rtx_valid !== 1'b1)
      fail("no request waiting on rtx after 3000 cycles");

    // The pending entry is acknowledged, then its slot and the next are filled with fresh entries
    ids.delete();
    ids.push_back(queue_ack(queue_path, first, cycle + 1));
    ids.push_back(send_next(queue_path, 0, cycle + 2));
    ids.push_back(send_next(queue_path, 0, cycle + 3));
    foreach (ids[i])
      wait_moved(ids[i], 40);
    wait_cycles(4);
    rtx_mode = 0;
    wait_cycles(420);
    foreach (held_paths[i])
      if (!rtx_seen(held_paths[i], held_tsn[i]))
        fail($sformatf("request of path %0d TSN %0d lost while rtx was held", held_paths[i], held_tsn[i]));
    if (rtx_seen(queue_path, first))
      fail($sformatf("acknowledged pending entry of path %0d expired", queue_path));
    for (int i = 32; i < 34; i++)
      if (!rtx_seen(queue_path, first + i))
        fail($sformatf("fresh entry TSN %0d of path %0d never expired", first + i, queue_path));
    model.late_check = 1;
    wait_cycles(100);
    check_counters("held rtx");

    // Pending marks on most paths, then a longer timeout before rtx frees: a marked entry expires at its next visit
    // with room and without a new age compare. Twelve paths of each slice go first to fill its expiry and merge
    // queues, and they change between the two rounds.
    for (int round = 0; round < 2; round++) begin
      int marked_paths[$];
      int marked_tsn[$];
      int missing;
      reg_write(ADDR_TIMEOUT_DEFAULT, 300);
      model.late_check = 0;
      rtx_mode = 2;
      @(tick);
      for (int pass = 0; pass < 2; pass++)
        for (int p = 0; p < PATHS; p++) begin
          bit filler;
          filler = (round == 0) ? ((p >> 3) < 12) : ((p >> 3) >= model.paths_per_slice - 12);
          if (!model.path_served(p) || filler != (pass == 0))
            continue;
          marked_paths.push_back(p);
          marked_tsn.push_back(next_tsn[p]);
          void'(send_next(p, 0, cycle + 1 + 200 * pass));
        end
      wait_records_out(800);
      wait_cycles(700);
      reg_write(ADDR_TIMEOUT_DEFAULT, 60000);
      rtx_mode = 0;
      missing = marked_paths.size();
      for (int waited = 0; waited < 3000 && missing > 0; waited += 50) begin
        wait_cycles(50);
        missing = 0;
        foreach (marked_paths[i])
          if (!rtx_seen(marked_paths[i], marked_tsn[i]))
            missing++;
      end
      foreach (marked_paths[i])
        if (!rtx_seen(marked_paths[i], marked_tsn[i]))
          fail($sformatf("round %0d: marked entry of path %0d TSN %0d not requested after rtx freed", round,
                         marked_paths[i], marked_tsn[i]));
      model.late_check = 1;
      wait_cycles(40);
      check_counters($sformatf("pending marks, round %0d", round));
    end

    // HIST_SHIFT in mid-traffic: learned timeouts on 32 paths, then the shift changes
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_TIMEOUT_DEFAULT, 2000);
    reg_write(ADDR_MIN_SAMPLES, 16);
    reg_write(ADDR_QUANTILE, 960);
    reg_write(ADDR_MARGIN, 20);
    reg_write(ADDR_HIST_SHIFT, 10);
    gen_paths.delete();
    for (int p = 0; p < 32; p++)
      gen_paths.push_back(p);
    gen_rtt_base = 400;
    gen_rtt_spread = 200;
    gen_loss_per_1024 = 8;
    gen_retransmit = 1;
    rtx_mode = 1;
    gen_send = 1;
    wait_cycles(2500);
    check_path_timeout(3, "learned with HIST_SHIFT 10", value);
    if (!value[31])
      fail("path 3 not learned before the HIST_SHIFT write");
    gen_ack = 0;
    wait_cycles(10);
    reg_write(ADDR_HIST_SHIFT, 4);
    for (int i = 0; i < 10; i++) begin
      reg_read(ADDR_STATUS, value);
      if (!value[2])
        break;
    end
    if (value[2])
      fail("STATUS.INIT_BUSY still set after the HIST_SHIFT write");
    reg_write(ADDR_PATH_SELECT, 3);
    reg_read(ADDR_PATH_TIMEOUT, value);
    if (value !== 32'd2000)
      fail($sformatf("PATH_TIMEOUT of path 3 after the HIST_SHIFT write %h, expected the default", value));
    wait_cycles(20);
    gen_ack = 1;
    wait_cycles(3000);
    path = -1;
    for (int p = 31; p >= 0; p--)
      if (model.timeout_now(p) > 32'h7fff_ffff)
        path = p;
    if (path < 0)
      fail("no path learned again after the HIST_SHIFT write");
    else begin
      check_path_timeout(path, "learned with HIST_SHIFT 4", value);
      if (!value[31])
        fail($sformatf("path %0d not learned again after the HIST_SHIFT write", path));
    end
    check_path_timeout(17, "learned with HIST_SHIFT 4", value);
    stop_traffic(6000);
    check_counters("limits");
  endtask

  // Resets: random start, each reset alone and together, in mid-traffic and across APB transfers
  bit apb_judge = 0;
  int apb_reset_edges = 0;

  always @(posedge pclk)
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= APB_RESET_MIN)
        apb_judge = 1;
    end else
      apb_reset_edges = 0;

  always @(negedge pclk) begin
    if (apb_judge && presetn && $isunknown(apb_ready))
      fail("apb_ready unknown after the APB reset");
    if (apb_judge && apb_reset_edges >= 2 && apb_ready !== 1'b0)
      fail($sformatf("apb_ready %b in pclk cycle %0d of APB reset", apb_ready, apb_reset_edges));
  end

  // First records after the core reset: accepted as soon as the ports open
  task automatic first_records(output int send_id, output int ack_id);
    int path;
    path = 8 * below(model.paths_per_slice) + below(8);
    send_id = send_next(path, 0, cycle + 1);
    ack_id = queue_ack((path + 1) % 8 + 8 * below(model.paths_per_slice), 5, cycle + 1);
  endtask

  task automatic check_first_records(int send_id, int ack_id);
    wait_cycles(3);
    if (moved_at(send_id) != send_open_cycle || moved_at(ack_id) != ack_open_cycle)
      fail($sformatf("first records moved in cycles %0d and %0d; ports opened in cycles %0d and %0d",
                     moved_at(send_id), moved_at(ack_id), send_open_cycle, ack_open_cycle));
    $display("cycle %0d: ports open %0d cycles after rst_n rose", cycle, ports_open_cycle - core_reset_rise);
  endtask

  // A write whose outcome the response tells: the register then holds either value
  task automatic check_write_outcome(logic [11:0] address, logic [31:0] written, logic [31:0] previous, bit slverr,
                                     bit done, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (!done)
      fail($sformatf("%s: the access never ended", what));
    else if (slverr && value !== previous)
      fail($sformatf("%s: refused write changed %h to %h", what, address, value));
    else if (!slverr && value !== written && value !== previous)
      fail($sformatf("%s: register %h reads %h after the write of %h", what, address, value, written));
    $display("%s: %s, register reads %0d", what, slverr ? "slverr" : "done", value);
    model.configure(address, value, cycle);
  endtask

  task automatic resume_traffic();
    reg_write(ADDR_CTRL, 1);
    reg_write(ADDR_TIMEOUT_DEFAULT, 300);
    gen_paths.delete();
    for (int p = 0; p < PATHS; p++)
      if (model.path_served(p))
        gen_paths.push_back(p);
    gen_rtt_base = 100;
    gen_rtt_spread = 128;
    gen_loss_per_1024 = 30;
    gen_retransmit = 1;
    rtx_mode = 1;
    gen_send = 1;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int send_id;
    int ack_id;
    int length;
    watchdog_cycles = 45000;

    // Both resets together at their minimum lengths, from whatever state the simulator starts in
    rtx_mode = 1;
    fork
      begin
        wait_cycles(CORE_RESET_MIN);
        rst_n_next = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    fork
      apb_access(1, ADDR_QUANTILE, 500, rdata, slverr, done, 1);
      begin
        wait_release();
        first_records(send_id, ack_id);
      end
    join
    wait_ports_open();
    check_first_records(send_id, ack_id);
    check_write_outcome(ADDR_QUANTILE, 500, 1014, slverr, done, "write in the first pclk cycle after both resets");
    reg_read(ADDR_ID, value);
    model.paths_per_slice = value[7:0];
    expect_reg(ADDR_CTRL, 0, "CTRL after both resets");
    expect_reg(ADDR_MARGIN, 24, "MARGIN after both resets");
    expect_reg(ADDR_TIMEOUT_DEFAULT, 65536, "TIMEOUT_DEFAULT after both resets");
    check_counters("after both resets from a random start");

    // Core reset alone at its minimum length in mid-traffic
    resume_traffic();
    wait_cycles(1200 + below(600));
    core_reset(CORE_RESET_MIN, 0);
    wait_release();
    first_records(send_id, ack_id);
    apb_access(1, ADDR_MARGIN, 40, rdata, slverr, done, 1);
    wait_ports_open();
    check_first_records(send_id, ack_id);
    check_write_outcome(ADDR_MARGIN, 40, 24, slverr, done, "write in the first pclk cycle after rst_n");
    expect_reg(ADDR_CTRL, 0, "CTRL after the core reset");
    check_counters("after the core reset in mid-traffic");

    // A long core reset with accesses during it
    resume_traffic();
    wait_cycles(800);
    fork
      core_reset(300, 0);
      begin
        wait_cycles(8);
        apb_access(0, ADDR_CTRL, 0, rdata, slverr, done);
        if (!done || !slverr)
          fail($sformatf("read of CTRL during core reset: done %0d slverr %0d", done, slverr));
        apb_access(1, ADDR_MARGIN, 99, rdata, slverr, done);
        if (!done || !slverr)
          fail($sformatf("write of MARGIN during core reset: done %0d slverr %0d", done, slverr));
        apb_access(0, ADDR_ID, 0, rdata, slverr, done);
        if (!done || slverr || rdata[31:8] !== ID_VALUE[31:8])
          fail($sformatf("read of ID during core reset: done %0d slverr %0d data %h", done, slverr, rdata));
      end
    join
    wait_ports_open();
    expect_reg(ADDR_MARGIN, 24, "MARGIN after a write during core reset");
    check_counters("after the long core reset");

    // APB reset alone in mid-traffic, then an access in its first cycle after
    resume_traffic();
    wait_cycles(600);
    apb_reset(APB_RESET_MIN);
    apb_access(0, ADDR_TIMEOUT_DEFAULT, 0, rdata, slverr, done, 1);
    if (!done || slverr || rdata !== 300)
      fail($sformatf("read in the first pclk cycle after presetn: done %0d slverr %0d data %0d", done, slverr,
                     rdata));
    expect_reg(ADDR_CTRL, 1, "CTRL after the APB reset");
    wait_cycles(400);

    // APB reset in each pclk cycle of a transfer
    gen_send = 0;
    apb_access(1, ADDR_MARGIN, 24, rdata, slverr, done);
    length = (apb_end_cycle - apb_begin_cycle + 9) / 10 + 1;
    value = 24;
    for (int j = 0; j <= length; j++) begin
      fork
        apb_access(1, ADDR_MARGIN, 30 + j, rdata, slverr, done);
        begin
          repeat (j + 1) @(negedge pclk);
          apb_abort = 1;
          presetn = 1'b0;
          repeat (APB_RESET_MIN) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      apb_abort = 0;
      apb_access(0, ADDR_MARGIN, 0, rdata, slverr, done, 1);
      if (!done || slverr)
        fail($sformatf("read right after presetn in transfer cycle %0d: done %0d slverr %0d", j, done, slverr));
      else if (rdata !== value && rdata !== 30 + j)
        fail($sformatf("presetn in transfer cycle %0d: MARGIN %0d, expected %0d or %0d", j, rdata, value, 30 + j));
      if (done && !slverr)
        value = rdata;
    end
    reg_write(ADDR_MARGIN, 24);

    // Core reset in each pclk cycle of a transfer, at two clk offsets
    for (int j = 0; j <= length; j++)
      for (int offset = 0; offset < 10; offset += 5) begin
        fork
          apb_access(1, ADDR_MARGIN, 60 + j, rdata, slverr, done);
          begin
            repeat (j + 1) @(negedge pclk);
            wait_cycles(offset);
            core_reset(CORE_RESET_MIN, 0);
          end
        join
        wait_ports_open();
        check_write_outcome(ADDR_MARGIN, 60 + j, 24, slverr, done,
                            $sformatf("rst_n in transfer cycle %0d + %0d", j, offset));
      end
    reg_read(ADDR_ID, value);
    model.paths_per_slice = value[7:0];

    // Both resets together in mid-traffic
    resume_traffic();
    wait_cycles(600 + below(400));
    fork
      core_reset(CORE_RESET_MIN, 0);
      apb_reset(APB_RESET_MIN);
    join
    wait_release();
    first_records(send_id, ack_id);
    wait_ports_open();
    check_first_records(send_id, ack_id);
    resume_traffic();
    wait_cycles(1000);
    stop_traffic(3000);
    check_counters("resets");
  endtask

  // Hazards of the design review: lost retransmission, window edge, ACK-to-send skew, late ACK, free order
  task automatic test_hazards();
    logic [31:0] value;
    int path;
    int id;
    int ack_id;
    int index;
    int base;
    int oldest;
    int burst_paths[$];
    int late_paths[$];
    int late_first[$];
    int late_skew[$];
    bit late_done[$];
    longint stamp;
    longint target;
    int skews_seen[13];
    int held_trials;
    watchdog_cycles = 90000;
    start_run();
    reg_write(ADDR_CTRL, 1);
    reg_write(ADDR_TIMEOUT_DEFAULT, 200);
    calibrate(0, 200);

    // R1: a lost retransmission is found by the head search at its first eligible visit
    path = 9;
    for (int i = 0; i < 8; i++)
      void'(send_next(path, 0, cycle + 2 + i));
    for (int i = 1; i < 8; i++)
      void'(queue_ack(path, i, cycle + 30 + i));
    wait_rtx(path, 0, 400, index);
    if (index < 0)
      fail("R1: TSN 0 never expired");
    id = send_next(path, 1, cycle + 1);
    wait_moved(id, 20);
    stamp = moved_at(id);
    for (int i = 9; i < 16; i++) begin
      void'(send_next(path, 0, cycle + 2 + i));
      void'(queue_ack(path, i, cycle + 40 + i));
    end
    wait_rtx(path, 8, 400, index);
    if (index < 0)
      fail("R1: the lost retransmission TSN 8 never expired");
    else if (stamp + rtx_log[index].age != expected_decision(path, stamp, 200))
      fail($sformatf("R1: retransmission decided in cycle %0d, first eligible visit %0d", stamp + rtx_log[index].age,
                     expected_decision(path, stamp, 200)));
    void'(send_next(path, 1, cycle + 1));
    void'(queue_ack(path, 16, cycle + 40));
    for (int i = 17; i < 41; i++) begin
      void'(send_next(path, 0, cycle + 50 + 2 * i));
      void'(queue_ack(path, i, cycle + 80 + 2 * i));
    end

    // Second review case 1: TSN 0 lost, 1 to 31 acknowledged, TSN 32 right after the request
    path = 18;
    for (int i = 0; i < 32; i++)
      void'(send_next(path, 0, cycle + 2 + i));
    for (int i = 1; i < 32; i++)
      void'(queue_ack(path, i, cycle + 45 + i));
    wait_rtx(path, 0, 600, index);
    if (index < 0)
      fail("case 1: TSN 0 never expired");
    id = send_next(path, 0, cycle + 1);
    wait_moved(id, 20);
    if (moved_at(id) != rtx_log[index].moved + 1)
      fail("case 1: TSN 32 did not move right after the request");
    void'(queue_ack(path, 32, cycle + 30));
    wait_cycles(150);
    check_counters("R1 and case 1");

    // R2 and case 2: ACK of the oldest TSN, then the send of its slot 0 to 12 cycles later
    reg_write(ADDR_TIMEOUT_DEFAULT, 50000);
    path = 27;
    base = next_tsn[path];
    for (int i = 0; i < 32; i++)
      void'(send_next(path, 0, cycle + 2 + i));
    wait_cycles(60);
    oldest = base;
    for (int phase = 0; phase < 4; phase++)
      for (int k = 0; k <= 12; k++) begin
        target = cycle + 4;
        while (((target - model.phase) % 4 + 4) % 4 != phase)
          target++;
        ack_id = queue_ack(path, oldest, target);
        id = send_linked(path, ack_id, k);
        wait_moved(ack_id, 20);
        wait_moved(id, 40);
        if (moved_at(id) - moved_at(ack_id) != k)
          fail($sformatf("skew %0d: ACK moved %0d, send %0d", k, moved_at(ack_id), moved_at(id)));
        oldest++;
        wait_cycles(3);
      end
    check_counters("skew sweep");

    // Case 2 with the ACK held in the distributor behind a full ACK queue of the same bank
    for (int local_path = (path >> 3) + 4; local_path < model.paths_per_slice; local_path += 4)
      burst_paths.push_back(8 * local_path + (path % 8));
    for (int k = 0; k <= 12; k++)
      skews_seen[k] = 0;
    held_trials = 0;
    for (int phase = 0; phase < 4; phase++)
      for (int k = 0; k <= 12; k++) begin
        ack_ready_fell = 0;
        target = cycle + 2 + phase;
        for (int i = 0; i < 40; i++)
          void'(queue_ack(burst_paths[i % burst_paths.size()], 2048 + below(1024), target));
        ack_id = queue_ack(path, oldest, target);
        id = send_linked(path, ack_id, k);
        wait_moved(ack_id, 200);
        wait_moved(id, 200);
        if (moved_at(id) >= moved_at(ack_id) && moved_at(id) - moved_at(ack_id) <= 12)
          skews_seen[moved_at(id) - moved_at(ack_id)]++;
        if (ack_ready_fell)
          held_trials++;
        oldest++;
        wait_cycles(40);
      end
    $display("held-ACK trials with ack_ready low during the burst: %0d of 52", held_trials);
    for (int k = 0; k <= 12; k++)
      $display("held-ACK sweep: skew %0d at the port in %0d trials", k, skews_seen[k]);
    if (skews_seen[0] == 0)
      fail("held-ACK sweep never had the ACK and the send move together");
    if (held_trials < 26)
      fail("the bursts did not fill the ACK queue");
    for (int i = oldest; i < next_tsn[path]; i++)
      void'(queue_ack(path, i, cycle + 1 + i - oldest));
    wait_cycles(80);
    check_counters("held ACK sweep");
    reg_write(ADDR_TIMEOUT_DEFAULT, 200);

    // Case 3: a late ACK of an expired TSN around the send that re-arms its slot
    for (int k = 0; k < 13; k++) begin
      path = 8 * (12 + k % 12) + (k % 8);
      if (k == 12)
        path = 8 * 11 + 3;
      late_paths.push_back(path);
      late_first.push_back(next_tsn[path]);
      late_skew.push_back(k - 4);
      late_done.push_back(0);
    end
    foreach (late_paths[j]) begin
      for (int i = 0; i < 32; i++)
        void'(send_next(late_paths[j], 0, cycle + 1 + 32 * j + i));
      for (int i = 1; i < 32; i++)
        void'(queue_ack(late_paths[j], late_first[j] + i, cycle + 20 + 32 * j + i));
    end
    for (int waited = 0; waited < 1500; waited++) begin
      int open;
      open = 0;
      foreach (late_paths[j])
        if (!late_done[j]) begin
          wait_rtx(late_paths[j], late_first[j], 0, index);
          if (index >= 0) begin
            late_done[j] = 1;
            id = send_next(late_paths[j], 0, cycle + 6);
            void'(queue_ack(late_paths[j], late_first[j], cycle + 6 + late_skew[j]));
            void'(queue_ack(late_paths[j], late_first[j] + 32, cycle + 60));
          end else
            open++;
        end
      if (open == 0)
        break;
      @(tick);
    end
    foreach (late_done[j])
      if (!late_done[j])
        fail($sformatf("case 3: path %0d TSN %0d never expired", late_paths[j], late_first[j]));
    wait_cycles(100);
    check_counters("late ACKs");

    // An ACK right behind its own send: either order is allowed
    for (int k = 0; k < 7; k++) begin
      path = 8 * (25 + k) + 5;
      if ((path >> 3) >= model.paths_per_slice)
        path = 8 * k + 6;
      void'(queue_ack(path, next_tsn[path], cycle + 2 + 4 * k + k));
      void'(send_next(path, 0, cycle + 2 + 4 * k));
    end
    wait_cycles(700);
    check_counters("hazards");

    // Full input queues on every slice: a burst of ACKs on one bank takes every credit of the slice's ACK queue,
    // and a send held behind its own slot's ACK at the end of the burst keeps later sends waiting in the send queue
    reg_write(ADDR_TIMEOUT_DEFAULT, 50000);
    for (int slice = 0; slice < 8; slice++) begin
      int queue_paths[$];
      int queue_first[$];
      int held_ids[$];
      for (int local_path = 2; local_path < model.paths_per_slice; local_path += 4) begin
        queue_paths.push_back(8 * local_path + slice);
        queue_first.push_back(next_tsn[8 * local_path + slice]);
      end
      for (int i = 0; i < 32; i++)
        void'(send_next(queue_paths[0], 0, cycle + 2));
      for (int j = 1; j < queue_paths.size(); j++)
        for (int i = 0; i < 6; i++)
          void'(send_next(queue_paths[j], 0, cycle + 2));
      wait_records_out(200);
      wait_cycles(20);

      target = cycle + 2;
      ack_ready_fell = 0;
      for (int j = 1; j < queue_paths.size(); j++)
        for (int i = 0; i < 6; i++)
          void'(queue_ack(queue_paths[j], queue_first[j] + i, target));
      ack_id = queue_ack(queue_paths[0], queue_first[0], target);
      held_ids.push_back(send_linked(queue_paths[0], ack_id, 1));
      for (int j = 1; j < queue_paths.size() && j < 6; j++)
        held_ids.push_back(send_linked(queue_paths[j], ack_id, 1 + j));
      foreach (held_ids[i])
        wait_moved(held_ids[i], 200);
      if (!ack_ready_fell)
        fail($sformatf("slice %0d: ack_ready never fell during the ACK burst", slice));
      wait_cycles(30);

      for (int i = 1; i <= 32; i++)
        void'(queue_ack(queue_paths[0], queue_first[0] + i, cycle + 1));
      for (int j = 1; j < queue_paths.size() && j < 6; j++)
        void'(queue_ack(queue_paths[j], queue_first[j] + 6, cycle + 1));
      wait_records_out(200);
      wait_cycles(20);
    end
    check_counters("full input queues");

    // Every ring wrapped with a full window outstanding, one slice at a time. Path p first acknowledges enough TSNs
    // that its newest entry sits in slot p[7:3], so the last sends of the slice end in different slots. With the
    // timeout then lowered, the first request of each path must name its oldest TSN, which the head pointer alone
    // tells apart from the others.
    for (int slice = 0; slice < 8; slice++) begin
      int wrap_paths[$];
      int wrap_base[$];
      int wrap_acked[$];
      int wrap_first[$];
      int log_start;
      int most;
      for (int local_path = 0; local_path < model.paths_per_slice; local_path++) begin
        path = 8 * local_path + slice;
        wrap_paths.push_back(path);
        wrap_base.push_back(next_tsn[path]);
        wrap_acked.push_back(1 + ((local_path - next_tsn[path] - 32) % 32 + 32) % 32);
        wrap_first.push_back(-1);
      end
      for (int i = 0; i < 32; i++)
        foreach (wrap_paths[j])
          void'(send_next(wrap_paths[j], 0, cycle + 2));
      wait_records_out(1500);
      most = 0;
      foreach (wrap_paths[j])
        if (wrap_acked[j] > most)
          most = wrap_acked[j];
      for (int i = 0; i < most; i++)
        foreach (wrap_paths[j])
          if (i < wrap_acked[j])
            void'(queue_ack(wrap_paths[j], wrap_base[j] + i, cycle + 2));
      wait_records_out(1500);
      for (int i = 0; i < most; i++)
        foreach (wrap_paths[j])
          if (i < wrap_acked[j])
            void'(send_next(wrap_paths[j], 0, cycle + 2));
      wait_records_out(1500);
      wait_cycles(20);

      log_start = rtx_log.size();
      reg_write(ADDR_TIMEOUT_DEFAULT, 200);
      for (int waited = 0; waited < 3000 && open_count() > 0; waited++)
        @(tick);
      if (open_count() > 0)
        fail($sformatf("slice %0d: %0d wrapped entries never expired", slice, open_count()));
      for (int i = log_start; i < rtx_log.size(); i++)
        foreach (wrap_paths[j])
          if (rtx_log[i].path == wrap_paths[j] && wrap_first[j] < 0)
            wrap_first[j] = rtx_log[i].tsn;
      foreach (wrap_paths[j])
        if (wrap_first[j] != wrap_base[j] + wrap_acked[j])
          fail($sformatf("path %0d: first request of a wrapped ring names TSN %0d, oldest is TSN %0d", wrap_paths[j],
                         wrap_first[j], wrap_base[j] + wrap_acked[j]));
      reg_write(ADDR_TIMEOUT_DEFAULT, 50000);
    end
    check_counters("wrapped rings");
  endtask

  // Bimodal round-trip times across halvings
  task automatic test_learning();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int paths[$];
    longint halve_start;
    longint halve_gap;
    int sample_base[$];
    longint next_loss;
    watchdog_cycles = 40000;
    start_run();

    // A halving tick in the middle of a HIST_SHIFT clear halves nothing, since the buckets are zero, and must not
    // be kept for later. We time the tick from the spacing of two back-to-back register writes, then acknowledge
    // 18 samples on local path 31 of every slice right after the clear, before a held-over sweep would reach that
    // path's words, and with MIN_SAMPLES at 16 each path must learn its timeout.
    reg_write(ADDR_TIMEOUT_DEFAULT, 20000);
    reg_write(ADDR_MIN_SAMPLES, 16);
    for (int i = 0; i < 8; i++)
      paths.push_back(8 * (model.paths_per_slice - 1) + i);
    foreach (paths[i])
      sample_base.push_back(next_tsn[paths[i]]);
    for (int n = 0; n < 18; n++)
      foreach (paths[i])
        void'(send_next(paths[i], 0, cycle + 2));
    wait_records_out(400);
    reg_write(ADDR_HALVE_PERIOD, 0);
    halve_start = apb_end_cycle;
    reg_write(ADDR_HALVE_PERIOD, 0);
    halve_gap = apb_end_cycle - halve_start;
    reg_write(ADDR_HALVE_PERIOD, halve_gap + 30);
    reg_write(ADDR_HIST_SHIFT, 8);
    for (int n = 0; n < 18; n++)
      foreach (paths[i])
        void'(queue_ack(paths[i], sample_base[i] + n, apb_end_cycle + 80 + 8 * n + i));
    reg_write(ADDR_HALVE_PERIOD, 0);
    wait_records_out(400);
    wait_cycles(2700);
    foreach (paths[i]) begin
      check_path_timeout(paths[i], "samples after a clear with a halving tick", value);
      if (!value[31])
        fail($sformatf("path %0d: 18 samples after the clear, PATH_TIMEOUT %h not learned", paths[i], value));
    end
    reg_write(ADDR_MIN_SAMPLES, 32);
    paths.delete();

    // Timeouts stay at the default while the histograms fill, so that the slow mode is not cut short
    reg_write(ADDR_CTRL, 1);
    reg_write(ADDR_HIST_SHIFT, 4);
    reg_write(ADDR_TIMEOUT_DEFAULT, 20000);
    for (int i = 0; i < 8; i++)
      paths.push_back(9 * i);
    gen_paths = paths;
    gen_bimodal = 1;
    gen_send = 1;
    while (gen_send) begin
      @(tick);
      gen_send = 0;
      foreach (paths[i])
        if (low_sent[paths[i]] < 300 || high_sent[paths[i]] < 5)
          gen_send = 1;
    end
    wait_cycles(1300);
    reg_write(ADDR_CTRL, 0);
    foreach (paths[i]) begin
      $display("path %0d: model timeout %h", paths[i], model.timeout_now(paths[i]));
      if (i < 2) begin
        check_path_timeout(paths[i], "bimodal histogram", value);
        if (!value[31])
          fail($sformatf("path %0d not learned", paths[i]));
      end
    end

    // Halvings from now on, losses on every path, no samples
    apb_access(1, ADDR_HALVE_PERIOD, 1200, rdata, slverr, done);
    halve_start = apb_begin_cycle;
    model.start_halving(1200, halve_start);
    if (!done || slverr)
      fail("HALVE_PERIOD write failed");
    next_loss = cycle;
    while (cycle < halve_start + 4 * 1200 + 2500) begin
      if (cycle >= next_loss) begin
        foreach (paths[i])
          void'(send_next(paths[i], 0, cycle + 1 + i));
        next_loss = cycle + 250;
      end
      if (cycle % 700 == 0)
        check_path_timeout(paths[1], "across halvings", value);
      else
        @(tick);
    end
    foreach (paths[i])
      if (i < 3) begin
        reg_write(ADDR_PATH_SELECT, paths[i]);
        reg_read(ADDR_PATH_TIMEOUT, value);
        if (value !== 32'd20000)
          fail($sformatf("path %0d after four halvings: PATH_TIMEOUT %h, expected the default", paths[i], value));
      end
    check_counters("learning");
  endtask


  initial begin
    model = new();
    model.paths_per_slice = rto_pkg::PATHS_PER_SLICE;
    clear_sender();
    for (int p = 0; p < PATHS; p++) begin
      next_tsn[p] = 0;
      low_sent[p] = 0;
      high_sent[p] = 0;
      lose_next[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h9e37_79b9 ^ seed;
    end
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "bist_faults": test_bist_faults();
      "limits": test_limits();
      "resets": test_resets();
      "hazards": test_hazards();
      "learning": test_learning();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
