Broken copy: a clear in the same cycle as a discarded beat wins over it.
run sof_clear

--- a/rtl/tile_ingest.sv
+++ b/rtl/tile_ingest.sv
@@ -116,11 +116,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sof_error <= 1'b0;
-    end else if (accept & (in_picture ? src_sof : ~src_sof)) begin
-      sof_error <= 1'b1;
     end else if (sof_clear) begin
-      // a clear from STATUS (release 1.1); a discard in the same cycle wins
       sof_error <= 1'b0;
+    end else if (accept & (in_picture ? src_sof : ~src_sof)) begin
+      sof_error <= 1'b1;
     end
   end
 
