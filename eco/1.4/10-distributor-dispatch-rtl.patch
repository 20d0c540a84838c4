--- a/rtl/rto_late_select.sv
+++ b/rtl/rto_late_select.sv
@@ -0,0 +1,14 @@
+// Two-way select for a signal that arrives late in the cycle. Synthesis keeps it as a stage of its own, so the
+// select reaches the output through one gate and the logic that feeds the two inputs is built without it.
+module rto_late_select #(
+  parameter int WIDTH = 1
+) (
+  input  logic             select,
+  input  logic [WIDTH-1:0] when_set,
+  input  logic [WIDTH-1:0] when_clear,
+  output logic [WIDTH-1:0] chosen
+);
+
+  assign chosen = select ? when_set : when_clear;
+
+endmodule
--- a/rtl/rto_distributor.sv
+++ b/rtl/rto_distributor.sv
@@ -96,7 +96,6 @@
   logic [TSN_BITS-1:0]        send_head_tsn;
   logic                       send_head_resend;
   logic [TIME_BITS-1:0]       send_head_stamp;
-  logic [SLICE_BITS-1:0]      send_head_slice;
   logic                       send_head_bad;
 
   assign send_ready = send_ready_flop & port_rst_n;
@@ -106,7 +105,6 @@
   assign send_head_tsn = send_skid_valid ? send_skid_tsn : send_data[8 +: TSN_BITS];
   assign send_head_resend = send_skid_valid ? send_skid_resend : send_data[32];
   assign send_head_stamp = send_skid_valid ? send_skid_stamp : time_now;
