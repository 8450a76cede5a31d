// Intra rough mode decision engine: instances and wiring only
module rmd_top
  import rmd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_sof,
  input  logic [127:0] src_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [63:0]  rec_data,

  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_side,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_side,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // configuration and status
  cfg_t        cfg_regs;
  logic        commit;
  logic        status_busy;
  logic        status_configured;
  logic        status_sof_error;
  logic        status_clear;
  logic        sof_clear;
  logic [15:0] status_pictures;
  cfg_t        cfg_pending;
  logic        cfg_valid;
  logic        sof_error;
  logic        picture_done;

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .scan_en           (scan_en),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_regs          (cfg_regs),
    .commit            (commit),
    .status_clear      (status_clear),
    .status_busy       (status_busy),
    .status_configured (status_configured),
    .status_sof_error  (status_sof_error),
    .status_pictures   (status_pictures)
  );

  config_sync u_config_sync (
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .cfg_regs          (cfg_regs),
    .commit            (commit),
    .status_clear      (status_clear),
    .status_busy       (status_busy),
    .status_configured (status_configured),
    .status_sof_error  (status_sof_error),
    .status_pictures   (status_pictures),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_pending       (cfg_pending),
    .cfg_valid         (cfg_valid),
    .sof_error         (sof_error),
    .sof_clear         (sof_clear),
    .picture_done      (picture_done)
  );

  // tile buffers and ingest
  logic         tb0_ce;
  logic         tb0_we;
  logic [7:0]   tb0_addr;
  logic [127:0] tb0_wdata;
  logic [127:0] tb0_rdata;
  logic         tb1_ce;
  logic         tb1_we;
  logic [7:0]   tb1_addr;
  logic [127:0] tb1_wdata;
  logic [127:0] tb1_rdata;
  logic         tb0_clock_enable;
  logic         tb1_clock_enable;
  logic         tile_ready;
  logic         tile_pic_first;
  cfg_t         tile_cfg;
  logic         tile_release;
  logic         fetch_read;
  logic [7:0]   fetch_addr;
  logic [127:0] fetch_rdata;

  tile_ingest u_tile_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .src_valid        (src_valid),
    .src_ready        (src_ready),
    .src_sof          (src_sof),
    .src_data         (src_data),
    .cfg_pending      (cfg_pending),
    .cfg_valid        (cfg_valid),
    .sof_error        (sof_error),
    .sof_clear        (sof_clear),
    .tb0_ce           (tb0_ce),
    .tb0_we           (tb0_we),
    .tb0_addr         (tb0_addr),
    .tb0_wdata        (tb0_wdata),
    .tb0_rdata        (tb0_rdata),
    .tb0_clock_enable (tb0_clock_enable),
    .tb1_ce           (tb1_ce),
    .tb1_we           (tb1_we),
    .tb1_addr         (tb1_addr),
    .tb1_wdata        (tb1_wdata),
    .tb1_rdata        (tb1_rdata),
    .tb1_clock_enable (tb1_clock_enable),
    .tile_ready       (tile_ready),
    .tile_pic_first   (tile_pic_first),
    .tile_cfg         (tile_cfg),
    .tile_release     (tile_release),
    .fetch_read       (fetch_read),
    .fetch_addr       (fetch_addr),
    .fetch_rdata      (fetch_rdata)
  );

  sram_256x128 u_tile_buffer0 (
    .clk          (clk),
    .clock_enable (tb0_clock_enable),
    .scan_en      (scan_en),
    .ce           (tb0_ce),
    .we           (tb0_we),
    .addr         (tb0_addr),
    .wdata        (tb0_wdata),
    .rdata        (tb0_rdata)
  );

  sram_256x128 u_tile_buffer1 (
    .clk          (clk),
    .clock_enable (tb1_clock_enable),
    .scan_en      (scan_en),
    .ce           (tb1_ce),
    .we           (tb1_we),
    .addr         (tb1_addr),
    .wdata        (tb1_wdata),
    .rdata        (tb1_rdata)
  );

  // fetch stage
  logic         lb_ce;
  logic         lb_we;
  logic [7:0]   lb_addr;
  logic [127:0] lb_wdata;
  logic [127:0] lb_rdata;
  logic         lb_clock_enable;
  logic         grad_start;
  logic         grad_row_request;
  logic [2:0]   grad_row_index;
  logic [63:0]  grad_row_data;
  logic         grad_done;
  logic         result_load;
  logic [32:0]  ref_write;
  logic [263:0] ref_data;
  logic         ref_final;
  logic [4:0]   ref_avail;
  logic         ref_done;

  logic         fr_valid;
  logic         fr_take;
  logic [511:0] fr_pixels;
  logic [263:0] fr_ref_raw;
  logic [263:0] fr_ref_smooth;
  logic [7:0]   fr_dc;
  logic [13:0]  fr_plane_a;
  logic [11:0]  fr_plane_b;
  logic [11:0]  fr_plane_c;
  logic [20:0]  fr_dirs;
  logic [8:0]   fr_blk_x;
  logic [8:0]   fr_blk_y;
  logic         fr_pic_first;
  logic         fr_pic_last;
  logic         fr_tile_last;
  cfg_t         fr_cfg;

  block_fetch u_block_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tile_ready       (tile_ready),
    .tile_pic_first   (tile_pic_first),
    .tile_cfg         (tile_cfg),
    .tile_release     (tile_release),
    .fetch_read       (fetch_read),
    .fetch_addr       (fetch_addr),
    .fetch_rdata      (fetch_rdata),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_addr          (lb_addr),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .lb_clock_enable  (lb_clock_enable),
    .grad_start       (grad_start),
    .grad_row_request (grad_row_request),
    .grad_row_index   (grad_row_index),
    .grad_row_data    (grad_row_data),
    .grad_done        (grad_done),
    .result_load      (result_load),
    .ref_write        (ref_write),
    .ref_data         (ref_data),
    .ref_final        (ref_final),
    .ref_avail        (ref_avail),
    .ref_done         (ref_done),
    .fr_valid         (fr_valid),
    .fr_take          (fr_take),
    .fr_pixels        (fr_pixels),
    .fr_blk_x         (fr_blk_x),
    .fr_blk_y         (fr_blk_y),
    .fr_pic_first     (fr_pic_first),
    .fr_pic_last      (fr_pic_last),
    .fr_tile_last     (fr_tile_last),
    .fr_cfg           (fr_cfg)
  );

  sram_256x128 u_line_buffer (
    .clk          (clk),
    .clock_enable (lb_clock_enable),
    .scan_en      (scan_en),
    .ce           (lb_ce),
    .we           (lb_we),
    .addr         (lb_addr),
    .wdata        (lb_wdata),
    .rdata        (lb_rdata)
  );

  reference_builder u_reference_builder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ref_write     (ref_write),
    .ref_data      (ref_data),
    .ref_final     (ref_final),
    .ref_avail     (ref_avail),
    .ref_filter    (fr_cfg.filter[1:0]),
    .ref_done      (ref_done),
    .fr_ref_raw    (fr_ref_raw),
    .fr_ref_smooth (fr_ref_smooth),
    .fr_dc         (fr_dc),
    .fr_plane_a    (fr_plane_a),
    .fr_plane_b    (fr_plane_b),
    .fr_plane_c    (fr_plane_c)
  );

  gradient_unit u_gradient_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .grad_start       (grad_start),
    .grad_row_request (grad_row_request),
    .grad_row_index   (grad_row_index),
    .grad_row_data    (grad_row_data),
    .grad_done        (grad_done),
    .result_load      (result_load),
    .fr_dirs          (fr_dirs)
  );

  // evaluate stage
  logic                    slot_ok;
  logic                    slot_reserve;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][6:0]   lane_mode;
  logic [LANES-1:0][1:0]   lane_sub_block;
  logic [LANES-1:0]        lane_smooth;
  logic [127:0]            original_feed;
  logic [263:0]            ref_raw;
  logic [263:0]            ref_smooth;
  logic [7:0]              dc;
  logic [13:0]             plane_a;
  logic [11:0]             plane_b;
  logic [11:0]             plane_c;
  logic                    blk_start;
  logic [19:0]             blk_lambda;
  logic [19:0]             blk_discount;
  logic [20:0]             blk_dirs;
  logic [8:0]              blk_x;
  logic [8:0]              blk_y;
  logic [8:0]              blk_width_m1;
  logic                    blk_pic_first;
  logic                    blk_pic_last;
  logic                    blk_tile_last;

  lane_scheduler #(
    .LANES (LANES)
  ) u_lane_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fr_valid       (fr_valid),
    .fr_take        (fr_take),
    .fr_pixels      (fr_pixels),
    .fr_ref_raw     (fr_ref_raw),
    .fr_ref_smooth  (fr_ref_smooth),
    .fr_dc          (fr_dc),
    .fr_plane_a     (fr_plane_a),
    .fr_plane_b     (fr_plane_b),
    .fr_plane_c     (fr_plane_c),
    .fr_dirs        (fr_dirs),
    .fr_blk_x       (fr_blk_x),
    .fr_blk_y       (fr_blk_y),
    .fr_pic_first   (fr_pic_first),
    .fr_pic_last    (fr_pic_last),
    .fr_tile_last   (fr_tile_last),
    .fr_cfg         (fr_cfg),
    .slot_ok        (slot_ok),
    .slot_reserve   (slot_reserve),
    .lane_valid     (lane_valid),
    .lane_mode      (lane_mode),
    .lane_sub_block (lane_sub_block),
    .lane_smooth    (lane_smooth),
    .original_feed  (original_feed),
    .ref_raw        (ref_raw),
    .ref_smooth     (ref_smooth),
    .dc             (dc),
    .plane_a        (plane_a),
    .plane_b        (plane_b),
    .plane_c        (plane_c),
    .blk_start      (blk_start),
    .blk_lambda     (blk_lambda),
    .blk_discount   (blk_discount),
    .blk_dirs       (blk_dirs),
    .blk_x          (blk_x),
    .blk_y          (blk_y),
    .blk_width_m1   (blk_width_m1),
    .blk_pic_first  (blk_pic_first),
    .blk_pic_last   (blk_pic_last),
    .blk_tile_last  (blk_tile_last)
  );

  // lanes pass the original sub-block along, one cycle per lane
  logic [LANES:0][127:0]   original_chain;
  logic [LANES-1:0]        lane_satd_valid;
  logic [LANES-1:0][16:0]  lane_satd;
  logic [LANES-1:0][6:0]   lane_satd_mode;
  logic [LANES-1:0]        lane_satd_first;
  logic [LANES-1:0]        lane_satd_last;

  assign original_chain[0] = original_feed;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    prediction_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .work_valid     (lane_valid[lane]),
      .work_mode      (lane_mode[lane]),
      .work_sub_block (lane_sub_block[lane]),
      .work_smooth    (lane_smooth[lane]),
      .ref_raw        (ref_raw),
      .ref_smooth     (ref_smooth),
      .dc             (dc),
      .plane_a        (plane_a),
      .plane_b        (plane_b),
      .plane_c        (plane_c),
      .original_in    (original_chain[lane]),
      .original_out   (original_chain[lane+1]),
      .satd_valid     (lane_satd_valid[lane]),
      .satd           (lane_satd[lane]),
      .satd_mode      (lane_satd_mode[lane]),
      .satd_first     (lane_satd_first[lane]),
      .satd_last      (lane_satd_last[lane])
    );
  end

  logic [6:0]   mpm_left;
  logic [6:0]   mpm_above;
  logic         mpm_advance;
  logic         winner_valid;
  logic [6:0]   winner_mode;
  logic         rq_valid;
  logic [215:0] rq_list;
  logic [20:0]  rq_dirs;
  logic [8:0]   rq_blk_x;
  logic [8:0]   rq_blk_y;
  logic         rq_pic_last;

  mode_ranker #(
    .LANES (LANES)
  ) u_mode_ranker (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_satd_valid (lane_satd_valid),
    .lane_satd       (lane_satd),
    .lane_satd_mode  (lane_satd_mode),
    .lane_satd_first (lane_satd_first),
    .lane_satd_last  (lane_satd_last),
    .blk_start       (blk_start),
    .blk_lambda      (blk_lambda),
    .blk_discount    (blk_discount),
    .blk_dirs        (blk_dirs),
    .blk_x           (blk_x),
    .blk_y           (blk_y),
    .blk_pic_last    (blk_pic_last),
    .mpm_left        (mpm_left),
    .mpm_above       (mpm_above),
    .mpm_advance     (mpm_advance),
    .winner_valid    (winner_valid),
    .winner_mode     (winner_mode),
    .rq_valid        (rq_valid),
    .rq_list         (rq_list),
    .rq_dirs         (rq_dirs),
    .rq_blk_x        (rq_blk_x),
    .rq_blk_y        (rq_blk_y),
    .rq_pic_last     (rq_pic_last)
  );

  mpm_store u_mpm_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .blk_start     (blk_start),
    .blk_x         (blk_x),
    .blk_y         (blk_y),
    .blk_width_m1  (blk_width_m1),
    .blk_pic_first (blk_pic_first),
    .blk_tile_last (blk_tile_last),
    .mpm_advance   (mpm_advance),
    .winner_valid  (winner_valid),
    .winner_mode   (winner_mode),
    .mpm_left      (mpm_left),
    .mpm_above     (mpm_above)
  );

  // record stage
  logic         buffer_ce;
  logic         buffer_we;
  logic [5:0]   buffer_addr;
  logic [255:0] buffer_wdata;
  logic [255:0] buffer_rdata;
  logic         buffer_clock_enable;

  record_queue u_record_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_ok             (slot_ok),
    .slot_reserve        (slot_reserve),
    .rq_valid            (rq_valid),
    .rq_list             (rq_list),
    .rq_dirs             (rq_dirs),
    .rq_blk_x            (rq_blk_x),
    .rq_blk_y            (rq_blk_y),
    .rq_pic_last         (rq_pic_last),
    .buffer_ce           (buffer_ce),
    .buffer_we           (buffer_we),
    .buffer_addr         (buffer_addr),
    .buffer_wdata        (buffer_wdata),
    .buffer_rdata        (buffer_rdata),
    .buffer_clock_enable (buffer_clock_enable),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .picture_done        (picture_done)
  );

  sram_64x256 u_record_buffer (
    .clk          (clk),
    .clock_enable (buffer_clock_enable),
    .scan_en      (scan_en),
    .ce           (buffer_ce),
    .we           (buffer_we),
    .addr         (buffer_addr),
    .wdata        (buffer_wdata),
    .rdata        (buffer_rdata)
  );

  // pass-through bus to the motion search
  bus_pipe u_bus_pipe (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bus_in_data  (bus_in_data),
    .bus_in_side  (bus_in_side),
    .bus_out_data (bus_out_data),
    .bus_out_side (bus_out_side)
  );

endmodule
