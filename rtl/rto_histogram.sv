// Histogram unit of a slice: 32 saturating 16-bit buckets per local path in four 64x64 banks.
// Samples run through a fixed pipeline (bucket, read, register, increment, write) and always win their bank's read
// port. A second pipeline shares the remaining read slots between the halving sweep and the quantile walk, and
// forwarding from the last three write edges gives every read-modify-write and every walk read the latest word.
// A clear writes zeros to all four banks in parallel and resets the quantile unit's table.
module rto_histogram
  import rto_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // samples from the ring manager
  input  logic                               sample_valid,
  input  logic [LOCAL_PATH_BITS-1:0]         sample_path,
  input  logic [TIMEOUT_BITS-1:0]            sample_rtt,

  // configuration and control
  input  logic [3:0]                         cfg_hist_shift,
  input  logic                               hist_clear,
  input  logic                               init_start,
  output logic                               init_busy,
  input  logic                               halve_tick,

  // walk interface to rto_quantile
  input  logic                               walk_busy,
  input  logic                               walk_request,
  input  logic [LOCAL_PATH_BITS-1:0]         walk_path,
  input  logic [2:0]                         walk_word,
  output logic                               walk_accept,
  output logic                               walk_hold,
  output logic                               walk_data_valid,
  output logic [63:0]                        walk_data,
  output logic                               quantile_init,

  // functional ports of the four histogram collars
  output logic [HIST_BANKS-1:0]              bank_read_enable,
  output logic [HIST_BANKS-1:0][5:0]         bank_read_address,
  input  logic [HIST_BANKS-1:0][63:0]        bank_read_data,
  output logic [HIST_BANKS-1:0]              bank_write_enable,
  output logic [HIST_BANKS-1:0][5:0]         bank_write_address,
  output logic [HIST_BANKS-1:0][63:0]        bank_write_data,
  output logic [HIST_BANKS-1:0][63:0]        bank_write_mask
);

  localparam int LANES = 4;

  // Clear control
  logic       clear_start;
  logic       clearing;
  logic [6:0] clear_count;
  logic       clear_or_start;

  assign clear_start = hist_clear | init_start;
  assign clear_or_start = clear_start | clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
      quantile_init <= 1'b0;
    end else begin
      quantile_init <= clear_start;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_count <= '0;
      end else if (clearing) begin
        clearing <= ~clear_count[6];
        clear_count <= clear_count + 1'b1;
      end
    end
  end

  assign init_busy = clearing;

  // Sample input register
  logic                       s1_valid;
  logic [LOCAL_PATH_BITS-1:0] s1_path;
  logic [TIMEOUT_BITS-1:0]    s1_rtt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sample_valid & ~clear_or_start;
    end
    s1_path <= sample_path;
    s1_rtt <= sample_rtt;
  end

  // Scale by the shift
  // The sample keeps one bit below 2^s, which is the half-octave bit when the leading one sits at bit s.
  logic                       s2_valid;
  logic [LOCAL_PATH_BITS-1:0] s2_path;
  logic [TIMEOUT_BITS:0]      s2_scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~clear_or_start;
    end
    s2_path <= s1_path;
    s2_scaled <= {s1_rtt, 1'b0} >> cfg_hist_shift;
  end

  // Bucket from the leading one
  logic [4:0] bucket;

  always_comb begin
    bucket = '0;
    for (int i = 1; i < 16; i++) begin
      if (s2_scaled[i]) begin
        bucket = 5'(2 * i - 1) + 5'(s2_scaled[i-1]);
      end
    end
    if (|s2_scaled[TIMEOUT_BITS:16]) begin
      bucket = 5'd31;
    end
  end

  // Sample read stage (A): bank one-hot with the valid folded in
  logic [HIST_BANKS-1:0] sp_a_hot;
  logic [5:0]            sp_a_word;
  logic [1:0]            sp_a_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_a_hot <= '0;
    end else begin
      sp_a_hot <= (s2_valid & ~clear_or_start) ? HIST_BANKS'(1) << s2_path[1:0] : '0;
    end
    sp_a_word <= {s2_path[4:2], bucket[4:2]};
    sp_a_lane <= bucket[1:0];
  end

  // Halving sweep control
  // A tick that comes while a sweep is pending or running is merged into the next sweep. After a sweep we let one
  // walk start before the next sweep, so that closely spaced ticks cannot starve the walk.
  logic       halve_pending;
  logic       sweep_active;
  logic [8:0] sweep_count;
  logic       walk_seen;
  logic       sweep_start;
  logic       sweep_load;
  logic       sweep_drained;

  assign sweep_start = halve_pending & walk_seen & ~walk_busy & ~sweep_active & ~clearing;
  assign walk_hold = clearing | sweep_active | (halve_pending & walk_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halve_pending <= 1'b0;
      sweep_active <= 1'b0;
      sweep_count <= '0;
      walk_seen <= 1'b1;
    end else if (clear_start) begin
      halve_pending <= 1'b0;
      sweep_active <= 1'b0;
      walk_seen <= 1'b1;
    end else begin
      if (halve_tick & ~clearing) begin
        halve_pending <= 1'b1;
      end else if (sweep_start) begin
        halve_pending <= 1'b0;
      end

      if (sweep_start) begin
        walk_seen <= 1'b0;
      end else if (walk_busy) begin
        walk_seen <= 1'b1;
      end

      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_count <= '0;
      end else if (sweep_active) begin
        if (sweep_load) begin
          sweep_count <= sweep_count + 1'b1;
        end
        if (sweep_drained) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

  // Background read stage (A): sweep or walk, stalled while a sample holds its bank
  logic [HIST_BANKS-1:0] bp_a_hot;
  logic [5:0]            bp_a_word;
  logic                  bp_a_sweep;
  logic                  bp_issue;
  logic                  bp_free;

  assign bp_issue = |bp_a_hot & ~|(bp_a_hot & sp_a_hot);
  assign bp_free = ~|bp_a_hot | bp_issue;
  assign sweep_load = sweep_active & ~sweep_count[8] & bp_free;
  assign walk_accept = walk_request & ~sweep_active & ~clear_or_start & bp_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_a_hot <= '0;
    end else if (clear_or_start) begin
      bp_a_hot <= '0;
    end else if (sweep_load) begin
      bp_a_hot <= HIST_BANKS'(1) << sweep_count[1:0];
    end else if (walk_accept) begin
      bp_a_hot <= HIST_BANKS'(1) << walk_path[1:0];
    end else if (bp_issue) begin
      bp_a_hot <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_load) begin
      bp_a_word <= sweep_count[7:2];
      bp_a_sweep <= 1'b1;
    end else if (walk_accept) begin
      bp_a_word <= {walk_path[4:2], walk_word};
      bp_a_sweep <= 1'b0;
    end
  end

  // Read ports
  always_comb begin
    for (int k = 0; k < HIST_BANKS; k++) begin
      bank_read_enable[k] = sp_a_hot[k] | bp_a_hot[k];
      bank_read_address[k] = sp_a_hot[k] ? sp_a_word : bp_a_word;
    end
  end

  // Sample steering stage (B)
  logic [HIST_BANKS-1:0] sp_b_hot;
  logic [5:0]            sp_b_word;
  logic [1:0]            sp_b_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_b_hot <= '0;
    end else begin
      sp_b_hot <= clear_or_start ? '0 : sp_a_hot;
    end
    sp_b_word <= sp_a_word;
    sp_b_lane <= sp_a_lane;
  end

  // Background steering stage (B)
  logic [HIST_BANKS-1:0] bp_b_hot;
  logic [5:0]            bp_b_word;
  logic                  bp_b_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bp_b_hot <= '0;
    end else begin
      bp_b_hot <= (bp_issue & ~clear_or_start) ? bp_a_hot : '0;
    end
    bp_b_word <= bp_a_word;
    bp_b_sweep <= bp_a_sweep;
  end

  // Bank steering
  logic [63:0] sp_b_data;
  logic [63:0] bp_b_data;

  always_comb begin
    sp_b_data = '0;
    bp_b_data = '0;
    for (int k = 0; k < HIST_BANKS; k++) begin
      sp_b_data = sp_b_data | (bank_read_data[k] & {64{sp_b_hot[k]}});
      bp_b_data = bp_b_data | (bank_read_data[k] & {64{bp_b_hot[k]}});
    end
  end

  // Write registers (D) and the two write edges before them (E, F)
  logic [HIST_BANKS-1:0]  sp_d_hot;
  logic [5:0]             sp_d_word;
  logic [LANES-1:0]       sp_d_lane;
  logic [BUCKET_BITS-1:0] sp_d_count;
  logic [HIST_BANKS-1:0]  sp_e_hot;
  logic [5:0]             sp_e_word;
  logic [LANES-1:0]       sp_e_lane;
  logic [BUCKET_BITS-1:0] sp_e_count;
  logic [BUCKET_BITS-1:0] sp_f_count;

  logic [HIST_BANKS-1:0]  bg_d_hot;
  logic [5:0]             bg_d_word;
  logic [63:0]            bg_d_data;
  logic [HIST_BANKS-1:0]  bg_e_hot;
  logic [5:0]             bg_e_word;
  logic [63:0]            bg_e_data;

  logic [HIST_BANKS-1:0]  sp_c_hot;
  logic [5:0]             sp_c_word;
  logic [1:0]             sp_c_lane;
  logic [HIST_BANKS-1:0]  bp_c_hot;
  logic [5:0]             bp_c_word;
  logic                   bp_c_sweep;
  logic [63:0]            bp_halved;

  // Forwarding matches
  // A read sees neither the write at its own edge nor the two after it. The ops that will make those writes while
  // this op is in stage C sit one register earlier now, so we match against them here, newest first: sample D,
  // sweep D, sample E, sweep E, sample F, sweep F.
  logic [5:0]             sp_b_match;
  logic [5:0]             sp_b_select;
  logic [BUCKET_BITS-1:0] sp_b_older;
  logic [LANES-1:0][2:0]  bp_b_select;

  assign sp_b_match[0] = |(sp_c_hot & sp_b_hot) & (sp_c_word == sp_b_word) & (sp_c_lane == sp_b_lane);
  assign sp_b_match[1] = |(bp_c_hot & sp_b_hot) & bp_c_sweep & (bp_c_word == sp_b_word);
  assign sp_b_match[2] = |(sp_d_hot & sp_b_hot) & (sp_d_word == sp_b_word) & sp_d_lane[sp_b_lane];
  assign sp_b_match[3] = |(bg_d_hot & sp_b_hot) & (bg_d_word == sp_b_word);
  assign sp_b_match[4] = |(sp_e_hot & sp_b_hot) & (sp_e_word == sp_b_word) & sp_e_lane[sp_b_lane];
  assign sp_b_match[5] = |(bg_e_hot & sp_b_hot) & (bg_e_word == sp_b_word);

  always_comb begin
    sp_b_select = '0;
    for (int i = 5; i >= 0; i--) begin
      if (sp_b_match[i]) begin
        sp_b_select = 6'(1) << i;
      end
    end
  end

  // Every source but the newest write is already known here, so we merge it now and leave stage C only the choice
  // between the newest write, this value and the read data.
  assign sp_b_older = ({BUCKET_BITS{sp_b_select[1]}} & bp_halved[BUCKET_BITS*sp_b_lane +: BUCKET_BITS])
                      | ({BUCKET_BITS{sp_b_select[2]}} & sp_d_count)
                      | ({BUCKET_BITS{sp_b_select[3]}} & bg_d_data[BUCKET_BITS*sp_b_lane +: BUCKET_BITS])
                      | ({BUCKET_BITS{sp_b_select[4]}} & sp_e_count)
                      | ({BUCKET_BITS{sp_b_select[5]}} & bg_e_data[BUCKET_BITS*sp_b_lane +: BUCKET_BITS]);

  // Only samples can have a write in flight for a background op, because a sweep visits each word once and drains
  // before the next walk, and walks do not write.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic match_d;
      logic match_e;
      logic match_f;
      match_d = |(sp_c_hot & bp_b_hot) & (sp_c_word == bp_b_word) & (sp_c_lane == 2'(j));
      match_e = |(sp_d_hot & bp_b_hot) & (sp_d_word == bp_b_word) & sp_d_lane[j];
      match_f = |(sp_e_hot & bp_b_hot) & (sp_e_word == bp_b_word) & sp_e_lane[j];
      bp_b_select[j][0] = match_d;
      bp_b_select[j][1] = match_e & ~match_d;
      bp_b_select[j][2] = match_f & ~match_e & ~match_d;
    end
  end

  // Registered read data (C)
  logic [BUCKET_BITS-1:0] sp_c_count;
  logic                   sp_c_newest;
  logic                   sp_c_use_older;
  logic [BUCKET_BITS-1:0] sp_c_older;
  logic [63:0]            bp_c_data;
  logic [LANES-1:0][2:0]  bp_c_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_c_hot <= '0;
      bp_c_hot <= '0;
    end else begin
      sp_c_hot <= clear_or_start ? '0 : sp_b_hot;
      bp_c_hot <= clear_or_start ? '0 : bp_b_hot;
    end
    sp_c_word <= sp_b_word;
    sp_c_lane <= sp_b_lane;
    sp_c_count <= sp_b_data[BUCKET_BITS*sp_b_lane +: BUCKET_BITS];
    sp_c_newest <= sp_b_select[0];
    sp_c_use_older <= |sp_b_select[5:1];
    sp_c_older <= sp_b_older;
    bp_c_word <= bp_b_word;
    bp_c_sweep <= bp_b_sweep;
    bp_c_data <= bp_b_data;
    bp_c_select <= bp_b_select;
  end

  // Sample increment
  logic [BUCKET_BITS-1:0] sp_latest;
  logic [BUCKET_BITS-1:0] sp_next;

  always_comb begin
    if (sp_c_newest) begin
      sp_latest = sp_d_count;
    end else if (sp_c_use_older) begin
      sp_latest = sp_c_older;
    end else begin
      sp_latest = sp_c_count;
    end
  end

  assign sp_next = (&sp_latest) ? sp_latest : sp_latest + 1'b1;

  // Background word with the newer sample counts
  logic [63:0] bp_latest;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      bp_latest[BUCKET_BITS*j +: BUCKET_BITS] = ({BUCKET_BITS{bp_c_select[j][0]}} & sp_d_count)
                                                | ({BUCKET_BITS{bp_c_select[j][1]}} & sp_e_count)
                                                | ({BUCKET_BITS{bp_c_select[j][2]}} & sp_f_count)
                                                | ({BUCKET_BITS{~|bp_c_select[j]}}
                                                   & bp_c_data[BUCKET_BITS*j +: BUCKET_BITS]);
    end
  end

  // Halved word
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      bp_halved[BUCKET_BITS*j +: BUCKET_BITS] = bp_latest[BUCKET_BITS*j +: BUCKET_BITS] >> 1;
    end
  end

  // Write and history registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_d_hot <= '0;
      sp_e_hot <= '0;
      bg_d_hot <= '0;
      bg_e_hot <= '0;
      walk_data_valid <= 1'b0;
    end else begin
      sp_d_hot <= clear_or_start ? '0 : sp_c_hot;
      sp_e_hot <= sp_d_hot;
      if (clear_start) begin
        bg_d_hot <= '0;
      end else if (clearing) begin
        bg_d_hot <= clear_count[6] ? '0 : '1;
      end else begin
        bg_d_hot <= bp_c_sweep ? bp_c_hot : '0;
      end
      bg_e_hot <= bg_d_hot;
      walk_data_valid <= |bp_c_hot & ~bp_c_sweep & ~clear_or_start;
    end
  end

  always_ff @(posedge clk) begin
    sp_d_word <= sp_c_word;
    sp_d_lane <= LANES'(1) << sp_c_lane;
    sp_d_count <= sp_next;
    sp_e_word <= sp_d_word;
    sp_e_lane <= sp_d_lane;
    sp_e_count <= sp_d_count;
    sp_f_count <= sp_e_count;

    if (clearing) begin
      bg_d_word <= clear_count[5:0];
      bg_d_data <= '0;
    end else begin
      bg_d_word <= bp_c_word;
      bg_d_data <= bp_c_sweep ? bp_halved : bp_latest;
    end
    bg_e_word <= bg_d_word;
    bg_e_data <= bg_d_data;
  end

  assign walk_data = bg_d_data;

  // The sweep ends after its last write, so the first walk read, two edges later at the earliest, finds the memory
  // current and needs no forwarding from the sweep.
  assign sweep_drained = sweep_count[8] & ~|bp_a_hot & ~|bp_b_hot & ~|bp_c_hot & ~|bg_d_hot;

  // Write ports
  always_comb begin
    for (int k = 0; k < HIST_BANKS; k++) begin
      bank_write_enable[k] = sp_d_hot[k] | bg_d_hot[k];
      bank_write_address[k] = sp_d_hot[k] ? sp_d_word : bg_d_word;
      bank_write_data[k] = sp_d_hot[k] ? {LANES{sp_d_count}} : bg_d_data;
      for (int j = 0; j < LANES; j++) begin
        bank_write_mask[k][BUCKET_BITS*j +: BUCKET_BITS] = {BUCKET_BITS{~sp_d_hot[k] | sp_d_lane[j]}};
      end
    end
  end

endmodule
