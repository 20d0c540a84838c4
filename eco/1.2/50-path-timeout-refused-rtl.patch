--- a/rtl/rto_reg_file.sv
+++ b/rtl/rto_reg_file.sv
@@ -111,10 +111,14 @@
   logic        mapped;
   logic        write_access;
   logic        bist_refused;
+  logic        timeout_refused;
 
   assign write_access = access & request_write & rst_n;
   assign bist_refused = request_write & (request_address == ADDRESS_BIST_CTRL) & request_wdata[0] & !bist_mode;
 
+  // PATH_TIMEOUT may hold a value learned from March data until the slices have cleared after BIST
+  assign timeout_refused = !request_write & (request_address == ADDRESS_PATH_TIMEOUT) & !ports_open;
+
   // Configuration registers, clock gated since they load only on a write
   logic config_clk;
   logic write_ctrl;
@@ -410,7 +414,7 @@
         response_error <= 1'b1;
       end else begin
         response_rdata <= request_write ? '0 : read_value;
-        response_error <= !mapped | bist_refused;
+        response_error <= !mapped | bist_refused | timeout_refused;
       end
     end
   end
