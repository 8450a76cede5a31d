// Packs each ranked block into a 256-bit record, keeps up to 64 records in
// the record buffer and sends them in order as four 64-bit beats. A write
// from the ranker always wins the buffer's single port. The read word is
// held at the buffer's output while the four beats are taken from it, and a
// write in between replaces that word, so the record is read again. Beats
// leave through a two-entry skid buffer, which keeps rec_ready away from the
// buffer and the beat mux.
module record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         slot_ok,
  input  logic         slot_reserve,

  input  logic         rq_valid,
  input  logic [215:0] rq_list,
  input  logic [20:0]  rq_dirs,
  input  logic [8:0]   rq_blk_x,
  input  logic [8:0]   rq_blk_y,
  input  logic         rq_pic_last,

  output logic         buffer_ce,
  output logic         buffer_we,
  output logic [5:0]   buffer_addr,
  output logic [255:0] buffer_wdata,
  input  logic [255:0] buffer_rdata,
  output logic         buffer_clock_enable,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,

  output logic         picture_done
);

  localparam int SLOTS = 64;

  // slots reserved, stored or on their way out
  logic [6:0] occupied;
  logic record_sent;

  // buffer pointers
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] next_pointer;
  logic [6:0] stored;
  logic word_ready;
  logic [1:0] beat;
  logic push;
  logic push_last;
  logic read_next;
  logic read_again;
  logic read;
  logic [63:0] push_data;

  // skid buffer
  logic skid_valid;
  logic [63:0] skid_data;
  logic skid_last;
  logic beat_taken;
  logic staging_clock;

  // slot count
  assign record_sent = beat_taken & rec_last;
  assign slot_ok = (occupied < 7'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (slot_reserve & !record_sent) begin
      occupied <= occupied + 7'd1;
    end else if (record_sent & !slot_reserve) begin
      occupied <= occupied - 7'd1;
    end
  end

  // record write
  assign buffer_wdata = {rq_pic_last, rq_blk_y, rq_blk_x, rq_dirs, rq_list};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (rq_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // beats from the held word
  assign push = word_ready & !skid_valid;
  assign push_last = push & (beat == 2'd3);
  assign push_data = buffer_rdata[64*beat +: 64];

  // A read starts the next record as the last beat of this one leaves, or
  // refetches a word that a write has replaced.
  assign read_next = push_last & (stored > 7'd1);
  assign read_again = !word_ready & (stored != 7'd0);
  assign read = !rq_valid & (read_next | read_again);

  assign buffer_ce = rq_valid | read;
  assign buffer_clock_enable = rq_valid | read_next | read_again;
  assign buffer_we = rq_valid;
  assign buffer_addr = rq_valid ? write_pointer : (push_last ? next_pointer : read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      next_pointer <= 6'd1;
      beat <= '0;
      word_ready <= 1'b0;
    end else begin
      if (push) begin
        beat <= beat + 2'd1;
      end
      if (push_last) begin
        read_pointer <= next_pointer;
        next_pointer <= next_pointer + 6'd1;
      end
      if (read) begin
        word_ready <= 1'b1;
      end else if (rq_valid | push_last) begin
        word_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (rq_valid & !push_last) begin
      stored <= stored + 7'd1;
    end else if (push_last & !rq_valid) begin
      stored <= stored - 7'd1;
    end
  end

  // skid buffer
  assign beat_taken = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!rec_valid | rec_ready) begin
        rec_valid <= skid_valid | push;
        if (skid_valid) begin
          rec_last <= skid_last;
        end else if (push) begin
          rec_last <= push_last;
        end
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_last <= push_last;
      end
    end
  end

  // beat staging
  clock_gate u_staging_gate (
    .clk_in     (clk),
    .enable     (word_ready | skid_valid),
    .test_enable(scan_en),
    .clk_out    (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (!rec_valid | rec_ready) begin
      // behind the gate an empty skid stage means a word is being pushed
      if (skid_valid) begin
        rec_data <= skid_data;
      end else begin
        rec_data <= push_data;
      end
    end else if (push) begin
      skid_data <= push_data;
    end
  end

  // The last bit of a record is bit 63 of its fourth beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_done <= 1'b0;
    end else begin
      picture_done <= record_sent & rec_data[63];
    end
  end

endmodule
