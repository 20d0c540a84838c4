--- a/rtl/rto_histogram.sv
+++ b/rtl/rto_histogram.sv
@@ -30,6 +30,10 @@
   output logic                               walk_hold,
   output logic                               walk_data_valid,
   output logic [63:0]                        walk_data,
+  output logic                               walk_write_valid,
+  output logic [2:0]                         walk_write_word,
+  output logic [3:0]                         walk_write_lane,
+  output logic [BUCKET_BITS-1:0]             walk_write_count,
   output logic                               quantile_init,
 
   // functional ports of the four histogram collars
@@ -453,6 +457,20 @@
     bg_e_data <= bg_d_data;
   end
 
+  // Sample writes to the walked path
+  // Each write reaches the quantile unit one edge after the bank takes it, from the history registers of stage E.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walk_write_valid <= 1'b0;
+    end else begin
+      walk_write_valid <= sp_d_hot[walk_path[1:0]] & (sp_d_word[5:3] == walk_path[4:2]);
+    end
+  end
+
+  assign walk_write_word = sp_e_word[2:0];
+  assign walk_write_lane = sp_e_lane;
+  assign walk_write_count = sp_e_count;
+
   assign walk_data = bg_d_data;
 
   // The sweep ends after its last write, so the first walk read, two edges later at the earliest, finds the memory
--- a/rtl/rto_quantile.sv
+++ b/rtl/rto_quantile.sv
@@ -1,7 +1,8 @@
 // Quantile unit of a slice: learns each local path's timeout from its histogram and serves it to the scanner.
