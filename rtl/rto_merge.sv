// Expiry merge at the east end.
// Each slice's expiry bus lands in its own 4-entry queue, which the slice fills under credits that
// we return one per entry freed. A round-robin arbiter takes one queue head per cycle into a
// registered skid buffer that drives rtx. The arbiter moves a record only while the skid register is
// empty, so rtx_ready reaches nothing but the load enables of the output and skid registers.
module rto_merge
  import rto_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // Slice expiry buses
  input  logic [SLICES-1:0]            expiry_valid,
  input  logic [LOCAL_PATH_BITS-1:0]   expiry_path [SLICES],
  input  logic [TSN_BITS-1:0]          expiry_tsn [SLICES],
  input  logic [TIME_BITS-1:0]         expiry_age [SLICES],
  output logic [SLICES-1:0]            expiry_credit,

  // East port
  output logic                         rtx_valid,
  input  logic                         rtx_ready,
  output logic [RECORD_BITS-1:0]       rtx_data
);

  localparam int SLICE_BITS = $clog2(SLICES);
  localparam int POINTER_BITS = $clog2(MERGE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(MERGE_QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = LOCAL_PATH_BITS + TSN_BITS + TIME_BITS;
  localparam int REQUEST_BITS = TIME_BITS + TSN_BITS + SLICE_BITS + LOCAL_PATH_BITS;

  // Queue storage, clock gated per queue since entries load only on an expiry
  logic [ENTRY_BITS-1:0]   head_entry [SLICES];
  logic [POINTER_BITS-1:0] write_pointer [SLICES];
  logic [POINTER_BITS-1:0] read_pointer [SLICES];
  logic [COUNT_BITS-1:0]   queue_count [SLICES];
  logic [SLICES-1:0]       queue_clk;

  for (genvar i = 0; i < SLICES; i++) begin : g_queue
    logic [ENTRY_BITS-1:0] entry [MERGE_QUEUE_DEPTH];

    rto_clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (expiry_valid[i]),
      .test_enable(test_enable),
      .gated_clk  (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      for (int index = 0; index < MERGE_QUEUE_DEPTH; index++) begin
        if (write_pointer[i] == POINTER_BITS'(index)) begin
          entry[index] <= {expiry_age[i], expiry_tsn[i], expiry_path[i]};
        end
      end
    end

    assign head_entry[i] = entry[read_pointer[i]];
  end

  // Round-robin arbiter, starting after the last queue served
  logic [SLICES-1:0]     request;
  logic [SLICES-1:0]     grant;
  logic [SLICE_BITS-1:0] grant_index;
  logic [SLICE_BITS-1:0] last_served;
  logic                  skid_valid;
  logic                  take;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      request[i] = queue_count[i] != '0;
    end
  end

  always_comb begin
    logic [SLICE_BITS-1:0] candidate;
    grant = '0;
    grant_index = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      candidate = last_served + SLICE_BITS'(offset);
      if (request[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
        grant_index = candidate;
      end
    end
  end

  assign take = !skid_valid & (request != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= SLICE_BITS'(SLICES - 1);
    end else if (take) begin
      last_served <= grant_index;
    end
  end

  // Granted queue head
  logic [ENTRY_BITS-1:0]   taken_entry;
  logic [REQUEST_BITS-1:0] taken_request;

  always_comb begin
    taken_entry = '0;
    for (int i = 0; i < SLICES; i++) begin
      if (grant[i]) begin
        taken_entry = taken_entry | head_entry[i];
      end
    end
  end

  assign taken_request = {taken_entry[ENTRY_BITS-1:LOCAL_PATH_BITS], taken_entry[LOCAL_PATH_BITS-1:0], grant_index};

  // Queue pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_credit <= '0;
      for (int i = 0; i < SLICES; i++) begin
        write_pointer[i] <= '0;
        read_pointer[i] <= '0;
        queue_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        expiry_credit[i] <= take & grant[i];
        if (expiry_valid[i]) begin
          write_pointer[i] <= write_pointer[i] + 1'b1;
        end
        if (take & grant[i]) begin
          read_pointer[i] <= read_pointer[i] + 1'b1;
        end
        queue_count[i] <= queue_count[i] + COUNT_BITS'(expiry_valid[i]) - COUNT_BITS'(take & grant[i]);
      end
    end
  end

  // Output skid buffer
  logic [REQUEST_BITS-1:0] skid_request;
  logic [REQUEST_BITS-1:0] output_request;
  logic                    output_free;

  assign output_free = !rtx_valid | rtx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      rtx_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_request <= skid_valid ? skid_request : taken_request;
    end
    if (!output_free & take) begin
      skid_request <= taken_request;
    end
  end

  assign rtx_data = {(RECORD_BITS - REQUEST_BITS)'(0), output_request};

endmodule
