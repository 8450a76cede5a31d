// Sobel gradients, direction histogram and the three strongest directions.
//
// After grad_start we ask block fetch for the rows of the block at the pace
// that a three-row Sobel window needs, and push two samples a cycle through a
// pipeline that ends in a read and a write of the histogram, 62 saturating
// bins each behind its own clock gate. Bins only grow, so the three strongest
// are kept as a sorted list that merges the two written bins every cycle and
// is complete one cycle after the last vote. The directions wait for
// result_load to reach fr_dirs.
module gradient_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grad_start,
  output logic        grad_row_request,
  output logic [2:0]  grad_row_index,
  input  logic [63:0] grad_row_data,
  output logic        grad_done,
  input  logic        result_load,

  output logic [20:0] fr_dirs
);

  // Schedule in cycles after grad_start. Rows 0 and 1 are read at once and
  // row k at 4k-3, one cycle before the window needs it. Pairs run from
  // PAIR_FIRST, the last vote is written at step 40 and merged into the list
  // at LAST_STEP.
  localparam logic [5:0] PAIR_FIRST = 6'd3;
  localparam logic [5:0] PAIR_LAST = 6'd34;
  localparam logic [5:0] ROW_LAST_REQUEST = 6'd25;
  localparam logic [5:0] REPLICATE_STEP = 6'd30;
  localparam logic [5:0] LAST_STEP = 6'd41;

  localparam logic [6:0] NO_DIRECTION = 7'd127;

  logic       active;
  logic [5:0] step;

  // Sobel window rows y-1, y and y+1 of the block, clamped
  logic [63:0] row_above;
  logic [63:0] row_middle;
  logic [63:0] row_below;

  logic upper_rows_clock;
  logic lower_row_clock;
  logic window_first;
  logic window_second;
  logic window_shift;
  logic pair_active;
  logic [1:0] pair_column;

  // valid bits of stages 1 and 2, later stages carry a vote bit
  logic [2:1] stage_valid;
  logic first_stage_clock;
  logic pipeline_clock;
  logic strongest_clock;
  logic directions_clock;

  // stage 1: column sums and differences
  logic [9:0]        column_sum [4];
  logic signed [8:0] column_difference [4];

  // stage 2: gradients
  logic signed [10:0] gradient_x [2];
  logic signed [10:0] gradient_y [2];

  // stage 3: family, divisor and weight
  logic       vertical [2];
  logic       negative [2];
  logic [9:0] divisor [2];
  logic [9:0] other [2];
  logic [10:0] family_weight [2];
  logic       family_vote [2];

  // stage 4: threshold comparisons
  logic [14:0] above_threshold [2];
  logic        threshold_vertical [2];
  logic        threshold_negative [2];
  logic [10:0] threshold_weight [2];
  logic        threshold_vote [2];

  // stage 5: bins
  logic [5:0]  vote_bin [2];
  logic [10:0] vote_weight [2];
  logic [11:0] pair_weight;
  logic        vote [2];

  // histogram read and write stages
  logic [5:0]  read_bin [2];
  logic [15:0] read_value [2];
  logic [11:0] read_weight [2];
  logic        read_valid [2];
  logic [15:0] write_value [2];
  logic        clear_all;
  logic [15:0] bin_value [64];

  // bins written in the previous cycle
  logic [5:0]  update_bin [2];
  logic [15:0] update_value [2];
  logic        update_valid [2];

  // strongest bins, sorted
  logic [5:0]  strong_bin [3];
  logic [15:0] strong_value [3];
  logic        strong_valid [3];

  // step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 6'd0;
      grad_done <= 1'b0;
    end else begin
      if (grad_start) begin
        active <= 1'b1;
        step <= 6'd0;
      end else if (active) begin
        step <= step + 6'd1;
        if (step == LAST_STEP) begin
          active <= 1'b0;
        end
      end

      if (result_load) begin
        grad_done <= 1'b0;
      end else if (active & (step == LAST_STEP)) begin
        grad_done <= 1'b1;
      end
    end
  end

  // row requests
  assign grad_row_request = active & ((step <= 6'd1) | ((step[1:0] == 2'b01) & (step <= ROW_LAST_REQUEST)));
  assign grad_row_index = (step <= 6'd1) ? step[2:0] : 3'((step + 6'd3) >> 2);

  // Sobel window
  assign window_first = active & (step == 6'd1);
  assign window_second = active & (step == 6'd2);
  assign window_shift = active & (step[1:0] == 2'b10) & (step >= 6'd6) & (step <= REPLICATE_STEP);

  clock_gate u_upper_rows_gate (
    .clk_in     (clk),
    .enable     (window_first | window_shift | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (upper_rows_clock)
  );

  always_ff @(posedge upper_rows_clock) begin
    row_above <= window_first ? grad_row_data : row_middle;
    row_middle <= window_first ? grad_row_data : row_below;
  end

  // The last shift keeps row 7 below, which clamps the window at the bottom.
  clock_gate u_lower_row_gate (
    .clk_in     (clk),
    .enable     (window_second | (window_shift & (step != REPLICATE_STEP)) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (lower_row_clock)
  );

  always_ff @(posedge lower_row_clock) begin
    row_below <= grad_row_data;
  end

  assign pair_active = active & (step >= PAIR_FIRST) & (step <= PAIR_LAST);
  assign pair_column = 2'(step + 6'd1);

  // Stages 2 to 5, the histogram read and the written bins run while the
  // step counter does. The last vote is merged at LAST_STEP, so every valid
  // and vote bit is low when the counter stops and stays low behind the gate.
  clock_gate u_pipeline_gate (
    .clk_in     (clk),
    .enable     (active | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1], pair_active};
    end
  end

  // stage 1: clamped columns x-1 to x+2 of the pair at x, x+1
  clock_gate u_first_stage_gate (
    .clk_in     (clk),
    .enable     (pair_active),
    .test_enable(scan_en),
    .clk_out    (first_stage_clock)
  );

  always_ff @(posedge first_stage_clock) begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] column;
      logic [7:0] above;
      logic [7:0] middle;
      logic [7:0] below;

      if (c == 0) begin
        column = (pair_column == 2'd0) ? 3'd0 : {pair_column, 1'b0} - 3'd1;
      end else if (c == 3) begin
        column = (pair_column == 2'd3) ? 3'd7 : {pair_column, 1'b0} + 3'd2;
      end else begin
        column = {pair_column, 1'b0} + 3'(c - 1);
      end

      above = row_above[8 * column +: 8];
      middle = row_middle[8 * column +: 8];
      below = row_below[8 * column +: 8];
      column_sum[c] <= 10'(above) + {1'b0, middle, 1'b0} + 10'(below);
      column_difference[c] <= $signed({1'b0, below}) - $signed({1'b0, above});
    end
  end

  // stage 2: gradients of both samples
  always_ff @(posedge pipeline_clock) begin
    for (int s = 0; s < 2; s++) begin
      gradient_x[s] <= $signed({1'b0, column_sum[s + 2]}) - $signed({1'b0, column_sum[s]});
      gradient_y[s] <= 11'(column_difference[s]) + 11'(column_difference[s + 1]) * 11'sd2 + 11'(column_difference[s + 2]);
    end
  end

  // stage 3: magnitudes, family, divisor and weight
  always_ff @(posedge pipeline_clock) begin
    for (int s = 0; s < 2; s++) begin
      logic [9:0] magnitude_x;
      logic [9:0] magnitude_y;
      logic       is_vertical;
      logic [9:0] minor;

      magnitude_x = 10'(gradient_x[s] < 0 ? -gradient_x[s] : gradient_x[s]);
      magnitude_y = 10'(gradient_y[s] < 0 ? -gradient_y[s] : gradient_y[s]);
      is_vertical = magnitude_x >= magnitude_y;
      minor = is_vertical ? magnitude_y : magnitude_x;
      vertical[s] <= is_vertical;
      divisor[s] <= is_vertical ? magnitude_x : magnitude_y;
      other[s] <= minor;
      negative[s] <= ((gradient_x[s] < 0) ^ (gradient_y[s] < 0)) & (minor != 10'd0);
      family_weight[s] <= 11'(magnitude_x) + 11'(magnitude_y);
      family_vote[s] <= ((gradient_x[s] != 0) | (gradient_y[s] != 0)) & stage_valid[2];
    end
  end

  // stage 4: 32 |v| against the odd multiples of d. A negative v compares
  // with one added, which turns the strict test into >= for that side.
  always_ff @(posedge pipeline_clock) begin
    for (int s = 0; s < 2; s++) begin
      logic [14:0] scaled;

      scaled = {other[s], 4'b0000, negative[s]};
      for (int i = 0; i < 15; i++) begin
        above_threshold[s][i] <= scaled > 15'(divisor[s]) * 15'(2 * i + 1);
      end
      threshold_vertical[s] <= vertical[s];
      threshold_negative[s] <= negative[s];
      threshold_weight[s] <= family_weight[s];
      threshold_vote[s] <= family_vote[s];
    end
  end

  // stage 5: thermometer count and bin, mode 3 being bin 0
  always_ff @(posedge pipeline_clock) begin
    for (int s = 0; s < 2; s++) begin
      logic [14:0] level;
      logic [3:0] count;
      logic [5:0] base;

      level = above_threshold[s];
      count[0] = ^level;
      count[1] = level[1] ^ level[3] ^ level[5] ^ level[7] ^ level[9] ^ level[11] ^ level[13];
      count[2] = level[3] ^ level[7] ^ level[11];
      count[3] = level[7];
      base = threshold_vertical[s] ? 6'd46 : 6'd15;
      vote_bin[s] <= (threshold_vertical[s] ^ threshold_negative[s]) ? base + 6'(count) : base - 6'(count);
      vote_weight[s] <= threshold_weight[s];
      vote[s] <= threshold_vote[s];
    end
    pair_weight <= 12'(threshold_weight[0]) + 12'(threshold_weight[1]);
  end

  // Histogram read. The two ports read distinct bins, since equal bins of
  // a pair merge into one vote here. A bin written in this cycle is taken
  // from the write stage.
  always_ff @(posedge pipeline_clock) begin
    logic same_bin;

    same_bin = vote[0] & vote[1] & (vote_bin[0] == vote_bin[1]);
    for (int s = 0; s < 2; s++) begin
      logic [15:0] value;

      value = bin_value[vote_bin[s]];
      for (int t = 0; t < 2; t++) begin
        if (read_valid[t] & (read_bin[t] == vote_bin[s])) begin
          value = write_value[t];
        end
      end
      read_bin[s] <= vote_bin[s];
      read_value[s] <= value;
    end
    read_weight[0] <= same_bin ? pair_weight : 12'(vote_weight[0]);
    read_weight[1] <= 12'(vote_weight[1]);
  end

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= vote[0];
      read_valid[1] <= vote[1] & ~(vote[0] & (vote_bin[0] == vote_bin[1]));
    end
  end

  // histogram write, saturating at 65535
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [16:0] total;

      total = 17'(read_value[s]) + 17'(read_weight[s]);
      write_value[s] = total[16] ? 16'hffff : total[15:0];
    end
  end

  assign clear_all = grad_start | ~rst_n;

  // A bin that is enabled but not written clears at the block start.
  for (genvar i = 0; i < 62; i++) begin : gen_bin
    logic write_first;
    logic write_second;
    logic bin_clock;
    logic [15:0] count;

    assign write_first = read_valid[0] & (read_bin[0] == 6'(i));
    assign write_second = read_valid[1] & (read_bin[1] == 6'(i));

    clock_gate u_bin_gate (
      .clk_in     (clk),
      .enable     (write_first | write_second | clear_all),
      .test_enable(scan_en),
      .clk_out    (bin_clock)
    );

    always_ff @(posedge bin_clock) begin
      if (write_first) begin
        count <= write_value[0];
      end else if (write_second) begin
        count <= write_value[1];
      end else begin
        count <= 16'd0;
      end
    end

    assign bin_value[i] = count;
  end

  // The six-bit read index can also address 62 and 63, so those read as
  // zero. An undefined read past the last bin could not be checked for
  // equivalence.
  assign bin_value[62] = 16'd0;
  assign bin_value[63] = 16'd0;

  // written bins
  always_ff @(posedge pipeline_clock) begin
    for (int s = 0; s < 2; s++) begin
      update_bin[s] <= read_bin[s];
      update_value[s] <= write_value[s];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      update_valid[0] <= 1'b0;
      update_valid[1] <= 1'b0;
    end else begin
      update_valid[0] <= read_valid[0];
      update_valid[1] <= read_valid[1];
    end
  end

  // Merge of the sorted list with the two written bins. Candidates 0 to 2
  // are the list, in order, and 3 and 4 the written bins, which replace a
  // list entry of the same bin. Keys are the value and then the lower bin,
  // so no two candidates are equal.
  function automatic logic stronger(input logic [15:0] value_a, input logic [5:0] bin_a,
                                    input logic [15:0] value_b, input logic [5:0] bin_b);
    return {value_a, ~bin_a} > {value_b, ~bin_b};
  endfunction

  // Without a written bin or a clear the list keeps its order and only the
  // data of empty entries would change, which nothing reads.
  clock_gate u_strongest_gate (
    .clk_in     (clk),
    .enable     (update_valid[0] | update_valid[1] | clear_all),
    .test_enable(scan_en),
    .clk_out    (strongest_clock)
  );

  always_ff @(posedge strongest_clock) begin
    logic [5:0]  candidate_bin [5];
    logic [15:0] candidate_value [5];
    logic        candidate_valid [5];
    logic        beats [5][5];
    logic [2:0]  rank [5];

    for (int i = 0; i < 3; i++) begin
      candidate_bin[i] = strong_bin[i];
      candidate_value[i] = strong_value[i];
      candidate_valid[i] = strong_valid[i];
      for (int s = 0; s < 2; s++) begin
        if (update_valid[s] & (update_bin[s] == strong_bin[i])) begin
          candidate_valid[i] = 1'b0;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      candidate_bin[3 + s] = update_bin[s];
      candidate_value[3 + s] = update_value[s];
      candidate_valid[3 + s] = update_valid[s];
    end

    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        if (a < 3 && b < 3) begin
          beats[a][b] = a < b;
        end else if (a < b) begin
          beats[a][b] = stronger(candidate_value[a], candidate_bin[a], candidate_value[b], candidate_bin[b]);
        end else begin
          beats[a][b] = 1'b0;
        end
      end
    end
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < a; b++) begin
        if (b >= 3 || a >= 3) begin
          beats[a][b] = ~beats[b][a];
        end
      end
    end

    for (int a = 0; a < 5; a++) begin
      rank[a] = 3'd0;
      for (int b = 0; b < 5; b++) begin
        if (b != a && candidate_valid[b] && beats[b][a]) begin
          rank[a] = rank[a] + 3'd1;
        end
      end
    end

    for (int k = 0; k < 3; k++) begin
      logic       found;
      logic [5:0] bin;
      logic [15:0] value;

      found = 1'b0;
      bin = 6'd0;
      value = 16'd0;
      for (int a = 0; a < 5; a++) begin
        if (candidate_valid[a] && rank[a] == 3'(k)) begin
          found = 1'b1;
          bin = bin | candidate_bin[a];
          value = value | candidate_value[a];
        end
      end
      strong_bin[k] <= bin;
      strong_value[k] <= value;
      strong_valid[k] <= found & ~clear_all;
    end
  end

  // directions, mode 3 being bin 0
  clock_gate u_directions_gate (
    .clk_in     (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .clk_out    (directions_clock)
  );

  always_ff @(posedge directions_clock) begin
    for (int k = 0; k < 3; k++) begin
      fr_dirs[7 * k +: 7] <= strong_valid[k] ? 7'(strong_bin[k]) + 7'd3 : NO_DIRECTION;
    end
  end

endmodule
