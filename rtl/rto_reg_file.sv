// Register file and event counters in the core clock domain.
// An APB access arrives as a four-phase request from the pclk side, with its address and data held
// there for as long as the request is high. We carry it out in the cycle in which the synchronized
// request is first seen, load the held response and raise the acknowledge, which falls again after the
// request does. While the core is in reset every request is answered with an error and no effect.
module rto_reg_file
  import rto_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Crossing from the pclk side
  input  logic                         request,
  input  logic [11:0]                  request_address,
  input  logic                         request_write,
  input  logic [31:0]                  request_wdata,
  output logic                         acknowledge,
  output logic [31:0]                  response_rdata,
  output logic                         response_error,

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

  // Slice events and path timeouts, straight from the slices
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

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int EVENT_BITS = $clog2(SLICES + 1);

  // Register offsets
  localparam logic [11:0] ADDRESS_CTRL            = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h008;
  localparam logic [11:0] ADDRESS_QUANTILE        = 12'h010;
  localparam logic [11:0] ADDRESS_MARGIN          = 12'h014;
  localparam logic [11:0] ADDRESS_TIMEOUT_DEFAULT = 12'h018;
  localparam logic [11:0] ADDRESS_MIN_SAMPLES     = 12'h01C;
  localparam logic [11:0] ADDRESS_HIST_SHIFT      = 12'h020;
  localparam logic [11:0] ADDRESS_HALVE_PERIOD    = 12'h024;
  localparam logic [11:0] ADDRESS_SENT            = 12'h030;
  localparam logic [11:0] ADDRESS_ACKED           = 12'h034;
  localparam logic [11:0] ADDRESS_STALE_ACK       = 12'h038;
  localparam logic [11:0] ADDRESS_OVERRUN         = 12'h03C;
  localparam logic [11:0] ADDRESS_BAD_PATH        = 12'h040;
  localparam logic [11:0] ADDRESS_EXPIRED         = 12'h044;
  localparam logic [11:0] ADDRESS_ACK_LATENCY_MAX = 12'h048;
  localparam logic [11:0] ADDRESS_PATH_SELECT     = 12'h050;
  localparam logic [11:0] ADDRESS_PATH_TIMEOUT    = 12'h054;
  localparam logic [11:0] ADDRESS_BIST_CTRL       = 12'h060;
  localparam logic [11:0] ADDRESS_BIST_STATUS     = 12'h064;
  localparam logic [11:0] ADDRESS_BIST_FAIL_LO    = 12'h068;
  localparam logic [11:0] ADDRESS_BIST_FAIL_HI    = 12'h06C;

  // Request detection
  // The synchronizer has no reset, so the acknowledge can follow the request through a core reset
  // and the pclk side always sees a complete handshake.
  logic request_sync;
  logic access;

  rto_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign access = request_sync & !acknowledge;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  // Address decode
  logic [31:0] read_value;
  logic        mapped;
  logic        write_access;
  logic        bist_refused;

  assign write_access = access & request_write & rst_n;
  assign bist_refused = request_write & (request_address == ADDRESS_BIST_CTRL) & request_wdata[0] & !bist_mode;

  // Configuration registers, clock gated since they load only on a write
  logic config_clk;
  logic write_ctrl;
  logic write_hist_shift;
  logic write_halve_period;
  logic [31:0] halve_period;

  rto_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (write_access | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (config_clk)
  );

  assign write_ctrl = write_access & (request_address == ADDRESS_CTRL);
  assign write_hist_shift = write_access & (request_address == ADDRESS_HIST_SHIFT);
  assign write_halve_period = write_access & (request_address == ADDRESS_HALVE_PERIOD);

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_fixed_timeout <= 1'b0;
      cfg_quantile <= 10'd1014;
      cfg_margin <= 8'd24;
      cfg_timeout_default <= TIMEOUT_BITS'(65536);
      cfg_min_samples <= 16'd32;
      cfg_hist_shift <= 4'd8;
      halve_period <= 32'd1048576;
      cfg_path_select <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_fixed_timeout <= request_wdata[0];
      end
      if (write_access && request_address == ADDRESS_QUANTILE) begin
        cfg_quantile <= request_wdata[9:0];
      end
      if (write_access && request_address == ADDRESS_MARGIN) begin
        cfg_margin <= request_wdata[7:0];
      end
      if (write_access && request_address == ADDRESS_TIMEOUT_DEFAULT) begin
        cfg_timeout_default <= request_wdata[TIMEOUT_BITS-1:0];
      end
      if (write_access && request_address == ADDRESS_MIN_SAMPLES) begin
        cfg_min_samples <= request_wdata[15:0];
      end
      if (write_hist_shift) begin
        cfg_hist_shift <= request_wdata[3:0];
      end
      if (write_halve_period) begin
        halve_period <= request_wdata;
      end
      if (write_access && request_address == ADDRESS_PATH_SELECT) begin
        cfg_path_select <= request_wdata[7:0];
      end
    end
  end

  // Pulses from writes
  logic counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      hist_clear <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      counter_clear <= write_ctrl & request_wdata[1];
      hist_clear <= write_hist_shift;
      bist_start <= write_access & !bist_refused & (request_address == ADDRESS_BIST_CTRL) & request_wdata[0];
    end
  end

  // Halving period
  logic [31:0] halve_count;

  always_ff @(posedge clk) begin
    if (!rst_n || write_halve_period) begin
      halve_count <= 32'd1;
      halve_tick <= 1'b0;
    end else if (halve_period != '0 && halve_count >= halve_period) begin
      halve_count <= 32'd1;
      halve_tick <= 1'b1;
    end else begin
      halve_count <= halve_count + 1'b1;
      halve_tick <= 1'b0;
    end
  end

  // Slice events, registered after the spine hop
  logic [SLICES-1:0] sent_landed;
  logic [SLICES-1:0] overrun_landed;
  logic [SLICES-1:0] acked_landed;
  logic [SLICES-1:0] stale_landed;
  logic [SLICES-1:0] expired_landed;
  logic [7:0]        latency_landed [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_landed <= '0;
      overrun_landed <= '0;
      acked_landed <= '0;
      stale_landed <= '0;
      expired_landed <= '0;
    end else begin
      sent_landed <= event_sent;
      overrun_landed <= event_overrun;
      acked_landed <= event_acked;
      stale_landed <= event_stale;
      expired_landed <= event_expired;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      if (!rst_n || !event_acked[i]) begin
        latency_landed[i] <= '0;
      end else begin
        latency_landed[i] <= event_ack_latency[i];
      end
    end
  end

  // Event counts per cycle
  function automatic logic [EVENT_BITS-1:0] count_ones(input logic [SLICES-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < SLICES; i++) begin
      count_ones = count_ones + EVENT_BITS'(bits[i]);
    end
  endfunction

  logic [EVENT_BITS-1:0] sent_step;
  logic [EVENT_BITS-1:0] overrun_step;
  logic [EVENT_BITS-1:0] acked_step;
  logic [EVENT_BITS-1:0] stale_step;
  logic [EVENT_BITS-1:0] expired_step;
  logic [1:0]            bad_path_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_step <= '0;
      overrun_step <= '0;
      acked_step <= '0;
      stale_step <= '0;
      expired_step <= '0;
      bad_path_step <= '0;
    end else begin
      sent_step <= count_ones(sent_landed);
      overrun_step <= count_ones(overrun_landed);
      acked_step <= count_ones(acked_landed);
      stale_step <= count_ones(stale_landed);
      expired_step <= count_ones(expired_landed);
      bad_path_step <= 2'(event_bad_send) + 2'(event_bad_ack);
    end
  end

  // Counters
  logic [31:0] sent_count;
  logic [31:0] overrun_count;
  logic [31:0] acked_count;
  logic [31:0] stale_count;
  logic [31:0] expired_count;
  logic [31:0] bad_path_count;

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      sent_count <= '0;
      overrun_count <= '0;
      acked_count <= '0;
      stale_count <= '0;
      expired_count <= '0;
      bad_path_count <= '0;
    end else begin
      sent_count <= sent_count + 32'(sent_step);
      overrun_count <= overrun_count + 32'(overrun_step);
      acked_count <= acked_count + 32'(acked_step);
      stale_count <= stale_count + 32'(stale_step);
      expired_count <= expired_count + 32'(expired_step);
      bad_path_count <= bad_path_count + 32'(bad_path_step);
    end
  end

  // Longest ACK clear, as a two-stage maximum tree
  localparam int PAIRS = SLICES / 2;

  logic [7:0] latency_pair [PAIRS];
  logic [7:0] latency_top;
  logic [7:0] latency_maximum;

  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    larger = first > second ? first : second;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (!rst_n) begin
        latency_pair[i] <= '0;
      end else begin
        latency_pair[i] <= larger(latency_landed[2*i], latency_landed[2*i+1]);
      end
    end
  end

  always_comb begin
    latency_top = '0;
    for (int i = 0; i < PAIRS; i++) begin
      latency_top = larger(latency_top, latency_pair[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      latency_maximum <= '0;
    end else begin
      latency_maximum <= larger(latency_maximum, latency_top);
    end
  end

  // Selected path timeout
  logic [TIMEOUT_BITS-1:0] selected_timeout;
  logic                    selected_learned;

  always_ff @(posedge clk) begin
    selected_timeout <= path_timeout[cfg_path_select[SLICE_BITS-1:0]];
    selected_learned <= path_learned[cfg_path_select[SLICE_BITS-1:0]];
  end

  // Read data
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (request_address)
      ADDRESS_CTRL:            read_value = 32'(cfg_fixed_timeout);
      ADDRESS_STATUS:          read_value = {29'd0, init_busy, bist_mode, ports_open};
      ADDRESS_QUANTILE:        read_value = 32'(cfg_quantile);
      ADDRESS_MARGIN:          read_value = 32'(cfg_margin);
      ADDRESS_TIMEOUT_DEFAULT: read_value = 32'(cfg_timeout_default);
      ADDRESS_MIN_SAMPLES:     read_value = 32'(cfg_min_samples);
      ADDRESS_HIST_SHIFT:      read_value = 32'(cfg_hist_shift);
      ADDRESS_HALVE_PERIOD:    read_value = halve_period;
      ADDRESS_SENT:            read_value = sent_count;
      ADDRESS_ACKED:           read_value = acked_count;
      ADDRESS_STALE_ACK:       read_value = stale_count;
      ADDRESS_OVERRUN:         read_value = overrun_count;
      ADDRESS_BAD_PATH:        read_value = bad_path_count;
      ADDRESS_EXPIRED:         read_value = expired_count;
      ADDRESS_ACK_LATENCY_MAX: read_value = 32'(latency_maximum);
      ADDRESS_PATH_SELECT:     read_value = 32'(cfg_path_select);
      ADDRESS_PATH_TIMEOUT:    read_value = {selected_learned, (31 - TIMEOUT_BITS)'(0), selected_timeout};
      ADDRESS_BIST_CTRL:       read_value = '0;
      ADDRESS_BIST_STATUS:     read_value = {29'd0, bist_busy, bist_pass, bist_done};
      ADDRESS_BIST_FAIL_LO:    read_value = bist_fail[31:0];
      ADDRESS_BIST_FAIL_HI:    read_value = bist_fail[63:32];
      default:                 mapped = 1'b0;
    endcase
  end

  // Response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      if (!rst_n) begin
        response_rdata <= '0;
        response_error <= 1'b1;
      end else begin
        response_rdata <= request_write ? '0 : read_value;
        response_error <= !mapped | bist_refused;
      end
    end
  end

endmodule
