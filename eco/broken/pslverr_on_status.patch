Broken copy: writes to STATUS still complete with pslverr high.
run sof_clear

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -258,7 +258,7 @@
   always_ff @(posedge pclk) begin
     if (psel) begin
       prdata <= read_value;
-      pslverr <= error & !status_write;
+      pslverr <= error;
     end else begin
       prdata <= '0;
       pslverr <= 1'b0;
