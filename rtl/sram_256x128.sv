// 256x128 single-port SRAM behind its own clock gate
module sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clock;

  // The enable comes from registers and covers every cycle with ce high, so
  // a gated-off macro only sees cycles in which it would stay idle anyway.
  clock_gate u_clock_gate (
    .clk_in     (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .clk_out    (macro_clock)
  );

  enable_covers_ce: assert property (@(posedge clk) ce |-> clock_enable)
    else $error("%m: ce high with the clock gate closed");

  fakeram_256x128 u_macro (
    .clk    (macro_clock),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
