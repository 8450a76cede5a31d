// Source stream into the ping-pong tile buffers.
//
// An accepted beat is registered with its buffer and word address and written
// into the free buffer in the next cycle, so a tile is complete after 256
// beats and reaches fetch with the write of its last word. A picture starts on
// a beat with src_sof and ends after the tile count of the snapshot taken on
// that beat, and beats outside a picture are taken and dropped. Fetch reads
// the buffer that it holds through the read mux here and hands it back when
// the tile is done.
module tile_ingest
  import rmd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_sof,
  input  logic [127:0] src_data,

  input  cfg_t         cfg_pending,
  input  logic         cfg_valid,
  output logic         sof_error,
  input  logic         sof_clear,

  output logic         tb0_ce,
  output logic         tb0_we,
  output logic [7:0]   tb0_addr,
  output logic [127:0] tb0_wdata,
  input  logic [127:0] tb0_rdata,
  output logic         tb0_clock_enable,

  output logic         tb1_ce,
  output logic         tb1_we,
  output logic [7:0]   tb1_addr,
  output logic [127:0] tb1_wdata,
  input  logic [127:0] tb1_rdata,
  output logic         tb1_clock_enable,

  output logic         tile_ready,
  output logic         tile_pic_first,
  output cfg_t         tile_cfg,
  input  logic         tile_release,
  input  logic         fetch_read,
  input  logic [7:0]   fetch_addr,
  output logic [127:0] fetch_rdata
);

  logic       in_picture;
  logic [7:0] beat;
  logic [5:0] tile_column;
  logic [5:0] tile_row;
  logic       first_tile;
  cfg_t       picture_cfg;
  logic       write_buffer;
  logic       read_buffer;
  logic [1:0] buffer_full;
  logic [1:0] buffer_ready;
  logic [1:0] buffer_first;
  logic       read_select;

  // registered beat
  logic         beat_valid;
  logic         beat_buffer;
  logic [7:0]   beat_address;
  logic [127:0] beat_data;
  logic         beat_last;

  logic position_clock;
  logic snapshot_clock;
  logic beat_clock;
  logic tile_clock;

  logic accept;
  logic start;
  logic store;
  logic tile_done;
  logic picture_done;
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  // beat handshake
  assign src_ready = rst_n & cfg_valid & ~buffer_full[write_buffer];
  assign accept = src_valid & src_ready;
  assign start = accept & ~in_picture & src_sof;
  assign store = accept & (in_picture | src_sof);
  assign tile_done = store & (beat == 8'd255);
  assign picture_done = (tile_column == picture_cfg.width_m1[8:3]) & (tile_row == picture_cfg.height_m1[8:3]);

  // picture and tile position
  clock_gate u_position_gate (
    .clk_in     (clk),
    .enable     (src_ready | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n) begin
      in_picture <= 1'b0;
      beat <= 8'd0;
      tile_column <= 6'd0;
      tile_row <= 6'd0;
      first_tile <= 1'b0;
    end else begin
      if (store) begin
        beat <= beat + 8'd1;
      end

      if (start) begin
        in_picture <= 1'b1;
        tile_column <= 6'd0;
        tile_row <= 6'd0;
        first_tile <= 1'b1;
      end else if (tile_done) begin
        first_tile <= 1'b0;
        if (picture_done) begin
          in_picture <= 1'b0;
        end else if (tile_column == picture_cfg.width_m1[8:3]) begin
          tile_column <= 6'd0;
          tile_row <= tile_row + 6'd1;
        end else begin
          tile_column <= tile_column + 6'd1;
        end
      end
    end
  end

  // picture snapshot
  clock_gate u_snapshot_gate (
    .clk_in     (clk),
    .enable     (src_ready & ~in_picture),
    .test_enable(scan_en),
    .clk_out    (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (start) begin
      picture_cfg <= cfg_pending;
    end
  end

  // lost beats and ignored starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_error <= 1'b0;
    end else if (accept & (in_picture ? src_sof : ~src_sof)) begin
      sof_error <= 1'b1;
    end else if (sof_clear) begin
      // a clear from STATUS (release 1.1); a discard in the same cycle wins
      sof_error <= 1'b0;
    end
  end

  // Beat register. The gate opens on src_ready alone and the accept picks
  // the load, because src_valid arrives too late in the cycle for a gate.
  clock_gate u_beat_gate (
    .clk_in     (clk),
    .enable     (src_ready),
    .test_enable(scan_en),
    .clk_out    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (accept) begin
      beat_buffer <= write_buffer;
      beat_address <= beat;
      beat_data <= src_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= store;
    end
  end

  assign beat_last = beat_valid & (beat_address == 8'd255);

  // Buffer ownership. The write side counts a buffer as full from the accept
  // of its last beat, the read side only from the write of that beat a cycle
  // later, so fetch never reads a word that is still on its way in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      buffer_full <= 2'b00;
      buffer_ready <= 2'b00;
      buffer_first <= 2'b00;
    end else begin
      if (tile_done) begin
        write_buffer <= ~write_buffer;
        buffer_full[write_buffer] <= 1'b1;
        buffer_first[write_buffer] <= first_tile;
      end

      if (beat_last) begin
        buffer_ready[beat_buffer] <= 1'b1;
      end

      if (tile_release) begin
        read_buffer <= ~read_buffer;
        buffer_full[read_buffer] <= 1'b0;
        buffer_ready[read_buffer] <= 1'b0;
      end
    end
  end

  // Snapshot for the read side, taken with the write of a tile's last word.
  // A picture of one tile can be followed by a new src_sof in the very cycle
  // of that write, which reloads picture_cfg before fetch sees the tile, so
  // fetch copies this register and never picture_cfg itself.
  clock_gate u_tile_gate (
    .clk_in     (clk),
    .enable     (beat_last),
    .test_enable(scan_en),
    .clk_out    (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_cfg <= picture_cfg;
  end

  assign tile_ready = buffer_ready[read_buffer];
  assign tile_pic_first = buffer_first[read_buffer];

  // buffer ports
  assign write0 = beat_valid & ~beat_buffer;
  assign write1 = beat_valid & beat_buffer;
  assign read0 = fetch_read & ~read_buffer;
  assign read1 = fetch_read & read_buffer;

  assign tb0_ce = write0 | read0;
  assign tb0_we = write0;
  assign tb0_addr = write0 ? beat_address : fetch_addr;
  assign tb0_wdata = beat_data;

  assign tb1_ce = write1 | read1;
  assign tb1_we = write1;
  assign tb1_addr = write1 ? beat_address : fetch_addr;
  assign tb1_wdata = beat_data;

  // ce is made from registers alone, so each buffer's clock gate takes it.
  assign tb0_clock_enable = write0 | read0;
  assign tb1_clock_enable = write1 | read1;

  // Fetch holds a buffer only once the read side counts it full, and no beat
  // goes to a buffer until fetch has handed it back.
  write0_alone: assert property (@(posedge clk) write0 |-> !read0)
    else $error("%m: tile buffer 0 read while written");
  write1_alone: assert property (@(posedge clk) write1 |-> !read1)
    else $error("%m: tile buffer 1 read while written");

  // read mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 1'b0;
    end else if (fetch_read) begin
      read_select <= read_buffer;
    end
  end

  assign fetch_rdata = read_select ? tb1_rdata : tb0_rdata;

endmodule
