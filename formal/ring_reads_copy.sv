// Ring manager and head scanner of a slice with their four ring banks as read ports that return a free word
// With MUTANT set, bank MUTANT_BANK reads in every cycle (NEVER: in none). The inputs from the queues, the quantile
// unit and the slice's mode are free, and each data output counts only with its valid bit, as the slice takes it.
module ring_reads_copy #(
  parameter int MUTANT_BANK = 2,
  parameter bit MUTANT = 1'b0,
  parameter bit NEVER = 1'b0
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                state_clear,
  input logic [rto_pkg::TIME_BITS-1:0]       time_current,
  input logic                                scan_enable,
  input logic                                send_valid,
  input logic [rto_pkg::LOCAL_PATH_BITS-1:0] send_path,
  input logic [rto_pkg::TSN_BITS-1:0]        send_tsn,
  input logic                                send_resend,
  input logic [rto_pkg::TIME_BITS-1:0]       send_stamp,
  input logic                                send_key_queued,
  input logic                                ack_valid,
  input logic [rto_pkg::LOCAL_PATH_BITS-1:0] ack_path,
  input logic [rto_pkg::TSN_BITS-1:0]        ack_tsn,
  input logic [rto_pkg::TIME_BITS-1:0]       ack_stamp,
  input logic [rto_pkg::TIMEOUT_BITS-1:0]    lookup_timeout,
  input logic                                queue_room,
  input logic [3:0][63:0]                    word,
  output logic o_send_pop, output logic [9:0] o_send_key, output logic o_ack_pop, output logic o_event_sent,
  output logic o_event_overrun, output logic o_event_acked, output logic o_event_stale, output logic [7:0] o_latency,
  output logic o_sample_valid, output logic [4:0] o_sample_path, output logic [22:0] o_sample_rtt,
  output logic [3:0] o_write_enable, output logic [6:0] o_write_address, output logic [63:0] o_write_data,
  output logic [63:0] o_write_mask, output logic o_ring_busy, output logic o_scanner_busy, output logic [4:0] o_lookup_path,
  output logic o_expire, output logic o_mark, output logic [9:0] o_decision_key, output logic [11:0] o_decision_tsn,
  output logic [23:0] o_decision_age,
  output logic [31:0] o_read_entry,
  output logic [31:1] o_fetch_entry,
  output logic [30:0] o_decide_entry
);
  import rto_pkg::*;
  localparam int KEY_BITS = LOCAL_PATH_BITS + 5;

  logic                         send_pop;
  logic [KEY_BITS-1:0]          send_key;
  logic                         ack_pop;
  logic [RING_BANKS-1:0]        owned_bank;
  logic                         scan_read_enable;
  logic [6:0]                   scan_read_address;
  logic [LOCAL_PATH_BITS-1:0]   snapshot_path;
  logic [SLOTS-1:0]             snapshot_valid;
  logic [4:0]                   snapshot_head;
  logic                         snapshot_pending;
  logic [4:0]                   snapshot_pending_slot;
  logic                         expire;
  logic                         mark;
  logic [KEY_BITS-1:0]          decision_key;
  logic [TSN_BITS-1:0]          decision_tsn;
  logic [TIME_BITS-1:0]         decision_age;
  logic                         read_valid;
  logic [KEY_BITS-1:0]          read_key;
  logic                         compare_valid;
  logic [KEY_BITS-1:0]          compare_key;
  logic                         compare_clear;
  logic                         write_valid;
  logic [KEY_BITS-1:0]          write_key;
  logic [RING_BANKS-1:0]        read_enable;
  logic [RING_BANKS-1:0][6:0]   read_address;
  logic [RING_BANKS-1:0][63:0]  read_data;
  logic [RING_BANKS-1:0]        write_enable;
  logic [6:0]                   write_address;
  logic [63:0]                  write_data;
  logic [63:0]                  write_mask;
  logic                         sample_valid;
  logic [LOCAL_PATH_BITS-1:0]   sample_path;
  logic [TIMEOUT_BITS-1:0]      sample_rtt;
  logic                         event_sent;
  logic                         event_overrun;
  logic                         event_acked;
  logic                         event_stale;
  logic [7:0]                   event_ack_latency;
  logic                         ring_busy;
  logic [LOCAL_PATH_BITS-1:0]   lookup_path;
  logic                         scanner_busy;
  logic [RING_BANKS-1:0]        macro_read;

    rto_ring u_ring (
      .clk                  (clk),
      .rst_n                (rst_n),
      .state_clear          (state_clear),
      .time_current         (time_current),
      .send_valid           (send_valid),
      .send_path            (send_path),
      .send_tsn             (send_tsn),
      .send_resend          (send_resend),
      .send_stamp           (send_stamp),
      .send_pop             (send_pop),
      .send_key             (send_key),
      .send_key_queued      (send_key_queued),
      .ack_valid            (ack_valid),
      .ack_path             (ack_path),
      .ack_tsn              (ack_tsn),
      .ack_stamp            (ack_stamp),
      .ack_pop              (ack_pop),
      .scan_owned_bank      (owned_bank),
      .scan_read_enable     (scan_read_enable),
      .scan_read_address    (scan_read_address),
      .snapshot_path        (snapshot_path),
      .snapshot_valid       (snapshot_valid),
      .snapshot_head        (snapshot_head),
      .snapshot_pending     (snapshot_pending),
      .snapshot_pending_slot(snapshot_pending_slot),
      .scan_expire          (expire),
      .scan_mark            (mark),
      .scan_key             (decision_key),
      .read_valid           (read_valid),
      .read_key             (read_key),
      .compare_valid        (compare_valid),
      .compare_key          (compare_key),
      .compare_clear        (compare_clear),
      .write_valid          (write_valid),
      .write_key            (write_key),
      .bank_read_enable     (read_enable),
      .bank_read_address    (read_address),
      .bank_read_data       (read_data),
      .bank_write_enable    (write_enable),
      .bank_write_address   (write_address),
      .bank_write_data      (write_data),
      .bank_write_mask      (write_mask),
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

    rto_head_scanner u_head_scanner (
      .clk                  (clk),
      .rst_n                (rst_n),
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
      .owned_bank           (owned_bank),
      .read_enable          (scan_read_enable),
      .read_address         (scan_read_address),
      .bank_read_data       (read_data),
      .lookup_path          (lookup_path),
      .lookup_timeout       (lookup_timeout),
      .queue_room           (queue_room),
      .expire               (expire),
      .mark                 (mark),
      .decision_key         (decision_key),
      .decision_tsn         (decision_tsn),
      .decision_age         (decision_age),
      .busy                 (scanner_busy)
    );
  
  for (genvar b = 0; b < RING_BANKS; b++) begin : g_bank
    logic [63:0] data;
    always_ff @(posedge clk)
      if (MUTANT && b == MUTANT_BANK ? !NEVER : read_enable[b])
        data <= word[b];
    assign read_data[b] = data;
  end

  assign o_send_pop = send_pop;
  assign o_send_key = send_key;
  assign o_ack_pop = ack_pop;
  assign o_event_sent = event_sent;
  assign o_event_overrun = event_overrun;
  assign o_event_acked = event_acked;
  assign o_event_stale = event_stale;
  assign o_latency = event_acked ? event_ack_latency : '0;
  assign o_sample_valid = sample_valid;
  assign o_sample_path = sample_valid ? sample_path : '0;
  assign o_sample_rtt = sample_valid ? sample_rtt : '0;
  assign o_write_enable = write_enable;
  assign o_write_address = write_address;
  assign o_write_data = write_data;
  assign o_write_mask = write_mask;
  assign o_ring_busy = ring_busy;
  assign o_scanner_busy = scanner_busy;
  assign o_lookup_path = lookup_path;
  assign o_expire = expire;
  assign o_mark = mark;
  assign o_decision_key = decision_key;
  assign o_decision_tsn = (expire || mark) ? decision_tsn : '0;
  assign o_decision_age = (expire || mark) ? decision_age : '0;

  // Stage data where its valid bit makes it count, so that one induction step suffices
  assign o_read_entry = u_ring.read_valid ? u_ring.read_entry : '0;
  assign o_fetch_entry = u_head_scanner.fetch_valid ? u_head_scanner.fetch_entry : '0;
  assign o_decide_entry = u_head_scanner.decide_valid ? {u_head_scanner.decide_stamp, u_head_scanner.decide_epoch} : '0;
endmodule
