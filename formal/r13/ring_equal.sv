// Ring manager of release 1.3 against release 1.2, every input free
module ring_equal
  import rto_pkg::*;
#(
  parameter int RESET_CYCLES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          state_clear,
  input  logic [TIME_BITS-1:0]          time_current,
  input  logic                          send_valid,
  input  logic [LOCAL_PATH_BITS-1:0]    send_path,
  input  logic [TSN_BITS-1:0]           send_tsn,
  input  logic                          send_resend,
  input  logic [TIME_BITS-1:0]          send_stamp,
  input  logic                          send_key_queued,
  input  logic                          ack_valid,
  input  logic [LOCAL_PATH_BITS-1:0]    ack_path,
  input  logic [TSN_BITS-1:0]           ack_tsn,
  input  logic [TIME_BITS-1:0]          ack_stamp,
  input  logic                          ack_key_queued,
  input  logic [RING_BANKS-1:0]         scan_owned_bank,
  input  logic                          scan_read_enable,
  input  logic [6:0]                    scan_read_address,
  input  logic [LOCAL_PATH_BITS-1:0]    snapshot_path,
  input  logic                          scan_expire,
  input  logic                          scan_mark,
  input  logic [LOCAL_PATH_BITS+4:0]    scan_key,
  input  logic [RING_BANKS-1:0][63:0]   bank_read_data
);

  localparam int KEY_BITS = LOCAL_PATH_BITS + 5;
  for (genvar release_index = 0; release_index < 2; release_index++) begin : g_release
    logic                          send_pop;
    logic [KEY_BITS-1:0]           send_key;
    logic                          ack_pop;
    logic [KEY_BITS-1:0]           ack_key;
    logic [SLOTS-1:0]              snapshot_valid;
    logic [4:0]                    snapshot_head;
    logic                          snapshot_pending;
    logic [4:0]                    snapshot_pending_slot;
    logic                          read_valid;
    logic [KEY_BITS-1:0]           read_key;
    logic                          compare_valid;
    logic [KEY_BITS-1:0]           compare_key;
    logic                          compare_clear;
    logic                          write_valid;
    logic [KEY_BITS-1:0]           write_key;
    logic [RING_BANKS-1:0]         bank_read_enable;
    logic [RING_BANKS-1:0][6:0]    bank_read_address;
    logic [RING_BANKS-1:0]         bank_write_enable;
    logic [6:0]                    bank_write_address;
    logic [63:0]                   bank_write_data;
    logic [63:0]                   bank_write_mask;
    logic                          sample_valid;
    logic [LOCAL_PATH_BITS-1:0]    sample_path;
    logic [TIMEOUT_BITS-1:0]       sample_rtt;
    logic                          event_sent;
    logic                          event_overrun;
    logic                          event_acked;
    logic                          event_stale;
    logic [7:0]                    event_ack_latency;
    logic                          busy;
  end

  rto_ring_r12 u_release_12 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .state_clear          (state_clear),
    .time_current         (time_current),
    .send_valid           (send_valid),
    .send_path            (send_path),
    .send_tsn             (send_tsn),
    .send_resend          (send_resend),
    .send_stamp           (send_stamp),
    .send_pop             (g_release[0].send_pop),
    .send_key             (g_release[0].send_key),
    .send_key_queued      (send_key_queued),
    .ack_valid            (ack_valid),
    .ack_path             (ack_path),
    .ack_tsn              (ack_tsn),
    .ack_stamp            (ack_stamp),
    .ack_pop              (g_release[0].ack_pop),
    .ack_key              (g_release[0].ack_key),
    .ack_key_queued       (ack_key_queued),
    .scan_owned_bank      (scan_owned_bank),
    .scan_read_enable     (scan_read_enable),
    .scan_read_address    (scan_read_address),
    .snapshot_path        (snapshot_path),
    .snapshot_valid       (g_release[0].snapshot_valid),
    .snapshot_head        (g_release[0].snapshot_head),
    .snapshot_pending     (g_release[0].snapshot_pending),
    .snapshot_pending_slot(g_release[0].snapshot_pending_slot),
    .scan_expire          (scan_expire),
    .scan_mark            (scan_mark),
    .scan_key             (scan_key),
    .read_valid           (g_release[0].read_valid),
    .read_key             (g_release[0].read_key),
    .compare_valid        (g_release[0].compare_valid),
    .compare_key          (g_release[0].compare_key),
    .compare_clear        (g_release[0].compare_clear),
    .write_valid          (g_release[0].write_valid),
    .write_key            (g_release[0].write_key),
    .bank_read_enable     (g_release[0].bank_read_enable),
    .bank_read_address    (g_release[0].bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_write_enable    (g_release[0].bank_write_enable),
    .bank_write_address   (g_release[0].bank_write_address),
    .bank_write_data      (g_release[0].bank_write_data),
    .bank_write_mask      (g_release[0].bank_write_mask),
    .sample_valid         (g_release[0].sample_valid),
    .sample_path          (g_release[0].sample_path),
    .sample_rtt           (g_release[0].sample_rtt),
    .event_sent           (g_release[0].event_sent),
    .event_overrun        (g_release[0].event_overrun),
    .event_acked          (g_release[0].event_acked),
    .event_stale          (g_release[0].event_stale),
    .event_ack_latency    (g_release[0].event_ack_latency),
    .busy                 (g_release[0].busy)
  );

  rto_ring u_release_13 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .state_clear          (state_clear),
    .time_current         (time_current),
    .send_valid           (send_valid),
    .send_path            (send_path),
    .send_tsn             (send_tsn),
    .send_resend          (send_resend),
    .send_stamp           (send_stamp),
    .send_pop             (g_release[1].send_pop),
    .send_key             (g_release[1].send_key),
    .send_key_queued      (send_key_queued),
    .ack_valid            (ack_valid),
    .ack_path             (ack_path),
    .ack_tsn              (ack_tsn),
    .ack_stamp            (ack_stamp),
    .ack_pop              (g_release[1].ack_pop),
    .ack_key              (g_release[1].ack_key),
    .ack_key_queued       (ack_key_queued),
    .scan_owned_bank      (scan_owned_bank),
    .scan_read_enable     (scan_read_enable),
    .scan_read_address    (scan_read_address),
    .snapshot_path        (snapshot_path),
    .snapshot_valid       (g_release[1].snapshot_valid),
    .snapshot_head        (g_release[1].snapshot_head),
    .snapshot_pending     (g_release[1].snapshot_pending),
    .snapshot_pending_slot(g_release[1].snapshot_pending_slot),
    .scan_expire          (scan_expire),
    .scan_mark            (scan_mark),
    .scan_key             (scan_key),
    .read_valid           (g_release[1].read_valid),
    .read_key             (g_release[1].read_key),
    .compare_valid        (g_release[1].compare_valid),
    .compare_key          (g_release[1].compare_key),
    .compare_clear        (g_release[1].compare_clear),
    .write_valid          (g_release[1].write_valid),
    .write_key            (g_release[1].write_key),
    .bank_read_enable     (g_release[1].bank_read_enable),
    .bank_read_address    (g_release[1].bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_write_enable    (g_release[1].bank_write_enable),
    .bank_write_address   (g_release[1].bank_write_address),
    .bank_write_data      (g_release[1].bank_write_data),
    .bank_write_mask      (g_release[1].bank_write_mask),
    .sample_valid         (g_release[1].sample_valid),
    .sample_path          (g_release[1].sample_path),
    .sample_rtt           (g_release[1].sample_rtt),
    .event_sent           (g_release[1].event_sent),
    .event_overrun        (g_release[1].event_overrun),
    .event_acked          (g_release[1].event_acked),
    .event_stale          (g_release[1].event_stale),
    .event_ack_latency    (g_release[1].event_ack_latency),
    .busy                 (g_release[1].busy)
  );

  // Registers of both copies
