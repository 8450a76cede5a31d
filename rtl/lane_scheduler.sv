// Starts a block on the lanes and holds its context while they evaluate it.
// Lane i runs mode i + LANES r in round r, starting that round 4r + i cycles
// after lane 0 and taking one 4x4 sub-block per cycle, so one block takes
// 4 ceil(65 / LANES) cycles and the next one follows without a gap.
//
// The lanes are staggered, so lane i > 0 still works on a block for up to i
// cycles after lane 0 has started the next one. We keep a single copy of the
// context and no per-lane select. The reference lines are read in the lanes'
// window stage only, where the old block's last read comes before the new
// block's first, so the copy is taken between the two and the 528 line wires
// are shared by all lanes. The original block is read later, at the
// residual, so it leaves one sub-block per cycle and passes down the row of
// lanes through one 128-bit register in each, which delays it by the lane's
// stagger.
module lane_scheduler #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      fr_valid,
  output logic                      fr_take,
  input  logic [511:0]              fr_pixels,
  input  logic [263:0]              fr_ref_raw,
  input  logic [263:0]              fr_ref_smooth,
  input  logic [7:0]                fr_dc,
  input  logic [13:0]               fr_plane_a,
  input  logic [11:0]               fr_plane_b,
  input  logic [11:0]               fr_plane_c,
  input  logic [20:0]               fr_dirs,
  input  logic [8:0]                fr_blk_x,
  input  logic [8:0]                fr_blk_y,
  input  logic                      fr_pic_first,
  input  logic                      fr_pic_last,
  input  logic                      fr_tile_last,
  input  rmd_pkg::cfg_t             fr_cfg,

  input  logic                      slot_ok,
  output logic                      slot_reserve,

  output logic [LANES-1:0]          lane_valid,
  output logic [LANES-1:0][6:0]     lane_mode,
  output logic [LANES-1:0][1:0]     lane_sub_block,
  output logic [LANES-1:0]          lane_smooth,
  output logic [127:0]              original_feed,
  output logic [263:0]              ref_raw,
  output logic [263:0]              ref_smooth,
  output logic [7:0]                dc,
  output logic [13:0]               plane_a,
  output logic [11:0]               plane_b,
  output logic [11:0]               plane_c,

  output logic                      blk_start,
  output logic [19:0]               blk_lambda,
  output logic [19:0]               blk_discount,
  output logic [20:0]               blk_dirs,
  output logic [8:0]                blk_x,
  output logic [8:0]                blk_y,
  output logic [8:0]                blk_width_m1,
  output logic                      blk_pic_first,
  output logic                      blk_pic_last,
  output logic                      blk_tile_last
);

  localparam int ROUNDS = (rmd_pkg::NUM_MODES + LANES - 1) / LANES;
  localparam int PERIOD = 4 * ROUNDS;

  // block start
  logic start;
  logic [6:0] period_count;
  logic [2:0] take_delay;

  // lane 0 sequence
  logic sequence_valid;
  logic [6:0] sequence_base;
  logic [1:0] sequence_sub_block;
  logic [64:0] sequence_filter;
  logic plane_clock;
  logic filter_clock;

  // per-lane copies of the sequence
  logic [LANES-1:1] delay_valid;
  logic [LANES-1:1][6:0] delay_base;
  logic [LANES-1:1][1:0] delay_sub_block;
  logic [LANES-1:1][LANES-1:0] delay_filter;
  logic [LANES-1:0] stagger_valid;
  logic [LANES-1:0][6:0] stagger_base;
  logic [LANES-1:0][1:0] stagger_sub_block;
  logic [LANES-1:0][LANES-1:0] stagger_filter;

  // original sub-blocks
  logic [511:0] pixels;
  logic [2:0][1:0] feed_sub_block;

  // block context
  logic context_clk;

  // A block is decided three cycles before its result is copied. The lanes
  // start on it in between and do not read the copy before then, while the
  // previous block still reads the old one.
  assign start = fr_valid & slot_ok & (period_count == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count <= '0;
      take_delay <= '0;
      blk_start <= 1'b0;
    end else begin
      if (start) begin
        period_count <= 7'(PERIOD - 1);
      end else if (period_count != 7'd0) begin
        period_count <= period_count - 7'd1;
      end
      take_delay <= {take_delay[1:0], start};
      blk_start <= take_delay[2];
    end
  end

  assign fr_take = take_delay[2];
  assign slot_reserve = take_delay[2];

  // lane 0 sequence of modes and sub-blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
      sequence_base <= '0;
      sequence_sub_block <= '0;
    end else if (start) begin
      sequence_valid <= 1'b1;
      sequence_base <= '0;
      sequence_sub_block <= '0;
    end else if (sequence_valid) begin
      sequence_sub_block <= sequence_sub_block + 2'd1;
      if (sequence_sub_block == 2'd3) begin
        sequence_base <= sequence_base + 7'(LANES);
        if (sequence_base + 7'(LANES) > 7'd64) begin
          sequence_valid <= 1'b0;
        end
      end
    end
  end

  // Only round 0 reads the plane parameters, so they are taken with the
  // decision, which gives lane 1 a cycle to hold its own copy.
  clock_gate u_plane_gate (
    .clk_in     (clk),
    .enable     (start),
    .test_enable(scan_en),
    .clk_out    (plane_clock)
  );

  always_ff @(posedge plane_clock) begin
    plane_a <= fr_plane_a;
    plane_b <= fr_plane_b;
    plane_c <= fr_plane_c;
  end

  // filter bits, one round at a time
  clock_gate u_filter_gate (
    .clk_in     (clk),
    .enable     (start | (sequence_valid & (sequence_sub_block == 2'd3))),
    .test_enable(scan_en),
    .clk_out    (filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    if (start) begin
      sequence_filter <= fr_cfg.filter;
    end else begin
      sequence_filter <= sequence_filter >> LANES;
    end
  end

  // lane i follows lane 0 by i cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      for (int i = 1; i < LANES; i++) begin
        delay_valid[i] <= stagger_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < LANES; i++) begin
      delay_base[i] <= stagger_base[i - 1];
      delay_sub_block[i] <= stagger_sub_block[i - 1];
      delay_filter[i] <= stagger_filter[i - 1];
    end
  end

  always_comb begin
    stagger_valid[0] = sequence_valid;
    stagger_base[0] = sequence_base;
    stagger_sub_block[0] = sequence_sub_block;
    stagger_filter[0] = sequence_filter[LANES-1:0];
    for (int i = 1; i < LANES; i++) begin
      stagger_valid[i] = delay_valid[i];
      stagger_base[i] = delay_base[i];
      stagger_sub_block[i] = delay_sub_block[i];
      stagger_filter[i] = delay_filter[i];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane_control
    assign lane_mode[i] = stagger_base[i] + 7'(i);
    assign lane_valid[i] = stagger_valid[i] & (lane_mode[i] <= 7'd64);
    assign lane_sub_block[i] = stagger_sub_block[i];
    assign lane_smooth[i] = stagger_filter[i][i];
  end

  // Block context, copied once per block. It holds no reset state, so its
  // gate needs no reset term.
  clock_gate u_context_gate (
    .clk_in     (clk),
    .enable     (take_delay[2]),
    .test_enable(scan_en),
    .clk_out    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    pixels <= fr_pixels;
    ref_raw <= fr_ref_raw;
    ref_smooth <= fr_ref_smooth;
    dc <= fr_dc;
    blk_lambda <= fr_cfg.lambda;
    blk_discount <= fr_cfg.discount;
    blk_dirs <= fr_dirs;
    blk_x <= fr_blk_x;
    blk_y <= fr_blk_y;
    blk_width_m1 <= fr_cfg.width_m1;
    blk_pic_first <= fr_pic_first;
    blk_pic_last <= fr_pic_last;
    blk_tile_last <= fr_tile_last;
  end

  // The feed is the sub-block in lane 0's interpolation stage. Each lane
  // registers it on its way to the next lane.
  always_ff @(posedge clk) begin
    feed_sub_block <= {feed_sub_block[1:0], sequence_sub_block};
  end

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        original_feed[8 * (4 * y + x) +: 8] = pixels[8 * (8 * (y + 4 * feed_sub_block[2][1]) + x + 4 * feed_sub_block[2][0]) +: 8];
      end
    end
  end

endmodule
