// Histogram unit of release 1.3 against release 1.2, every input free
module histogram_equal
  import rto_pkg::*;
#(
  parameter int RESET_CYCLES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             sample_valid,
  input  logic [LOCAL_PATH_BITS-1:0]       sample_path,
  input  logic [TIMEOUT_BITS-1:0]          sample_rtt,
  input  logic [3:0]                       cfg_hist_shift,
  input  logic                             hist_clear,
  input  logic                             init_start,
  input  logic                             halve_tick,
  input  logic                             walk_busy,
  input  logic                             walk_request,
  input  logic [LOCAL_PATH_BITS-1:0]       walk_path,
  input  logic [2:0]                       walk_word,
  input  logic [HIST_BANKS-1:0][63:0]      bank_read_data
);

  for (genvar release_index = 0; release_index < 2; release_index++) begin : g_release
    logic                             init_busy;
    logic                             walk_accept;
    logic                             walk_hold;
    logic                             walk_data_valid;
    logic [63:0]                      walk_data;
    logic                             walk_write_valid;
    logic [2:0]                       walk_write_word;
    logic [3:0]                       walk_write_lane;
    logic [BUCKET_BITS-1:0]           walk_write_count;
    logic                             quantile_init;
    logic [HIST_BANKS-1:0]            bank_read_enable;
    logic [HIST_BANKS-1:0][5:0]       bank_read_address;
    logic [HIST_BANKS-1:0]            bank_write_enable;
    logic [HIST_BANKS-1:0][5:0]       bank_write_address;
    logic [HIST_BANKS-1:0][63:0]      bank_write_data;
    logic [HIST_BANKS-1:0][63:0]      bank_write_mask;
  end

  rto_histogram_r12 u_release_12 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_valid      (sample_valid),
    .sample_path       (sample_path),
    .sample_rtt        (sample_rtt),
    .cfg_hist_shift    (cfg_hist_shift),
    .hist_clear        (hist_clear),
    .init_start        (init_start),
    .init_busy         (g_release[0].init_busy),
    .halve_tick        (halve_tick),
    .walk_busy         (walk_busy),
    .walk_request      (walk_request),
    .walk_path         (walk_path),
    .walk_word         (walk_word),
    .walk_accept       (g_release[0].walk_accept),
    .walk_hold         (g_release[0].walk_hold),
    .walk_data_valid   (g_release[0].walk_data_valid),
    .walk_data         (g_release[0].walk_data),
    .walk_write_valid  (g_release[0].walk_write_valid),
    .walk_write_word   (g_release[0].walk_write_word),
    .walk_write_lane   (g_release[0].walk_write_lane),
    .walk_write_count  (g_release[0].walk_write_count),
    .quantile_init     (g_release[0].quantile_init),
    .bank_read_enable  (g_release[0].bank_read_enable),
    .bank_read_address (g_release[0].bank_read_address),
    .bank_read_data    (bank_read_data),
    .bank_write_enable (g_release[0].bank_write_enable),
    .bank_write_address(g_release[0].bank_write_address),
    .bank_write_data   (g_release[0].bank_write_data),
    .bank_write_mask   (g_release[0].bank_write_mask)
  );

  rto_histogram u_release_13 (
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_valid      (sample_valid),
    .sample_path       (sample_path),
    .sample_rtt        (sample_rtt),
    .cfg_hist_shift    (cfg_hist_shift),
    .hist_clear        (hist_clear),
    .init_start        (init_start),
    .init_busy         (g_release[1].init_busy),
    .halve_tick        (halve_tick),
    .walk_busy         (walk_busy),
    .walk_request      (walk_request),
    .walk_path         (walk_path),
    .walk_word         (walk_word),
    .walk_accept       (g_release[1].walk_accept),
    .walk_hold         (g_release[1].walk_hold),
    .walk_data_valid   (g_release[1].walk_data_valid),
    .walk_data         (g_release[1].walk_data),
    .walk_write_valid  (g_release[1].walk_write_valid),
    .walk_write_word   (g_release[1].walk_write_word),
    .walk_write_lane   (g_release[1].walk_write_lane),
    .walk_write_count  (g_release[1].walk_write_count),
    .quantile_init     (g_release[1].quantile_init),
    .bank_read_enable  (g_release[1].bank_read_enable),
    .bank_read_address (g_release[1].bank_read_address),
    .bank_read_data    (bank_read_data),
    .bank_write_enable (g_release[1].bank_write_enable),
    .bank_write_address(g_release[1].bank_write_address),
    .bank_write_data   (g_release[1].bank_write_data),
    .bank_write_mask   (g_release[1].bank_write_mask)
  );

  // Registers of both copies