`define AGREE(name) (u_release_12.name == u_release_13.name)

  logic                       stages_agree;
  logic [PATHS_PER_SLICE-1:0] rows_agree;

  assign stages_agree = `AGREE(send_check_valid) && `AGREE(send_check_path) && `AGREE(send_check_slot)
                        && `AGREE(send_check_entry) && `AGREE(write_valid) && `AGREE(write_bank)
                        && `AGREE(event_overrun) && `AGREE(write_key) && `AGREE(write_entry) && `AGREE(read_valid)
                        && `AGREE(read_key) && `AGREE(read_epoch) && `AGREE(read_stamp) && `AGREE(read_written)
                        && `AGREE(compare_valid) && `AGREE(compare_key) && `AGREE(compare_epoch)
                        && `AGREE(compare_stamp) && `AGREE(compare_written) && `AGREE(compare_entry)
                        && `AGREE(compare_entry_valid) && `AGREE(compare_latency) && `AGREE(event_acked)
                        && `AGREE(event_stale) && `AGREE(sample_valid) && `AGREE(event_ack_latency)
                        && `AGREE(sample_path) && `AGREE(sample_rtt);

  for (genvar p = 0; p < PATHS_PER_SLICE; p++) begin : g_row
    assign rows_agree[p] = `AGREE(g_path[p].g_used.valid_bits) && `AGREE(g_path[p].g_used.head)
                           && `AGREE(g_path[p].g_used.pending) && `AGREE(g_path[p].g_used.pending_slot);
  end

`undef AGREE

  // Outputs of both copies
`define SAME(name) (g_release[0].name == g_release[1].name)

  logic outputs_agree;

  assign outputs_agree = `SAME(send_pop) && `SAME(send_key) && `SAME(ack_pop) && `SAME(ack_key)
                         && `SAME(snapshot_valid) && `SAME(snapshot_head) && `SAME(snapshot_pending)
                         && `SAME(snapshot_pending_slot) && `SAME(read_valid) && `SAME(read_key) && `SAME(compare_valid)
                         && `SAME(compare_key) && `SAME(compare_clear) && `SAME(write_valid) && `SAME(write_key)
                         && `SAME(bank_read_enable) && `SAME(bank_read_address) && `SAME(bank_write_enable)
                         && `SAME(bank_write_address) && `SAME(bank_write_data) && `SAME(bank_write_mask)
                         && `SAME(sample_valid) && `SAME(sample_path) && `SAME(sample_rtt) && `SAME(event_sent)
                         && `SAME(event_overrun) && `SAME(event_acked) && `SAME(event_stale)
                         && `SAME(event_ack_latency) && `SAME(busy);

`undef SAME

  // Power-up and first reset
  // Both copies start from one power-up state. Every register must agree in every cycle after the first reset,
  // since a row whose gate is closed holds in release 1.2 as well.
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'(RESET_CYCLES)) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle == '0) begin
      assume (stages_agree && &rows_agree);
    end
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end else begin
      assert (stages_agree);
      assert (&rows_agree);
      assert (outputs_agree);
    end
  end

endmodule
