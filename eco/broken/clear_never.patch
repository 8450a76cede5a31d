Broken copy: the clear never reaches ingest.
run sof_clear

--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -171,7 +171,7 @@
     end
   end
 
-  assign sof_clear = clear_request_sync & !clear_request_seen;
+  assign sof_clear = 1'b0;
 
   // status counters
   always_ff @(posedge clk) begin
