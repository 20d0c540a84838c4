// Ring manager of a slice. It keeps the valid bits, head pointers and pending marks of every local path in flops,
// writes sends through the ring banks' write ports and runs the ACK pipeline (grant and read, steer and register,
// compare and clear). A send waits while an ACK for its slot is still ahead of its compare, and an ACK turns stale
// when a send writes its slot between its read and its compare. The head scanner borrows one bank's read port per
// cycle, takes its path snapshot from here, and returns its expiries and pending marks.
module rto_ring
  import rto_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           state_clear,
  input  logic [TIME_BITS-1:0]           time_current,

  // send queue head
  input  logic                           send_valid,
  input  logic [LOCAL_PATH_BITS-1:0]     send_path,
  input  logic [TSN_BITS-1:0]            send_tsn,
  input  logic                           send_resend,
  input  logic [TIME_BITS-1:0]           send_stamp,
  output logic                           send_pop,
  output logic [LOCAL_PATH_BITS+4:0]     send_key,
  input  logic                           send_key_queued,

  // ACK queue head
  input  logic                           ack_valid,
  input  logic [LOCAL_PATH_BITS-1:0]     ack_path,
  input  logic [TSN_BITS-1:0]            ack_tsn,
  input  logic [TIME_BITS-1:0]           ack_stamp,
  output logic                           ack_pop,

  // scanner read port and path snapshot
  input  logic [RING_BANKS-1:0]          scan_owned_bank,
  input  logic                           scan_read_enable,
  input  logic [6:0]                     scan_read_address,
  input  logic [LOCAL_PATH_BITS-1:0]     snapshot_path,
  output logic [SLOTS-1:0]               snapshot_valid,
  output logic [4:0]                     snapshot_head,
  output logic                           snapshot_pending,
  output logic [4:0]                     snapshot_pending_slot,

  // scanner decisions
  input  logic                           scan_expire,
  input  logic                           scan_mark,
  input  logic [LOCAL_PATH_BITS+4:0]     scan_key,

  // pipeline state for the scanner's hazard checks
  output logic                           read_valid,
  output logic [LOCAL_PATH_BITS+4:0]     read_key,
  output logic                           compare_valid,
  output logic [LOCAL_PATH_BITS+4:0]     compare_key,
  output logic                           compare_clear,
  output logic                           write_valid,
  output logic [LOCAL_PATH_BITS+4:0]     write_key,

  // ring banks
  output logic [RING_BANKS-1:0]          bank_read_enable,
  output logic [RING_BANKS-1:0][6:0]     bank_read_address,
  input  logic [RING_BANKS-1:0][63:0]    bank_read_data,
  output logic [RING_BANKS-1:0]          bank_write_enable,
  output logic [6:0]                     bank_write_address,
  output logic [63:0]                    bank_write_data,
  output logic [63:0]                    bank_write_mask,

  // round-trip samples
  output logic                           sample_valid,
  output logic [LOCAL_PATH_BITS-1:0]     sample_path,
  output logic [TIMEOUT_BITS-1:0]        sample_rtt,

  // events
  output logic                           event_sent,
  output logic                           event_overrun,
  output logic                           event_acked,
  output logic                           event_stale,
  output logic [7:0]                     event_ack_latency,

  output logic                           busy
);

  localparam int KEY_BITS = LOCAL_PATH_BITS + 5;
  localparam int PATHS = 1 << LOCAL_PATH_BITS;
  localparam int ENTRY_BITS = TIME_BITS + EPOCH_BITS + 1;

  function automatic logic [KEY_BITS-1:0] key_of(input logic [LOCAL_PATH_BITS-1:0] path, input logic [4:0] slot);
    return {path, slot};
  endfunction

  // Per-path state
  logic [SLOTS-1:0] valid_row [PATHS];
  logic [4:0]       head_row [PATHS];
  logic             pending_row [PATHS];
  logic [4:0]       pending_slot_row [PATHS];

  // Stage registers
  logic                       send_check_valid;
  logic [LOCAL_PATH_BITS-1:0] send_check_path;
  logic [4:0]                 send_check_slot;
  logic [ENTRY_BITS-1:0]      send_check_entry;
  logic                       send_check_occupied;

  logic [RING_BANKS-1:0]      write_bank;
  logic [ENTRY_BITS-1:0]      write_entry;

  logic [EPOCH_BITS-1:0]      read_epoch;
  logic [TIME_BITS-1:0]       read_stamp;
  logic                       read_written;
  logic [63:0]                read_word;
  logic [ENTRY_BITS-1:0]      read_entry;
  logic                       read_entry_valid;
  logic [TIME_BITS-1:0]       read_age;
  logic [7:0]                 read_latency;

  logic [EPOCH_BITS-1:0]      compare_epoch;
  logic [TIME_BITS-1:0]       compare_stamp;
  logic                       compare_written;
  logic [ENTRY_BITS-1:0]      compare_entry;
  logic                       compare_entry_valid;
  logic [7:0]                 compare_latency;
  logic [TIME_BITS-1:0]       compare_rtt;
  logic                       compare_epoch_match;
  logic                       compare_write_hit;

  // Send check
  // A send leaves the queue only when no ACK for its slot sits in the input register, the ACK queue or the read
  // stage. An ACK in its compare stage clears before the send looks at the valid bit one cycle later.
  assign send_key = key_of(send_path, send_tsn[4:0]);
  assign send_pop = send_valid && !send_key_queued && !(read_valid && read_key == send_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_check_valid <= 1'b0;
    end else begin
      send_check_valid <= send_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pop) begin
      send_check_path <= send_path;
      send_check_slot <= send_tsn[4:0];
      send_check_entry <= {send_stamp, send_tsn[11:5], send_resend};
    end
  end

  // Occupied slot means overrun
  // The send in the write stage sets its valid bit only at the end of this cycle, so it is forwarded.
  assign send_check_occupied = valid_row[send_check_path][send_check_slot]
                               || (write_valid && write_key == key_of(send_check_path, send_check_slot));

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= '0;
      event_overrun <= 1'b0;
    end else begin
      write_valid <= send_check_valid && !send_check_occupied;
      for (int b = 0; b < RING_BANKS; b++) begin
        write_bank[b] <= send_check_valid && !send_check_occupied && send_check_path[1:0] == 2'(b);
      end
      event_overrun <= send_check_valid && send_check_occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (send_check_valid) begin
      write_key <= key_of(send_check_path, send_check_slot);
      write_entry <= send_check_entry;
    end
  end

  assign event_sent = write_valid;
  assign bank_write_enable = write_bank;
  assign bank_write_address = {write_key[KEY_BITS-1:7], write_key[4:1]};
  assign bank_write_data = {write_entry, write_entry};
  assign bank_write_mask = {{32{write_key[0]}}, {32{!write_key[0]}}};

  // ACK grant
  // The scanner holds one bank's read port in every cycle, and an ACK for that bank waits a cycle.
  assign ack_pop = ack_valid && !scan_owned_bank[ack_path[1:0]];

  for (genvar b = 0; b < RING_BANKS; b++) begin : g_bank_read
    assign bank_read_enable[b] = scan_owned_bank[b] ? scan_read_enable : ack_valid && ack_path[1:0] == 2'(b);
    assign bank_read_address[b] = scan_owned_bank[b] ? scan_read_address : {ack_path[LOCAL_PATH_BITS-1:2], ack_tsn[4:1]};
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= ack_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_pop) begin
      read_key <= key_of(ack_path, ack_tsn[4:0]);
      read_epoch <= ack_tsn[11:5];
      read_stamp <= ack_stamp;
      read_written <= write_valid && write_key == key_of(ack_path, ack_tsn[4:0]);
    end
  end

  assign read_word = bank_read_data[read_key[6:5]];
  assign read_entry = read_key[0] ? read_word[63:32] : read_word[31:0];

  // The scanner never clears an entry that an ACK in the read or compare stage holds, so only an ACK clear of the
  // same slot one stage ahead is merged into the valid bit taken here.
  assign read_entry_valid = valid_row[read_key[KEY_BITS-1:5]][read_key[4:0]] && !(compare_clear && compare_key == read_key);

  // Latency at the compare, one cycle from now: compare count - stamp + 1
  assign read_age = time_current - read_stamp;
  assign read_latency = read_age > TIME_BITS'(253) ? 8'd255 : read_age[7:0] + 8'd2;

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_key <= read_key;
      compare_epoch <= read_epoch;
      compare_stamp <= read_stamp;
      compare_written <= read_written || (write_valid && write_key == read_key);
      compare_entry <= read_entry;
      compare_entry_valid <= read_entry_valid;
      compare_latency <= read_latency;
    end
  end

  // A send that writes the slot in the compare cycle itself also makes the ACK stale, so a set and a clear of one
  // valid bit never meet at an edge.
  assign compare_write_hit = write_valid && write_key == compare_key;
  assign compare_epoch_match = compare_entry[EPOCH_BITS:1] == compare_epoch;
  assign compare_clear = compare_valid && compare_entry_valid && compare_epoch_match
                         && !compare_written && !compare_write_hit;
  assign compare_rtt = compare_stamp - compare_entry[ENTRY_BITS-1 -: TIME_BITS];

  // Events and sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_acked <= 1'b0;
      event_stale <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      event_acked <= compare_clear;
      event_stale <= compare_valid && !compare_clear;
      sample_valid <= compare_clear && !compare_entry[0] && !compare_rtt[TIME_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (compare_clear) begin
      event_ack_latency <= compare_latency;
      sample_path <= compare_key[KEY_BITS-1:5];
      sample_rtt <= compare_rtt[TIMEOUT_BITS-1:0];
    end
  end

  // Per-path state
  // Rows at or above PATHS_PER_SLICE hold constants, since no record and no scan ever names them.
  for (genvar p = 0; p < PATHS; p++) begin : g_path
    if (p < PATHS_PER_SLICE) begin : g_used
      logic [SLOTS-1:0] valid_bits;
      logic [SLOTS-1:0] set_bits;
      logic [SLOTS-1:0] clear_bits;
      logic [4:0]       head;
      logic             pending;
      logic [4:0]       pending_slot;
      logic             write_hit;
      logic             ack_hit;
      logic             scan_hit;

      assign write_hit = write_valid && write_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
      assign ack_hit = compare_clear && compare_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);
      assign scan_hit = scan_expire && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p);

      always_comb begin
        set_bits = '0;
        clear_bits = '0;
        if (write_hit) begin
          set_bits[write_key[4:0]] = 1'b1;
        end
        if (ack_hit) begin
          clear_bits[compare_key[4:0]] = 1'b1;
        end
        if (scan_hit) begin
          clear_bits[scan_key[4:0]] = 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || state_clear) begin
          valid_bits <= '0;
          head <= '0;
          pending <= 1'b0;
        end else begin
          valid_bits <= (valid_bits & ~clear_bits) | set_bits;
          if (write_hit) begin
            head <= write_key[4:0] + 5'd1;
          end
          if (scan_mark && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p)) begin
            pending <= 1'b1;
          end else if ((ack_hit && compare_key[4:0] == pending_slot) || (scan_hit && scan_key[4:0] == pending_slot)) begin
            pending <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (scan_mark && scan_key[KEY_BITS-1:5] == LOCAL_PATH_BITS'(p)) begin
          pending_slot <= scan_key[4:0];
        end
      end

      assign valid_row[p] = valid_bits;
      assign head_row[p] = head;
      assign pending_row[p] = pending;
      assign pending_slot_row[p] = pending_slot;
    end else begin : g_absent
      assign valid_row[p] = '0;
      assign head_row[p] = '0;
      assign pending_row[p] = 1'b0;
      assign pending_slot_row[p] = '0;
    end
  end

  // Scanner snapshot
  assign snapshot_valid = valid_row[snapshot_path];
  assign snapshot_head = head_row[snapshot_path];
  assign snapshot_pending = pending_row[snapshot_path];
  assign snapshot_pending_slot = pending_slot_row[snapshot_path];

  assign busy = send_check_valid || write_valid || read_valid || compare_valid;

`ifndef SYNTHESIS
  // The checks start once this module has seen reset, so that a random start state is never judged
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Set and clear of one valid bit never meet, and the scanner never clears what an ACK clears
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write_valid && compare_clear && write_key == compare_key))
        else $error("send write and ACK clear of one entry");
      assert (!(write_valid && scan_expire && write_key == scan_key))
        else $error("send write and expiry of one entry");
      assert (!(compare_clear && scan_expire && compare_key == scan_key))
        else $error("ACK clear and expiry of one entry");
    end
  end
`endif

endmodule
