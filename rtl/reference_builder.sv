// Reference line substitution, smoothing and the DC and plane parameters.
//
// Block fetch writes raw neighbours into fr_ref_raw as they arrive. On
// ref_final the unavailable groups are replaced in place, and the smoothed
// line, the DC value and the plane parameters follow in four more cycles.
module reference_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [32:0]  ref_write,
  input  logic [263:0] ref_data,
  input  logic         ref_final,
  input  logic [4:0]   ref_avail,
  input  logic [1:0]   ref_filter,
  output logic         ref_done,

  output logic [263:0] fr_ref_raw,
  output logic [263:0] fr_ref_smooth,
  output logic [7:0]   fr_dc,
  output logic [13:0]  fr_plane_a,
  output logic [11:0]  fr_plane_b,
  output logic [11:0]  fr_plane_c
);

  logic avail_below;
  logic avail_left;
  logic avail_corner;
  logic avail_top;
  logic avail_right;

  logic [7:0] fill_below;
  logic [7:0] fill_left;
  logic [7:0] fill_corner;
  logic [7:0] fill_top;
  logic [7:0] fill_right;

  logic [63:0] below_group;
  logic [63:0] left_group;
  logic [7:0]  corner;
  logic [63:0] top_group;
  logic [63:0] right_group;
  logic left_clock;
  logic top_clock;
  logic right_clock;
  logic below_clock;
  logic smooth_clock;
  logic sum_clock;
  logic total_clock;
  logic scale_clock;

  logic smooth_stage;
  logic sum_stage;
  logic total_stage;
  logic scale_stage;

  logic [1:0] filter_select;
  logic [7:0] dc_line [33];
  logic [7:0] plane_line [33];

  logic [9:0] dc_quarter_sum [4];
  logic signed [8:0] horizontal_difference [4];
  logic signed [8:0] vertical_difference [4];
  logic [8:0] corner_sum;
  logic signed [12:0] horizontal_gradient;
  logic signed [12:0] vertical_gradient;

  function automatic logic [7:0] sample(input logic [263:0] line, input int k);
    return line[8 * k +: 8];
  endfunction

  function automatic logic signed [12:0] weighted_sum(input logic signed [8:0] difference [4]);
    return 13'(difference[0]) + 13'(difference[1]) * 13'sd2 + 13'(difference[2]) * 13'sd3 + 13'(difference[3]) * 13'sd4;
  endfunction

  function automatic logic signed [11:0] plane_slope(input logic signed [12:0] gradient);
    logic signed [17:0] scaled;
    scaled = 18'(gradient) * 18'sd34 + 18'sd32;
    return 12'(scaled >>> 6);
  endfunction

  // substitution values
  assign {avail_right, avail_top, avail_corner, avail_left, avail_below} = ref_avail;

  assign fill_below = avail_left ? sample(fr_ref_raw, 8) : avail_top ? sample(fr_ref_raw, 17) : 8'd128;
  assign fill_left = avail_top ? sample(fr_ref_raw, 17) : 8'd128;
  assign fill_corner = avail_left ? sample(fr_ref_raw, 15) : avail_top ? sample(fr_ref_raw, 17) : 8'd128;
  assign fill_top = avail_left ? sample(fr_ref_raw, 15) : 8'd128;
  assign fill_right = avail_top ? sample(fr_ref_raw, 24) : avail_left ? sample(fr_ref_raw, 15) : 8'd128;

  // Raw line, written in place. The three eight-sample groups that are
  // always written whole sit behind their own gates.
  clock_gate u_left_gate (
    .clk_in     (clk),
    .enable     (ref_write[8] | (ref_final & ~avail_left) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (left_clock)
  );

  always_ff @(posedge left_clock) begin
    left_group <= ref_write[8] ? ref_data[64 +: 64] : {8{fill_left}};
  end

  clock_gate u_top_gate (
    .clk_in     (clk),
    .enable     (ref_write[17] | (ref_final & ~avail_top) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (top_clock)
  );

  always_ff @(posedge top_clock) begin
    top_group <= ref_write[17] ? ref_data[136 +: 64] : {8{fill_top}};
  end

  clock_gate u_right_gate (
    .clk_in     (clk),
    .enable     (ref_write[25] | (ref_final & ~avail_right) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (right_clock)
  );

  always_ff @(posedge right_clock) begin
    right_group <= ref_write[25] ? ref_data[200 +: 64] : {8{fill_right}};
  end

  // below group and corner
  clock_gate u_below_gate (
    .clk_in     (clk),
    .enable     ((|ref_write[7:0]) | ref_write[16] | ref_final),
    .test_enable(scan_en),
    .clk_out    (below_clock)
  );

  always_ff @(posedge below_clock) begin
    for (int k = 0; k < 8; k++) begin
      if (ref_write[k]) begin
        below_group[8 * k +: 8] <= ref_data[8 * k +: 8];
      end else if (ref_final & ~avail_below) begin
        below_group[8 * k +: 8] <= fill_below;
      end
    end

    if (ref_write[16]) begin
      corner <= ref_data[128 +: 8];
    end else if (ref_final & ~avail_corner) begin
      corner <= fill_corner;
    end
  end

  assign fr_ref_raw = {right_group, top_group, corner, left_group, below_group};

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smooth_stage <= 1'b0;
      sum_stage <= 1'b0;
      total_stage <= 1'b0;
      scale_stage <= 1'b0;
      ref_done <= 1'b0;
    end else begin
      smooth_stage <= ref_final;
      sum_stage <= smooth_stage;
      total_stage <= sum_stage;
      scale_stage <= total_stage;
      if (ref_final) begin
        ref_done <= 1'b0;
      end else if (scale_stage) begin
        ref_done <= 1'b1;
      end
    end
  end

  // [1 2 1] smoothing
  clock_gate u_smooth_gate (
    .clk_in     (clk),
    .enable     (smooth_stage | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (smooth_clock)
  );

  always_ff @(posedge smooth_clock) begin
    fr_ref_smooth[7:0] <= sample(fr_ref_raw, 0);
    fr_ref_smooth[263:256] <= sample(fr_ref_raw, 32);
    for (int k = 1; k < 32; k++) begin
      fr_ref_smooth[8 * k +: 8] <= 8'((10'(sample(fr_ref_raw, k - 1)) + 10'(sample(fr_ref_raw, k)) * 10'd2 + 10'(sample(fr_ref_raw, k + 1)) + 10'd2) >> 2);
    end
  end

  // Lines for DC and plane. The two filter bits are copied here, since
  // their selects fan out to every sample of both lines.
  always_ff @(posedge clk) begin
    if (ref_final) begin
      filter_select <= ref_filter;
    end
  end

  always_comb begin
    for (int k = 0; k < 33; k++) begin
      dc_line[k] = filter_select[0] ? sample(fr_ref_smooth, k) : sample(fr_ref_raw, k);
      plane_line[k] = filter_select[1] ? sample(fr_ref_smooth, k) : sample(fr_ref_raw, k);
    end
  end

  // partial sums
  clock_gate u_sum_gate (
    .clk_in     (clk),
    .enable     (sum_stage),
    .test_enable(scan_en),
    .clk_out    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int q = 0; q < 4; q++) begin
      int first;

      first = (q < 2) ? 8 + 4 * q : 9 + 4 * q;
      dc_quarter_sum[q] <= 10'(dc_line[first]) + 10'(dc_line[first + 1]) + 10'(dc_line[first + 2]) + 10'(dc_line[first + 3]);
    end
    for (int i = 0; i < 4; i++) begin
      horizontal_difference[i] <= $signed({1'b0, plane_line[21 + i]}) - $signed({1'b0, plane_line[19 - i]});
      vertical_difference[i] <= $signed({1'b0, plane_line[11 - i]}) - $signed({1'b0, plane_line[13 + i]});
    end
    corner_sum <= 9'(plane_line[8]) + 9'(plane_line[24]);
  end

  // totals
  clock_gate u_total_gate (
    .clk_in     (clk),
    .enable     (total_stage),
    .test_enable(scan_en),
    .clk_out    (total_clock)
  );

  always_ff @(posedge total_clock) begin
    horizontal_gradient <= weighted_sum(horizontal_difference);
    vertical_gradient <= weighted_sum(vertical_difference);
    fr_dc <= 8'((12'(dc_quarter_sum[0]) + 12'(dc_quarter_sum[1]) + 12'(dc_quarter_sum[2]) + 12'(dc_quarter_sum[3]) + 12'd8) >> 4);
    fr_plane_a <= {1'b0, corner_sum, 4'b0000};
  end

  // plane slopes
  clock_gate u_scale_gate (
    .clk_in     (clk),
    .enable     (scale_stage),
    .test_enable(scan_en),
    .clk_out    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    fr_plane_b <= plane_slope(horizontal_gradient);
    fr_plane_c <= plane_slope(vertical_gradient);
  end

endmodule