-// A walk reads the path's eight words twice through the histogram unit. The first pass sums the total N, a serial
-// shift-add forms QUANTILE x N, and the second pass finds the first bucket whose running count reaches it. The
-// bucket's upper edge times MARGIN / 16 is a plain shift, and the result goes into a per-path table.
+// A walk reads the path's eight words once through the histogram unit into a copy, which also takes every count that
+// a sample writes to the path until the last word is in, so the copy and its total N hold the histogram of one cycle.
+// A serial shift-add forms QUANTILE x N, and a pass over the copy finds the first bucket whose running count reaches
+// it. The bucket's upper edge times MARGIN / 16 is a plain shift, and the result goes into a per-path table.
 module rto_quantile
   import rto_pkg::*;
 (
@@ -27,6 +28,10 @@
   input  logic                        walk_hold,
   input  logic                        walk_data_valid,
   input  logic [63:0]                 walk_data,
+  input  logic                        walk_write_valid,
+  input  logic [2:0]                  walk_write_word,
+  input  logic [3:0]                  walk_write_lane,
+  input  logic [BUCKET_BITS-1:0]      walk_write_count,
 
   // head scanner lookup
   input  logic [LOCAL_PATH_BITS-1:0]  lookup_path,
@@ -43,8 +48,9 @@
   localparam int TOTAL_BITS = BUCKET_BITS + 5;
   localparam int PARTIAL_BITS = BUCKET_BITS + 2;
 
-  typedef enum logic [2:0] {
+  typedef enum logic [3:0] {
     WAIT,
+    COPY,
     TOTAL,
     PRODUCT,
     ROUND,
@@ -56,35 +62,102 @@
 
   walk_state_t walk_state;
 
-  // Word stage: running sums of the four lanes
-  logic                         x_valid;
+  // Read, copy and receive counters
+  logic [3:0] issue_count;
+  logic [2:0] copy_count;
+  logic [2:0] receive_count;
+  logic       replay_request;
+  logic       last_word;
+  logic       x_valid;
+
+  assign walk_request = (walk_state == COPY) & ~issue_count[3];
+  assign walk_word = issue_count[2:0];
+  assign replay_request = (walk_state == SEARCH) & ~issue_count[3];
+  assign walk_busy = (walk_state == COPY) | (walk_state == TOTAL) | (walk_state == PRODUCT) | (walk_state == ROUND)
+                     | (walk_state == SEARCH);
+  assign last_word = x_valid & (&receive_count);
+
+  // Path copy
+  // A sample can land between the reads of two words, so the copy takes every count that the histogram writes to
+  // the path until the last word is in, and the total gains one for each sample that lands in a word already read.
+  // The copy and the total then hold the histogram as it stood in one cycle.
+  logic [7:0][63:0] path_copy;
+  logic             copy_load;
+  logic             copy_update;
+  logic             update_counted;
+  logic             late_sample;
+
+  assign copy_load = walk_data_valid & (walk_state == COPY);
+  assign copy_update = walk_write_valid & (walk_state == COPY);
+
+  always_ff @(posedge clk) begin
+    for (int w = 0; w < 8; w++) begin
+      for (int j = 0; j < 4; j++) begin
+        if (copy_update & (walk_write_word == 3'(w)) & walk_write_lane[j]) begin
+          path_copy[w][BUCKET_BITS*j +: BUCKET_BITS] <= walk_write_count;
+        end else if (copy_load & (copy_count == 3'(w))) begin
+          path_copy[w][BUCKET_BITS*j +: BUCKET_BITS] <= walk_data[BUCKET_BITS*j +: BUCKET_BITS];
+        end
+      end
+    end
+  end
+
+  // A written count differs from the copy in bit 0 unless the bucket is saturated, so that bit tells whether the
+  // sample adds to N.
+  always_comb begin
+    update_counted = 1'b0;
+    for (int j = 0; j < 4; j++) begin
+      if (walk_write_lane[j]) begin
+        update_counted = walk_write_count[0] ^ path_copy[walk_write_word][BUCKET_BITS*j];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_sample <= 1'b0;
+    end else begin
+      late_sample <= copy_update & (walk_write_word < copy_count) & update_counted & ~init;
+    end
+  end
+
+  // Word stage: words as they are copied or replayed, and the running sums of their four lanes
+  logic                         replay_valid;
+  logic [63:0]                  replay_data;
   logic [3:0][PARTIAL_BITS-1:0] x_partial;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      replay_valid <= 1'b0;
       x_valid <= 1'b0;
     end else begin
-      x_valid <= walk_data_valid & ~init;
+      replay_valid <= (copy_load | replay_request) & ~init;
+      x_valid <= replay_valid & ~init;
     end
   end
 
+  // The word register is zero between words, so the total adds the word sum in every cycle without an enable.
+  // It loads while a word comes in or its data is still held, and in reset, which clears what it powered up with.
   always_ff @(posedge clk) begin
-    x_partial[0] <= PARTIAL_BITS'(walk_data[15:0]);
-    x_partial[1] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16]);
-    x_partial[2] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16]) + PARTIAL_BITS'(walk_data[47:32]);
-    x_partial[3] <= PARTIAL_BITS'(walk_data[15:0]) + PARTIAL_BITS'(walk_data[31:16])
-                    + (PARTIAL_BITS'(walk_data[47:32]) + PARTIAL_BITS'(walk_data[63:48]));
+    if (!rst_n || copy_load || replay_request || |replay_data) begin
+      if (copy_load) begin
+        replay_data <= walk_data;
+      end else if (replay_request) begin
+        replay_data <= path_copy[issue_count[2:0]];
+      end else begin
+        replay_data <= '0;
+      end
+    end
   end
 
-  // Read and receive counters
-  logic [3:0] issue_count;
-  logic [2:0] receive_count;
-  logic       last_word;
-
-  assign walk_request = ((walk_state == TOTAL) | (walk_state == SEARCH)) & ~issue_count[3];
-  assign walk_word = issue_count[2:0];
-  assign walk_busy = (walk_state == TOTAL) | (walk_state == PRODUCT) | (walk_state == ROUND) | (walk_state == SEARCH);
-  assign last_word = x_valid & (&receive_count);
+  always_ff @(posedge clk) begin
+    x_partial[0] <= PARTIAL_BITS'(replay_data[15:0]);
+    x_partial[1] <= PARTIAL_BITS'(replay_data[15:0]) + PARTIAL_BITS'(replay_data[31:16]);
+    x_partial[2] <= PARTIAL_BITS'(replay_data[15:0]) + PARTIAL_BITS'(replay_data[31:16])
+                    + PARTIAL_BITS'(replay_data[47:32]);
+    x_partial[3] <= PARTIAL_BITS'(replay_data[15:0]) + PARTIAL_BITS'(replay_data[31:16])
+                    + (PARTIAL_BITS'(replay_data[47:32]) + PARTIAL_BITS'(replay_data[63:48]));
+  end
 
   // Bucket search
   logic [TOTAL_BITS-1:0]   total;
@@ -138,16 +211,21 @@
       walk_state <= WAIT;
       walk_path <= '0;
       issue_count <= '0;
+      copy_count <= '0;
       receive_count <= '0;
     end else if (init) begin
       walk_state <= WAIT;
       walk_path <= '0;
       issue_count <= '0;
+      copy_count <= '0;
       receive_count <= '0;
     end else begin
-      if (walk_accept) begin
+      if (walk_accept | replay_request) begin
         issue_count <= issue_count + 1'b1;
       end
+      if (copy_load) begin
+        copy_count <= copy_count + 1'b1;
+      end
       if (x_valid) begin
         receive_count <= receive_count + 1'b1;
       end
@@ -155,10 +233,15 @@
       case (walk_state)
         WAIT: begin
           if (!walk_hold) begin
-            walk_state <= TOTAL;
+            walk_state <= COPY;
             issue_count <= '0;
           end
         end
+        COPY: begin
+          if (copy_load & (&copy_count)) begin
+            walk_state <= TOTAL;
+          end
+        end
         TOTAL: begin
           if (last_word) begin
             walk_state <= PRODUCT;
@@ -201,10 +284,8 @@
         total <= '0;
         learned_new <= 1'b0;
       end
-      TOTAL: begin
-        if (x_valid) begin
-          total <= total + TOTAL_BITS'(x_partial[3]);
-        end
+      COPY, TOTAL: begin
+        total <= total + TOTAL_BITS'(x_partial[3]) + TOTAL_BITS'(late_sample);
         product_high <= '0;
         product_bit <= 4'd9;
         quantile_bits <= cfg_quantile;
--- a/rtl/rto_slice.sv
+++ b/rtl/rto_slice.sv
@@ -335,6 +335,10 @@
   logic                                 walk_hold;
   logic                                 walk_data_valid;
   logic [63:0]                          walk_data;
+  logic                                 walk_write_valid;
+  logic [2:0]                           walk_write_word;
+  logic [3:0]                           walk_write_lane;
+  logic [BUCKET_BITS-1:0]               walk_write_count;
   logic                                 quantile_init;
   logic [HIST_BANKS-1:0]                hist_read_enable;
   logic [HIST_BANKS-1:0][5:0]           hist_read_address;
@@ -363,6 +367,10 @@
     .walk_hold         (walk_hold),
     .walk_data_valid   (walk_data_valid),
     .walk_data         (walk_data),
+    .walk_write_valid  (walk_write_valid),
+    .walk_write_word   (walk_write_word),
+    .walk_write_lane   (walk_write_lane),
+    .walk_write_count  (walk_write_count),
     .quantile_init     (quantile_init),
     .bank_read_enable  (hist_read_enable),
     .bank_read_address (hist_read_address),
@@ -392,6 +400,10 @@
     .walk_hold          (walk_hold),
     .walk_data_valid    (walk_data_valid),
     .walk_data          (walk_data),
+    .walk_write_valid   (walk_write_valid),
+    .walk_write_word    (walk_write_word),
+    .walk_write_lane    (walk_write_lane),
+    .walk_write_count   (walk_write_count),
     .lookup_path        (lookup_path),
     .lookup_timeout     (lookup_timeout),
     .cfg_path_select    (path_select_in),
