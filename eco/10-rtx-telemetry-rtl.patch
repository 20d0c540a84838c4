diff --git a/rtl/rto_engine.sv b/rtl/rto_engine.sv
index 437ab33..564cd75 100644
--- a/rtl/rto_engine.sv
+++ b/rtl/rto_engine.sv
@@ -230,6 +230,10 @@ module rto_engine
   );
 
   // Merge
+  logic                 rtx_held_tap;
+  logic                 rtx_moved_tap;
+  logic [TIME_BITS-1:0] rtx_age_tap;
+
   rto_merge u_merge (
     .clk          (clk),
     .rst_n        (core_rst_n),
@@ -241,7 +245,10 @@ module rto_engine
     .expiry_credit(slice_expiry_credit),
     .rtx_valid    (rtx_valid),
     .rtx_ready    (rtx_ready),
-    .rtx_data     (rtx_data)
+    .rtx_data     (rtx_data),
+    .rtx_held_tap (rtx_held_tap),
+    .rtx_moved_tap(rtx_moved_tap),
+    .rtx_age_tap  (rtx_age_tap)
   );
 
   // Registers
@@ -284,6 +291,9 @@ module rto_engine
     .event_bad_ack      (event_bad_ack),
     .path_timeout       (slice_path_timeout),
     .path_learned       (slice_path_learned),
+    .rtx_held_tap       (rtx_held_tap),
+    .rtx_moved_tap      (rtx_moved_tap),
+    .rtx_age_tap        (rtx_age_tap),
     .bist_start         (register_bist_start),
     .bist_done          (bist_done),
     .bist_pass          (bist_pass),
diff --git a/rtl/rto_merge.sv b/rtl/rto_merge.sv
index 1f3751a..27b7604 100644
--- a/rtl/rto_merge.sv
+++ b/rtl/rto_merge.sv
@@ -20,7 +20,12 @@ module rto_merge
   // East port
   output logic                         rtx_valid,
   input  logic                         rtx_ready,
-  output logic [RECORD_BITS-1:0]       rtx_data
+  output logic [RECORD_BITS-1:0]       rtx_data,
+
+  // Port telemetry
+  output logic                         rtx_held_tap,
+  output logic                         rtx_moved_tap,
+  output logic [TIME_BITS-1:0]         rtx_age_tap
 );
 
   localparam int SLICE_BITS = $clog2(SLICES);
