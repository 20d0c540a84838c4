// Quantile unit of a slice: learns each local path's timeout from its histogram and serves it to the scanner.
// A walk reads the path's eight words twice through the histogram unit. The first pass sums the total N, a serial
// shift-add forms QUANTILE x N, and the second pass finds the first bucket whose running count reaches it. The
// bucket's upper edge times MARGIN / 16 is a plain shift, and the result goes into a per-path table.
module rto_quantile
  import rto_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // configuration
  input  logic                        cfg_fixed_timeout,
  input  logic [9:0]                  cfg_quantile,
  input  logic [7:0]                  cfg_margin,
  input  logic [TIMEOUT_BITS-1:0]     cfg_timeout_default,
  input  logic [15:0]                 cfg_min_samples,
  input  logic [3:0]                  cfg_hist_shift,
  input  logic                        init,

  // walk interface to rto_histogram
  output logic                        walk_busy,
  output logic                        walk_request,
  output logic [LOCAL_PATH_BITS-1:0]  walk_path,
  output logic [2:0]                  walk_word,
  input  logic                        walk_accept,
  input  logic                        walk_hold,
  input  logic                        walk_data_valid,
  input  logic [63:0]                 walk_data,

  // head scanner lookup
  input  logic [LOCAL_PATH_BITS-1:0]  lookup_path,
  output logic [TIMEOUT_BITS-1:0]     lookup_timeout,

  // register view
  input  logic [LOCAL_PATH_BITS-1:0]  cfg_path_select,
  output logic [TIMEOUT_BITS-1:0]     path_timeout,
  output logic                        path_learned
);

  localparam int PATHS = PATHS_PER_SLICE;
  localparam int TABLE_SIZE = 1 << LOCAL_PATH_BITS;
  localparam int TOTAL_BITS = BUCKET_BITS + 5;
  localparam int PARTIAL_BITS = BUCKET_BITS + 2;

  typedef enum logic [2:0] {
    WAIT,
    TOTAL,
    PRODUCT,
    ROUND,
    SEARCH,
    SCALE,
    EDGE,
    STORE
  } walk_state_t;

  walk_state_t walk_state;

  // Word stage: running sums of the four lanes
  logic                         x_valid;
  logic [3:0][PARTIAL_BITS-1:0] x_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= walk_data_valid & ~init;
    end
  end

  always_ff @(posedge clk) begin
    x_partial[0] <= PARTIAL_BITS'(walk_data[15:0]);
    x_partial[1] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16]);
    x_partial[2] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16]) + PARTIAL_BITS'(walk_data[47:32]);
    x_partial[3] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16])
                    + (PARTIAL_BITS'(walk_data[47:32]) + PARTIAL_BITS'(walk_data[63:48]));
  end

  // Read and receive counters
  logic [3:0] issue_count;
  logic [2:0] receive_count;
  logic       last_word;

  assign walk_request = ((walk_state == TOTAL) | (walk_state == SEARCH)) & ~issue_count[3];
  assign walk_word = issue_count[2:0];
  assign walk_busy = (walk_state == TOTAL) | (walk_state == PRODUCT) | (walk_state == ROUND) | (walk_state == SEARCH);
  assign last_word = x_valid & (&receive_count);

  // Bucket search
  logic [TOTAL_BITS-1:0]   total;
  logic [TOTAL_BITS:0]     product_high;
  logic [9:0]              product_low;
  logic [3:0]              product_bit;
  logic [9:0]              quantile_bits;
  logic [TOTAL_BITS:0]     product_sum;
  logic [TOTAL_BITS-1:0]   remaining;
  logic                    found;
  logic [4:0]              bucket;
  logic [3:0]              hit;
  logic [1:0]              hit_lane;
  logic                    enough;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hit[j] = TOTAL_BITS'(x_partial[j]) >= remaining;
    end
  end

  always_comb begin
    hit_lane = 2'd3;
    for (int j = 2; j >= 0; j--) begin
      if (hit[j]) begin
        hit_lane = 2'(j);
      end
    end
  end

  assign enough = (total != '0) & (total >= TOTAL_BITS'(cfg_min_samples));

  // Shift-add product, least significant multiplier bit first, so the adder spans only the total's width
  assign product_sum = product_high + (quantile_bits[0] ? (TOTAL_BITS + 1)'(total) : '0);

  // Timeout from the bucket edge
  // E(b) x MARGIN / 16 equals (b odd ? 3 : 2) x MARGIN x 2^(s + floor(b/2)) / 32, so a shift replaces the multiplier.
  logic [9:0]              edge_factor;
  logic [4:0]              edge_exponent;
  logic [36:0]             edge_scaled;
  logic [TIMEOUT_BITS-1:0] edge_timeout;
  logic [TIMEOUT_BITS-1:0] timeout_new;
  logic                    learned_new;

  assign edge_scaled = 37'((42'(edge_factor) << edge_exponent) >> 5);
  assign edge_timeout = (|edge_scaled[36:TIMEOUT_BITS]) ? '1 : edge_scaled[TIMEOUT_BITS-1:0];

  // Walk sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WAIT;
      walk_path <= '0;
      issue_count <= '0;
      receive_count <= '0;
    end else if (init) begin
      walk_state <= WAIT;
      walk_path <= '0;
      issue_count <= '0;
      receive_count <= '0;
    end else begin
      if (walk_accept) begin
        issue_count <= issue_count + 1'b1;
      end
      if (x_valid) begin
        receive_count <= receive_count + 1'b1;
      end

      case (walk_state)
        WAIT: begin
          if (!walk_hold) begin
            walk_state <= TOTAL;
            issue_count <= '0;
          end
        end
        TOTAL: begin
          if (last_word) begin
            walk_state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (!enough) begin
            walk_state <= STORE;
          end else if (product_bit == 4'd0) begin
            walk_state <= ROUND;
          end
        end
        ROUND: begin
          walk_state <= SEARCH;
          issue_count <= '0;
        end
        SEARCH: begin
          if (last_word) begin
            walk_state <= SCALE;
          end
        end
        SCALE: begin
          walk_state <= EDGE;
        end
        EDGE: begin
          walk_state <= STORE;
        end
        default: begin
          walk_state <= WAIT;
          walk_path <= (walk_path == LOCAL_PATH_BITS'(PATHS - 1)) ? '0 : walk_path + 1'b1;
        end
      endcase
    end
  end

  // Sums and search
  always_ff @(posedge clk) begin
    case (walk_state)
      WAIT: begin
        total <= '0;
        learned_new <= 1'b0;
      end
      TOTAL: begin
        if (x_valid) begin
          total <= total + TOTAL_BITS'(x_partial[3]);
        end
        product_high <= '0;
        product_bit <= 4'd9;
        quantile_bits <= cfg_quantile;
      end
      PRODUCT: begin
        product_high <= product_sum >> 1;
        product_low <= {product_sum[0], product_low[9:1]};
        product_bit <= product_bit - 1'b1;
        quantile_bits <= quantile_bits >> 1;
      end
      ROUND: begin
        remaining <= product_high[TOTAL_BITS-1:0] + TOTAL_BITS'(|product_low);
        found <= 1'b0;
        bucket <= 5'd31;
      end
      SEARCH: begin
        if (x_valid & ~found) begin
          remaining <= remaining - TOTAL_BITS'(x_partial[3]);
          if (|hit) begin
            found <= 1'b1;
            bucket <= {receive_count, hit_lane};
          end
        end
      end
      SCALE: begin
        edge_factor <= bucket[0] ? 10'(cfg_margin) + {1'b0, cfg_margin, 1'b0} : {1'b0, cfg_margin, 1'b0};
        edge_exponent <= 5'(cfg_hist_shift) + 5'(bucket[4:1]);
      end
      EDGE: begin
        timeout_new <= edge_timeout;
        learned_new <= 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Timeout table
  // Each entry has its own clock gate because a walk writes one entry at a time. Reset and init open every gate
  // with the learned flag low, and the timeout bits then take whatever is on the shared bus.
  logic                    table_clear;
  logic                    table_write;
  logic [TABLE_SIZE-1:0]   table_learned;
  logic [TIMEOUT_BITS-1:0] table_timeout [TABLE_SIZE];

  assign table_clear = ~rst_n | init;
  assign table_write = walk_state == STORE;

  for (genvar p = 0; p < TABLE_SIZE; p++) begin : g_entry
    if (p < PATHS) begin : g_present
      logic                    enable;
      logic                    entry_clock;
      logic                    learned;
      logic [TIMEOUT_BITS-1:0] timeout;

      assign enable = table_clear | (table_write & (walk_path == LOCAL_PATH_BITS'(p)));

      rto_clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        learned <= learned_new & ~table_clear;
        timeout <= timeout_new;
      end

      assign table_learned[p] = learned;
      assign table_timeout[p] = timeout;
    end else begin : g_absent
      assign table_learned[p] = 1'b0;
      assign table_timeout[p] = '0;
    end
  end

  // Lookups
  always_ff @(posedge clk) begin
    lookup_timeout <= (table_learned[lookup_path] & ~cfg_fixed_timeout) ? table_timeout[lookup_path]
                                                                         : cfg_timeout_default;
    path_timeout <= (table_learned[cfg_path_select] & ~cfg_fixed_timeout) ? table_timeout[cfg_path_select]
                                                                           : cfg_timeout_default;
    path_learned <= table_learned[cfg_path_select] & ~cfg_fixed_timeout;
  end

endmodule
