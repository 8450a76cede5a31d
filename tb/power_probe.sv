// SRAM accesses and clock enables of rmd_top over a testbench run.
//
// Bound into rmd_top, the probe counts the cycles in which each SRAM is
// enabled, written and read, and those in which each candidate clock enable
// is high, from the release of the core reset to the last record. It builds
// each SRAM's early enable from registers, and fails the run on a cycle with
// ce high and the early enable low, or on a load of a register group in a
// cycle with the group's enable low.
module power_probe (
  input logic         clk,
  input logic         core_rst_n,

  // SRAM ports
  input logic         tb0_ce,
  input logic         tb0_we,
  input logic         tb1_ce,
  input logic         tb1_we,
  input logic         lb_ce,
  input logic         lb_we,
  input logic         buffer_ce,
  input logic         buffer_we,

  // ports
  input logic         src_ready,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic         rec_last,

  // tile ingest and configuration
  input logic         cfg_valid,
  input logic         write_buffer,
  input logic         read_buffer,
  input logic [1:0]   buffer_full,
  input logic         in_picture,
  input logic         config_request_sync,
  input logic         config_acknowledge,
  input logic         status_start,

  // block fetch
  input logic         tile_start,
  input logic         publish,
  input logic         read_begin,
  input logic         read_running,
  input logic [4:0]   read_step,
  input logic [2:0]   tx,
  input logic [2:0]   ty,
  input logic         return_issued,
  input logic         return_needed,
  input logic [4:0]   return_step,
  input logic         ref_final,

  // gradient unit and reference builder
  input logic         grad_start,
  input logic         grad_row_request,
  input logic         grad_active,
  input logic         pair_active,
  input logic         update_valid_first,
  input logic         update_valid_second,
  input logic         result_load,
  input logic         sum_stage,
  input logic         total_stage,
  input logic         scale_stage,

  // scheduler, ranker and MPM store
  input logic         schedule_start,
  input logic         sequence_valid,
  input logic [1:0]   sequence_sub_block,
  input logic [1:0]   delay_valid,
  input logic         blk_start,
  input logic [2:0]   lane_satd_valid,
  input logic [2:0]   lane_satd_first,
  input logic         input_valid,
  input logic         input_last,
  input logic         rate_valid,
  input logic         clamp_valid,
  input logic         mpm_advance,
  input logic         winner_valid,
  input logic [63:0]  queue_move,
  input logic         queue_push,
  input logic         queue_pop,
  input logic         queue_clear,

  // registers of each checked group, zero-extended
  input logic [511:0] ingest_position_state,
  input logic [511:0] ingest_snapshot_state,
  input logic [511:0] fetch_walk_state,
  input logic [511:0] fetch_sequence_state,
  input logic [511:0] fetch_corners_state,
  input logic [511:0] builder_below_state,
  input logic [511:0] builder_totals_state,
  input logic [511:0] builder_slopes_state,
  input logic [511:0] gradient_strongest_state,
  input logic [511:0] gradient_directions_state,
  input logic [511:0] scheduler_plane_state,
  input logic [511:0] scheduler_filter_state,
  input logic [511:0] scheduler_sequence_state,
  input logic [511:0] next_block_state,
  input logic [511:0] ranker_block_state,
  input logic [511:0] ranker_record_state,
  input logic [511:0] mpm_block_state,
  input logic [511:0] mpm_winners_state,
  input logic [511:0] mpm_queue_state,
  input logic [511:0] record_staging_state,
  input logic [511:0] config_pending_state,
  input logic [511:0] config_status_state,

  // record queue
  input logic         rq_valid,
  input logic         word_ready,
  input logic         skid_valid,
  input logic [1:0]   beat,
  input logic [6:0]   stored
);

  localparam int MEMORIES = 4;
  localparam int GROUPS = 27;
  localparam int SHOWN_VIOLATIONS = 5;

  // Groups whose registers load every cycle are not checked, because a load
  // outside the enable is a don't-care there that only a gated run can judge.
  localparam logic [GROUPS-1:0] GROUP_LOADS_CHECKED = ~GROUPS'((1 << 6) | (1 << 9) | (1 << 10) | (1 << 19) | (1 << 26));

  localparam string MEMORY_NAME [MEMORIES] = '{"u_tile_buffer0", "u_tile_buffer1", "u_line_buffer", "u_record_buffer"};

  localparam string GROUP_NAME [GROUPS] = '{
    "ingest position", "ingest picture snapshot",
    "fetch walk", "fetch read sequence", "fetch corners",
    "builder below and corner", "builder partial sums", "builder totals", "builder slopes",
    "gradient pipeline", "gradient stage 1", "gradient strongest", "gradient directions",
    "scheduler plane", "scheduler filter", "scheduler sequence",
    "ranker and mpm next block", "ranker block context", "ranker record context", "ranker cost stage",
    "mpm current block", "mpm winners", "mpm queue",
    "record staging", "config pending", "config status snapshot", "ranker input valid"};

  // early enables, from registers only
  logic fill_ready;
  logic read_request;
  logic line_write;
  logic line_request;
  logic record_request;
  logic [MEMORIES-1:0] ce;
  logic [MEMORIES-1:0] we;
  logic [MEMORIES-1:0] early;
  logic [MEMORIES-1:0] early_late;
  logic [MEMORIES-1:0] checked;
  logic [GROUPS-1:0] group_enable;

  assign fill_ready = core_rst_n & cfg_valid & ~buffer_full[write_buffer];
  assign read_request = read_running | grad_row_request;
  assign line_write = return_issued & (return_step == 5'd17) & (ty == 3'd7) & ~tx[0];
  assign line_request = (read_running & (ty == 3'd0) & (read_step <= 5'd1)) | line_write;
  assign record_request = rq_valid | (word_ready & ~skid_valid & (beat == 2'd3)) | (~word_ready & (stored != 7'd0));

  assign ce = {buffer_ce, lb_ce, tb1_ce, tb0_ce};
  assign we = {buffer_we, lb_we, tb1_we, tb0_we};
  assign early[0] = (fill_ready & ~write_buffer) | (read_request & ~read_buffer);
  assign early[1] = (fill_ready & write_buffer) | (read_request & read_buffer);
  assign early[2] = line_request;
  assign early[3] = record_request;

  // candidate enables of the free-running groups
  assign group_enable[0] = src_ready;
  assign group_enable[1] = src_ready & ~in_picture;
  assign group_enable[2] = tile_start | publish;
  assign group_enable[3] = read_running | return_issued | ref_final;
  assign group_enable[4] = read_begin | return_needed;
  assign group_enable[5] = read_begin | return_needed | ref_final;
  assign group_enable[6] = sum_stage;
  assign group_enable[7] = total_stage;
  assign group_enable[8] = scale_stage;
  assign group_enable[9] = grad_active;
  assign group_enable[10] = pair_active;
  assign group_enable[11] = update_valid_first | update_valid_second | grad_start;
  assign group_enable[12] = result_load;
  assign group_enable[13] = schedule_start;
  assign group_enable[14] = schedule_start | (sequence_valid & (sequence_sub_block == 2'd3));
  assign group_enable[15] = schedule_start | sequence_valid | (|delay_valid);
  assign group_enable[16] = blk_start;
  assign group_enable[17] = |(lane_satd_valid & lane_satd_first);
  assign group_enable[18] = input_valid & input_last;
  assign group_enable[19] = (|lane_satd_valid) | input_valid | rate_valid | clamp_valid;
  assign group_enable[20] = mpm_advance;
  assign group_enable[21] = winner_valid;
  assign group_enable[22] = queue_push | queue_pop | queue_clear | (|queue_move);
  assign group_enable[23] = word_ready | skid_valid;
  assign group_enable[24] = config_request_sync & ~config_acknowledge;
  assign group_enable[25] = status_start;
  assign group_enable[26] = input_valid;

  logic [511:0] group_state [GROUPS];

  assign group_state[0] = ingest_position_state;
  assign group_state[1] = ingest_snapshot_state;
  assign group_state[2] = fetch_walk_state;
  assign group_state[3] = fetch_sequence_state;
  assign group_state[4] = fetch_corners_state;
  assign group_state[5] = builder_below_state;
  assign group_state[6] = '0;
  assign group_state[7] = builder_totals_state;
  assign group_state[8] = builder_slopes_state;
  assign group_state[9] = '0;
  assign group_state[10] = '0;
  assign group_state[11] = gradient_strongest_state;
  assign group_state[12] = gradient_directions_state;
  assign group_state[13] = scheduler_plane_state;
  assign group_state[14] = scheduler_filter_state;
  assign group_state[15] = scheduler_sequence_state;
  assign group_state[16] = next_block_state;
  assign group_state[17] = ranker_block_state;
  assign group_state[18] = ranker_record_state;
  assign group_state[19] = '0;
  assign group_state[20] = mpm_block_state;
  assign group_state[21] = mpm_winners_state;
  assign group_state[22] = mpm_queue_state;
  assign group_state[23] = record_staging_state;
  assign group_state[24] = config_pending_state;
  assign group_state[25] = config_status_state;
  assign group_state[26] = '0;

  // +power_probe_late checks every enable one cycle late, which must fail.
  logic [GROUPS-1:0] group_late;
  logic [GROUPS-1:0] group_checked;

  always_ff @(posedge clk) begin
    early_late <= early;
    group_late <= group_enable;
  end

  bit late_check;

  initial begin
    late_check = $test$plusargs("power_probe_late");
  end

  assign checked = late_check ? early_late : early;
  assign group_checked = late_check ? group_late : group_enable;

  // counting window
  bit counting = 1'b0;
  longint cycles = 0;
  longint reset_cycles = 0;
  longint ready_mismatches = 0;
  longint records = 0;
  longint blocks = 0;
  longint ce_cycles [MEMORIES];
  longint write_cycles [MEMORIES];
  longint early_cycles [MEMORIES];
  longint early_only [MEMORIES];
  longint violations [MEMORIES];
  longint group_cycles [GROUPS];
  longint group_changes [GROUPS];
  logic [511:0] previous_state [GROUPS];
  logic [GROUPS-1:0] previous_enable;

  // figures as they stood at the last record
  longint final_cycles = 0;
  longint final_blocks = 0;
  longint final_ce [MEMORIES];
  longint final_write [MEMORIES];
  longint final_early [MEMORIES];
  longint final_early_only [MEMORIES];
  longint final_violations [MEMORIES];
  longint final_group [GROUPS];
  longint final_changes [GROUPS];

  initial begin
    for (int m = 0; m < MEMORIES; m++) begin
      ce_cycles[m] = 0;
      write_cycles[m] = 0;
      early_cycles[m] = 0;
      early_only[m] = 0;
      violations[m] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_cycles[g] = 0;
      group_changes[g] = 0;
    end
  end

  always @(posedge clk) begin
    // Every gate's enable includes the reset, so loads across a reset count
    // as enabled.
    if (counting && core_rst_n !== 1'b1) begin
      reset_cycles++;
      previous_enable = '1;
    end
    if (core_rst_n === 1'b1) begin
      counting = 1'b1;
    end

    if (counting && core_rst_n === 1'b1) begin
      cycles++;
      if (src_ready !== fill_ready) begin
        ready_mismatches++;
      end
      if (blk_start === 1'b1) begin
        blocks++;
      end

      for (int m = 0; m < MEMORIES; m++) begin
        if (ce[m] === 1'b1) begin
          ce_cycles[m]++;
          if (we[m] === 1'b1) begin
            write_cycles[m]++;
          end
          if (checked[m] !== 1'b1) begin
            violations[m]++;
            if (violations[m] <= SHOWN_VIOLATIONS) begin
              $display("power_probe: %s ce high without its early enable in window cycle %0d", MEMORY_NAME[m], cycles);
            end
          end
        end
        if (early[m] === 1'b1) begin
          early_cycles[m]++;
          if (ce[m] !== 1'b1) begin
            early_only[m]++;
          end
        end
      end

      // A change of a group's registers at the last edge, whose cycle had
      // the group's enable low, is a load that a gate would have lost. A
      // change out of an unknown state is not counted.
      for (int g = 0; g < GROUPS; g++) begin
        if (group_enable[g] === 1'b1) begin
          group_cycles[g]++;
        end
        if (GROUP_LOADS_CHECKED[g] && cycles > 1 && !$isunknown(previous_state[g]) && group_state[g] !== previous_state[g]
            && previous_enable[g] !== 1'b1) begin
          group_changes[g]++;
          if (group_changes[g] <= SHOWN_VIOLATIONS) begin
            $display("power_probe: %s registers changed with their enable low before window cycle %0d",
                     GROUP_NAME[g], cycles);
          end
        end
      end

      previous_state = group_state;
      previous_enable = group_checked;

      // the last beat of a record closes the window so far
      if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_last === 1'b1) begin
        records++;
        final_cycles = cycles;
        final_blocks = blocks;
        final_ce = ce_cycles;
        final_write = write_cycles;
        final_early = early_cycles;
        final_early_only = early_only;
        final_violations = violations;
        final_group = group_cycles;
        final_changes = group_changes;
      end
    end
  end

  function automatic string percent(input longint part, input longint whole);
    return $sformatf("%6.2f%%", 100.0 * real'(part) / real'(whole));
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic string per_block(input longint part);
    return $sformatf("%6.2f", real'(part) / real'(records));
  endfunction

  // report
  final begin
    longint failures;
    longint group_failures;

    failures = 0;
    group_failures = 0;
    if (records == 0 || final_cycles == 0) begin
      $error("power_probe: no record left the design, so nothing was measured");
    end else begin
      $display("power_probe: window from the core reset release to the last record: %0d cycles, %0d records,",
               final_cycles, records, " %0d blocks started", final_blocks);
      $display("power_probe: enables checked %s", late_check ? "one cycle late (+power_probe_late)" : "in their own cycle");
      $display("power_probe: memory           ce cycles   writes    reads  ce duty  per block (ce, write, read)");
      for (int m = 0; m < MEMORIES; m++) begin
        $display("power_probe: %s %9d %8d %8d  %s  %s %s %s", padded(MEMORY_NAME[m], 16), final_ce[m], final_write[m],
                 final_ce[m] - final_write[m], percent(final_ce[m], final_cycles), per_block(final_ce[m]),
                 per_block(final_write[m]), per_block(final_ce[m] - final_write[m]));
      end
      $display("power_probe: early enable     on cycles     duty  on with ce low  per block  violations");
      for (int m = 0; m < MEMORIES; m++) begin
        $display("power_probe: %s %9d  %s  %9d %s  %s  %9d", padded(MEMORY_NAME[m], 16), final_early[m],
                 percent(final_early[m], final_cycles), final_early_only[m], percent(final_early_only[m], final_cycles),
                 per_block(final_early[m]), final_violations[m]);
        failures += final_violations[m];
      end
      $display("power_probe: src_ready differs from its registers in %0d cycles", ready_mismatches);
      $display("power_probe: group                      on cycles     duty  per block  loads with enable low");
      for (int g = 0; g < GROUPS; g++) begin
        $display("power_probe: %s %9d  %s  %s  %s", padded(GROUP_NAME[g], 26), final_group[g],
                 percent(final_group[g], final_cycles), per_block(final_group[g]),
                 GROUP_LOADS_CHECKED[g] ? $sformatf("%9d", final_changes[g]) : "unchecked");
        group_failures += final_changes[g];
      end
      if (reset_cycles != 0) begin
        $display("power_probe: note: %0d cycles of core reset inside the window, not counted", reset_cycles);
      end
      if (ready_mismatches != 0) begin
        $error("power_probe: src_ready is not the fill state's registers in %0d cycles", ready_mismatches);
      end
      if (group_failures != 0) begin
        $error("power_probe: %0d loads of a register group in cycles with the group's enable low", group_failures);
      end else begin
        $display("power_probe: every load of a register group is covered by the group's enable");
      end
      if (failures != 0) begin
        $error("power_probe: %0d cycles with an SRAM's ce high and its early enable low", failures);
      end else begin
        $display("power_probe: every ce cycle is covered by its early enable");
      end
    end
  end

endmodule

bind rmd_top power_probe u_power_probe (
  .clk                       (clk),
  .core_rst_n                (core_rst_n),
  .tb0_ce                    (tb0_ce),
  .tb0_we                    (tb0_we),
  .tb1_ce                    (tb1_ce),
  .tb1_we                    (tb1_we),
  .lb_ce                     (lb_ce),
  .lb_we                     (lb_we),
  .buffer_ce                 (buffer_ce),
  .buffer_we                 (buffer_we),
  .src_ready                 (src_ready),
  .rec_valid                 (rec_valid),
  .rec_ready                 (rec_ready),
  .rec_last                  (rec_last),
  .cfg_valid                 (cfg_valid),
  .write_buffer              (u_tile_ingest.write_buffer),
  .read_buffer               (u_tile_ingest.read_buffer),
  .buffer_full               (u_tile_ingest.buffer_full),
  .in_picture                (u_tile_ingest.in_picture),
  .config_request_sync       (u_config_sync.config_request_sync),
  .config_acknowledge        (u_config_sync.config_acknowledge),
  .status_start              (u_config_sync.status_start),
  .tile_start                (u_block_fetch.tile_start),
  .publish                   (u_block_fetch.publish),
  .read_begin                (u_block_fetch.read_begin),
  .read_running              (u_block_fetch.read_running),
  .read_step                 (u_block_fetch.read_step),
  .tx                        (u_block_fetch.tx),
  .ty                        (u_block_fetch.ty),
  .return_issued             (u_block_fetch.return_issued),
  .return_needed             (u_block_fetch.return_needed),
  .return_step               (u_block_fetch.return_step),
  .ref_final                 (ref_final),
  .grad_start                (grad_start),
  .grad_row_request          (grad_row_request),
  .grad_active               (u_gradient_unit.active),
  .pair_active               (u_gradient_unit.pair_active),
  .update_valid_first        (u_gradient_unit.update_valid[0]),
  .update_valid_second       (u_gradient_unit.update_valid[1]),
  .result_load               (result_load),
  .sum_stage                 (u_reference_builder.sum_stage),
  .total_stage               (u_reference_builder.total_stage),
  .scale_stage               (u_reference_builder.scale_stage),
  .schedule_start            (u_lane_scheduler.start),
  .sequence_valid            (u_lane_scheduler.sequence_valid),
  .sequence_sub_block        (u_lane_scheduler.sequence_sub_block),
  .delay_valid               (u_lane_scheduler.delay_valid),
  .blk_start                 (blk_start),
  .lane_satd_valid           (lane_satd_valid),
  .lane_satd_first           (lane_satd_first),
  .input_valid               (u_mode_ranker.input_valid),
  .input_last                (u_mode_ranker.input_last),
  .mpm_advance               (mpm_advance),
  .winner_valid              (winner_valid),
  .queue_move                (u_mpm_store.queue_move),
  .queue_push                (u_mpm_store.push),
  .queue_pop                 (u_mpm_store.pop),
  .queue_clear               (u_mpm_store.clear),
  .rate_valid                (u_mode_ranker.rate_valid),
  .clamp_valid               (u_mode_ranker.clamp_valid),
  .ingest_position_state     ({u_tile_ingest.in_picture, u_tile_ingest.beat, u_tile_ingest.tile_column,
                               u_tile_ingest.tile_row, u_tile_ingest.first_tile}),
  .ingest_snapshot_state     (u_tile_ingest.picture_cfg),
  .fetch_walk_state          ({u_block_fetch.block_valid, u_block_fetch.tile_first, u_block_fetch.tile_x,
                               u_block_fetch.tile_y, u_block_fetch.tx, u_block_fetch.ty}),
  .fetch_sequence_state      ({u_block_fetch.read_active, u_block_fetch.read_step, u_block_fetch.return_issued,
                               u_block_fetch.return_needed, u_block_fetch.ref_final}),
  .fetch_corners_state       ({u_block_fetch.corner_left, u_block_fetch.corner_above}),
  .builder_below_state       ({u_reference_builder.below_group, u_reference_builder.corner}),
  .builder_totals_state      ({u_reference_builder.fr_dc, u_reference_builder.fr_plane_a}),
  .builder_slopes_state      ({u_reference_builder.fr_plane_b, u_reference_builder.fr_plane_c}),
  .gradient_strongest_state  ({u_gradient_unit.strong_valid[0],
                               u_gradient_unit.strong_valid[0]
                                 ? {u_gradient_unit.strong_bin[0], u_gradient_unit.strong_value[0]} : 22'd0,
                               u_gradient_unit.strong_valid[1],
                               u_gradient_unit.strong_valid[1]
                                 ? {u_gradient_unit.strong_bin[1], u_gradient_unit.strong_value[1]} : 22'd0,
                               u_gradient_unit.strong_valid[2],
                               u_gradient_unit.strong_valid[2]
                                 ? {u_gradient_unit.strong_bin[2], u_gradient_unit.strong_value[2]} : 22'd0}),
  .gradient_directions_state (u_gradient_unit.fr_dirs),
  .scheduler_plane_state     ({u_lane_scheduler.plane_a, u_lane_scheduler.plane_b, u_lane_scheduler.plane_c}),
  .scheduler_filter_state    (u_lane_scheduler.sequence_filter),
  .scheduler_sequence_state  ({u_lane_scheduler.sequence_valid, u_lane_scheduler.sequence_base,
                               u_lane_scheduler.sequence_sub_block, u_lane_scheduler.delay_valid,
                               u_lane_scheduler.delay_base, u_lane_scheduler.delay_sub_block,
                               u_lane_scheduler.delay_filter}),
  .next_block_state          ({u_mode_ranker.next_lambda, u_mode_ranker.next_discount, u_mode_ranker.next_dirs,
                               u_mode_ranker.next_x, u_mode_ranker.next_y, u_mode_ranker.next_pic_last,
                               u_mpm_store.next_x, u_mpm_store.next_y, u_mpm_store.next_width_m1,
                               u_mpm_store.next_pic_first, u_mpm_store.next_tile_last,
                               u_mpm_store.next_left_previous, u_mpm_store.next_above_previous}),
  .ranker_block_state        ({u_mode_ranker.block_rate2, u_mode_ranker.block_rate7, u_mode_ranker.block_rate2_less,
                               u_mode_ranker.block_rate7_less, u_mode_ranker.block_dirs, u_mode_ranker.block_x,
                               u_mode_ranker.block_y, u_mode_ranker.block_pic_last}),
  .ranker_record_state       ({u_mode_ranker.record_dirs, u_mode_ranker.record_x, u_mode_ranker.record_y,
                               u_mode_ranker.record_pic_last}),
  .mpm_block_state           ({u_mpm_store.block_x, u_mpm_store.block_y, u_mpm_store.block_tile_last,
                               u_mpm_store.block_one_tile, u_mpm_store.mpm_left, u_mpm_store.mpm_above}),
  .mpm_winners_state         ({u_mpm_store.previous_winner,
                               u_mpm_store.row_winner[0], u_mpm_store.row_winner[1], u_mpm_store.row_winner[2],
                               u_mpm_store.row_winner[3], u_mpm_store.row_winner[4], u_mpm_store.row_winner[5],
                               u_mpm_store.row_winner[6], u_mpm_store.row_winner[7],
                               u_mpm_store.column_winner[0], u_mpm_store.column_winner[1], u_mpm_store.column_winner[2],
                               u_mpm_store.column_winner[3], u_mpm_store.column_winner[4], u_mpm_store.column_winner[5],
                               u_mpm_store.column_winner[6], u_mpm_store.column_winner[7]}),
  .mpm_queue_state           (u_mpm_store.queue_valid),
  .record_staging_state      ({u_record_queue.rec_data, u_record_queue.skid_data}),
  .config_pending_state      (u_config_sync.cfg_pending),
  .config_status_state       ({u_config_sync.status_snapshot_sof_error, u_config_sync.status_snapshot_pictures}),
  .rq_valid                  (rq_valid),
  .word_ready                (u_record_queue.word_ready),
  .skid_valid                (u_record_queue.skid_valid),
  .beat                      (u_record_queue.beat),
  .stored                    (u_record_queue.stored)
);
