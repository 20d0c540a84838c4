// Engine with free inputs after a first reset, and no record in entry ENTRY of any slice's ACK queue
module ack_queue_bound #(
  parameter int ENTRY = 6,
  parameter int RESET_LOW = 0,
  parameter int QUIET = 0
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            presetn,
  input logic                            test_mode,
  input logic                            send_valid,
  input logic [rto_pkg::RECORD_BITS-1:0] send_data,
  input logic                            ack_valid,
  input logic [rto_pkg::RECORD_BITS-1:0] ack_data,
  input logic                            rtx_ready,
  input logic                            apb_sel,
  input logic                            apb_enable,
  input logic                            apb_write,
  input logic [11:0]                     apb_addr,
  input logic [31:0]                     apb_wdata,
  input logic                            bist_mode,
  input logic                            bist_start
);
  import rto_pkg::*;

  localparam int FIRST_RESET = 16;
  localparam int START = QUIET > FIRST_RESET ? QUIET : FIRST_RESET;

  // The APB side runs on clk here, since nothing of it reaches the ACK path.
  rto_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (clk),
    .presetn    (presetn),
    .send_valid (send_valid),
    .send_ready (),
    .send_data  (send_data),
    .ack_valid  (ack_valid),
    .ack_ready  (),
    .ack_data   (ack_data),
    .rtx_valid  (),
    .rtx_ready  (rtx_ready),
    .rtx_data   (),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (),
    .bist_pass  ()
  );

  // First reset
  logic [7:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 8'(START)) begin
      age <= age + 8'd1;
    end
  end

  // Reset length, with RESET_LOW 0 for a single reset
  logic [7:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 8'(RESET_LOW)) begin
      low_cycles <= low_cycles + 8'd1;
    end
  end

  always_comb begin
    if (age < 8'(FIRST_RESET)) begin
      assume (!rst_n);
    end else if (RESET_LOW == 0) begin
      assume (rst_n);
    end else if (low_cycles != '0 && low_cycles < 8'(RESET_LOW)) begin
      assume (!rst_n);
    end
    // An idle port until the scanner's bank order is regular, for a witness that holds in function mode
    if (age < 8'(START)) begin
      assume (!ack_valid || age < 8'(FIRST_RESET));
    end
    // Function and BIST modes
    assume (!test_mode);
  end

  // Seventh record
  logic [SLICES-1:0] full;

  assign full = {u_engine.u_slice_7.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_6.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_5.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_4.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_3.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_2.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_1.u_ack_queue.entry_valid[ENTRY],
                 u_engine.u_slice_0.u_ack_queue.entry_valid[ENTRY]};

  always_comb begin
    if (age >= 8'(FIRST_RESET)) begin
      assert (full == '0);
    end
  end

endmodule
