// Expiry queue of a slice. The scanner pushes its requests into a 4-entry shifting queue, and the head moves into the
// output register whenever the slice holds a credit for the merge queue at the east end. The output register drives
// the expiry bus for exactly one cycle per request, and each credit pulse from the merge gives back one credit.
module rto_slice_outq
  import rto_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // requests from the scanner
  input  logic                       push,
  input  logic [LOCAL_PATH_BITS-1:0] push_path,
  input  logic [TSN_BITS-1:0]        push_tsn,
  input  logic [TIME_BITS-1:0]       push_age,
  output logic                       room,

  // towards the merge
  output logic                       expiry_valid,
  output logic [LOCAL_PATH_BITS-1:0] expiry_path,
  output logic [TSN_BITS-1:0]        expiry_tsn,
  output logic [TIME_BITS-1:0]       expiry_age,
  input  logic                       expiry_credit
);

  localparam int DEPTH = EXPIRY_QUEUE_DEPTH;
  localparam int ENTRY_BITS = LOCAL_PATH_BITS + TSN_BITS + TIME_BITS;
  localparam int CREDIT_BITS = $clog2(MERGE_QUEUE_DEPTH + 1);

  logic [DEPTH-1:0]       entry_valid;
  logic [ENTRY_BITS-1:0]  entry_data [DEPTH];
  logic [ENTRY_BITS-1:0]  push_data;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  assign push_data = {push_age, push_tsn, push_path};
  assign send = entry_valid[0] && credits != '0;
  assign room = !entry_valid[DEPTH-1] || send;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (send) begin
          entry_valid[i] <= (i + 1 < DEPTH && entry_valid[(i + 1) % DEPTH]) | (entry_valid[i] & push);
        end else begin
          entry_valid[i] <= entry_valid[i] | (push & (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]));
        end
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (send) begin
        if (i + 1 < DEPTH && entry_valid[(i + 1) % DEPTH]) begin
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
        end else if (entry_valid[i] && push) begin
          entry_data[i] <= push_data;
        end
      end else if (push && !entry_valid[i] && (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH])) begin
        entry_data[i] <= push_data;
      end
    end
  end

  // Merge credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(MERGE_QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(expiry_credit);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_valid <= 1'b0;
    end else begin
      expiry_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {expiry_age, expiry_tsn, expiry_path} <= entry_data[0];
    end
  end

`ifndef SYNTHESIS
  // The checks start once this module has seen reset, so that a random start state is never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && !room))
        else $error("expiry queue overflow");
    end
  end
`endif

endmodule
