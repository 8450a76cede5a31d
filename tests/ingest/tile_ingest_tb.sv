// Ingest alone: one-tile pictures, each src_sof right after the last beat
module tile_ingest_tb;
  import rmd_pkg::*;
  logic clk = 0;
  logic rst_n = 0;
  logic src_valid = 0, src_sof = 0;
  logic src_ready;
  logic [127:0] src_data = '0;
  cfg_t cfg_pending;
  logic cfg_valid = 0;
  logic sof_error;
  logic tb0_ce, tb0_we, tb1_ce, tb1_we, tb0_clock_enable, tb1_clock_enable;
  logic [7:0] tb0_addr, tb1_addr;
  logic [127:0] tb0_wdata, tb1_wdata, tb0_rdata, tb1_rdata;
  logic tile_ready, tile_pic_first, tile_release, fetch_read;
  cfg_t tile_cfg;
  logic [7:0] fetch_addr;
  logic [127:0] fetch_rdata;
  logic [127:0] mem0 [256], mem1 [256];
  int errors = 0;
  logic wrong_settings = 0;
  int taken = 0;
  logic holding = 0;
  int hold_count = 0;

  always #5 clk = ~clk;

  tile_ingest dut (.clk, .rst_n, .scan_en(1'b0), .src_valid, .src_ready, .src_sof, .src_data,
    .cfg_pending, .cfg_valid, .sof_error, .sof_clear(1'b0),
    .tb0_ce, .tb0_we, .tb0_addr, .tb0_wdata, .tb0_rdata, .tb0_clock_enable,
    .tb1_ce, .tb1_we, .tb1_addr, .tb1_wdata, .tb1_rdata, .tb1_clock_enable,
    .tile_ready, .tile_pic_first, .tile_cfg, .tile_release, .fetch_read, .fetch_addr, .fetch_rdata);

  always_ff @(posedge clk) begin
    if (tb0_ce & tb0_we) mem0[tb0_addr] <= tb0_wdata;
    if (tb1_ce & tb1_we) mem1[tb1_addr] <= tb1_wdata;
  end
  assign tb0_rdata = '0;
  assign tb1_rdata = '0;
  assign fetch_read = 1'b0;
  assign fetch_addr = '0;

  // fetch: takes a ready tile, checks its settings, holds it 20 cycles
  assign tile_release = holding & (hold_count == 20);
  always_ff @(posedge clk) begin
    if (!holding & tile_ready) begin
      holding <= 1;
      hold_count <= 0;
      if (tile_pic_first) begin
        if (tile_cfg.lambda !== 20'(taken + 1)) begin
          $error("picture %0d taken with lambda %0d", taken + 1, tile_cfg.lambda);
          wrong_settings <= 1;
        end else $display("picture %0d taken with its own lambda %0d", taken + 1, tile_cfg.lambda);
        taken++;
      end
    end else if (holding) begin
      hold_count <= hold_count + 1;
      if (tile_release) holding <= 0;
    end
  end

  initial begin
    cfg_pending = '0;
    cfg_pending.width_m1 = 9'd7;
    cfg_pending.height_m1 = 9'd7;
    cfg_pending.lambda = 20'd1;
    repeat (4) @(negedge clk);
    rst_n = 1; cfg_valid = 1;
    @(negedge clk);
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 256; b++) begin
        src_valid = 1; src_sof = (b == 0); src_data = {p[7:0], b[7:0]};
        while (!src_ready) @(negedge clk);
        @(negedge clk);
        if (b == 0) cfg_pending.lambda = 20'(p + 2);
      end
    end
    src_valid = 0;
    repeat (400) @(posedge clk);
    if (wrong_settings) errors++;
    if (taken != 3) begin $error("%0d pictures taken", taken); errors++; end
    if (mem0[255] !== {8'd2, 8'd255} || mem1[255] !== {8'd1, 8'd255}) begin
      $error("last words %h %h", mem0[255], mem1[255]); errors++;
    end
    if (errors) $display("UNIT FAIL"); else $display("UNIT PASS");
    $finish;
  end
endmodule