@@ -163,4 +168,21 @@ module rto_merge
 
   assign rtx_data = {(RECORD_BITS - REQUEST_BITS)'(0), output_request};
 
+  // Port telemetry taps
+  // The register file is far from the east pins, so the handshake and the age field are registered here.
+  // rtx_ready reaches two of these flops only, since its input budget leaves little room for a wide select.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rtx_held_tap <= 1'b0;
+      rtx_moved_tap <= 1'b0;
+    end else begin
+      rtx_held_tap <= rtx_valid & !rtx_ready;
+      rtx_moved_tap <= rtx_valid & rtx_ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    rtx_age_tap <= output_request[REQUEST_BITS-1 -: TIME_BITS];
+  end
+
 endmodule
diff --git a/rtl/rto_reg_file.sv b/rtl/rto_reg_file.sv
index 9ee98f6..d1d8972 100644
--- a/rtl/rto_reg_file.sv
+++ b/rtl/rto_reg_file.sv
@@ -47,6 +47,11 @@ module rto_reg_file
   input  logic [TIMEOUT_BITS-1:0]      path_timeout [SLICES],
   input  logic [SLICES-1:0]            path_learned,
 
+  // Retransmit port telemetry, registered at the east pins
+  input  logic                         rtx_held_tap,
+  input  logic                         rtx_moved_tap,
+  input  logic [TIME_BITS-1:0]         rtx_age_tap,
+
   // Memory test
   output logic                         bist_start,
   input  logic                         bist_done,
@@ -74,8 +79,10 @@ module rto_reg_file
   localparam logic [11:0] ADDRESS_BAD_PATH        = 12'h040;
   localparam logic [11:0] ADDRESS_EXPIRED         = 12'h044;
   localparam logic [11:0] ADDRESS_ACK_LATENCY_MAX = 12'h048;
+  localparam logic [11:0] ADDRESS_RTX_HELD        = 12'h04C;
   localparam logic [11:0] ADDRESS_PATH_SELECT     = 12'h050;
   localparam logic [11:0] ADDRESS_PATH_TIMEOUT    = 12'h054;
+  localparam logic [11:0] ADDRESS_RTX_AGE_MAX     = 12'h058;
   localparam logic [11:0] ADDRESS_BIST_CTRL       = 12'h060;
   localparam logic [11:0] ADDRESS_BIST_STATUS     = 12'h064;
   localparam logic [11:0] ADDRESS_BIST_FAIL_LO    = 12'h068;
@@ -324,6 +331,36 @@ module rto_reg_file
     end
   end
 
+  // Retransmit port telemetry
+  // One step register after the hop from the east strip, then the counter and the maximum, like the event counters.
+  // The step keeps the age of a request that moved and zero in every other cycle.
+  logic                 rtx_held_step;
+  logic [TIME_BITS-1:0] rtx_age_step;
+  logic [31:0]          rtx_held_count;
+  logic [TIME_BITS-1:0] rtx_age_maximum;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rtx_held_step <= 1'b0;
+      rtx_age_step <= '0;
+    end else begin
+      rtx_held_step <= rtx_held_tap;
+      rtx_age_step <= rtx_moved_tap ? rtx_age_tap : '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || counter_clear) begin
+      rtx_held_count <= '0;
+      rtx_age_maximum <= '0;
+    end else begin
+      rtx_held_count <= rtx_held_count + 32'(rtx_held_step);
+      if (rtx_age_step > rtx_age_maximum) begin
+        rtx_age_maximum <= rtx_age_step;
+      end
+    end
+  end
+
   // Selected path timeout
   logic [TIMEOUT_BITS-1:0] selected_timeout;
   logic                    selected_learned;
@@ -353,8 +390,10 @@ module rto_reg_file
       ADDRESS_BAD_PATH:        read_value = bad_path_count;
       ADDRESS_EXPIRED:         read_value = expired_count;
       ADDRESS_ACK_LATENCY_MAX: read_value = 32'(latency_maximum);
+      ADDRESS_RTX_HELD:        read_value = rtx_held_count;
       ADDRESS_PATH_SELECT:     read_value = 32'(cfg_path_select);
       ADDRESS_PATH_TIMEOUT:    read_value = {selected_learned, (31 - TIMEOUT_BITS)'(0), selected_timeout};
+      ADDRESS_RTX_AGE_MAX:     read_value = 32'(rtx_age_maximum);
       ADDRESS_BIST_CTRL:       read_value = '0;
       ADDRESS_BIST_STATUS:     read_value = {29'd0, bist_busy, bist_pass, bist_done};
       ADDRESS_BIST_FAIL_LO:    read_value = bist_fail[31:0];
diff --git a/rtl/rto_regs.sv b/rtl/rto_regs.sv
index 9ec1967..8969d56 100644
--- a/rtl/rto_regs.sv
+++ b/rtl/rto_regs.sv
@@ -45,6 +45,11 @@ module rto_regs
   input  logic [TIMEOUT_BITS-1:0]      path_timeout [SLICES],
   input  logic [SLICES-1:0]            path_learned,
 
+  // Retransmit port telemetry
+  input  logic                         rtx_held_tap,
+  input  logic                         rtx_moved_tap,
+  input  logic [TIME_BITS-1:0]         rtx_age_tap,
+
   // Memory test
   output logic                         bist_start,
   input  logic                         bist_done,
@@ -113,6 +118,9 @@ module rto_regs
     .event_bad_ack      (event_bad_ack),
     .path_timeout       (path_timeout),
     .path_learned       (path_learned),
+    .rtx_held_tap       (rtx_held_tap),
+    .rtx_moved_tap      (rtx_moved_tap),
+    .rtx_age_tap        (rtx_age_tap),
     .bist_start         (bist_start),
     .bist_done          (bist_done),
     .bist_pass          (bist_pass),
