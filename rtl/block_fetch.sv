// Block walk and neighbour fetch for the fetch stage.
//
// We walk the blocks of the held tile in raster order, skipping those outside
// the picture. The gradient unit reads the rows of a block on its own as soon
// as the previous result is published, and it has the tile buffer port first.
// Once the scheduler has taken that result, the read sequence here fills the
// result registers, the raw reference line and the left column store, and the
// block is published when the builder and the gradient unit are done too.
module block_fetch
  import rmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_ready,
  input  logic         tile_pic_first,
  input  cfg_t         tile_cfg,
  output logic         tile_release,
  output logic         fetch_read,
  output logic [7:0]   fetch_addr,
  input  logic [127:0] fetch_rdata,

  output logic         lb_ce,
  output logic         lb_we,
  output logic [7:0]   lb_addr,
  output logic [127:0] lb_wdata,
  input  logic [127:0] lb_rdata,
  output logic         lb_clock_enable,

  output logic         grad_start,
  input  logic         grad_row_request,
  input  logic [2:0]   grad_row_index,
  output logic [63:0]  grad_row_data,
  input  logic         grad_done,
  output logic         result_load,

  output logic [32:0]  ref_write,
  output logic [263:0] ref_data,
  output logic         ref_final,
  output logic [4:0]   ref_avail,
  input  logic         ref_done,

  output logic         fr_valid,
  input  logic         fr_take,
  output logic [511:0] fr_pixels,
  output logic [8:0]   fr_blk_x,
  output logic [8:0]   fr_blk_y,
  output logic         fr_pic_first,
  output logic         fr_pic_last,
  output logic         fr_tile_last,
  output cfg_t         fr_cfg
);

  // Read sequence steps: the two words of the row above, eight below-left
  // samples, then the eight block rows.
  localparam logic [4:0] STEP_ABOVE = 5'd0;
  localparam logic [4:0] STEP_ABOVE_SECOND = 5'd1;
  localparam logic [4:0] STEP_BELOW_FIRST = 5'd2;
  localparam logic [4:0] STEP_BELOW_LAST = 5'd9;
  localparam logic [4:0] STEP_ROW_FIRST = 5'd10;
  localparam logic [4:0] STEP_ROW_LAST = 5'd17;

  // current block
  logic       block_valid;
  logic       tile_first;
  logic [5:0] tile_x;
  logic [5:0] tile_y;
  logic [2:0] tx;
  logic [2:0] ty;
  cfg_t       picture_cfg;

  // block progress
  logic       gradient_started;
  logic       read_started;
  logic       read_active;
  logic       read_finished;
  logic [4:0] read_step;
  logic       outputs_free;

  // returning reads
  logic       return_issued;
  logic       return_needed;
  logic       return_line;
  logic [4:0] return_step;

  // left column store and corner copies
  logic [63:0] left_store [8];
  logic [7:0]  corner_left;
  logic [7:0]  corner_above;

  logic [8:0] bx;
  logic [8:0] by;
  logic       last_column;
  logic       last_row;
  logic       row_end;
  logic       tile_end;
  logic       avail_below;
  logic       avail_left;
  logic       avail_corner;
  logic       avail_top;
  logic       avail_right;

  logic        walk_clock;
  logic        picture_clock;
  logic        fields_clock;
  logic        sequence_clock;
  logic        corners_clock;
  logic        corner_left_load;
  logic        corner_above_load;
  logic        tile_start;
  logic        read_begin;
  logic        read_running;
  logic        step_needed;
  logic        step_line;
  logic        step_tile;
  logic        read_go;
  logic        publish;
  logic [2:0]  step_index;
  logic [1:0]  below_column;
  logic [5:0]  above_row;
  logic [1:0]  second_column;
  logic [7:0]  step_address;
  logic [7:0]  line_first;
  logic [7:0]  line_second;
  logic        line_write;
  logic [127:0] return_data;
  logic [63:0] return_half;
  logic [2:0]  return_index;
  logic        return_row;
  logic [63:0] left_here;
  logic [63:0] left_below;
  logic [7:0]  below_sample;

  // position and availability
  assign bx = {tile_x, tx};
  assign by = {tile_y, ty};
  assign last_column = bx == picture_cfg.width_m1;
  assign last_row = by == picture_cfg.height_m1;
  assign row_end = (tx == 3'd7) | last_column;
  assign tile_end = row_end & ((ty == 3'd7) | last_row);

  assign avail_left = bx != 9'd0;
  assign avail_below = avail_left & (ty != 3'd7) & ~last_row;
  assign avail_corner = avail_left & (by != 9'd0);
  assign avail_top = by != 9'd0;
  assign avail_right = avail_top & ~last_column & ((ty == 3'd0) | (tx != 3'd7));
  assign ref_avail = {avail_right, avail_top, avail_corner, avail_left, avail_below};

  // phase starts
  assign tile_start = ~block_valid & tile_ready;
  assign grad_start = block_valid & ~gradient_started;
  assign read_begin = block_valid & ~read_started & outputs_free;
  assign read_running = read_active | read_begin;
  assign publish = block_valid & gradient_started & read_finished & grad_done & ref_done;
  assign result_load = publish;
  assign tile_release = publish & tile_end;

  // tile and block walk
  clock_gate u_walk_gate (
    .clk_in     (clk),
    .enable     (tile_start | publish | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_x <= 6'd0;
      tile_y <= 6'd0;
      tx <= 3'd0;
      ty <= 3'd0;
    end else if (tile_start) begin
      block_valid <= 1'b1;
      tile_first <= tile_pic_first;
      tx <= 3'd0;
      ty <= 3'd0;
      if (tile_pic_first) begin
        tile_x <= 6'd0;
        tile_y <= 6'd0;
      end else if (tile_x == picture_cfg.width_m1[8:3]) begin
        tile_x <= 6'd0;
        tile_y <= tile_y + 6'd1;
      end else begin
        tile_x <= tile_x + 6'd1;
      end
    end else begin
      // publish, the gate's only other opening
      if (tile_end) begin
        block_valid <= 1'b0;
      end else if (row_end) begin
        tx <= 3'd0;
        ty <= ty + 3'd1;
      end else begin
        tx <= tx + 3'd1;
      end
    end
  end

  // picture copy
  clock_gate u_picture_gate (
    .clk_in     (clk),
    .enable     ((tile_start & tile_pic_first) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (picture_clock)
  );

  always_ff @(posedge picture_clock) begin
    picture_cfg <= tile_cfg;
  end

  // block progress flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_started <= 1'b0;
      read_started <= 1'b0;
      read_finished <= 1'b0;
      outputs_free <= 1'b1;
      fr_valid <= 1'b0;
    end else begin
      if (publish) begin
        gradient_started <= 1'b0;
      end else if (grad_start) begin
        gradient_started <= 1'b1;
      end

      if (publish) begin
        read_started <= 1'b0;
      end else if (read_begin) begin
        read_started <= 1'b1;
      end

      if (publish) begin
        read_finished <= 1'b0;
      end else if (return_issued & (return_step == STEP_ROW_LAST)) begin
        read_finished <= 1'b1;
      end

      if (read_begin) begin
        outputs_free <= 1'b0;
      end else if (fr_valid & fr_take) begin
        outputs_free <= 1'b1;
      end

      if (publish) begin
        fr_valid <= 1'b1;
      end else if (fr_take) begin
        fr_valid <= 1'b0;
      end
    end
  end

  // block fields of the result
  clock_gate u_fields_gate (
    .clk_in     (clk),
    .enable     (read_begin | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    fr_blk_x <= bx;
    fr_blk_y <= by;
    fr_pic_first <= tile_first & (tx == 3'd0) & (ty == 3'd0);
    fr_pic_last <= last_column & last_row;
    fr_tile_last <= tile_end;
    fr_cfg <= picture_cfg;
  end

  // read sequence
  always_comb begin
    if (read_step == STEP_ABOVE) begin
      step_needed = avail_top;
    end else if (read_step == STEP_ABOVE_SECOND) begin
      step_needed = avail_top & (tx[0] ? avail_right : (tx != 3'd0));
    end else if (read_step <= STEP_BELOW_LAST) begin
      step_needed = avail_below & (tx != 3'd0);
    end else begin
      step_needed = 1'b1;
    end
  end

  assign step_line = (read_step <= STEP_ABOVE_SECOND) & (ty == 3'd0);
  assign step_tile = step_needed & ~step_line;
  assign read_go = read_running & ~(step_tile & grad_row_request);

  // The sequence registers hold still from the cycle after the last return
  // on, so they share one gate. return_line is cleared between reads to keep
  // it that way.
  clock_gate u_sequence_gate (
    .clk_in     (clk),
    .enable     (read_running | return_issued | ref_final | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= STEP_ABOVE;
      return_issued <= 1'b0;
      return_needed <= 1'b0;
      return_line <= 1'b0;
      return_step <= STEP_ABOVE;
      ref_final <= 1'b0;
    end else begin
      if (read_go & (read_step == STEP_ROW_LAST)) begin
        read_active <= 1'b0;
        read_step <= STEP_ABOVE;
      end else if (read_go) begin
        read_active <= 1'b1;
        read_step <= read_step + 5'd1;
      end else if (read_begin) begin
        read_active <= 1'b1;
      end

      return_issued <= read_go;
      return_needed <= read_go & step_needed;
      return_line <= read_go & step_line;
      return_step <= read_step;
      ref_final <= return_issued & (return_step == STEP_BELOW_LAST);
    end
  end

  // read addresses
  assign step_index = read_step[2:0] - 3'd2;
  assign below_column = 2'((tx - 3'd1) >> 1);
  assign above_row = {ty - 3'd1, 3'b111};
  assign second_column = tx[0] ? tx[2:1] + 2'd1 : tx[2:1] - 2'd1;

  always_comb begin
    if (read_step == STEP_ABOVE) begin
      step_address = {above_row, tx[2:1]};
    end else if (read_step == STEP_ABOVE_SECOND) begin
      step_address = {above_row, second_column};
    end else if (read_step <= STEP_BELOW_LAST) begin
      step_address = {ty + 3'd1, step_index, below_column};
    end else begin
      step_address = {ty, step_index, tx[2:1]};
    end
  end

  assign fetch_read = grad_row_request | (read_go & step_tile);
  assign fetch_addr = grad_row_request ? {ty, grad_row_index, tx[2:1]} : step_address;
  assign grad_row_data = return_half;

  // line buffer
  assign line_first = {tile_x, tx[2:1]};
  assign line_second = tx[0] ? line_first + 8'd1 : line_first - 8'd1;
  assign line_write = return_issued & (return_step == STEP_ROW_LAST) & (ty == 3'd7) & ~tx[0];

  assign lb_ce = (read_go & step_needed & step_line) | line_write;
  assign lb_clock_enable = (read_running & step_needed & step_line) | line_write;
  assign lb_we = line_write;
  assign lb_addr = (line_write | ~read_step[0]) ? line_first : line_second;
  assign lb_wdata = fetch_rdata;

  // returned words
  assign return_data = return_line ? lb_rdata : fetch_rdata;
  assign return_half = tx[0] ? fetch_rdata[127:64] : fetch_rdata[63:0];
  assign below_sample = tx[0] ? fetch_rdata[63:56] : fetch_rdata[127:120];
  assign return_index = return_step[2:0] - 3'd2;
  assign return_row = return_issued & (return_step >= STEP_ROW_FIRST);

  // block rows, one gated group each
  for (genvar y = 0; y < 8; y++) begin : gen_row
    logic row_clock;
    logic [63:0] row_samples;

    clock_gate u_row_gate (
      .clk_in     (clk),
      .enable     ((return_row & (return_index == 3'(y))) | ~rst_n),
      .test_enable(scan_en),
      .clk_out    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_samples <= return_half;
    end

    assign fr_pixels[64 * y +: 64] = row_samples;
  end

  // left column store, one gated group of eight rows per block row
  for (genvar g = 0; g < 8; g++) begin : gen_store
    logic store_clock;
    logic [63:0] column_rows;

    clock_gate u_store_gate (
      .clk_in     (clk),
      .enable     ((return_row & (ty == g)) | ~rst_n),
      .test_enable(scan_en),
      .clk_out    (store_clock)
    );

    always_ff @(posedge store_clock) begin
      column_rows <= {return_half[63:56], column_rows[63:8]};
    end

    assign left_store[g] = column_rows;
  end

  assign left_here = left_store[ty];
  assign left_below = left_store[ty + 3'd1];

  // corner copies
  assign corner_left_load = read_begin & (tx == 3'd0);
  assign corner_above_load = return_needed & (return_step == STEP_ABOVE) & (tx == 3'd7) & (ty == 3'd0);

  clock_gate u_corners_gate (
    .clk_in     (clk),
    .enable     (corner_left_load | corner_above_load),
    .test_enable(scan_en),
    .clk_out    (corners_clock)
  );

  always_ff @(posedge corners_clock) begin
    if (corner_left_load) begin
      corner_left <= left_here[63:56];
    end

    if (corner_above_load) begin
      corner_above <= return_data[127:120];
    end
  end

  // Raw reference samples go to their slots as they arrive. Slots of
  // unavailable groups may take stale data here, since the builder replaces
  // them on ref_final.
  always_comb begin
    ref_write = '0;

    for (int k = 0; k < 8; k++) begin
      ref_data[8 * (15 - k) +: 8] = left_here[8 * k +: 8];
    end
    ref_data[17 * 8 +: 64] = tx[0] ? return_data[127:64] : return_data[63:0];
    ref_data[25 * 8 +: 64] = tx[0] ? return_data[63:0] : return_data[127:64];

    if (read_begin) begin
      ref_data[16 * 8 +: 8] = (ty == 3'd0) ? corner_above : corner_left;
      for (int k = 0; k < 8; k++) begin
        ref_data[8 * (7 - k) +: 8] = left_below[8 * k +: 8];
      end
    end else begin
      ref_data[16 * 8 +: 8] = tx[0] ? return_data[63:56] : return_data[127:120];
      for (int k = 0; k < 8; k++) begin
        ref_data[8 * k +: 8] = below_sample;
      end
    end

    if (read_begin) begin
      ref_write[15:8] = 8'hff;
      if (tx == 3'd0) begin
        ref_write[7:0] = 8'hff;
        ref_write[16] = 1'b1;
      end
    end

    if (return_needed & (return_step == STEP_ABOVE)) begin
      ref_write[24:17] = 8'hff;
      if (tx[0]) begin
        ref_write[16] = 1'b1;
      end else begin
        ref_write[32:25] = 8'hff;
      end
    end

    if (return_needed & (return_step == STEP_ABOVE_SECOND)) begin
      if (tx[0]) begin
        ref_write[32:25] = 8'hff;
      end else begin
        ref_write[16] = 1'b1;
      end
    end

    if (return_needed & (return_step >= STEP_BELOW_FIRST) & (return_step <= STEP_BELOW_LAST)) begin
      ref_write[{3'b000, ~return_index}] = 1'b1;
    end
  end

endmodule
