// Head scanner of a slice. In the cycle with time count c it decides on local path c mod 32: four cycles ahead it
// registers the path's valid bits, head pointer and pending mark, then finds the first valid slot at or after the head
// pointer, reads that entry from the path's bank, steers and registers it, and finally compares its age with the
// path's timeout. Changes that land between the snapshot and the read are merged, so the slot read is the oldest entry
// as of the read cycle, and an ACK or send that meets the entry after the read makes the scanner drop its expiry.
module rto_head_scanner
  import rto_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TIME_BITS-1:0]         time_current,
  input  logic                         scan_enable,

  // path snapshot from the ring manager
  output logic [LOCAL_PATH_BITS-1:0]   snapshot_path,
  input  logic [SLOTS-1:0]             snapshot_valid,
  input  logic [4:0]                   snapshot_head,
  input  logic                         snapshot_pending,
  input  logic [4:0]                   snapshot_pending_slot,

  // ring pipeline state
  input  logic                         read_valid,
  input  logic [LOCAL_PATH_BITS+4:0]   read_key,
  input  logic                         compare_valid,
  input  logic [LOCAL_PATH_BITS+4:0]   compare_key,
  input  logic                         compare_clear,
  input  logic                         write_valid,
  input  logic [LOCAL_PATH_BITS+4:0]   write_key,

  // ring bank read port
  output logic [RING_BANKS-1:0]        owned_bank,
  output logic                         read_enable,
  output logic [6:0]                   read_address,
  input  logic [RING_BANKS-1:0][63:0]  bank_read_data,

  // path timeout
  output logic [LOCAL_PATH_BITS-1:0]   lookup_path,
  input  logic [TIMEOUT_BITS-1:0]      lookup_timeout,

  // decision
  input  logic                         queue_room,
  output logic                         expire,
  output logic                         mark,
  output logic [LOCAL_PATH_BITS+4:0]   decision_key,
  output logic [TSN_BITS-1:0]          decision_tsn,
  output logic [TIME_BITS-1:0]         decision_age,

  output logic                         busy
);

  localparam int KEY_BITS = LOCAL_PATH_BITS + 5;

  function automatic logic in_build(input logic [LOCAL_PATH_BITS-1:0] path);
    return 32'(path) < PATHS_PER_SLICE;
  endfunction

  function automatic logic [SLOTS-1:0] slot_bit(input logic [4:0] slot);
    return SLOTS'(1) << slot;
  endfunction

  // Lowest set bit, with a found flag on top
  function automatic logic [5:0] lowest(input logic [SLOTS-1:0] bits);
    logic [5:0] result;
    result = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 5'(i)};
      end
    end
    return result;
  endfunction

  // First set bit at or after start, counting round the ring
  function automatic logic [5:0] first_from(input logic [SLOTS-1:0] bits, input logic [4:0] start);
    logic [SLOTS-1:0] upper;
    logic [5:0]       upper_first;
    upper = bits & ~(slot_bit(start) - SLOTS'(1));
    upper_first = lowest(upper);
    return upper_first[5] ? upper_first : lowest(bits);
  endfunction

  // Snapshot stage, four cycles before the decision
  logic                       snap_active;
  logic [LOCAL_PATH_BITS-1:0] snap_path;
  logic [SLOTS-1:0]           snap_valid;
  logic [4:0]                 snap_head;
  logic                       snap_pending;
  logic [4:0]                 snap_pending_slot;
  logic                       snapshot_ack_hit;
  logic                       snapshot_write_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_path <= '0;
    end else begin
      snapshot_path <= time_current[LOCAL_PATH_BITS-1:0] + LOCAL_PATH_BITS'(5);
    end
  end

  assign snapshot_ack_hit = compare_clear && compare_key[KEY_BITS-1:5] == snapshot_path;
  assign snapshot_write_hit = write_valid && write_key[KEY_BITS-1:5] == snapshot_path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_active <= 1'b0;
    end else begin
      snap_active <= scan_enable && in_build(snapshot_path);
    end
  end

  // Merge the ACK clear and the send write that land at the end of this cycle
  always_ff @(posedge clk) begin
    snap_path <= snapshot_path;
    snap_valid <= (snapshot_valid & ~(snapshot_ack_hit ? slot_bit(compare_key[4:0]) : '0))
                  | (snapshot_write_hit ? slot_bit(write_key[4:0]) : '0);
    snap_head <= snapshot_write_hit ? write_key[4:0] + 5'd1 : snapshot_head;
    snap_pending <= snapshot_pending && !(snapshot_ack_hit && compare_key[4:0] == snapshot_pending_slot);
    snap_pending_slot <= snapshot_pending_slot;
  end

  // Find stage, three cycles before the decision
  // We search twice, with and without the slot of the ACK in its compare stage, and pick once that ACK's outcome
  // is known, so an oldest entry cleared at the end of this cycle hands over to the next one. A send that lands at
  // the end of this cycle is the newest entry and only matters when nothing else is valid.
  logic                       find_valid;
  logic [LOCAL_PATH_BITS-1:0] find_path;
  logic [4:0]                 find_slot;
  logic                       find_pending;
  logic                       find_ack_hit;
  logic                       find_write_hit;
  logic [5:0]                 first_all;
  logic [5:0]                 first_others;
  logic [5:0]                 first_chosen;
  logic [5:0]                 first_found;

  assign find_ack_hit = compare_valid && compare_key[KEY_BITS-1:5] == snap_path;
  assign find_write_hit = write_valid && write_key[KEY_BITS-1:5] == snap_path;
  assign first_all = first_from(snap_valid, snap_head);
  assign first_others = first_from(snap_valid & ~(find_ack_hit ? slot_bit(compare_key[4:0]) : '0), snap_head);
  assign first_chosen = compare_clear && find_ack_hit && compare_key[4:0] == first_all[4:0] ? first_others : first_all;
  assign first_found = !first_chosen[5] && find_write_hit ? {1'b1, write_key[4:0]} : first_chosen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      find_valid <= 1'b0;
      owned_bank <= '0;
    end else begin
      find_valid <= snap_active && first_found[5];
      owned_bank <= RING_BANKS'(1) << snap_path[1:0];
    end
  end

  always_ff @(posedge clk) begin
    find_path <= snap_path;
    find_slot <= first_found[4:0];
    find_pending <= snap_pending && snap_pending_slot == first_found[4:0];
  end

  // Read stage, two cycles before the decision: the address goes into the bank from flops
  logic                       fetch_valid;
  logic [KEY_BITS-1:0]        fetch_key;
  logic                       fetch_pending;
  logic                       fetch_dropped;
  logic [KEY_BITS-1:0]        find_key;

  assign find_key = {find_path, find_slot};
  assign read_enable = find_valid;
  assign read_address = {find_path[4:2], find_slot[4:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= find_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_key <= find_key;
    fetch_pending <= find_pending;
    fetch_dropped <= compare_clear && compare_key == find_key;
  end

  // Fetch stage, one cycle before the decision: bank steering and the timeout lookup
  logic                       decide_valid;
  logic [KEY_BITS-1:0]        decide_key;
  logic                       decide_pending;
  logic                       decide_dropped;
  logic [TIME_BITS-1:0]       decide_stamp;
  logic [EPOCH_BITS-1:0]      decide_epoch;
  // The scanner has no use for the resend flag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                fetch_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:1]                fetch_entry;

  assign fetch_word = bank_read_data[fetch_key[6:5]];
  assign fetch_entry = fetch_key[0] ? fetch_word[63:33] : fetch_word[31:1];
  assign lookup_path = fetch_key[KEY_BITS-1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_key <= fetch_key;
    decide_pending <= fetch_pending;
    decide_dropped <= fetch_dropped || (compare_clear && compare_key == fetch_key);
    decide_stamp <= fetch_entry[31:8];
    decide_epoch <= fetch_entry[7:1];
  end

  // Decision
  // The ACK wins: an ACK for the entry in its read or compare stage, or a clear since the read, drops the expiry
  // whatever the age. We need no check for a send that re-arms the slot after the read, because the entry was valid
  // in the read cycle and a send finds an occupied slot refused, so such a send always follows a clear.
  logic [TIME_BITS-1:0] age;
  logic                 overdue;
  logic                 contested;
  logic                 due;

  assign age = time_current - decide_stamp;
  assign overdue = age[TIME_BITS-1] || age[TIMEOUT_BITS-1:0] > lookup_timeout || decide_pending;
  assign contested = decide_dropped || (read_valid && read_key == decide_key)
                     || (compare_valid && compare_key == decide_key);
  assign due = decide_valid && !contested && overdue;
  assign expire = due && queue_room;
  assign mark = due && !queue_room;
  assign decision_key = decide_key;
  assign decision_tsn = {decide_epoch, decide_key[4:0]};
  assign decision_age = age;

  assign busy = snap_active || find_valid || fetch_valid || decide_valid;

endmodule
