Broken copy: the core reset does not clear the clear's synchronizer.
run sof_clear_resets

--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -158,7 +158,7 @@
 
   sync_cell u_sync_clear_request (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d    (clear_request),
     .q    (clear_request_sync)
   );
