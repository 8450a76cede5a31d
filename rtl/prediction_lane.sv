// One prediction lane. It predicts one 4x4 sub-block per cycle for the mode
// it is given, takes the Hadamard SATD of the residual and adds the four
// sub-blocks of a mode into one SATD for the ranker. The horizontal family
// runs through the vertical datapath on the reversed line and in the
// transposed frame, and the prediction is transposed back before the
// residual. Lane 0 also does DC, lane 1 plane and lane 2 bilinear, since
// mode m always runs on lane m mod LANES.
module prediction_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 work_valid,
  input  logic [6:0]           work_mode,
  input  logic [1:0]           work_sub_block,
  input  logic                 work_smooth,

  input  logic [263:0]         ref_raw,
  input  logic [263:0]         ref_smooth,
  input  logic [7:0]           dc,
  input  logic [13:0]          plane_a,
  input  logic signed [11:0]   plane_b,
  input  logic signed [11:0]   plane_c,
  input  logic [127:0]         original_in,
  output logic [127:0]         original_out,

  output logic                 satd_valid,
  output logic [16:0]          satd,
  output logic [6:0]           satd_mode,
  output logic                 satd_first,
  output logic                 satd_last
);

  localparam logic [2:0] KIND_ANGULAR = 3'd0;
  localparam logic [2:0] KIND_DC = 3'd1;
  localparam logic [2:0] KIND_PLANE = 3'd2;
  localparam logic [2:0] KIND_BILINEAR = 3'd3;

  logic lane_clk;
  logic lane_busy;

  // mode decode
  logic select_horizontal;
  logic signed [7:0] select_angle;
  logic [2:0] select_kind;

  // control stage
  logic control_valid;
  logic [6:0] control_mode;
  logic [1:0] control_sub_block;
  logic control_smooth;
  logic control_horizontal;
  logic [2:0] control_kind;
  logic signed [5:0] control_angle;
  logic control_u_high;
  logic control_v_high;
  logic [3:0][4:0] control_index;
  logic [3:0][4:0] control_fraction;

  // window stage
  logic window_valid;
  logic [6:0] window_mode;
  logic [1:0] window_sub_block;
  logic window_smooth;
  logic window_horizontal;
  logic [2:0] window_kind;
  logic window_u_high;
  logic window_v_high;
  logic [3:0][4:0] window_index;
  logic [3:0][4:0] window_fraction;
  logic [287:0] window_line;
  logic [3:0][4:0][7:0] window_samples;

  // interpolation stage
  logic interp_valid;
  logic [6:0] interp_mode;
  logic [1:0] interp_sub_block;
  logic interp_horizontal;
  logic [2:0] interp_kind;
  logic [3:0][4:0][7:0] interp_samples;
  logic [3:0][4:0] interp_fraction;
  logic [3:0][3:0][7:0] interp_vertical;
  logic [3:0][3:0][7:0] interp_special;
  logic [3:0][3:0][7:0] interp_pred;

  // residual and row transform
  logic residual_valid;
  logic [6:0] residual_mode;
  logic [1:0] residual_sub_block;
  logic [3:0][3:0][7:0] residual_pred;
  logic [127:0] residual_original;
  logic [3:0][3:0][10:0] residual_row;

  // column transform
  logic column_valid;
  logic [6:0] column_mode;
  logic [1:0] column_sub_block;
  logic [3:0][3:0][10:0] column_row;
  logic [3:0][3:0][12:0] column_coefficient;

  // magnitudes
  logic magnitude_valid;
  logic [6:0] magnitude_mode;
  logic [1:0] magnitude_sub_block;
  logic [3:0][3:0][12:0] magnitude_coefficient;
  logic [3:0][13:0] magnitude_row_sum;
  logic [4:0] magnitude_negatives;

  // sub-block total
  logic total_valid;
  logic [6:0] total_mode;
  logic [1:0] total_sub_block;
  logic [3:0][13:0] total_row_sum;
  logic [4:0] total_negatives;
  logic [16:0] total_sum;

  // accumulation over four sub-blocks
  logic accumulate_valid;
  logic [6:0] accumulate_mode;
  logic [1:0] accumulate_sub_block;
  logic [14:0] accumulate_satd4;

  // Lane clock gate. Reset is part of the enable, or the valid bits of a
  // gated lane would never see it.
  assign lane_busy = work_valid | control_valid | window_valid | interp_valid | residual_valid
                   | column_valid | magnitude_valid | total_valid | accumulate_valid | satd_valid;

  clock_gate u_lane_gate (
    .clk_in     (clk),
    .enable     (lane_busy | !rst_n),
    .test_enable(scan_en),
    .clk_out    (lane_clk)
  );

  // valid bits
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      window_valid <= 1'b0;
      interp_valid <= 1'b0;
      residual_valid <= 1'b0;
      column_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      total_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      satd_valid <= 1'b0;
    end else begin
      control_valid <= work_valid;
      window_valid <= control_valid;
      interp_valid <= window_valid;
      residual_valid <= interp_valid;
      column_valid <= residual_valid;
      magnitude_valid <= column_valid;
      total_valid <= magnitude_valid;
      accumulate_valid <= total_valid;
      satd_valid <= accumulate_valid & (accumulate_sub_block == 2'd3);
    end
  end

  // mode decode
  assign select_horizontal = (work_mode >= 7'd3) & (work_mode <= 7'd33);
  assign select_angle = select_horizontal ? 8'sd36 - $signed({1'b0, work_mode}) * 8'sd2
                                          : $signed({1'b0, work_mode}) * 8'sd2 - 8'sd98;

  always_comb begin
    select_kind = KIND_ANGULAR;
    if ((LANE == 0) && (work_mode == 7'd0)) begin
      select_kind = KIND_DC;
    end
    if ((LANE == 1) && (work_mode == 7'd1)) begin
      select_kind = KIND_PLANE;
    end
    if ((LANE == 2) && (work_mode == 7'd2)) begin
      select_kind = KIND_BILINEAR;
    end
  end

  always_ff @(posedge lane_clk) begin
    control_mode <= work_mode;
    control_sub_block <= work_sub_block;
    control_smooth <= work_smooth;
    control_horizontal <= select_horizontal;
    control_kind <= select_kind;
    control_angle <= select_angle[5:0];
    control_u_high <= select_horizontal ? work_sub_block[1] : work_sub_block[0];
    control_v_high <= select_horizontal ? work_sub_block[0] : work_sub_block[1];
  end

  // Reference position of each row: pos = (v + 1) * A, the row's window
  // starts at 17 + u0 + (pos >> 5). The horizontal family reads the
  // reversed line, so its window is taken at 28 - start and turned round.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [8:0] position;
      logic signed [3:0] offset;
      logic [4:0] start;
      position = control_angle * $signed(control_v_high ? 5'(j + 5) : 5'(j + 1));
      offset = position[8:5];
      start = 5'd17 + (control_u_high ? 5'd4 : 5'd0) + 5'(offset);
      control_fraction[j] = position[4:0];
      control_index[j] = control_horizontal ? 5'd28 - start : start;
    end
  end

  always_ff @(posedge lane_clk) begin
    window_mode <= control_mode;
    window_sub_block <= control_sub_block;
    window_smooth <= control_smooth;
    window_horizontal <= control_horizontal;
    window_kind <= control_kind;
    window_u_high <= control_u_high;
    window_v_high <= control_v_high;
    window_index <= control_index;
    window_fraction <= control_fraction;
  end

  // Reference windows. The five-bit index can start a window up to three
  // samples past the end of the line, so the line is padded with zeros. An
  // undefined read there could not be checked for equivalence.
  assign window_line[263:0] = window_smooth ? ref_smooth : ref_raw;
  assign window_line[287:264] = '0;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [39:0] segment;
      segment = window_line[8 * window_index[j] +: 40];
      for (int i = 0; i < 5; i++) begin
        window_samples[j][i] = window_horizontal ? segment[8 * (4 - i) +: 8] : segment[8 * i +: 8];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    interp_mode <= window_mode;
    interp_sub_block <= window_sub_block;
    interp_horizontal <= window_horizontal;
    interp_kind <= window_kind;
    interp_samples <= window_samples;
    interp_fraction <= window_fraction;
  end

  // Two-tap interpolation ((32 - f) a + f b + 16) >> 5, written as a sum
  // of a, 16 and one of a or b per bit of f.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        logic [7:0] near;
        logic [7:0] far;
        logic [12:0] sum;
        near = interp_samples[j][i];
        far = interp_samples[j][i + 1];
        sum = 13'(near) + 13'd16;
        for (int k = 0; k < 5; k++) begin
          sum = sum + (13'(interp_fraction[j][k] ? far : near) << k);
        end
        interp_vertical[j][i] = sum[12:5];
      end
    end
  end

  // special modes of this lane
  if (LANE == 0) begin : gen_dc
    always_comb begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          interp_special[y][x] = dc;
        end
      end
    end
  end else if (LANE == 1) begin : gen_plane
    logic [13:0] plane_origin;
    logic signed [11:0] plane_x_step;
    logic signed [11:0] plane_y_step;
    logic signed [15:0] plane_row_base [4];
    logic signed [15:0] interp_row_base [4];

    // Kept in the lane, so that the row bases start from local flops.
    always_ff @(posedge lane_clk) begin
      if (work_valid & (work_mode == rmd_pkg::MODE_PLANE)) begin
        plane_origin <= plane_a;
        plane_x_step <= plane_b;
        plane_y_step <= plane_c;
      end
    end

    // a + b (x0 - 3) + c (y - 3) + 16 for the four rows of the sub-block
    always_comb begin
      logic signed [15:0] x_term;
      x_term = window_u_high ? 16'(plane_x_step) : -16'(plane_x_step * 3);
      for (int j = 0; j < 4; j++) begin
        logic signed [15:0] y_term;
        y_term = window_v_high ? 16'(plane_y_step * (j + 1)) : 16'(plane_y_step * (j - 3));
        plane_row_base[j] = $signed({2'b0, plane_origin}) + 16'sd16 + x_term + y_term;
      end
    end

    always_ff @(posedge lane_clk) begin
      interp_row_base <= plane_row_base;
    end

    always_comb begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          logic signed [15:0] value;
          value = (interp_row_base[y] + 16'(plane_x_step * x)) >>> 5;
          if (value < 0) begin
            interp_special[y][x] = 8'd0;
          end else if (value > 255) begin
            interp_special[y][x] = 8'd255;
          end else begin
            interp_special[y][x] = value[7:0];
          end
        end
      end
    end
  end else if (LANE == 2) begin : gen_bilinear
    logic signed [8:0] bilinear_row_step [4];
    logic signed [8:0] bilinear_column_step [4];
    logic [3:0][10:0] bilinear_row_base;
    logic [3:0][10:0] bilinear_column_base;
    logic signed [8:0] interp_row_step [4];
    logic signed [8:0] interp_column_step [4];
    logic [3:0][10:0] interp_row_base;
    logic [3:0][10:0] interp_column_base;

    // Rows carry (7 - x) q(-1, y) + (x + 1) q(8, -1) and columns
    // (7 - y) q(x, -1) + (y + 1) q(-1, 8), each as a base at the
    // sub-block's first pixel plus a step per pixel.
    always_comb begin
      logic [7:0] right;
      logic [7:0] bottom;
      right = window_line[8 * 25 +: 8];
      bottom = window_line[8 * 7 +: 8];
      for (int j = 0; j < 4; j++) begin
        logic [7:0] left;
        logic [7:0] top;
        left = window_line[8 * (window_v_high ? 11 - j : 15 - j) +: 8];
        top = window_line[8 * (window_u_high ? 21 + j : 17 + j) +: 8];
        bilinear_row_step[j] = $signed({1'b0, right}) - $signed({1'b0, left});
        bilinear_column_step[j] = $signed({1'b0, bottom}) - $signed({1'b0, top});
        bilinear_row_base[j] = window_u_high ? 11'(left) * 11'd3 + 11'(right) * 11'd5 : 11'(left) * 11'd7 + 11'(right);
        bilinear_column_base[j] = window_v_high ? 11'(top) * 11'd3 + 11'(bottom) * 11'd5 : 11'(top) * 11'd7 + 11'(bottom);
      end
    end

    always_ff @(posedge lane_clk) begin
      interp_row_step <= bilinear_row_step;
      interp_column_step <= bilinear_column_step;
      interp_row_base <= bilinear_row_base;
      interp_column_base <= bilinear_column_base;
    end

    always_comb begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          logic signed [13:0] value;
          value = $signed({3'b0, interp_row_base[y]}) + $signed({3'b0, interp_column_base[x]}) + 14'sd8
                + 14'(interp_row_step[y] * x) + 14'(interp_column_step[x] * y);
          interp_special[y][x] = value[11:4];
        end
      end
    end
  end else begin : gen_angular_only
    assign interp_special = '0;
  end

  // prediction in the picture frame
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        if (interp_kind != KIND_ANGULAR) begin
          interp_pred[y][x] = interp_special[y][x];
        end else if (interp_horizontal) begin
          interp_pred[y][x] = interp_vertical[x][y];
        end else begin
          interp_pred[y][x] = interp_vertical[y][x];
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    residual_mode <= interp_mode;
    residual_sub_block <= interp_sub_block;
    residual_pred <= interp_pred;
  end

  // The original sub-block passes down the row of lanes, one stage per
  // lane, so it reaches each lane's residual with that lane's stagger.
  always_ff @(posedge lane_clk) begin
    residual_original <= original_in;
  end

  assign original_out = residual_original;

  // residual and row transform
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      logic signed [10:0] d0;
      logic signed [10:0] d1;
      logic signed [10:0] d2;
      logic signed [10:0] d3;
      d0 = $signed({3'b0, residual_original[8 * (4 * y) +: 8]}) - $signed({3'b0, residual_pred[y][0]});
      d1 = $signed({3'b0, residual_original[8 * (4 * y + 1) +: 8]}) - $signed({3'b0, residual_pred[y][1]});
      d2 = $signed({3'b0, residual_original[8 * (4 * y + 2) +: 8]}) - $signed({3'b0, residual_pred[y][2]});
      d3 = $signed({3'b0, residual_original[8 * (4 * y + 3) +: 8]}) - $signed({3'b0, residual_pred[y][3]});
      residual_row[y][0] = d0 + d1 + d2 + d3;
      residual_row[y][1] = d0 - d1 + d2 - d3;
      residual_row[y][2] = d0 + d1 - d2 - d3;
      residual_row[y][3] = d0 - d1 - d2 + d3;
    end
  end

  always_ff @(posedge lane_clk) begin
    column_mode <= residual_mode;
    column_sub_block <= residual_sub_block;
    column_row <= residual_row;
  end

  // column transform
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] r0;
      logic signed [12:0] r1;
      logic signed [12:0] r2;
      logic signed [12:0] r3;
      r0 = 13'($signed(column_row[0][k]));
      r1 = 13'($signed(column_row[1][k]));
      r2 = 13'($signed(column_row[2][k]));
      r3 = 13'($signed(column_row[3][k]));
      column_coefficient[0][k] = r0 + r1 + r2 + r3;
      column_coefficient[1][k] = r0 - r1 + r2 - r3;
      column_coefficient[2][k] = r0 + r1 - r2 - r3;
      column_coefficient[3][k] = r0 - r1 - r2 + r3;
    end
  end

  always_ff @(posedge lane_clk) begin
    magnitude_mode <= column_mode;
    magnitude_sub_block <= column_sub_block;
    magnitude_coefficient <= column_coefficient;
  end

  // |T| as the ones' complement plus a count of the negative coefficients
  always_comb begin
    magnitude_negatives = '0;
    for (int l = 0; l < 4; l++) begin
      magnitude_row_sum[l] = '0;
      for (int k = 0; k < 4; k++) begin
        logic [11:0] folded;
        folded = magnitude_coefficient[l][k][11:0] ^ {12{magnitude_coefficient[l][k][12]}};
        magnitude_row_sum[l] = magnitude_row_sum[l] + 14'(folded);
        magnitude_negatives = magnitude_negatives + 5'(magnitude_coefficient[l][k][12]);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    total_mode <= magnitude_mode;
    total_sub_block <= magnitude_sub_block;
    total_row_sum <= magnitude_row_sum;
    total_negatives <= magnitude_negatives;
  end

  // satd4 = (sum |T| + 1) >> 1
  assign total_sum = 17'(total_row_sum[0]) + 17'(total_row_sum[1]) + 17'(total_row_sum[2]) + 17'(total_row_sum[3])
                   + 17'(total_negatives) + 17'd1;

  always_ff @(posedge lane_clk) begin
    accumulate_mode <= total_mode;
    accumulate_sub_block <= total_sub_block;
    accumulate_satd4 <= total_sum[15:1];
  end

  // mode total
  always_ff @(posedge lane_clk) begin
    if (accumulate_valid) begin
      satd <= (accumulate_sub_block == 2'd0) ? 17'(accumulate_satd4) : satd + 17'(accumulate_satd4);
    end
    satd_mode <= accumulate_mode;
  end

  assign satd_first = (satd_mode == 7'd0);
  assign satd_last = (satd_mode == 7'd64);

endmodule
