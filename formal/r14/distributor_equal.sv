// Distributor of release 1.4 against release 1.3, every input free
module distributor_equal
  import rto_pkg::*;
#(
  parameter int RESET_CYCLES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   ports_open,
  input  logic [TIME_BITS-1:0]   time_now,
  input  logic                   send_valid,
  input  logic [RECORD_BITS-1:0] send_data,
  input  logic                   ack_valid,
  input  logic [RECORD_BITS-1:0] ack_data,
  input  logic [SLICES-1:0]      slice_send_credit,
  input  logic [SLICES-1:0]      slice_ack_credit
);

  // Outputs, index 0 for release 1.3 and 1 for release 1.4
  logic [1:0]                            send_ready;
  logic [1:0]                            ack_ready;
  logic [1:0][SLICES-1:0]                slice_send_valid;
  logic [1:0][LOCAL_PATH_BITS-1:0]       slice_send_path;
  logic [1:0][TSN_BITS-1:0]              slice_send_tsn;
  logic [1:0]                            slice_send_resend;
  logic [1:0][TIME_BITS-1:0]             slice_send_stamp;
  logic [1:0][SLICES-1:0]                slice_ack_valid;
  logic [1:0][LOCAL_PATH_BITS-1:0]       slice_ack_path;
  logic [1:0][TSN_BITS-1:0]              slice_ack_tsn;
  logic [1:0][TIME_BITS-1:0]             slice_ack_stamp;
  logic [1:0][SLICES-1:0]                slice_idle;
  logic [1:0]                            event_bad_send;
  logic [1:0]                            event_bad_ack;

  rto_distributor_r13 u_release_13 (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .ports_open        (ports_open),
    .time_now          (time_now),
    .send_valid        (send_valid),
    .send_ready        (send_ready[0]),
    .send_data         (send_data),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready[0]),
    .ack_data          (ack_data),
    .slice_send_valid  (slice_send_valid[0]),
    .slice_send_path   (slice_send_path[0]),
    .slice_send_tsn    (slice_send_tsn[0]),
    .slice_send_resend (slice_send_resend[0]),
    .slice_send_stamp  (slice_send_stamp[0]),
    .slice_send_credit (slice_send_credit),
    .slice_ack_valid   (slice_ack_valid[0]),
    .slice_ack_path    (slice_ack_path[0]),
    .slice_ack_tsn     (slice_ack_tsn[0]),
    .slice_ack_stamp   (slice_ack_stamp[0]),
    .slice_ack_credit  (slice_ack_credit),
    .slice_idle        (slice_idle[0]),
    .event_bad_send    (event_bad_send[0]),
    .event_bad_ack     (event_bad_ack[0])
  );

  rto_distributor u_release_14 (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .ports_open        (ports_open),
    .time_now          (time_now),
    .send_valid        (send_valid),
    .send_ready        (send_ready[1]),
    .send_data         (send_data),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready[1]),
    .ack_data          (ack_data),
    .slice_send_valid  (slice_send_valid[1]),
    .slice_send_path   (slice_send_path[1]),
    .slice_send_tsn    (slice_send_tsn[1]),
    .slice_send_resend (slice_send_resend[1]),
    .slice_send_stamp  (slice_send_stamp[1]),
    .slice_send_credit (slice_send_credit),
    .slice_ack_valid   (slice_ack_valid[1]),
    .slice_ack_path    (slice_ack_path[1]),
    .slice_ack_tsn     (slice_ack_tsn[1]),
    .slice_ack_stamp   (slice_ack_stamp[1]),
    .slice_ack_credit  (slice_ack_credit),
    .slice_idle        (slice_idle[1]),
    .event_bad_send    (event_bad_send[1]),
    .event_bad_ack     (event_bad_ack[1])
  );

  // Port agreement
`define SAME(name) (name[0] == name[1])

  logic outputs_agree;

  assign outputs_agree = `SAME(send_ready) && `SAME(ack_ready) && `SAME(slice_send_valid) && `SAME(slice_send_path)
                         && `SAME(slice_send_tsn) && `SAME(slice_send_resend) && `SAME(slice_send_stamp)
                         && `SAME(slice_ack_valid) && `SAME(slice_ack_path) && `SAME(slice_ack_tsn)
                         && `SAME(slice_ack_stamp) && `SAME(slice_idle) && `SAME(event_bad_send)
                         && `SAME(event_bad_ack);

`undef SAME

  // Registers of both copies
`define AGREE(name) (u_release_13.name == u_release_14.name)

  logic              data_agree;
  logic              control_agree;
  logic [SLICES-1:0] credits_agree;

  assign data_agree = `AGREE(send_skid_path) && `AGREE(send_skid_tsn) && `AGREE(send_skid_resend)
                      && `AGREE(send_skid_stamp) && `AGREE(ack_skid_path) && `AGREE(ack_skid_tsn)
                      && `AGREE(ack_skid_stamp) && `AGREE(slice_send_path) && `AGREE(slice_send_tsn)
                      && `AGREE(slice_send_resend) && `AGREE(slice_send_stamp) && `AGREE(slice_ack_path)
                      && `AGREE(slice_ack_tsn) && `AGREE(slice_ack_stamp);

  assign control_agree = `AGREE(send_credit_return) && `AGREE(ack_credit_return) && `AGREE(send_ready_flop)
                         && `AGREE(send_skid_valid) && `AGREE(send_skid_behind_ack) && `AGREE(ack_ready_flop)
                         && `AGREE(ack_skid_valid) && `AGREE(slice_send_valid) && `AGREE(slice_ack_valid)
                         && `AGREE(slice_idle) && `AGREE(event_bad_send) && `AGREE(event_bad_ack);

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    assign credits_agree[i] = `AGREE(send_credits[i]) && `AGREE(ack_credits[i]);
  end

`undef AGREE

  // Power-up and first reset
  // Both copies start from one power-up state. Assuming only the registers without reset equal is not enough, because
  // a broadcast data register can load from its skid register in the reset cycle, while the skid valid still holds
  // its power-up value.
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'(RESET_CYCLES)) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle == '0) begin
      assume (data_agree && control_agree && &credits_agree);
    end
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end else begin
      assert (outputs_agree);
    end
  end

endmodule
