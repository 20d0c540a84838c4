// Imperatriz-RTO top: eight slices between the west distributor, the east merge and the south register block.
// Every signal that travels the spine or crosses to a slice leaves from a flop here, and every slice
// output that we use lands in a flop before any logic. The slices take a registered copy of the core
// reset and of the synchronized bist_mode. The record ports stay closed until every slice is ready.
module rto_engine
  import rto_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Records
  input  logic                   send_valid,
  output logic                   send_ready,
  input  logic [RECORD_BITS-1:0] send_data,
  input  logic                   ack_valid,
  output logic                   ack_ready,
  input  logic [RECORD_BITS-1:0] ack_data,
  output logic                   rtx_valid,
  input  logic                   rtx_ready,
  output logic [RECORD_BITS-1:0] rtx_data,

  // APB
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_pass
);

  localparam int FAIL_BITS = SLICES * MACROS_PER_SLICE;
  localparam int BOTTOM_CHAINS = (SLICES / 2) * SCAN_SEGMENTS;

  // Resets
  // The ready gates take the synchronizer's last flop with no bypass after it, because the output
  // budget leaves room for a single gate. The logic takes the reset one flop later, so the ports close
  // before the logic enters reset and open only after it has left, and test_mode bypasses that flop.
  logic port_rst_n;
  logic core_reset_flop_n;
  logic core_rst_n;
  logic apb_rst_n;

  rto_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (1'b0),
    .reset_out_n(port_rst_n)
  );

  always_ff @(posedge clk) begin
    core_reset_flop_n <= port_rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_flop_n;

  rto_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_in_n (presetn),
    .test_mode  (test_mode),
    .reset_out_n(apb_rst_n)
  );

  // Memory test inputs
  logic bist_mode_sync;
  logic bist_start_sync;

  rto_sync #(
    .WIDTH(2)
  ) u_bist_sync (
    .clk     (clk),
    .async_in({bist_start, bist_mode}),
    .sync_out({bist_start_sync, bist_mode_sync})
  );

  // Slice ports
  logic [SCAN_SEGMENTS-1:0]   slice_scan_in [SLICES];
  logic [SCAN_SEGMENTS-1:0]   slice_scan_out [SLICES];
  logic [SLICES-1:0]          slice_send_valid;
  logic [LOCAL_PATH_BITS-1:0] slice_send_path;
  logic [TSN_BITS-1:0]        slice_send_tsn;
  logic                       slice_send_resend;
  logic [TIME_BITS-1:0]       slice_send_stamp;
  logic [SLICES-1:0]          slice_send_credit;
  logic [SLICES-1:0]          slice_ack_valid;
  logic [LOCAL_PATH_BITS-1:0] slice_ack_path;
  logic [TSN_BITS-1:0]        slice_ack_tsn;
  logic [TIME_BITS-1:0]       slice_ack_stamp;
  logic [SLICES-1:0]          slice_ack_credit;
  logic [SLICES-1:0]          slice_expiry_valid;
  logic [LOCAL_PATH_BITS-1:0] slice_expiry_path [SLICES];
  logic [TSN_BITS-1:0]        slice_expiry_tsn [SLICES];
  logic [TIME_BITS-1:0]       slice_expiry_age [SLICES];
  logic [SLICES-1:0]          slice_expiry_credit;
  logic [TIMEOUT_BITS-1:0]    slice_path_timeout [SLICES];
  logic [SLICES-1:0]          slice_path_learned;
  logic [SLICES-1:0]          slice_event_sent;
  logic [SLICES-1:0]          slice_event_overrun;
  logic [SLICES-1:0]          slice_event_acked;
  logic [SLICES-1:0]          slice_event_stale;
  logic [SLICES-1:0]          slice_event_expired;
  logic [7:0]                 slice_event_ack_latency [SLICES];
  logic [SLICES-1:0]          slice_ready;
  logic [SLICES-1:0]          slice_drained;
  logic [SLICES-1:0]          slice_bist_done;
  logic [MACROS_PER_SLICE-1:0] slice_bist_fail [SLICES];

  // Configuration
  logic                       cfg_fixed_timeout;
  logic [9:0]                 cfg_quantile;
  logic [7:0]                 cfg_margin;
  logic [TIMEOUT_BITS-1:0]    cfg_timeout_default;
  logic [15:0]                cfg_min_samples;
  logic [3:0]                 cfg_hist_shift;
  logic [7:0]                 cfg_path_select;
  logic                       hist_clear;
  logic                       halve_tick;

  // Registered controls to the slices
  logic slice_rst_n;
  logic slice_bist_mode;
  logic slice_bist_start;
  logic mbist_slice_start;

  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_bist_mode <= 1'b0;
      slice_bist_start <= 1'b0;
    end else begin
      slice_bist_mode <= bist_mode_sync;
      slice_bist_start <= mbist_slice_start;
    end
  end

  // Slice status, registered after the spine hop
  logic [SLICES-1:0] slice_ready_landed;
  logic [SLICES-1:0] slice_drained_landed;
  logic [SLICES-1:0] slice_bist_done_landed;
  logic [FAIL_BITS-1:0] slice_bist_fail_landed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_ready_landed <= '0;
      slice_drained_landed <= '0;
      slice_bist_done_landed <= '0;
      slice_bist_fail_landed <= '0;
    end else begin
      slice_ready_landed <= slice_ready;
      slice_drained_landed <= slice_drained;
      slice_bist_done_landed <= slice_bist_done;
      for (int i = 0; i < SLICES; i++) begin
        slice_bist_fail_landed[i*MACROS_PER_SLICE +: MACROS_PER_SLICE] <= slice_bist_fail[i];
      end
    end
  end

  // Port state
  logic ports_open;
  logic init_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ports_open <= 1'b0;
      init_busy <= 1'b1;
    end else begin
      ports_open <= (&slice_ready_landed) & !bist_mode_sync;
      init_busy <= !slice_bist_mode & !(&slice_ready_landed);
    end
  end

  // Time base
  logic [TIME_BITS-1:0] time_now;
  logic [TIME_BITS-1:0] time_ahead;

  rto_time_base u_time_base (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .time_now  (time_now),
    .time_ahead(time_ahead)
  );

  // Distributor
  logic [SLICES-1:0] slice_idle;
  logic              event_bad_send;
  logic              event_bad_ack;

  rto_distributor u_distributor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .ports_open       (ports_open),
    .time_now         (time_now),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_data        (send_data),
    .ack_valid        (ack_valid),
    .ack_ready        (ack_ready),
    .ack_data         (ack_data),
    .slice_send_valid (slice_send_valid),
    .slice_send_path  (slice_send_path),
    .slice_send_tsn   (slice_send_tsn),
    .slice_send_resend(slice_send_resend),
    .slice_send_stamp (slice_send_stamp),
    .slice_send_credit(slice_send_credit),
    .slice_ack_valid  (slice_ack_valid),
    .slice_ack_path   (slice_ack_path),
    .slice_ack_tsn    (slice_ack_tsn),
    .slice_ack_stamp  (slice_ack_stamp),
    .slice_ack_credit (slice_ack_credit),
    .slice_idle       (slice_idle),
    .event_bad_send   (event_bad_send),
    .event_bad_ack    (event_bad_ack)
  );

  // Merge
  rto_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .expiry_valid (slice_expiry_valid),
    .expiry_path  (slice_expiry_path),
    .expiry_tsn   (slice_expiry_tsn),
    .expiry_age   (slice_expiry_age),
    .expiry_credit(slice_expiry_credit),
    .rtx_valid    (rtx_valid),
    .rtx_ready    (rtx_ready),
    .rtx_data     (rtx_data)
  );

  // Registers
  logic                 register_bist_start;
  logic                 bist_busy;
  logic [FAIL_BITS-1:0] bist_fail_flags;

  rto_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .test_enable        (scan_en),
    .apb_sel            (apb_sel),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .cfg_path_select    (cfg_path_select),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .ports_open         (ports_open),
    .bist_mode          (bist_mode_sync),
    .init_busy          (init_busy),
    .event_sent         (slice_event_sent),
    .event_overrun      (slice_event_overrun),
    .event_acked        (slice_event_acked),
    .event_stale        (slice_event_stale),
    .event_expired      (slice_event_expired),
    .event_ack_latency  (slice_event_ack_latency),
    .event_bad_send     (event_bad_send),
    .event_bad_ack      (event_bad_ack),
    .path_timeout       (slice_path_timeout),
    .path_learned       (slice_path_learned),
    .bist_start         (register_bist_start),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_busy          (bist_busy),
    .bist_fail          (bist_fail_flags)
  );

  // Memory test controller
  // A slice counts as drained for BIST only when the distributor also holds nothing for it and
  // every credit is home, since a record on its way would otherwise reach a slice under test.
  logic [SLICES-1:0] drained_for_bist;

  assign drained_for_bist = slice_drained_landed & slice_idle;

  rto_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode_sync),
    .start_port      (bist_start_sync),
    .start_register  (register_bist_start),
    .slice_drained   (drained_for_bist),
    .slice_bist_done (slice_bist_done_landed),
    .slice_bist_fail (slice_bist_fail_landed),
    .slice_bist_start(mbist_slice_start),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .busy            (bist_busy),
    .fail_flags      (bist_fail_flags)
  );

  // Scan chains
  // Chain k below BOTTOM_CHAINS runs through a bottom-row slice and then the top-row slice facing it.
  // The top's own chains are stitched after placement, so their outputs are low here.
  logic [SCAN_CHAINS-BOTTOM_CHAINS-1:0] unused_scan_in;
  logic                                 unused_apb_enable;
  logic [2:0]                           unused_path_select;

  for (genvar column = 0; column < SLICES / 2; column++) begin : g_scan
    assign slice_scan_in[column] = scan_in[column*SCAN_SEGMENTS +: SCAN_SEGMENTS];
    assign slice_scan_in[column + SLICES / 2] = slice_scan_out[column];
    assign scan_out[column*SCAN_SEGMENTS +: SCAN_SEGMENTS] = slice_scan_out[column + SLICES / 2];
  end

  assign scan_out[SCAN_CHAINS-1:BOTTOM_CHAINS] = '0;
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:BOTTOM_CHAINS];

  // PENABLE carries nothing that we need, because apb_ready comes from a flop a cycle after PSEL
  assign unused_apb_enable = apb_enable;

  // The slice index of PATH_SELECT is used inside the register block
  assign unused_path_select = cfg_path_select[2:0];

  // Slices

  rto_slice u_slice_0 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[0]),
    .scan_out           (slice_scan_out[0]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[0]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[0]),
    .ack_valid          (slice_ack_valid[0]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[0]),
    .expiry_valid       (slice_expiry_valid[0]),
    .expiry_path        (slice_expiry_path[0]),
    .expiry_tsn         (slice_expiry_tsn[0]),
    .expiry_age         (slice_expiry_age[0]),
    .expiry_credit      (slice_expiry_credit[0]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[0]),
    .path_learned       (slice_path_learned[0]),
    .event_sent         (slice_event_sent[0]),
    .event_overrun      (slice_event_overrun[0]),
    .event_acked        (slice_event_acked[0]),
    .event_stale        (slice_event_stale[0]),
    .event_expired      (slice_event_expired[0]),
    .event_ack_latency  (slice_event_ack_latency[0]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[0]),
    .slice_drained      (slice_drained[0]),
    .bist_done          (slice_bist_done[0]),
    .bist_fail          (slice_bist_fail[0])
  );

  rto_slice u_slice_1 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[1]),
    .scan_out           (slice_scan_out[1]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[1]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[1]),
    .ack_valid          (slice_ack_valid[1]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[1]),
    .expiry_valid       (slice_expiry_valid[1]),
    .expiry_path        (slice_expiry_path[1]),
    .expiry_tsn         (slice_expiry_tsn[1]),
    .expiry_age         (slice_expiry_age[1]),
    .expiry_credit      (slice_expiry_credit[1]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[1]),
    .path_learned       (slice_path_learned[1]),
    .event_sent         (slice_event_sent[1]),
    .event_overrun      (slice_event_overrun[1]),
    .event_acked        (slice_event_acked[1]),
    .event_stale        (slice_event_stale[1]),
    .event_expired      (slice_event_expired[1]),
    .event_ack_latency  (slice_event_ack_latency[1]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[1]),
    .slice_drained      (slice_drained[1]),
    .bist_done          (slice_bist_done[1]),
    .bist_fail          (slice_bist_fail[1])
  );

  rto_slice u_slice_2 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[2]),
    .scan_out           (slice_scan_out[2]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[2]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[2]),
    .ack_valid          (slice_ack_valid[2]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[2]),
    .expiry_valid       (slice_expiry_valid[2]),
    .expiry_path        (slice_expiry_path[2]),
    .expiry_tsn         (slice_expiry_tsn[2]),
    .expiry_age         (slice_expiry_age[2]),
    .expiry_credit      (slice_expiry_credit[2]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[2]),
    .path_learned       (slice_path_learned[2]),
    .event_sent         (slice_event_sent[2]),
    .event_overrun      (slice_event_overrun[2]),
    .event_acked        (slice_event_acked[2]),
    .event_stale        (slice_event_stale[2]),
    .event_expired      (slice_event_expired[2]),
    .event_ack_latency  (slice_event_ack_latency[2]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[2]),
    .slice_drained      (slice_drained[2]),
    .bist_done          (slice_bist_done[2]),
    .bist_fail          (slice_bist_fail[2])
  );

  rto_slice u_slice_3 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[3]),
    .scan_out           (slice_scan_out[3]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[3]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[3]),
    .ack_valid          (slice_ack_valid[3]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[3]),
    .expiry_valid       (slice_expiry_valid[3]),
    .expiry_path        (slice_expiry_path[3]),
    .expiry_tsn         (slice_expiry_tsn[3]),
    .expiry_age         (slice_expiry_age[3]),
    .expiry_credit      (slice_expiry_credit[3]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[3]),
    .path_learned       (slice_path_learned[3]),
    .event_sent         (slice_event_sent[3]),
    .event_overrun      (slice_event_overrun[3]),
    .event_acked        (slice_event_acked[3]),
    .event_stale        (slice_event_stale[3]),
    .event_expired      (slice_event_expired[3]),
    .event_ack_latency  (slice_event_ack_latency[3]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[3]),
    .slice_drained      (slice_drained[3]),
    .bist_done          (slice_bist_done[3]),
    .bist_fail          (slice_bist_fail[3])
  );

  rto_slice u_slice_4 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[4]),
    .scan_out           (slice_scan_out[4]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[4]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[4]),
    .ack_valid          (slice_ack_valid[4]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[4]),
    .expiry_valid       (slice_expiry_valid[4]),
    .expiry_path        (slice_expiry_path[4]),
    .expiry_tsn         (slice_expiry_tsn[4]),
    .expiry_age         (slice_expiry_age[4]),
    .expiry_credit      (slice_expiry_credit[4]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[4]),
    .path_learned       (slice_path_learned[4]),
    .event_sent         (slice_event_sent[4]),
    .event_overrun      (slice_event_overrun[4]),
    .event_acked        (slice_event_acked[4]),
    .event_stale        (slice_event_stale[4]),
    .event_expired      (slice_event_expired[4]),
    .event_ack_latency  (slice_event_ack_latency[4]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[4]),
    .slice_drained      (slice_drained[4]),
    .bist_done          (slice_bist_done[4]),
    .bist_fail          (slice_bist_fail[4])
  );

  rto_slice u_slice_5 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[5]),
    .scan_out           (slice_scan_out[5]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[5]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[5]),
    .ack_valid          (slice_ack_valid[5]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[5]),
    .expiry_valid       (slice_expiry_valid[5]),
    .expiry_path        (slice_expiry_path[5]),
    .expiry_tsn         (slice_expiry_tsn[5]),
    .expiry_age         (slice_expiry_age[5]),
    .expiry_credit      (slice_expiry_credit[5]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[5]),
    .path_learned       (slice_path_learned[5]),
    .event_sent         (slice_event_sent[5]),
    .event_overrun      (slice_event_overrun[5]),
    .event_acked        (slice_event_acked[5]),
    .event_stale        (slice_event_stale[5]),
    .event_expired      (slice_event_expired[5]),
    .event_ack_latency  (slice_event_ack_latency[5]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[5]),
    .slice_drained      (slice_drained[5]),
    .bist_done          (slice_bist_done[5]),
    .bist_fail          (slice_bist_fail[5])
  );

  rto_slice u_slice_6 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[6]),
    .scan_out           (slice_scan_out[6]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[6]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[6]),
    .ack_valid          (slice_ack_valid[6]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[6]),
    .expiry_valid       (slice_expiry_valid[6]),
    .expiry_path        (slice_expiry_path[6]),
    .expiry_tsn         (slice_expiry_tsn[6]),
    .expiry_age         (slice_expiry_age[6]),
    .expiry_credit      (slice_expiry_credit[6]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[6]),
    .path_learned       (slice_path_learned[6]),
    .event_sent         (slice_event_sent[6]),
    .event_overrun      (slice_event_overrun[6]),
    .event_acked        (slice_event_acked[6]),
    .event_stale        (slice_event_stale[6]),
    .event_expired      (slice_event_expired[6]),
    .event_ack_latency  (slice_event_ack_latency[6]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[6]),
    .slice_drained      (slice_drained[6]),
    .bist_done          (slice_bist_done[6]),
    .bist_fail          (slice_bist_fail[6])
  );

  rto_slice u_slice_7 (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (slice_scan_in[7]),
    .scan_out           (slice_scan_out[7]),
    .time_now           (time_ahead),
    .send_valid         (slice_send_valid[7]),
    .send_path          (slice_send_path),
    .send_tsn           (slice_send_tsn),
    .send_resend        (slice_send_resend),
    .send_stamp         (slice_send_stamp),
    .send_credit        (slice_send_credit[7]),
    .ack_valid          (slice_ack_valid[7]),
    .ack_path           (slice_ack_path),
    .ack_tsn            (slice_ack_tsn),
    .ack_stamp          (slice_ack_stamp),
    .ack_credit         (slice_ack_credit[7]),
    .expiry_valid       (slice_expiry_valid[7]),
    .expiry_path        (slice_expiry_path[7]),
    .expiry_tsn         (slice_expiry_tsn[7]),
    .expiry_age         (slice_expiry_age[7]),
    .expiry_credit      (slice_expiry_credit[7]),
    .cfg_fixed_timeout  (cfg_fixed_timeout),
    .cfg_quantile       (cfg_quantile),
    .cfg_margin         (cfg_margin),
    .cfg_timeout_default(cfg_timeout_default),
    .cfg_min_samples    (cfg_min_samples),
    .cfg_hist_shift     (cfg_hist_shift),
    .hist_clear         (hist_clear),
    .halve_tick         (halve_tick),
    .cfg_path_select    (cfg_path_select[7:3]),
    .path_timeout       (slice_path_timeout[7]),
    .path_learned       (slice_path_learned[7]),
    .event_sent         (slice_event_sent[7]),
    .event_overrun      (slice_event_overrun[7]),
    .event_acked        (slice_event_acked[7]),
    .event_stale        (slice_event_stale[7]),
    .event_expired      (slice_event_expired[7]),
    .event_ack_latency  (slice_event_ack_latency[7]),
    .bist_mode          (slice_bist_mode),
    .bist_start         (slice_bist_start),
    .slice_ready        (slice_ready[7]),
    .slice_drained      (slice_drained[7]),
    .bist_done          (slice_bist_done[7]),
    .bist_fail          (slice_bist_fail[7])
  );

endmodule
