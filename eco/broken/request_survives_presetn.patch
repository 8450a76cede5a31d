Broken copy: clear_request holds its value through the APB reset.
run sof_clear_resets

--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -150,7 +150,7 @@
   // and two writes are at least two pclk cycles apart
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
-      clear_request <= 1'b0;
+      clear_request <= clear_request;
     end else begin
       clear_request <= status_clear;
     end
