// Input queue of a slice, one for sends and one for ACKs. Records come from the slice's input register and leave
// from the head, which is entry 0 of a shifting queue or, while the queue is empty, the input register itself, so an
// idle queue adds no cycle. Every record that leaves returns a credit pulse, and a probe reports whether any record
// held here (input register included) carries a given key.
module rto_slice_inq #(
  parameter int WIDTH = 16,
  parameter int KEY_LSB = 0,
  parameter int KEY_BITS = 10,
  parameter int DEPTH = rto_pkg::INPUT_QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,

  // from the input register
  input  logic                in_valid,
  input  logic [WIDTH-1:0]    in_data,

  // head
  output logic                head_valid,
  output logic [WIDTH-1:0]    head_data,
  input  logic                pop,
  output logic                credit,

  // status
  output logic                empty,
  input  logic [KEY_BITS-1:0] probe_key,
  output logic                probe_hit
);

  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic             shift;

  // Head with bypass
  assign head_valid = entry_valid[0] | in_valid;
  assign head_data = entry_valid[0] ? entry_data[0] : in_data;
  assign shift = pop & entry_valid[0];

  // Occupancy
  // Entries fill from 0 upwards, so entry_valid is a thermometer code and a pop shifts every entry down by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (shift) begin
          entry_valid[i] <= (i + 1 < DEPTH && entry_valid[(i + 1) % DEPTH]) | (entry_valid[i] & in_valid);
        end else begin
          entry_valid[i] <= entry_valid[i] | (in_valid & !pop & (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH]));
        end
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift) begin
        if (i + 1 < DEPTH && entry_valid[(i + 1) % DEPTH]) begin
          entry_data[i] <= entry_data[(i + 1) % DEPTH];
        end else if (entry_valid[i] && in_valid) begin
          entry_data[i] <= in_data;
        end
      end else if (in_valid && !pop && !entry_valid[i] && (i == 0 || entry_valid[(i + DEPTH - 1) % DEPTH])) begin
        entry_data[i] <= in_data;
      end
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop & head_valid;
    end
  end

  assign empty = !entry_valid[0] && !in_valid;

  // Key probe
  always_comb begin
    probe_hit = in_valid && in_data[KEY_LSB +: KEY_BITS] == probe_key;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_data[i][KEY_LSB +: KEY_BITS] == probe_key) begin
        probe_hit = 1'b1;
      end
    end
  end

  // Credit discipline
  // The distributor holds DEPTH credits, so a record never arrives at a full queue, and the consumer pops only a head.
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
      assert (!(in_valid && !shift && entry_valid[DEPTH-1]))
        else $error("input queue overflow");
      assert (!(pop && !head_valid))
        else $error("pop of an empty input queue");
    end
  end
`endif

endmodule
