// Register block with the APB slave on pclk and the register file on clk
module rto_regs
  import rto_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         test_enable,

  // APB
  input  logic                         apb_sel,
  input  logic                         apb_write,
  input  logic [11:0]                  apb_addr,
  input  logic [31:0]                  apb_wdata,
  output logic [31:0]                  apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,

  // Configuration to the slices
  output logic                         cfg_fixed_timeout,
  output logic [9:0]                   cfg_quantile,
  output logic [7:0]                   cfg_margin,
  output logic [TIMEOUT_BITS-1:0]      cfg_timeout_default,
  output logic [15:0]                  cfg_min_samples,
  output logic [3:0]                   cfg_hist_shift,
  output logic [7:0]                   cfg_path_select,
  output logic                         hist_clear,
  output logic                         halve_tick,

  // Status
  input  logic                         ports_open,
  input  logic                         bist_mode,
  input  logic                         init_busy,

  // Slice events and path timeouts
  input  logic [SLICES-1:0]            event_sent,
  input  logic [SLICES-1:0]            event_overrun,
  input  logic [SLICES-1:0]            event_acked,
  input  logic [SLICES-1:0]            event_stale,
  input  logic [SLICES-1:0]            event_expired,
  input  logic [7:0]                   event_ack_latency [SLICES],
  input  logic                         event_bad_send,
  input  logic                         event_bad_ack,
  input  logic [TIMEOUT_BITS-1:0]      path_timeout [SLICES],
  input  logic [SLICES-1:0]            path_learned,

  // Memory test
  output logic                         bist_start,
  input  logic                         bist_done,
  input  logic                         bist_pass,
  input  logic                         bist_busy,
  input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail
);

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  rto_apb_slave u_apb_slave (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  rto_reg_file u_reg_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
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
    .bist_mode          (bist_mode),
    .init_busy          (init_busy),
    .event_sent         (event_sent),
    .event_overrun      (event_overrun),
    .event_acked        (event_acked),
    .event_stale        (event_stale),
    .event_expired      (event_expired),
    .event_ack_latency  (event_ack_latency),
    .event_bad_send     (event_bad_send),
    .event_bad_ack      (event_bad_ack),
    .path_timeout       (path_timeout),
    .path_learned       (path_learned),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_busy          (bist_busy),
    .bist_fail          (bist_fail)
  );

endmodule