-  assign send_head_slice = send_head_path[SLICE_BITS-1:0];
   assign send_head_bad = {1'b0, send_head_path} >= PATH_LIMIT;
 
   // ACK stream head
@@ -120,7 +118,6 @@
   logic [PATH_BITS-1:0]       ack_head_path;
   logic [TSN_BITS-1:0]        ack_head_tsn;
   logic [TIME_BITS-1:0]       ack_head_stamp;
-  logic [SLICE_BITS-1:0]      ack_head_slice;
   logic                       ack_head_bad;
 
   assign ack_ready = ack_ready_flop & port_rst_n;
@@ -129,44 +126,111 @@
   assign ack_head_path = ack_skid_valid ? ack_skid_path : ack_data[PATH_BITS-1:0];
   assign ack_head_tsn = ack_skid_valid ? ack_skid_tsn : ack_data[8 +: TSN_BITS];
   assign ack_head_stamp = ack_skid_valid ? ack_skid_stamp : time_now;
-  assign ack_head_slice = ack_head_path[SLICE_BITS-1:0];
   assign ack_head_bad = {1'b0, ack_head_path} >= PATH_LIMIT;
 
+  // Dispatch, for the skid register and for the port apart
+  // The record at the port arrives late in the cycle, so each slice's term is formed for both sources, and the
+  // skid register's valid only selects between them. The skid register's terms come from registers alone.
+  logic [SLICES-1:0] ack_skid_take;
+  logic [SLICES-1:0] ack_port_take;
+  logic [SLICES-1:0] send_skid_take;
+  logic [SLICES-1:0] send_port_take;
+  logic              ack_skid_bad;
+  logic              ack_port_bad;
+  logic              send_skid_bad;
+  logic              send_port_bad;
+
+  assign ack_skid_bad = {1'b0, ack_skid_path} >= PATH_LIMIT;
+  assign ack_port_bad = {1'b0, ack_data[PATH_BITS-1:0]} >= PATH_LIMIT;
+  assign send_skid_bad = {1'b0, send_skid_path} >= PATH_LIMIT;
+  assign send_port_bad = {1'b0, send_data[PATH_BITS-1:0]} >= PATH_LIMIT;
+
+  always_comb begin
+    for (int i = 0; i < SLICES; i++) begin
+      ack_skid_take[i] = !ack_skid_bad & ack_credit_available[i] & (ack_skid_path[SLICE_BITS-1:0] == SLICE_BITS'(i));
+      ack_port_take[i] = ack_move & !ack_port_bad & ack_credit_available[i]
+                         & (ack_data[SLICE_BITS-1:0] == SLICE_BITS'(i));
+      send_skid_take[i] = !send_skid_bad & send_credit_available[i]
+                          & (send_skid_path[SLICE_BITS-1:0] == SLICE_BITS'(i));
+      send_port_take[i] = send_move & !send_port_bad & send_credit_available[i]
+                          & (send_data[SLICE_BITS-1:0] == SLICE_BITS'(i));
+    end
+  end
+
   // ACK dispatch
-  logic ack_go;
-  logic ack_drop;
-  logic ack_stays;
+  logic              ack_drop;
+  logic              ack_stays;
+  logic [SLICES-1:0] ack_slice_go;
+
+  // An ACK stays when its slice has no credit. At the port that is the credit that the record's slice bits select,
+  // formed without the dispatch terms of the other slices.
+  logic ack_skid_stays;
+  logic ack_port_stays;
 
-  assign ack_go = ack_head_valid & !ack_head_bad & ack_credit_available[ack_head_slice];
+  assign ack_slice_go = ack_skid_valid ? ack_skid_take : ack_port_take;
   assign ack_drop = ack_head_valid & ack_head_bad;
-  assign ack_stays = ack_head_valid & !ack_go & !ack_drop;
+  assign ack_skid_stays = !ack_skid_bad & !ack_credit_available[ack_skid_path[SLICE_BITS-1:0]];
+  assign ack_port_stays = ack_move & !ack_port_bad & !ack_credit_available[ack_data[SLICE_BITS-1:0]];
+  assign ack_stays = ack_skid_valid ? ack_skid_stays : ack_port_stays;
 
   // Send dispatch behind older ACKs
   // A send from the skid register waits only for an ACK that was already held when the send
   // arrived. A send from the port waits for any ACK that stays here at the end of this cycle,
   // since that ACK moved in this cycle or earlier.
-  logic send_order_ok;
-  logic send_go;
-  logic send_drop;
-  logic send_stays;
+  // Each slice's dispatch is formed for both outcomes of the ACK that the port decides last, and that ACK
+  // selects between them as the last step.
+  logic              send_drop;
+  logic [SLICES-1:0] send_go_if_ack_stays;
+  logic [SLICES-1:0] send_go_if_ack_moves;
+  logic              send_stays_if_ack_stays;
+  logic              send_stays_if_ack_moves;
+  logic [SLICES-1:0] slice_send_valid_next;
 
-  assign send_order_ok = send_skid_valid ? !(send_skid_behind_ack & ack_stays) : !ack_stays;
-  assign send_go = send_head_valid & !send_head_bad & send_credit_available[send_head_slice] & send_order_ok;
+  assign send_go_if_ack_stays = send_skid_valid ? send_skid_take & {SLICES{!send_skid_behind_ack}} : '0;
+  assign send_go_if_ack_moves = send_skid_valid ? send_skid_take : send_port_take;
   assign send_drop = send_head_valid & send_head_bad;
-  assign send_stays = send_head_valid & !send_go & !send_drop;
+  assign send_stays_if_ack_stays = send_head_valid & !send_drop & !(|send_go_if_ack_stays);
+  assign send_stays_if_ack_moves = send_head_valid & !send_drop & !(|send_go_if_ack_moves);
 
   // Skid registers and readies
+  // The send's ready, skid valid and order mark, and each slice's broadcast valid, are formed with the reset for
+  // both outcomes of the ACK, which selects as the last step.
+  logic [2:0]        send_state_if_ack_stays;
+  logic [2:0]        send_state_if_ack_moves;
+  logic [2:0]        send_state_next;
+  logic [SLICES-1:0] send_valid_if_ack_stays;
+  logic [SLICES-1:0] send_valid_if_ack_moves;
+
+  assign send_state_if_ack_stays = {3{rst_n}} & {ports_open & !send_stays_if_ack_stays, send_stays_if_ack_stays,
+                                                 send_stays_if_ack_stays & (!send_skid_valid | send_skid_behind_ack)};
+  assign send_state_if_ack_moves = {3{rst_n}} & {ports_open & !send_stays_if_ack_moves, send_stays_if_ack_moves, 1'b0};
+  assign send_valid_if_ack_stays = {SLICES{rst_n}} & send_go_if_ack_stays;
+  assign send_valid_if_ack_moves = {SLICES{rst_n}} & send_go_if_ack_moves;
+
+  rto_late_select #(
+    .WIDTH(3)
+  ) u_send_state_select (
+    .select(ack_stays),
+    .when_set(send_state_if_ack_stays),
+    .when_clear(send_state_if_ack_moves),
+    .chosen(send_state_next)
+  );
+
+  rto_late_select #(
+    .WIDTH(SLICES)
+  ) u_send_valid_select (
+    .select(ack_stays),
+    .when_set(send_valid_if_ack_stays),
+    .when_clear(send_valid_if_ack_moves),
+    .chosen(slice_send_valid_next)
+  );
+
   always_ff @(posedge clk) begin
+    {send_ready_flop, send_skid_valid, send_skid_behind_ack} <= send_state_next;
     if (!rst_n) begin
-      send_ready_flop <= 1'b0;
-      send_skid_valid <= 1'b0;
-      send_skid_behind_ack <= 1'b0;
       ack_ready_flop <= 1'b0;
       ack_skid_valid <= 1'b0;
     end else begin
-      send_ready_flop <= ports_open & !send_stays;
-      send_skid_valid <= send_stays;
-      send_skid_behind_ack <= send_stays & ack_stays & (!send_skid_valid | send_skid_behind_ack);
       ack_ready_flop <= ports_open & !ack_stays;
       ack_skid_valid <= ack_stays;
     end
@@ -191,14 +255,11 @@
 
   // Broadcast registers, which drive the spine with no logic after them
   always_ff @(posedge clk) begin
+    slice_send_valid <= slice_send_valid_next;
     if (!rst_n) begin
-      slice_send_valid <= '0;
       slice_ack_valid <= '0;
     end else begin
-      for (int i = 0; i < SLICES; i++) begin
-        slice_send_valid[i] <= send_go & (send_head_slice == SLICE_BITS'(i));
-        slice_ack_valid[i] <= ack_go & (ack_head_slice == SLICE_BITS'(i));
-      end
+      slice_ack_valid <= ack_slice_go;
     end
   end
 
@@ -217,18 +278,58 @@
   end
 
   // Credit counters
+  // Both next counts come from registers alone, so the dispatch, which the west inputs decide late in the cycle,
+  // only selects between them.
+  logic [CREDIT_BITS-1:0] send_credits_kept [SLICES];
+  logic [CREDIT_BITS-1:0] send_credits_taken [SLICES];
+  logic [CREDIT_BITS-1:0] ack_credits_kept [SLICES];
+  logic [CREDIT_BITS-1:0] ack_credits_taken [SLICES];
+
+  always_comb begin
+    for (int i = 0; i < SLICES; i++) begin
+      send_credits_kept[i] = send_credit_return[i] ? send_credits[i] + 1'b1 : send_credits[i];
+      send_credits_taken[i] = send_credit_return[i] ? send_credits[i] : send_credits[i] - 1'b1;
+      ack_credits_kept[i] = ack_credit_return[i] ? ack_credits[i] + 1'b1 : ack_credits[i];
+      ack_credits_taken[i] = ack_credit_return[i] ? ack_credits[i] : ack_credits[i] - 1'b1;
+    end
+  end
+
+  // A send's next count for both outcomes of the ACK, which then selects one
+  logic [CREDIT_BITS-1:0] send_credits_if_ack_stays [SLICES];
+  logic [CREDIT_BITS-1:0] send_credits_if_ack_moves [SLICES];
+  logic [CREDIT_BITS-1:0] send_credits_next [SLICES];
+
+  // The reset is applied ahead of the select, so that the select drives the register alone.
+  always_comb begin
+    for (int i = 0; i < SLICES; i++) begin
+      if (!rst_n) begin
+        send_credits_if_ack_stays[i] = CREDIT_BITS'(INPUT_QUEUE_DEPTH);
+        send_credits_if_ack_moves[i] = CREDIT_BITS'(INPUT_QUEUE_DEPTH);
+      end else begin
+        send_credits_if_ack_stays[i] = send_go_if_ack_stays[i] ? send_credits_taken[i] : send_credits_kept[i];
+        send_credits_if_ack_moves[i] = send_go_if_ack_moves[i] ? send_credits_taken[i] : send_credits_kept[i];
+      end
+    end
+  end
+
+  for (genvar i = 0; i < SLICES; i++) begin : g_send_credit
+    rto_late_select #(
+      .WIDTH(CREDIT_BITS)
+    ) u_select (
+      .select(ack_stays),
+      .when_set(send_credits_if_ack_stays[i]),
+      .when_clear(send_credits_if_ack_moves[i]),
+      .chosen(send_credits_next[i])
+    );
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < SLICES; i++) begin
+      send_credits[i] <= send_credits_next[i];
       if (!rst_n) begin
-        send_credits[i] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH);
         ack_credits[i] <= CREDIT_BITS'(INPUT_QUEUE_DEPTH);
       end else begin
-        send_credits[i] <= send_credits[i]
-                           - CREDIT_BITS'(send_go & (send_head_slice == SLICE_BITS'(i)))
-                           + CREDIT_BITS'(send_credit_return[i]);
-        ack_credits[i] <= ack_credits[i]
-                          - CREDIT_BITS'(ack_go & (ack_head_slice == SLICE_BITS'(i)))
-                          + CREDIT_BITS'(ack_credit_return[i]);
+        ack_credits[i] <= ack_slice_go[i] ? ack_credits_taken[i] : ack_credits_kept[i];
       end
     end
   end
