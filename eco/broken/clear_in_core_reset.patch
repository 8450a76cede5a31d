Broken copy: the clear's clk flops take the APB reset, so a clear is taken while rst_n is low.
run sof_clear_resets

--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -158,13 +158,13 @@
 
   sync_cell u_sync_clear_request (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(prst_n),
     .d    (clear_request),
     .q    (clear_request_sync)
   );
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!prst_n) begin
       clear_request_seen <= 1'b0;
     end else begin
       clear_request_seen <= clear_request_sync;
