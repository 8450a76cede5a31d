// Keeps the winners that the cost stage needs as left and above neighbours.
// Inside a tile the left winner is the previous block's and the above one
// comes from a row of eight, and the first column of a tile reads the right
// column of the tile before it. The bottom block row of each tile is kept
// for the tile row below in a queue of 64 groups of eight winners, one
// group per tile column, which a tile pushes at its end and pops once its
// own top block row has read the group at the head.
module mpm_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        blk_start,
  input  logic [8:0]  blk_x,
  input  logic [8:0]  blk_y,
  input  logic [8:0]  blk_width_m1,
  input  logic        blk_pic_first,
  input  logic        blk_tile_last,

  input  logic        mpm_advance,
  input  logic        winner_valid,
  input  logic [6:0]  winner_mode,

  output logic [6:0]  mpm_left,
  output logic [6:0]  mpm_above
);

  localparam int GROUPS = 64;

  // block that starts next
  logic [8:0] next_x;
  logic [8:0] next_y;
  logic [8:0] next_width_m1;
  logic next_pic_first;
  logic next_tile_last;
  logic next_left_previous;
  logic next_above_previous;
  logic next_one_tile;
  logic next_clock;

  // block being costed
  logic [8:0] block_x;
  logic [8:0] block_y;
  logic block_tile_last;
  logic block_one_tile;
  logic block_clock;

  // winners
  logic [6:0] previous_winner;
  logic [6:0] latest_winner;
  logic [6:0] column_winner [8];
  logic [6:0] row_winner [8];
  logic winners_clock;

  // neighbours of the next block
  logic [6:0] left_next;
  logic [6:0] above_next;
  logic next_top_row_end;

  // tile row queue
  logic [GROUPS-1:0] queue_valid;
  logic [GROUPS-1:0] queue_move;
  logic [55:0] queue_group [GROUPS];
  logic [55:0] push_group;
  logic push;
  logic pop;
  logic clear;
  logic queue_clock;

  // The block before the next one is its left or above neighbour whenever
  // the tile is one block tall or wide. Its winner may land in the same
  // cycle as the advance, so it is taken from the ranker directly.
  clock_gate u_next_gate (
    .clk_in     (clk),
    .enable     (blk_start),
    .test_enable(scan_en),
    .clk_out    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_x <= blk_x;
    next_y <= blk_y;
    next_width_m1 <= blk_width_m1;
    next_pic_first <= blk_pic_first;
    next_tile_last <= blk_tile_last;
    next_left_previous <= (block_x + 9'd1 == blk_x) & (block_y == blk_y);
    next_above_previous <= (block_x == blk_x) & (block_y + 9'd1 == blk_y);
  end

  assign latest_winner = winner_valid ? winner_mode : previous_winner;
  assign next_one_tile = (next_width_m1[8:3] == 6'd0);

  always_comb begin
    if (next_x == 9'd0) begin
      left_next = rmd_pkg::MODE_DC;
    end else if (next_left_previous) begin
      left_next = latest_winner;
    end else begin
      left_next = column_winner[next_y[2:0]];
    end
    if (next_y == 9'd0) begin
      above_next = rmd_pkg::MODE_DC;
    end else if (next_above_previous) begin
      above_next = latest_winner;
    end else if ((next_y[2:0] != 3'd0) | next_one_tile) begin
      above_next = row_winner[next_x[2:0]];
    end else begin
      above_next = queue_group[0][7 * next_x[2:0] +: 7];
    end
  end

  // block being costed
  clock_gate u_block_gate (
    .clk_in     (clk),
    .enable     (mpm_advance | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (!rst_n) begin
      block_x <= '0;
      block_y <= '0;
      block_tile_last <= 1'b0;
      block_one_tile <= 1'b0;
      mpm_left <= rmd_pkg::MODE_DC;
      mpm_above <= rmd_pkg::MODE_DC;
    end else begin
      block_x <= next_x;
      block_y <= next_y;
      block_tile_last <= next_tile_last;
      block_one_tile <= next_one_tile;
      mpm_left <= left_next;
      mpm_above <= above_next;
    end
  end

  // Winners of the block just ranked. winner_valid comes from the ranker's
  // own register copy, so this gate puts no load on the insert loop.
  clock_gate u_winners_gate (
    .clk_in     (clk),
    .enable     (winner_valid),
    .test_enable(scan_en),
    .clk_out    (winners_clock)
  );

  always_ff @(posedge winners_clock) begin
    previous_winner <= winner_mode;
    row_winner[block_x[2:0]] <= winner_mode;
    if (block_x[2:0] == 3'd7) begin
      column_winner[block_y[2:0]] <= winner_mode;
    end
  end

  // A tile pushes its bottom row as its last winner lands, and a tile in a
  // lower tile row pops the head after the last block of its top row has
  // read it. In a picture one tile wide the tile above is the previous
  // tile, so its bottom row is still in the row store and the queue is not
  // used.
  assign push = winner_valid & block_tile_last & !block_one_tile;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      push_group[7 * x +: 7] = (block_x[2:0] == 3'(x)) ? winner_mode : row_winner[x];
    end
  end

  assign next_top_row_end = (next_x[2:0] == 3'd7) | (next_x == next_width_m1);
  assign pop = mpm_advance & (next_y[2:0] == 3'd0) & (next_y != 9'd0) & !next_one_tile & next_top_row_end;
  assign clear = mpm_advance & next_pic_first;

  // A group moves up whenever the group ahead of it is empty, so the queue
  // closes up within 64 cycles, far less than one block row of tiles.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      queue_move[g] = (g < GROUPS - 1) ? !queue_valid[g] & queue_valid[(g < GROUPS - 1) ? g + 1 : g] : 1'b0;
    end
  end

  clock_gate u_queue_gate (
    .clk_in     (clk),
    .enable     (push | pop | clear | (|queue_move) | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (!rst_n | clear) begin
      queue_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic leaving;
        leaving = (g == 0) ? pop : queue_move[(g == 0) ? 0 : g - 1];
        queue_valid[g] <= queue_move[g] | (queue_valid[g] & !leaving) | ((g == GROUPS - 1) & push);
      end
    end
  end

  // The groups hold no reset state, so their gates need no reset term.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_clk;
    logic group_load;
    logic [55:0] group_in;
    logic [55:0] group_data;

    if (g == GROUPS - 1) begin : gen_tail
      assign group_load = push;
      assign group_in = push_group;
    end else begin : gen_body
      assign group_load = queue_move[g];
      assign group_in = queue_group[g + 1];
    end

    clock_gate u_group_gate (
      .clk_in     (clk),
      .enable     (group_load),
      .test_enable(scan_en),
      .clk_out    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= group_in;
    end

    assign queue_group[g] = group_data;
  end

endmodule
