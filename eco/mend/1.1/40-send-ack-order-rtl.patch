--- a/rtl/rto_distributor.sv
+++ b/rtl/rto_distributor.sv
@@ -3,8 +3,9 @@
 // broadcast register of its stream when its slice has a credit, or waits in a one-entry skid register,
 // which closes the port's ready for the next cycle. Both readies come from flops.
 // A send never leaves ahead of an ACK that moved in the same cycle or earlier and is still held here,
-// so an older ACK reaches its slice no later than the send. Records for a path the build does not
-// serve are taken and dropped.
+// and an ACK never leaves ahead of a send to its slice that moved earlier and waits here for a credit,
+// so each slice receives its records in the order of their stamps. Records for a path the build does
+// not serve are taken and dropped.
 module rto_distributor
   import rto_pkg::*;
 (
@@ -132,12 +133,30 @@
   assign ack_head_slice = ack_head_path[SLICE_BITS-1:0];
   assign ack_head_bad = {1'b0, ack_head_path} >= PATH_LIMIT;
 
+  // ACKs behind an older send
+  // A send in the skid register that is not behind an ACK moved before every ACK now at the head of the ACK stream.
+  // While it waits for a credit, ACKs to its slice wait too, so that its own ACK cannot reach the slice ahead of it.
+  // The terms come from registers alone.
+  logic              send_skid_bad;
+  logic [SLICES-1:0] ack_slice_open;
+
+  assign send_skid_bad = {1'b0, send_skid_path} >= PATH_LIMIT;
+
+  always_comb begin
+    for (int i = 0; i < SLICES; i++) begin
+      ack_slice_open[i] = ack_credit_available[i]
+                          & !(send_skid_valid & !send_skid_behind_ack & !send_skid_bad & !send_credit_available[i]
+                              & (send_skid_path[SLICE_BITS-1:0] == SLICE_BITS'(i)));
+    end
+  end
+
   // ACK dispatch
+  // An ACK stays when its slice has no credit or an older send to that slice waits.
   logic ack_go;
   logic ack_drop;
   logic ack_stays;
 
-  assign ack_go = ack_head_valid & !ack_head_bad & ack_credit_available[ack_head_slice];
+  assign ack_go = ack_head_valid & !ack_head_bad & ack_slice_open[ack_head_slice];
   assign ack_drop = ack_head_valid & ack_head_bad;
   assign ack_stays = ack_head_valid & !ack_go & !ack_drop;
 
--- a/rtl/rto_pkg.sv
+++ b/rtl/rto_pkg.sv
@@ -20,6 +20,10 @@
   localparam int EXPIRY_QUEUE_DEPTH = 4;
   localparam int MERGE_QUEUE_DEPTH = 4;
 
+  // Low stamp bits that order a slice's sends and ACKs. A record leaves its slice's queues within about 100 cycles
+  // of its stamp, so two records that meet there are stamped far less than half this range apart.
+  localparam int ORDER_BITS = 10;
+
   // Scan: each slice has SCAN_SEGMENTS segments; chain k < 4 * SCAN_SEGMENTS runs through a bottom-row slice and
   // the top-row slice that faces it, and the top's own clk and pclk flops take the last chains
   localparam int SCAN_SEGMENTS = 12;
--- a/rtl/rto_ring.sv
+++ b/rtl/rto_ring.sv
@@ -1,8 +1,9 @@
 // Ring manager of a slice. It keeps the valid bits, head pointers and pending marks of every local path in flops,
 // writes sends through the ring banks' write ports and runs the ACK pipeline (grant and read, steer and register,
-// compare and clear). A send waits while an ACK for its slot is still ahead of its compare, and an ACK turns stale
-// when a send writes its slot between its read and its compare. The head scanner borrows one bank's read port per
-// cycle, takes its path snapshot from here, and returns its expiries and pending marks.
+// compare and clear). A send and an ACK of one slot meet the ring in the order of their stamps: a send waits for
+// the ACKs of its slot stamped no later than itself, and an ACK for the sends of its slot stamped before it. The head
+// scanner borrows one bank's read port per cycle, takes its path snapshot from here, and returns its expiries and
+// pending marks.
 module rto_ring
   import rto_pkg::*;
 (
@@ -27,6 +28,8 @@
   input  logic [TSN_BITS-1:0]            ack_tsn,
   input  logic [TIME_BITS-1:0]           ack_stamp,
   output logic                           ack_pop,
+  output logic [LOCAL_PATH_BITS+4:0]     ack_key,
+  input  logic                           ack_key_queued,
 
   // scanner read port and path snapshot
   input  logic [RING_BANKS-1:0]          scan_owned_bank,
@@ -84,6 +87,13 @@
     return {path, slot};
   endfunction
 
+  // Stamps are ordered by their low bits, modulo that range
+  function automatic logic stamped_before(input logic [ORDER_BITS-1:0] first, input logic [ORDER_BITS-1:0] second);
+    logic [ORDER_BITS-1:0] distance;
+    distance = first - second;
+    return distance[ORDER_BITS-1];
+  endfunction
+
   // Per-path state
   logic [SLOTS-1:0] valid_row [PATHS];
   logic [4:0]       head_row [PATHS];
@@ -96,6 +106,7 @@
   logic [4:0]                 send_check_slot;
   logic [ENTRY_BITS-1:0]      send_check_entry;
   logic                       send_check_occupied;
+  logic                       ack_behind_send;
 
   logic [RING_BANKS-1:0]      write_bank;
   logic [ENTRY_BITS-1:0]      write_entry;
@@ -120,8 +131,9 @@
   logic                       compare_write_hit;
 
   // Send check
-  // A send leaves the queue only when no ACK for its slot sits in the input register, the ACK queue or the read
-  // stage. An ACK in its compare stage clears before the send looks at the valid bit one cycle later.
+  // A send leaves the queue only when no ACK for its slot stamped no later than itself sits in the input register or
+  // the ACK queue, and no ACK for its slot is in the read stage. An ACK in its compare stage clears before the send
+  // looks at the valid bit one cycle later. Later ACKs of the slot wait for the send instead (ACK grant).
   assign send_key = key_of(send_path, send_tsn[4:0]);
   assign send_pop = send_valid && !send_key_queued && !(read_valid && read_key == send_key);
 
@@ -175,8 +187,18 @@
   assign bank_write_mask = {{32{write_key[0]}}, {32{!write_key[0]}}};
 
   // ACK grant
-  // The scanner holds one bank's read port in every cycle, and an ACK for that bank waits a cycle.
-  assign ack_pop = ack_valid && !scan_owned_bank[ack_path[1:0]];
+  // The scanner holds one bank's read port in every cycle, and an ACK for that bank waits a cycle. An ACK also waits
+  // while a send of its slot stamped before it is still to be written, which it would otherwise overtake and find
+  // stale. The read enable leaves this hold out to stay off the macro's pins, so a held ACK's read goes unused.
+  assign ack_key = key_of(ack_path, ack_tsn[4:0]);
+  assign ack_behind_send = ack_key_queued
+                           || (send_check_valid && key_of(send_check_path, send_check_slot) == ack_key
+                               && stamped_before(send_check_entry[ENTRY_BITS-TIME_BITS +: ORDER_BITS],
+                                                 ack_stamp[ORDER_BITS-1:0]))
+                           || (write_valid && write_key == ack_key
+                               && stamped_before(write_entry[ENTRY_BITS-TIME_BITS +: ORDER_BITS],
+                                                 ack_stamp[ORDER_BITS-1:0]));
+  assign ack_pop = ack_valid && !scan_owned_bank[ack_path[1:0]] && !ack_behind_send;
 
   for (genvar b = 0; b < RING_BANKS; b++) begin : g_bank_read
     assign bank_read_enable[b] = scan_owned_bank[b] ? scan_read_enable : ack_valid && ack_path[1:0] == 2'(b);
--- a/rtl/rto_slice.sv
+++ b/rtl/rto_slice.sv
@@ -132,45 +132,55 @@
   logic [ACK_BITS-1:0]        ack_head_data;
   logic                       ack_pop;
   logic                       ack_queue_empty;
+  logic [KEY_BITS-1:0]        ack_key;
   logic                       send_key_queued;
+  logic                       ack_key_queued;
 
+  // Records are packed with {path, TSN[4:0]} in their low ten bits, the key of the order checks, and their stamp on
+  // top. A send waits for the ACKs of its key stamped in its own cycle or earlier, and an ACK for the sends of its
+  // key stamped before it.
   rto_slice_inq #(
-    .WIDTH   (SEND_BITS),
-    .KEY_LSB (0),
-    .KEY_BITS(KEY_BITS)
+    .WIDTH          (SEND_BITS),
+    .KEY_LSB        (0),
+    .KEY_BITS       (KEY_BITS),
+    .STAMP_LSB      (SEND_BITS - TIME_BITS),
+    .STAMP_BITS     (ORDER_BITS),
+    .SAME_STAMP_HITS(1'b0)
   ) u_send_queue (
-    .clk       (clk),
-    .rst_n     (reset_n),
-    .in_valid  (send_in_valid),
-    .in_data   (send_in_data),
-    .head_valid(send_head_valid),
-    .head_data (send_head_data),
-    .pop       (send_pop),
-    .credit    (send_credit),
-    .empty     (send_queue_empty),
-    .probe_key ('0),
-    /* verilator lint_off PINCONNECTEMPTY */
-    .probe_hit ()
-    /* verilator lint_on PINCONNECTEMPTY */
+    .clk        (clk),
+    .rst_n      (reset_n),
+    .in_valid   (send_in_valid),
+    .in_data    (send_in_data),
+    .head_valid (send_head_valid),
+    .head_data  (send_head_data),
+    .pop        (send_pop),
+    .credit     (send_credit),
+    .empty      (send_queue_empty),
+    .probe_key  (ack_key),
+    .probe_stamp(ack_head_data[ACK_BITS-TIME_BITS +: ORDER_BITS]),
+    .probe_hit  (ack_key_queued)
   );
 
-  // Records are packed with {path, TSN[4:0]} in their low ten bits, the key of the send check.
   rto_slice_inq #(
-    .WIDTH   (ACK_BITS),
-    .KEY_LSB (0),
-    .KEY_BITS(KEY_BITS)
+    .WIDTH          (ACK_BITS),
+    .KEY_LSB        (0),
+    .KEY_BITS       (KEY_BITS),
+    .STAMP_LSB      (ACK_BITS - TIME_BITS),
+    .STAMP_BITS     (ORDER_BITS),
+    .SAME_STAMP_HITS(1'b1)
   ) u_ack_queue (
-    .clk       (clk),
-    .rst_n     (reset_n),
-    .in_valid  (ack_in_valid),
-    .in_data   (ack_in_data),
-    .head_valid(ack_head_valid),
-    .head_data (ack_head_data),
-    .pop       (ack_pop),
-    .credit    (ack_credit),
-    .empty     (ack_queue_empty),
-    .probe_key (send_key),
-    .probe_hit (send_key_queued)
+    .clk        (clk),
+    .rst_n      (reset_n),
+    .in_valid   (ack_in_valid),
+    .in_data    (ack_in_data),
+    .head_valid (ack_head_valid),
+    .head_data  (ack_head_data),
+    .pop        (ack_pop),
+    .credit     (ack_credit),
+    .empty      (ack_queue_empty),
+    .probe_key  (send_key),
+    .probe_stamp(send_head_data[SEND_BITS-TIME_BITS +: ORDER_BITS]),
+    .probe_hit  (send_key_queued)
   );
 
   // Ring manager
@@ -223,6 +233,8 @@
     .ack_tsn              ({ack_head_data[KEY_BITS +: EPOCH_BITS], ack_head_data[4:0]}),
     .ack_stamp            (ack_head_data[ACK_BITS-1 -: TIME_BITS]),
     .ack_pop              (ack_pop),
+    .ack_key              (ack_key),
+    .ack_key_queued       (ack_key_queued),
     .scan_owned_bank      (scan_owned_bank),
     .scan_read_enable     (scan_read_enable),
     .scan_read_address    (scan_read_address),
--- a/rtl/rto_slice_inq.sv
+++ b/rtl/rto_slice_inq.sv
@@ -1,30 +1,35 @@
 // Input queue of a slice, one for sends and one for ACKs. Records come from the slice's input register and leave
 // from the head, which is entry 0 of a shifting queue or, while the queue is empty, the input register itself, so an
 // idle queue adds no cycle. Every record that leaves returns a credit pulse, and a probe reports whether any record
-// held here (input register included) carries a given key.
+// held here (input register included) carries a given key and was stamped before a given stamp, or in the same
+// cycle where SAME_STAMP_HITS is set.
 module rto_slice_inq #(
   parameter int WIDTH = 16,
   parameter int KEY_LSB = 0,
   parameter int KEY_BITS = 10,
+  parameter int STAMP_LSB = 0,
+  parameter int STAMP_BITS = rto_pkg::ORDER_BITS,
+  parameter bit SAME_STAMP_HITS = 1'b0,
   parameter int DEPTH = rto_pkg::INPUT_QUEUE_DEPTH
 ) (
-  input  logic                clk,
-  input  logic                rst_n,
+  input  logic                  clk,
+  input  logic                  rst_n,
 
   // from the input register
-  input  logic                in_valid,
-  input  logic [WIDTH-1:0]    in_data,
+  input  logic                  in_valid,
+  input  logic [WIDTH-1:0]      in_data,
 
   // head
-  output logic                head_valid,
-  output logic [WIDTH-1:0]    head_data,
-  input  logic                pop,
-  output logic                credit,
+  output logic                  head_valid,
+  output logic [WIDTH-1:0]      head_data,
+  input  logic                  pop,
+  output logic                  credit,
 
   // status
-  output logic                empty,
-  input  logic [KEY_BITS-1:0] probe_key,
-  output logic                probe_hit
+  output logic                  empty,
+  input  logic [KEY_BITS-1:0]   probe_key,
+  input  logic [STAMP_BITS-1:0] probe_stamp,
+  output logic                  probe_hit
 );
 
   logic [DEPTH-1:0] entry_valid;
@@ -79,10 +84,25 @@
   assign empty = !entry_valid[0] && !in_valid;
 
   // Key probe
+  // Stamps are compared modulo 2^STAMP_BITS: a record is older than the probe when the probe's stamp is less than
+  // half that range ahead of its own.
+  function automatic logic stamped_before(input logic [STAMP_BITS-1:0] stamp, input logic [STAMP_BITS-1:0] probe);
+    logic [STAMP_BITS-1:0] distance;
+    if (SAME_STAMP_HITS) begin
+      distance = probe - stamp;
+      return !distance[STAMP_BITS-1];
+    end else begin
+      distance = stamp - probe;
+      return distance[STAMP_BITS-1];
+    end
+  endfunction
+
   always_comb begin
-    probe_hit = in_valid && in_data[KEY_LSB +: KEY_BITS] == probe_key;
+    probe_hit = in_valid && in_data[KEY_LSB +: KEY_BITS] == probe_key
+                && stamped_before(in_data[STAMP_LSB +: STAMP_BITS], probe_stamp);
     for (int i = 0; i < DEPTH; i++) begin
-      if (entry_valid[i] && entry_data[i][KEY_LSB +: KEY_BITS] == probe_key) begin
+      if (entry_valid[i] && entry_data[i][KEY_LSB +: KEY_BITS] == probe_key
+          && stamped_before(entry_data[i][STAMP_LSB +: STAMP_BITS], probe_stamp)) begin
         probe_hit = 1'b1;
       end
     end
