Broken copy: the clear acts one clk edge late.
run sof_clear

--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -171,7 +171,17 @@
     end
   end
 
-  assign sof_clear = clear_request_sync & !clear_request_seen;
+  logic clear_request_late;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_request_late <= 1'b0;
+    end else begin
+      clear_request_late <= clear_request_seen;
+    end
+  end
+
+  assign sof_clear = clear_request_seen & !clear_request_late;
 
   // status counters
   always_ff @(posedge clk) begin
