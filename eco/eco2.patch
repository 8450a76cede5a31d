--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -43,7 +43,7 @@
   localparam logic [9:0] ADDR_FILTER2 = 10'h008;
 
   localparam logic [15:0] BLOCK_ID = 16'h524d;
-  localparam logic [7:0] REVISION = 8'h21;
+  localparam logic [7:0] REVISION = 8'h22;
   localparam logic [8:0] RESET_WIDTH_M1 = 9'd479;
   localparam logic [8:0] RESET_HEIGHT_M1 = 9'd269;
   localparam logic [19:0] RESET_LAMBDA = 20'd24;
@@ -65,6 +65,7 @@
   logic mapped;
   logic error;
   logic status_write;
+  logic id_write;
 
   logic write_pic_size;
   logic write_lambda;
@@ -108,6 +109,9 @@
   // STATUS takes writes from release 1.1 (ECO 1): bit 2 clears SOF_ERROR,
   // and no write to STATUS is an error. Its read data stay zero.
   assign status_write = pwrite & sel_status;
+  // From release 2.2 (ECO 2) a write to ID completes without an error, and
+  // its data are ignored.
+  assign id_write = pwrite & sel_id;
 
   // access phase
   assign pready = prst_n;
@@ -269,7 +273,7 @@
   always_ff @(posedge pclk) begin
     if (psel) begin
       prdata <= read_value;
-      pslverr <= error & !status_write;
+      pslverr <= error & !status_write & !id_write;
     end else begin
       prdata <= '0;
       pslverr <= 1'b0;
--- a/tb/rmd_tb.sv
+++ b/tb/rmd_tb.sv
@@ -39,8 +39,8 @@
 
   // ID contents and the answer to a write to ID
   localparam logic [15:0] BLOCK_ID = 16'h524d;
-  localparam logic [7:0] REVISION = 8'h21;
-  localparam bit ID_WRITE_ERROR = 1'b1;
+  localparam logic [7:0] REVISION = 8'h22;
+  localparam bit ID_WRITE_ERROR = 1'b0;
 
   // configuration {filter, discount, lambda, height_m1, width_m1}
   localparam logic [122:0] RESET_CONFIG = {65'd0, 20'd0, 20'd24, 9'd269, 9'd479};
