// Turns each lane SATD into a cost and keeps the eight lowest keys
// {cost, mode} of a block in a sorted list. The cost is formed over three
// stages before the list sees it. The key that is next in line is compared
// with the list and with the key being inserted in the same cycle as that
// insert, and the result is corrected by the insert's own position, so the
// list is written from registered selects and the path from the list back
// to itself is a single AND-OR gate. After a block's last key the list is
// sent to the record queue and cleared in one cycle.
module mode_ranker #(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [LANES-1:0]         lane_satd_valid,
  input  logic [LANES-1:0][16:0]   lane_satd,
  input  logic [LANES-1:0][6:0]    lane_satd_mode,
  input  logic [LANES-1:0]         lane_satd_first,
  input  logic [LANES-1:0]         lane_satd_last,

  input  logic                     blk_start,
  input  logic [19:0]              blk_lambda,
  input  logic [19:0]              blk_discount,
  input  logic [20:0]              blk_dirs,
  input  logic [8:0]               blk_x,
  input  logic [8:0]               blk_y,
  input  logic                     blk_pic_last,

  input  logic [6:0]               mpm_left,
  input  logic [6:0]               mpm_above,
  output logic                     mpm_advance,
  output logic                     winner_valid,
  output logic [6:0]               winner_mode,

  output logic                     rq_valid,
  output logic [215:0]             rq_list,
  output logic [20:0]              rq_dirs,
  output logic [8:0]               rq_blk_x,
  output logic [8:0]               rq_blk_y,
  output logic                     rq_pic_last
);

  localparam int KEY_W = rmd_pkg::ENTRY_W;
  localparam int ENTRIES = rmd_pkg::LIST_LEN;
  localparam int COPIES = 3;
  localparam int SLICE = KEY_W / COPIES;
  localparam logic [KEY_W-1:0] EMPTY = '1;

  // block that arrives next
  logic [19:0] next_lambda;
  logic [19:0] next_discount;
  logic [20:0] next_dirs;
  logic [8:0] next_x;
  logic [8:0] next_y;
  logic next_pic_last;
  logic next_clock;

  // block being costed
  logic [20:0] block_rate2;
  logic [22:0] block_rate7;
  logic signed [21:0] block_rate2_less;
  logic signed [23:0] block_rate7_less;
  logic [20:0] block_dirs;
  logic [8:0] block_x;
  logic [8:0] block_y;
  logic block_pic_last;
  logic block_clock;

  // lane results
  logic arrive_valid;
  logic [16:0] arrive_satd;
  logic [6:0] arrive_mode;
  logic arrive_first;
  logic arrive_last;

  // input stage
  logic input_valid;
  logic [16:0] input_satd;
  logic [6:0] input_mode;
  logic input_first;
  logic input_last;
  logic input_discounted;

  // rate stage
  logic rate_valid;
  logic [16:0] rate_satd;
  logic [6:0] rate_mode;
  logic rate_first;
  logic rate_last;
  logic rate_discounted;
  logic signed [22:0] rate_sum2;
  logic signed [24:0] rate_sum7;

  // clamp stage
  logic clamp_valid;
  logic [6:0] clamp_mode;
  logic clamp_first;
  logic clamp_last;
  logic signed [22:0] clamp_sum2;
  logic signed [24:0] clamp_sum7;
  logic [19:0] clamp_cost2;
  logic [19:0] clamp_cost7;
  logic clamp_probable;

  // compare stage
  logic compare_valid;
  logic compare_first;
  logic compare_last;
  logic [KEY_W-1:0] compare_key;
  logic [ENTRIES-1:0] compare_below;
  logic compare_below_insert;
  logic [ENTRIES-1:0] compare_after;
  logic [ENTRIES-1:0] compare_new;
  logic [ENTRIES-1:1] compare_shift;
  logic [ENTRIES-1:0] compare_keep;
  logic list_done_next;

  // insert stage and list
  logic insert_valid;
  logic insert_last;
  logic [KEY_W-1:0] insert_key;
  (* keep = "true" *) logic [ENTRIES-1:0] insert_new [COPIES];
  (* keep = "true" *) logic [ENTRIES-1:1] insert_shift [COPIES];
  (* keep = "true" *) logic [ENTRIES-1:0] insert_keep [COPIES];
  logic [KEY_W-1:0] list_key [ENTRIES];
  logic list_done;
  (* keep = "true" *) logic [6:0] list_head;

  // record context of the block in the list
  logic [20:0] record_dirs;
  logic [8:0] record_x;
  logic [8:0] record_y;
  logic record_pic_last;
  logic record_clock;

  clock_gate u_next_gate (
    .clk_in     (clk),
    .enable     (blk_start),
    .test_enable(scan_en),
    .clk_out    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_lambda <= blk_lambda;
    next_discount <= blk_discount;
    next_dirs <= blk_dirs;
    next_x <= blk_x;
    next_y <= blk_y;
    next_pic_last <= blk_pic_last;
  end

  // at most one lane reports in a cycle
  always_comb begin
    arrive_valid = 1'b0;
    arrive_satd = '0;
    arrive_mode = '0;
    arrive_first = 1'b0;
    arrive_last = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      arrive_valid = arrive_valid | lane_satd_valid[i];
      arrive_satd = arrive_satd | (lane_satd[i] & {17{lane_satd_valid[i]}});
      arrive_mode = arrive_mode | (lane_satd_mode[i] & {7{lane_satd_valid[i]}});
      arrive_first = arrive_first | (lane_satd_first[i] & lane_satd_valid[i]);
      arrive_last = arrive_last | (lane_satd_last[i] & lane_satd_valid[i]);
    end
  end

  // The block context moves on with its first SATD, and lambda times the
  // bits, with and without the discount, is formed on the way. The previous
  // block's last key is at least three cycles ahead and past the rate stage.
  clock_gate u_block_gate (
    .clk_in     (clk),
    .enable     (arrive_valid & arrive_first),
    .test_enable(scan_en),
    .clk_out    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_rate2 <= {next_lambda, 1'b0};
    block_rate7 <= {next_lambda, 3'b0} - 23'(next_lambda);
    block_rate2_less <= $signed({1'b0, next_lambda, 1'b0}) - $signed(22'(next_discount));
    block_rate7_less <= $signed({1'b0, next_lambda, 3'b0}) - $signed(24'(next_lambda)) - $signed(24'(next_discount));
    block_dirs <= next_dirs;
    block_x <= next_x;
    block_y <= next_y;
    block_pic_last <= next_pic_last;
  end

  // input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_satd <= arrive_satd;
    input_mode <= arrive_mode;
    input_first <= arrive_first;
    input_last <= arrive_last;
  end

  assign input_discounted = (input_mode == block_dirs[6:0]) | (input_mode == block_dirs[13:7])
                          | (input_mode == block_dirs[20:14]);

  // record context
  clock_gate u_record_gate (
    .clk_in     (clk),
    .enable     (input_valid & input_last),
    .test_enable(scan_en),
    .clk_out    (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_dirs <= block_dirs;
    record_x <= block_x;
    record_y <= block_y;
    record_pic_last <= block_pic_last;
  end

  // rate stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_satd <= input_satd;
    rate_mode <= input_mode;
    rate_first <= input_first;
    rate_last <= input_last;
    rate_discounted <= input_discounted;
  end

  assign rate_sum2 = $signed({6'b0, rate_satd}) + (rate_discounted ? 23'(block_rate2_less) : $signed({2'b0, block_rate2}));
  assign rate_sum7 = $signed({8'b0, rate_satd}) + (rate_discounted ? 25'(block_rate7_less) : $signed({2'b0, block_rate7}));

  assign mpm_advance = rate_valid & rate_first;

  // clamp stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    clamp_mode <= rate_mode;
    clamp_first <= rate_first;
    clamp_last <= rate_last;
    clamp_sum2 <= rate_sum2;
    clamp_sum7 <= rate_sum7;
  end

  always_comb begin
    if (clamp_sum2 < 0) begin
      clamp_cost2 = '0;
    end else if (clamp_sum2 > 23'sd1048575) begin
      clamp_cost2 = '1;
    end else begin
      clamp_cost2 = clamp_sum2[19:0];
    end
    if (clamp_sum7 < 0) begin
      clamp_cost7 = '0;
    end else if (clamp_sum7 > 25'sd1048575) begin
      clamp_cost7 = '1;
    end else begin
      clamp_cost7 = clamp_sum7[19:0];
    end
  end

  // the two most probable modes cost 2 bits, the others 7
  always_comb begin
    clamp_probable = (clamp_mode == mpm_left) | (clamp_mode == mpm_above);
    if (mpm_left == mpm_above) begin
      if (mpm_left == rmd_pkg::MODE_DC) begin
        clamp_probable = clamp_probable | (clamp_mode == rmd_pkg::MODE_BILINEAR);
      end else begin
        clamp_probable = clamp_probable | (clamp_mode == rmd_pkg::MODE_DC);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first <= clamp_first;
    compare_last <= clamp_last;
    compare_key <= {clamp_probable ? clamp_cost2 : clamp_cost7, clamp_mode};
  end

  // Position of the compared key in the list as it will be after this
  // cycle's insert. Entry i then holds entry i, entry i - 1 or the inserted
  // key, and the compare against each is already at hand.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_below[i] = compare_key < list_key[i];
    end
    compare_below_insert = compare_key < insert_key;
    compare_after[0] = (insert_keep[0][0] & compare_below[0]) | (insert_new[0][0] & compare_below_insert);
    for (int i = 1; i < ENTRIES; i++) begin
      compare_after[i] = (insert_keep[0][i] & compare_below[i]) | (insert_new[0][i] & compare_below_insert)
                       | (insert_shift[0][i] & compare_below[i - 1]);
    end
    // a block's first key goes to the head of the cleared list
    if (compare_first) begin
      compare_after = '1;
    end
    if (!compare_valid) begin
      compare_after = '0;
    end
    compare_new[0] = compare_after[0];
    compare_keep[0] = !compare_after[0];
    for (int i = 1; i < ENTRIES; i++) begin
      compare_new[i] = compare_after[i] & !compare_after[i - 1];
      compare_shift[i] = compare_after[i] & compare_after[i - 1];
      compare_keep[i] = !compare_after[i];
    end
  end

  // After a block's last insert the selects and the key are forced, so the
  // next cycle writes EMPTY into every entry through the insert path while
  // the record queue takes the final list. A reset clears the list the same
  // way. The compare stage is idle in that cycle, since the next block's
  // first key is at least two cycles behind.
  assign list_done_next = insert_valid & insert_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_last <= 1'b0;
      list_done <= 1'b0;
    end else begin
      insert_valid <= compare_valid;
      insert_last <= compare_last;
      list_done <= list_done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | list_done_next) begin
      insert_key <= EMPTY;
    end else begin
      insert_key <= compare_key;
    end
  end

  // Each select drives 27 bits, so it is held in three copies of nine loads
  // each rather than left to buffering.
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (!rst_n | list_done_next) begin
        insert_new[c] <= '1;
        insert_shift[c] <= '0;
        insert_keep[c] <= '0;
      end else begin
        insert_new[c] <= compare_new;
        insert_shift[c] <= compare_shift;
        insert_keep[c] <= compare_keep;
      end
    end
  end

  // list entries
  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      list_key[0][SLICE*c +: SLICE] <= ({SLICE{insert_new[c][0]}} & insert_key[SLICE*c +: SLICE])
                                     | ({SLICE{insert_keep[c][0]}} & list_key[0][SLICE*c +: SLICE]);
      for (int i = 1; i < ENTRIES; i++) begin
        list_key[i][SLICE*c +: SLICE] <= ({SLICE{insert_new[c][i]}} & insert_key[SLICE*c +: SLICE])
                                       | ({SLICE{insert_shift[c][i]}} & list_key[i - 1][SLICE*c +: SLICE])
                                       | ({SLICE{insert_keep[c][i]}} & list_key[i][SLICE*c +: SLICE]);
      end
    end
  end

  // Winner as the last insert lands. winner_valid is its own copy of
  // insert_valid & insert_last, loaded from the same compare stage, because
  // it enables the winners' clock gate and the insert stage must gain no load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= compare_valid & compare_last;
    end
  end

  // The head is kept as one net, so the winners' logic in mpm_store reads it
  // and adds no pins to the list.
  assign list_head = insert_new[0][0] ? insert_key[6:0] : list_key[0][6:0];
  assign winner_mode = list_head;

  // record
  assign rq_valid = list_done;
  assign rq_dirs = record_dirs;
  assign rq_blk_x = record_x;
  assign rq_blk_y = record_y;
  assign rq_pic_last = record_pic_last;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_record_entry
    assign rq_list[KEY_W*i +: KEY_W] = {list_key[i][6:0], list_key[i][KEY_W-1:7]};
  end

endmodule