`define AGREE(name) (u_release_12.name == u_release_13.name)

  logic control_agree;
  logic background_agree;
  logic s1_agree;
  logic s2_agree;
  logic a_agree;
  logic b_agree;
  logic c_agree;
  logic d_agree;
  logic e_agree;
  logic f_agree;
  logic history_agree;

  assign control_agree = `AGREE(clearing) && `AGREE(clear_count) && `AGREE(quantile_init) && `AGREE(s1_valid)
                         && `AGREE(s2_valid) && `AGREE(sp_a_hot) && `AGREE(halve_pending) && `AGREE(sweep_active)
                         && `AGREE(sweep_count) && `AGREE(walk_seen) && `AGREE(sp_b_hot) && `AGREE(sp_c_hot)
                         && `AGREE(sp_d_hot) && `AGREE(sp_e_hot) && `AGREE(walk_data_valid);
  assign background_agree = `AGREE(bp_a_hot) && `AGREE(bp_a_word) && `AGREE(bp_a_sweep) && `AGREE(bp_b_hot)
                            && `AGREE(bp_b_word) && `AGREE(bp_b_sweep) && `AGREE(bp_c_hot) && `AGREE(bp_c_word)
                            && `AGREE(bp_c_sweep) && `AGREE(bp_c_data) && `AGREE(bp_c_select) && `AGREE(bg_d_hot)
                            && `AGREE(bg_e_hot) && `AGREE(bg_d_word) && `AGREE(bg_d_data);
  assign s1_agree = `AGREE(s1_path) && `AGREE(s1_rtt);
  assign s2_agree = `AGREE(s2_path) && `AGREE(s2_scaled);
  assign a_agree = `AGREE(sp_a_word) && `AGREE(sp_a_lane);
  assign b_agree = `AGREE(sp_b_word) && `AGREE(sp_b_lane);
  assign c_agree = `AGREE(sp_c_word) && `AGREE(sp_c_lane) && `AGREE(sp_c_count) && `AGREE(sp_c_newest)
                   && `AGREE(sp_c_use_older) && `AGREE(sp_c_older);
  assign d_agree = `AGREE(sp_d_word) && `AGREE(sp_d_lane) && `AGREE(sp_d_count);
  assign e_agree = `AGREE(sp_e_word) && `AGREE(sp_e_lane) && `AGREE(sp_e_count);
  assign f_agree = `AGREE(sp_f_count);
  assign history_agree = `AGREE(bg_e_word) && `AGREE(bg_e_data);

`undef AGREE

  // Outputs of both copies
`define SAME(name) (g_release[0].name == g_release[1].name)

  logic outputs_agree;
  logic walk_write_agree;

  // The walked path's writes come from the history registers of stage E, which release 1.3 loads only for a
  // sample, so we compare them while their valid is set, the only cycles in which the quantile unit uses them.
  assign walk_write_agree = `SAME(walk_write_valid)
                            && (!g_release[0].walk_write_valid
                                || (`SAME(walk_write_word) && `SAME(walk_write_lane) && `SAME(walk_write_count)));

  assign outputs_agree = `SAME(init_busy) && `SAME(walk_accept) && `SAME(walk_hold) && `SAME(walk_data_valid)
                         && `SAME(walk_data) && walk_write_agree && `SAME(quantile_init) && `SAME(bank_read_enable)
                         && `SAME(bank_read_address) && `SAME(bank_write_enable) && `SAME(bank_write_address)
                         && `SAME(bank_write_data) && `SAME(bank_write_mask);

`undef SAME

  // Stages loaded at the last edge
  // The write and history registers load from a stage's hot bits, which a clear may drop before they reach the next
  // stage, so we follow the loads themselves.
  logic d_loaded = 1'b0;
  logic e_loaded = 1'b0;
  logic f_loaded = 1'b0;
  logic history_loaded = 1'b0;

  always_ff @(posedge clk) begin
    d_loaded <= |u_release_12.sp_c_hot;
    e_loaded <= |u_release_12.sp_d_hot;
    f_loaded <= |u_release_12.sp_e_hot;
    history_loaded <= |u_release_12.bg_d_hot;
  end

  // Power-up and first reset
  // Both copies start from one power-up state. After the first reset the ungated registers agree in every cycle,
  // and a gated sample or history register only while its stage holds an operation, since release 1.2 reloads it in
  // every cycle and release 1.3 keeps the last operation's value.
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'(RESET_CYCLES)) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle == '0) begin
      assume (control_agree && background_agree && s1_agree && s2_agree && a_agree && b_agree && c_agree && d_agree
              && e_agree && f_agree && history_agree);
    end
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end else begin
      assert (control_agree);
      assert (background_agree);
      assert (!u_release_12.s1_valid || s1_agree);
      assert (!u_release_12.s2_valid || s2_agree);
      assert (!(|u_release_12.sp_a_hot) || a_agree);
      assert (!(|u_release_12.sp_b_hot) || b_agree);
      assert (!(|u_release_12.sp_c_hot) || c_agree);
      assert (!d_loaded || d_agree);
      assert (!e_loaded || e_agree);
      assert (!f_loaded || f_agree);
      assert (!history_loaded || history_agree);
      assert (outputs_agree);
    end
  end

endmodule
