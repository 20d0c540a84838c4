// West port registers, slice credits and the broadcast along the spine.
// A record that moves at the west port is stamped with the current count and goes straight into the
// broadcast register of its stream when its slice has a credit, or waits in a one-entry skid register,
// which closes the port's ready for the next cycle. Both readies come from flops.
// A send never leaves ahead of an ACK that moved in the same cycle or earlier and is still held here,
// so an older ACK reaches its slice no later than the send. Records for a path the build does not
// serve are taken and dropped.
module rto_distributor
  import rto_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    ports_open,
  input  logic [TIME_BITS-1:0]                    time_now,

  // West ports
  input  logic                                    send_valid,
  output logic                                    send_ready,
  input  logic [RECORD_BITS-1:0]                  send_data,
  input  logic                                    ack_valid,
  output logic                                    ack_ready,
  input  logic [RECORD_BITS-1:0]                  ack_data,

  // Send broadcast
  output logic [SLICES-1:0]                       slice_send_valid,
  output logic [LOCAL_PATH_BITS-1:0]              slice_send_path,
  output logic [TSN_BITS-1:0]                     slice_send_tsn,
  output logic                                    slice_send_resend,
  output logic [TIME_BITS-1:0]                    slice_send_stamp,
  input  logic [SLICES-1:0]                       slice_send_credit,

  // ACK broadcast
  output logic [SLICES-1:0]                       slice_ack_valid,
  output logic [LOCAL_PATH_BITS-1:0]              slice_ack_path,
  output logic [TSN_BITS-1:0]                     slice_ack_tsn,
  output logic [TIME_BITS-1:0]                    slice_ack_stamp,
  input  logic [SLICES-1:0]                       slice_ack_credit,

  // Status and events
  output logic [SLICES-1:0]                       slice_idle,
  output logic                                    event_bad_send,
  output logic                                    event_bad_ack
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int PATH_BITS = SLICE_BITS + LOCAL_PATH_BITS;
  localparam int CREDIT_BITS = $clog2(INPUT_QUEUE_DEPTH + 1);
  localparam logic [PATH_BITS:0] PATH_LIMIT = (PATH_BITS + 1)'(SLICES * PATHS_PER_SLICE);

  // Credit returns, registered after the spine hop
  logic [SLICES-1:0] send_credit_return;
  logic [SLICES-1:0] ack_credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_credit_return <= '0;
      ack_credit_return <= '0;
    end else begin
      send_credit_return <= slice_send_credit;
      ack_credit_return <= slice_ack_credit;
    end
  end

  // Credit counters
  logic [CREDIT_BITS-1:0] send_credits [SLICES];
  logic [CREDIT_BITS-1:0] ack_credits [SLICES];
  logic [SLICES-1:0]      send_credit_available;
  logic [SLICES-1:0]      ack_credit_available;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      send_credit_available[i] = send_credits[i] != '0;
      ack_credit_available[i] = ack_credits[i] != '0;
    end
  end

  // Fields that the engine ignores
  logic [RECORD_BITS-PATH_BITS-TSN_BITS-2:0] unused_send_fields;
  logic [RECORD_BITS-PATH_BITS-TSN_BITS-1:0] unused_ack_fields;

  assign unused_send_fields = {send_data[RECORD_BITS-1:33], send_data[31:PATH_BITS+TSN_BITS]};
  assign unused_ack_fields = ack_data[RECORD_BITS-1:PATH_BITS+TSN_BITS];

  // Send stream head: the skid register if it holds a record, else the port
  logic                       send_ready_flop;
  logic                       send_skid_valid;
  logic [PATH_BITS-1:0]       send_skid_path;
  logic [TSN_BITS-1:0]        send_skid_tsn;
  logic                       send_skid_resend;
  logic [TIME_BITS-1:0]       send_skid_stamp;
  logic                       send_skid_behind_ack;
  logic                       send_move;
  logic                       send_head_valid;
  logic [PATH_BITS-1:0]       send_head_path;
  logic [TSN_BITS-1:0]        send_head_tsn;
  logic                       send_head_resend;
  logic [TIME_BITS-1:0]       send_head_stamp;
  logic [SLICE_BITS-1:0]      send_head_slice;
  logic                       send_head_bad;

  assign send_ready = send_ready_flop & port_rst_n;
  assign send_move = send_valid & send_ready;
  assign send_head_valid = send_skid_valid | send_move;
  assign send_head_path = send_skid_valid ? send_skid_path : send_data[PATH_BITS-1:0];
  assign send_head_tsn = send_skid_valid ? send_skid_tsn : send_data[8 +: TSN_BITS];
  assign send_head_resend = send_skid_valid ? send_skid_resend : send_data[32];
  assign send_head_stamp = send_skid_valid ? send_skid_stamp : time_now;
  assign send_head_slice = send_head_path[SLICE_BITS-1:0];
  assign send_head_bad = {1'b0, send_head_path} >= PATH_LIMIT;

  // ACK stream head
  logic                       ack_ready_flop;
  logic                       ack_skid_valid;
  logic [PATH_BITS-1:0]       ack_skid_path;
  logic [TSN_BITS-1:0]        ack_skid_tsn;
  logic [TIME_BITS-1:0]       ack_skid_stamp;
  logic                       ack_move;
  logic                       ack_head_valid;
  logic [PATH_BITS-1:0]       ack_head_path;
  logic [TSN_BITS-1:0]        ack_head_tsn;
  logic [TIME_BITS-1:0]       ack_head_stamp;
  logic [SLICE_BITS-1:0]      ack_head_slice;
  logic                       ack_head_bad;

  assign ack_ready = ack_ready_flop & port_rst_n;
  assign ack_move = ack_valid & ack_ready;
  assign ack_head_valid = ack_skid_valid | ack_move;
  assign ack_head_path = ack_skid_valid ? ack_skid_path : ack_data[PATH_BITS-1:0];
  assign ack_head_tsn = ack_skid_valid ? ack_skid_tsn : ack_data[8 +: TSN_BITS];
  assign ack_head_stamp = ack_skid_valid ? ack_skid_stamp : time_now;
  assign ack_head_slice = ack_head_path[SLICE_BITS-1:0];
  assign ack_head_bad = {1'b0, ack_head_path} >= PATH_LIMIT;

  // ACK dispatch
  logic ack_go;
  logic ack_drop;
  logic ack_stays;

  assign ack_go = ack_head_valid & !ack_head_bad & ack_credit_available[ack_head_slice];
  assign ack_drop = ack_head_valid & ack_head_bad;
  assign ack_stays = ack_head_valid & !ack_go & !ack_drop;

  // Send dispatch behind older ACKs
  // A send from the skid register waits only for an ACK that was already held when the send
  // arrived. A send from the port waits for any ACK that stays here at the end of this cycle,
  // since that ACK moved in this cycle or earlier.
  logic send_order_ok;
  logic send_go;
  logic send_drop;
  logic send_stays;

  assign send_order_ok = send_skid_valid ? !(send_skid_behind_ack & ack_stays) : !ack_stays;
  assign send_go = send_head_valid & !send_head_bad & send_credit_available[send_head_slice] & send_order_ok;
  assign send_drop = send_head_valid & send_head_bad;
  assign send_stays = send_head_valid & !send_go & !send_drop;

  // Skid registers and readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_ready_flop <= 1'b0;
      send_skid_valid <= 1'b0;
      send_skid_behind_ack <= 1'b0;
      ack_ready_flop <= 1'b0;
      ack_skid_valid <= 1'b0;
    end else begin
      send_ready_flop <= ports_open & !send_stays;
      send_skid_valid <= send_stays;
      send_skid_behind_ack <= send_stays & ack_stays & (!send_skid_valid | send_skid_behind_ack);
      ack_ready_flop <= ports_open & !ack_stays;
      ack_skid_valid <= ack_stays;
    end
  end

  // Data registers load on valid alone, which keeps the ready, the reset and the credits off their
  // enables. A skid register that holds a record keeps it, and a broadcast register matters only
  // in the cycle after its valid bit was set.
  always_ff @(posedge clk) begin
    if (send_valid & !send_skid_valid) begin
      send_skid_path <= send_head_path;
      send_skid_tsn <= send_head_tsn;
      send_skid_resend <= send_head_resend;
      send_skid_stamp <= send_head_stamp;
    end
    if (ack_valid & !ack_skid_valid) begin
      ack_skid_path <= ack_head_path;
      ack_skid_tsn <= ack_head_tsn;
      ack_skid_stamp <= ack_head_stamp;
    end
  end

  // Broadcast registers, which drive the spine with no logic after them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_send_valid <= '0;
      slice_ack_valid <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        slice_send_valid[i] <= send_go & (send_head_slice == SLICE_BITS'(i));
        slice_ack_valid[i] <= ack_go & (ack_head_slice == SLICE_BITS'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid | send_skid_valid) begin
      slice_send_path <= send_head_path[PATH_BITS-1:SLICE_BITS];
      slice_send_tsn <= send_head_tsn;
      slice_send_resend <= send_head_resend;
      slice_send_stamp <= send_head_stamp;
    end
    if (ack_valid | ack_skid_valid) begin
      slice_ack_path <= ack_head_path[PATH_BITS-1:SLICE_BITS];
      slice_ack_tsn <= ack_head_tsn;
      slice_ack_stamp <= ack_head_stamp;
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      if (!rst_n) begin
        send_credits[i] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH);
        ack_credits[i] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH);
      end else begin
        send_credits[i] <= send_credits[i]
                           - CREDIT_BITS'(send_go & (send_head_slice == SLICE_BITS'(i)))
                           + CREDIT_BITS'(send_credit_return[i]);
        ack_credits[i] <= ack_credits[i]
                          - CREDIT_BITS'(ack_go & (ack_head_slice == SLICE_BITS'(i)))
                          + CREDIT_BITS'(ack_credit_return[i]);
      end
    end
  end

  // Idle per slice: every credit home and nothing held or on the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        slice_idle[i] <= send_credits[i] == CREDIT_BITS'(INPUT_QUEUE_DEPTH)
                         && ack_credits[i] == CREDIT_BITS'(INPUT_QUEUE_DEPTH)
                         && !slice_send_valid[i]
                         && !slice_ack_valid[i]
                         && !send_skid_valid
                         && !ack_skid_valid;
      end
    end
  end

  // Dropped records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_bad_send <= 1'b0;
      event_bad_ack <= 1'b0;
    end else begin
      event_bad_send <= send_drop;
      event_bad_ack <= ack_drop;
    end
  end

endmodule
