// One slice of the engine: the rings, head scanner, histograms and timeouts of PATHS_PER_SLICE local paths.
// Every input lands in a register at the slice edge and every output leaves from a flop. After a core reset, and
// again when BIST mode ends, the slice clears its valid bits, head pointers and pending marks, zeroes the histograms,
// and only then reports ready. While BIST mode is high it applies the records it already holds, stops scanning, and
// hands its eight macros to the March sequencer once the top has seen it drained.
module rto_slice
  import rto_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_SEGMENTS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_SEGMENTS-1:0]      scan_out,
  // time base
  input  logic [TIME_BITS-1:0]          time_now,
  // send broadcast
  input  logic                          send_valid,
  input  logic [LOCAL_PATH_BITS-1:0]    send_path,
  input  logic [TSN_BITS-1:0]           send_tsn,
  input  logic                          send_resend,
  input  logic [TIME_BITS-1:0]          send_stamp,
  output logic                          send_credit,
  // ACK broadcast
  input  logic                          ack_valid,
  input  logic [LOCAL_PATH_BITS-1:0]    ack_path,
  input  logic [TSN_BITS-1:0]           ack_tsn,
  input  logic [TIME_BITS-1:0]          ack_stamp,
  output logic                          ack_credit,
  // expiries towards the merge
  output logic                          expiry_valid,
  output logic [LOCAL_PATH_BITS-1:0]    expiry_path,
  output logic [TSN_BITS-1:0]           expiry_tsn,
  output logic [TIME_BITS-1:0]          expiry_age,
  input  logic                          expiry_credit,
  // configuration
  input  logic                          cfg_fixed_timeout,
  input  logic [9:0]                    cfg_quantile,
  input  logic [7:0]                    cfg_margin,
  input  logic [TIMEOUT_BITS-1:0]       cfg_timeout_default,
  input  logic [15:0]                   cfg_min_samples,
  input  logic [3:0]                    cfg_hist_shift,
  input  logic                          hist_clear,
  input  logic                          halve_tick,
  input  logic [LOCAL_PATH_BITS-1:0]    cfg_path_select,
  output logic [TIMEOUT_BITS-1:0]       path_timeout,
  output logic                          path_learned,
  // events
  output logic                          event_sent,
  output logic                          event_overrun,
  output logic                          event_acked,
  output logic                          event_stale,
  output logic                          event_expired,
  output logic [7:0]                    event_ack_latency,
  // mode and memory test
  input  logic                          bist_mode,
  input  logic                          bist_start,
  output logic                          slice_ready,
  output logic                          slice_drained,
  output logic                          bist_done,
  output logic [MACROS_PER_SLICE-1:0]   bist_fail
);

  localparam int KEY_BITS = LOCAL_PATH_BITS + 5;
  localparam int SEND_BITS = LOCAL_PATH_BITS + TSN_BITS + 1 + TIME_BITS;
  localparam int ACK_BITS = LOCAL_PATH_BITS + TSN_BITS + TIME_BITS;

  // Input registers
  logic                       reset_n;
  logic [TIME_BITS-1:0]       time_current;
  logic                       send_in_valid;
  logic [SEND_BITS-1:0]       send_in_data;
  logic                       ack_in_valid;
  logic [ACK_BITS-1:0]        ack_in_data;
  logic                       expiry_credit_in;
  logic                       hist_clear_in;
  logic                       halve_tick_in;
  logic                       bist_mode_in;
  logic                       bist_start_in;
  logic                       fixed_timeout_in;
  logic [9:0]                 quantile_in;
  logic [7:0]                 margin_in;
  logic [TIMEOUT_BITS-1:0]    timeout_default_in;
  logic [15:0]                min_samples_in;
  logic [3:0]                 hist_shift_in;
  logic [LOCAL_PATH_BITS-1:0] path_select_in;

  // The top sends the time base one count ahead, so after this register it is the count of the current cycle.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    time_current <= time_now;
    send_in_data <= {send_stamp, send_resend, send_tsn[TSN_BITS-1:5], send_path, send_tsn[4:0]};
    ack_in_data <= {ack_stamp, ack_tsn[TSN_BITS-1:5], ack_path, ack_tsn[4:0]};
    fixed_timeout_in <= cfg_fixed_timeout;
    quantile_in <= cfg_quantile;
    margin_in <= cfg_margin;
    timeout_default_in <= cfg_timeout_default;
    min_samples_in <= cfg_min_samples;
    hist_shift_in <= cfg_hist_shift;
    path_select_in <= cfg_path_select;
    bist_mode_in <= bist_mode;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_in_valid <= 1'b0;
      ack_in_valid <= 1'b0;
      expiry_credit_in <= 1'b0;
      hist_clear_in <= 1'b0;
      halve_tick_in <= 1'b0;
      bist_start_in <= 1'b0;
    end else begin
      send_in_valid <= send_valid;
      ack_in_valid <= ack_valid;
      expiry_credit_in <= expiry_credit;
      hist_clear_in <= hist_clear;
      halve_tick_in <= halve_tick;
      bist_start_in <= bist_start;
    end
  end

  // Input queues
  logic                       send_head_valid;
  logic [SEND_BITS-1:0]       send_head_data;
  logic                       send_pop;
  logic                       send_queue_empty;
  logic [KEY_BITS-1:0]        send_key;
  logic                       ack_head_valid;
  logic [ACK_BITS-1:0]        ack_head_data;
  logic                       ack_pop;
  logic                       ack_queue_empty;
  logic                       send_key_queued;

  rto_slice_inq #(
    .WIDTH   (SEND_BITS),
    .KEY_LSB (0),
    .KEY_BITS(KEY_BITS)
  ) u_send_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (send_in_valid),
    .in_data   (send_in_data),
    .head_valid(send_head_valid),
    .head_data (send_head_data),
    .pop       (send_pop),
    .credit    (send_credit),
    .empty     (send_queue_empty),
    .probe_key ('0),
    /* verilator lint_off PINCONNECTEMPTY */
    .probe_hit ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Records are packed with {path, TSN[4:0]} in their low ten bits, the key of the send check.
  rto_slice_inq #(
    .WIDTH   (ACK_BITS),
    .KEY_LSB (0),
    .KEY_BITS(KEY_BITS)
  ) u_ack_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (ack_in_valid),
    .in_data   (ack_in_data),
    .head_valid(ack_head_valid),
    .head_data (ack_head_data),
    .pop       (ack_pop),
    .credit    (ack_credit),
    .empty     (ack_queue_empty),
    .probe_key (send_key),
    .probe_hit (send_key_queued)
  );

  // Ring manager
  logic                         state_clear;
  logic [RING_BANKS-1:0]        scan_owned_bank;
  logic                         scan_read_enable;
  logic [6:0]                   scan_read_address;
  logic [LOCAL_PATH_BITS-1:0]   snapshot_path;
  logic [SLOTS-1:0]             snapshot_valid;
  logic [4:0]                   snapshot_head;
  logic                         snapshot_pending;
  logic [4:0]                   snapshot_pending_slot;
  logic                         scan_expire;
  logic                         scan_mark;
  logic [KEY_BITS-1:0]          scan_key;
  logic                         read_valid;
  logic [KEY_BITS-1:0]          read_key;
  logic                         compare_valid;
  logic [KEY_BITS-1:0]          compare_key;
  logic                         compare_clear;
  logic                         write_valid;
  logic [KEY_BITS-1:0]          write_key;
  logic [RING_BANKS-1:0]        ring_read_enable;
  logic [RING_BANKS-1:0][6:0]   ring_read_address;
  logic [RING_BANKS-1:0][63:0]  ring_read_data;
  logic [RING_BANKS-1:0]        ring_write_enable;
  logic [6:0]                   ring_write_address;
  logic [63:0]                  ring_write_data;
  logic [63:0]                  ring_write_mask;
  logic                         sample_valid;
  logic [LOCAL_PATH_BITS-1:0]   sample_path;
  logic [TIMEOUT_BITS-1:0]      sample_rtt;
  logic                         ring_busy;

  rto_ring u_ring (
    .clk                  (clk),
    .rst_n                (reset_n),
    .state_clear          (state_clear),
    .time_current         (time_current),
    .send_valid           (send_head_valid),
    .send_path            (send_head_data[5 +: LOCAL_PATH_BITS]),
    .send_tsn             ({send_head_data[KEY_BITS +: EPOCH_BITS], send_head_data[4:0]}),
    .send_resend          (send_head_data[KEY_BITS + EPOCH_BITS]),
    .send_stamp           (send_head_data[SEND_BITS-1 -: TIME_BITS]),
    .send_pop             (send_pop),
    .send_key             (send_key),
    .send_key_queued      (send_key_queued),
    .ack_valid            (ack_head_valid),
    .ack_path             (ack_head_data[5 +: LOCAL_PATH_BITS]),
    .ack_tsn              ({ack_head_data[KEY_BITS +: EPOCH_BITS], ack_head_data[4:0]}),
    .ack_stamp            (ack_head_data[ACK_BITS-1 -: TIME_BITS]),
    .ack_pop              (ack_pop),
    .scan_owned_bank      (scan_owned_bank),
    .scan_read_enable     (scan_read_enable),
    .scan_read_address    (scan_read_address),
    .snapshot_path        (snapshot_path),
    .snapshot_valid       (snapshot_valid),
    .snapshot_head        (snapshot_head),
    .snapshot_pending     (snapshot_pending),
    .snapshot_pending_slot(snapshot_pending_slot),
    .scan_expire          (scan_expire),
    .scan_mark            (scan_mark),
    .scan_key             (scan_key),
    .read_valid           (read_valid),
    .read_key             (read_key),
    .compare_valid        (compare_valid),
    .compare_key          (compare_key),
    .compare_clear        (compare_clear),
    .write_valid          (write_valid),
    .write_key            (write_key),
    .bank_read_enable     (ring_read_enable),
    .bank_read_address    (ring_read_address),
    .bank_read_data       (ring_read_data),
    .bank_write_enable    (ring_write_enable),
    .bank_write_address   (ring_write_address),
    .bank_write_data      (ring_write_data),
    .bank_write_mask      (ring_write_mask),
    .sample_valid         (sample_valid),
    .sample_path          (sample_path),
    .sample_rtt           (sample_rtt),
    .event_sent           (event_sent),
    .event_overrun        (event_overrun),
    .event_acked          (event_acked),
    .event_stale          (event_stale),
    .event_ack_latency    (event_ack_latency),
    .busy                 (ring_busy)
  );

  // Head scanner
  logic                         scan_enable;
  logic [LOCAL_PATH_BITS-1:0]   lookup_path;
  logic [TIMEOUT_BITS-1:0]      lookup_timeout;
  logic                         queue_room;
  logic [TSN_BITS-1:0]          scan_tsn;
  logic [TIME_BITS-1:0]         scan_age;
  logic                         scanner_busy;

  rto_head_scanner u_head_scanner (
    .clk                  (clk),
    .rst_n                (reset_n),
    .time_current         (time_current),
    .scan_enable          (scan_enable),
    .snapshot_path        (snapshot_path),
    .snapshot_valid       (snapshot_valid),
    .snapshot_head        (snapshot_head),
    .snapshot_pending     (snapshot_pending),
    .snapshot_pending_slot(snapshot_pending_slot),
    .read_valid           (read_valid),
    .read_key             (read_key),
    .compare_valid        (compare_valid),
    .compare_key          (compare_key),
    .compare_clear        (compare_clear),
    .write_valid          (write_valid),
    .write_key            (write_key),
    .owned_bank           (scan_owned_bank),
    .read_enable          (scan_read_enable),
    .read_address         (scan_read_address),
    .bank_read_data       (ring_read_data),
    .lookup_path          (lookup_path),
    .lookup_timeout       (lookup_timeout),
    .queue_room           (queue_room),
    .expire               (scan_expire),
    .mark                 (scan_mark),
    .decision_key         (scan_key),
    .decision_tsn         (scan_tsn),
    .decision_age         (scan_age),
    .busy                 (scanner_busy)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_expired <= 1'b0;
    end else begin
      event_expired <= scan_expire;
    end
  end

  // Expiry queue
  rto_slice_outq u_expiry_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .push         (scan_expire),
    .push_path    (scan_key[KEY_BITS-1:5]),
    .push_tsn     (scan_tsn),
    .push_age     (scan_age),
    .room         (queue_room),
    .expiry_valid (expiry_valid),
    .expiry_path  (expiry_path),
    .expiry_tsn   (expiry_tsn),
    .expiry_age   (expiry_age),
    .expiry_credit(expiry_credit_in)
  );

  // Histogram and quantile units
  logic                                 init_start;
  logic                                 init_busy;
  logic                                 walk_busy;
  logic                                 walk_request;
  logic [LOCAL_PATH_BITS-1:0]           walk_path;
  logic [2:0]                           walk_word;
  logic                                 walk_accept;
  logic                                 walk_hold;
  logic                                 walk_data_valid;
  logic [63:0]                          walk_data;
  logic                                 quantile_init;
  logic [HIST_BANKS-1:0]                hist_read_enable;
  logic [HIST_BANKS-1:0][5:0]           hist_read_address;
  logic [HIST_BANKS-1:0][63:0]          hist_read_data;
  logic [HIST_BANKS-1:0]                hist_write_enable;
  logic [HIST_BANKS-1:0][5:0]           hist_write_address;
  logic [HIST_BANKS-1:0][63:0]          hist_write_data;
  logic [HIST_BANKS-1:0][63:0]          hist_write_mask;

  rto_histogram u_histogram (
    .clk               (clk),
    .rst_n             (reset_n),
    .sample_valid      (sample_valid),
    .sample_path       (sample_path),
    .sample_rtt        (sample_rtt),
    .cfg_hist_shift    (hist_shift_in),
    .hist_clear        (hist_clear_in),
    .init_start        (init_start),
    .init_busy         (init_busy),
    .halve_tick        (halve_tick_in),
    .walk_busy         (walk_busy),
    .walk_request      (walk_request),
    .walk_path         (walk_path),
    .walk_word         (walk_word),
    .walk_accept       (walk_accept),
    .walk_hold         (walk_hold),
    .walk_data_valid   (walk_data_valid),
    .walk_data         (walk_data),
    .quantile_init     (quantile_init),
    .bank_read_enable  (hist_read_enable),
    .bank_read_address (hist_read_address),
    .bank_read_data    (hist_read_data),
    .bank_write_enable (hist_write_enable),
    .bank_write_address(hist_write_address),
    .bank_write_data   (hist_write_data),
    .bank_write_mask   (hist_write_mask)
  );

  rto_quantile u_quantile (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .cfg_fixed_timeout  (fixed_timeout_in),
    .cfg_quantile       (quantile_in),
    .cfg_margin         (margin_in),
    .cfg_timeout_default(timeout_default_in),
    .cfg_min_samples    (min_samples_in),
    .cfg_hist_shift     (hist_shift_in),
    .init               (quantile_init),
    .walk_busy          (walk_busy),
    .walk_request       (walk_request),
    .walk_path          (walk_path),
    .walk_word          (walk_word),
    .walk_accept        (walk_accept),
    .walk_hold          (walk_hold),
    .walk_data_valid    (walk_data_valid),
    .walk_data          (walk_data),
    .lookup_path        (lookup_path),
    .lookup_timeout     (lookup_timeout),
    .cfg_path_select    (path_select_in),
    .path_timeout       (path_timeout),
    .path_learned       (path_learned)
  );

  // Memory test
  logic                          test_active;
  logic                          test_read_enable;
  logic [6:0]                    test_read_address;
  logic                          test_write_enable;
  logic [6:0]                    test_write_address;
  logic [63:0]                   test_write_data;
  logic [63:0]                   test_write_mask;
  logic                          test_compare;
  logic [63:0]                   test_expected;
  logic                          test_clear;
  logic                          sequencer_busy;
  logic                          sequencer_done;
  logic [MACROS_PER_SLICE-1:0]   macro_fail;

  rto_mbist_seq u_mbist_seq (
    .clk               (clk),
    .rst_n             (reset_n),
    .start             (bist_start_in),
    .busy              (sequencer_busy),
    .done              (sequencer_done),
    .test_active       (test_active),
    .test_read_enable  (test_read_enable),
    .test_read_address (test_read_address),
    .test_write_enable (test_write_enable),
    .test_write_address(test_write_address),
    .test_write_data   (test_write_data),
    .test_write_mask   (test_write_mask),
    .test_compare      (test_compare),
    .test_expected     (test_expected),
    .test_clear        (test_clear)
  );

  // Ring banks
  for (genvar b = 0; b < RING_BANKS; b++) begin : g_ring_bank
    rto_sram_collar #(
      .ADDRESS_BITS(7)
    ) u_collar (
      .clk               (clk),
      .rst_n             (reset_n),
      .read_enable       (ring_read_enable[b]),
      .read_address      (ring_read_address[b]),
      .read_data         (ring_read_data[b]),
      .write_enable      (ring_write_enable[b]),
      .write_address     (ring_write_address),
      .write_data        (ring_write_data),
      .write_mask        (ring_write_mask),
      .test_active       (test_active),
      .test_read_enable  (test_read_enable),
      .test_read_address (test_read_address),
      .test_write_enable (test_write_enable),
      .test_write_address(test_write_address),
      .test_write_data   (test_write_data),
      .test_write_mask   (test_write_mask),
      .test_compare      (test_compare),
      .test_expected     (test_expected),
      .test_clear        (test_clear),
      .fail              (macro_fail[b])
    );
  end

  // Histogram banks
  for (genvar b = 0; b < HIST_BANKS; b++) begin : g_hist_bank
    rto_sram_collar #(
      .ADDRESS_BITS(6)
    ) u_collar (
      .clk               (clk),
      .rst_n             (reset_n),
      .read_enable       (hist_read_enable[b]),
      .read_address      (hist_read_address[b]),
      .read_data         (hist_read_data[b]),
      .write_enable      (hist_write_enable[b]),
      .write_address     (hist_write_address[b]),
      .write_data        (hist_write_data[b]),
      .write_mask        (hist_write_mask[b]),
      .test_active       (test_active),
      .test_read_enable  (test_read_enable),
      .test_read_address (test_read_address),
      .test_write_enable (test_write_enable),
      .test_write_address(test_write_address),
      .test_write_data   (test_write_data),
      .test_write_mask   (test_write_mask),
      .test_compare      (test_compare),
      .test_expected     (test_expected),
      .test_clear        (test_clear),
      .fail              (macro_fail[RING_BANKS + b])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= sequencer_done;
      bist_fail <= macro_fail;
    end
  end

  // Initialization and mode
  // The clear waits until the slice is drained, since BIST mode may end before the records held at its start
  // have been applied, and until the sequencer has handed the macros back, since a run that has started always
  // finishes and the collars would drop the histogram's zero writes meanwhile. Scanning runs only in READY.
  typedef enum logic [1:0] {
    CLEAR,
    INIT,
    READY,
    TEST
  } mode_t;

  mode_t mode;
  logic  drained;

  assign drained = send_queue_empty && ack_queue_empty && !ring_busy && !scanner_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= CLEAR;
      state_clear <= 1'b0;
      init_start <= 1'b0;
      slice_ready <= 1'b0;
      slice_drained <= 1'b0;
    end else begin
      state_clear <= 1'b0;
      init_start <= 1'b0;
      slice_ready <= 1'b0;
      slice_drained <= drained;
      unique case (mode)
        CLEAR: begin
          if (drained && !sequencer_busy) begin
            mode <= INIT;
            state_clear <= 1'b1;
            init_start <= 1'b1;
          end
        end

        // The histogram raises init_busy in the cycle after init_start.
        INIT: begin
          if (!init_start && !init_busy) begin
            mode <= bist_mode_in ? TEST : READY;
            slice_ready <= !bist_mode_in;
          end
        end

        READY: begin
          if (bist_mode_in) begin
            mode <= TEST;
          end else begin
            slice_ready <= 1'b1;
          end
        end

        TEST: begin
          if (!bist_mode_in) begin
            mode <= CLEAR;
          end
        end

        default: begin
          mode <= CLEAR;
        end
      endcase
    end
  end

  assign scan_enable = mode == READY;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

endmodule
