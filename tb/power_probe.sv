// SRAM accesses, clock gate enables and gated register activity of rmd_top over a testbench run.

package power_probe_pkg;

  // one clock gate, or the registers behind one
  class activity;
    string path;
    int flops = -1;
    longint cycles = 0;
    longint enabled = 0;
    longint changed = 0;
    longint stray = 0;
    longint final_cycles = 0;
    longint final_enabled = 0;
    longint final_changed = 0;
    longint final_stray = 0;

    function new(input string path);
      this.path = path;
    endfunction

    function void close();
      final_cycles = cycles;
      final_enabled = enabled;
      final_changed = changed;
      final_stray = stray;
    endfunction
  endclass

  // The window opens and closes on the falling edge of clk, so every probe
  // counts the same rising edges whatever order the simulator runs them in.
  bit window = 1'b0;
  bit late_check = 1'b0;
  int shown_strays = 0;
  activity gates [$];
  activity groups [$];

  // path of a bound probe without its own instance name
  function automatic string parent_path(input string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

// Bound into every clock_gate
module power_gate_probe (
  input logic clk_in,
  input logic enable
);

  power_probe_pkg::activity counts;

  initial begin
    counts = new(power_probe_pkg::parent_path($sformatf("%m")));
    power_probe_pkg::gates.push_back(counts);
  end

  always @(posedge clk_in) begin
    if (power_probe_pkg::window) begin
      counts.cycles++;
      if (enable === 1'b1) begin
        counts.enabled++;
      end
    end
  end

endmodule

// Bound beside a gate, with the registers that its clock drives
module power_group_probe #(
  parameter string GATE = "",
  parameter string ARRAY = "",
  parameter int INDEX = 0,
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] state
);

  localparam int SHOWN_STRAYS = 10;

  power_probe_pkg::activity counts;
  logic [WIDTH-1:0] previous_state;
  logic previous_enable;
  logic late_enable;
  bit primed = 1'b0;

  // A slice of a gate array sits two scopes further down, in its helper.
  initial begin
    string unit;
    unit = power_probe_pkg::parent_path($sformatf("%m"));
    if (ARRAY == "") begin
      counts = new({unit, ".", GATE});
    end else begin
      unit = power_probe_pkg::parent_path(power_probe_pkg::parent_path(unit));
      counts = new($sformatf("%s.%s[%0d].%s", unit, ARRAY, INDEX, GATE));
    end
    counts.flops = WIDTH;
    power_probe_pkg::groups.push_back(counts);
  end

  always_ff @(posedge clk) begin
    late_enable <= enable;
  end

  // A change across an edge whose enable was low is a register that this
  // gate does not clock, so the list is wrong or the enable was checked late.
  always @(posedge clk) begin
    if (power_probe_pkg::window) begin
      if (primed) begin
        if (previous_enable === 1'b1) begin
          counts.enabled++;
          if (state !== previous_state) begin
            counts.changed++;
          end
        end else if (state !== previous_state) begin
          counts.stray++;
          power_probe_pkg::shown_strays++;
          if (power_probe_pkg::shown_strays <= SHOWN_STRAYS) begin
            $display("power_probe: %s registers changed with the enable low at %0t", counts.path, $time);
          end
        end
      end
      previous_state = state;
      previous_enable = power_probe_pkg::late_check ? late_enable : enable;
      primed = 1'b1;
    end else begin
      primed = 1'b0;
    end
  end

endmodule

module power_probe (
  input logic clk,
  input logic core_rst_n,

  // SRAM ports and gate enables
  input logic tb0_ce,
  input logic tb0_we,
  input logic tb0_clock_enable,
  input logic tb1_ce,
  input logic tb1_we,
  input logic tb1_clock_enable,
  input logic lb_ce,
  input logic lb_we,
  input logic lb_clock_enable,
  input logic buffer_ce,
  input logic buffer_we,
  input logic buffer_clock_enable,

  // record port
  input logic rec_valid,
  input logic rec_ready,
  input logic rec_last
);

  localparam int MEMORIES = 4;
  localparam int SHOWN_VIOLATIONS = 5;

  localparam string MEMORY_NAME [MEMORIES] = '{"u_tile_buffer0", "u_tile_buffer1", "u_line_buffer", "u_record_buffer"};

  logic [MEMORIES-1:0] ce;
  logic [MEMORIES-1:0] we;
  logic [MEMORIES-1:0] enable;
  logic [MEMORIES-1:0] late_enable;
  logic [MEMORIES-1:0] checked;

  assign ce = {buffer_ce, lb_ce, tb1_ce, tb0_ce};
  assign we = {buffer_we, lb_we, tb1_we, tb0_we};
  assign enable = {buffer_clock_enable, lb_clock_enable, tb1_clock_enable, tb0_clock_enable};

  // +power_probe_late checks every enable one cycle late, which must fail.
  bit late_check;

  initial begin
    late_check = $test$plusargs("power_probe_late");
    power_probe_pkg::late_check = late_check;
  end

  always_ff @(posedge clk) begin
    late_enable <= enable;
  end

  assign checked = late_check ? late_enable : enable;

  // counting window
  bit counting = 1'b0;
  bit closing = 1'b0;
  longint cycles = 0;
  longint reset_cycles = 0;
  longint records = 0;
  longint ce_cycles [MEMORIES] = '{default: 0};
  longint write_cycles [MEMORIES] = '{default: 0};
  longint enable_cycles [MEMORIES] = '{default: 0};
  longint idle_enabled [MEMORIES] = '{default: 0};
  longint violations [MEMORIES] = '{default: 0};

  // figures as they stood at the last record
  longint final_cycles = 0;
  longint final_ce [MEMORIES];
  longint final_write [MEMORIES];
  longint final_enable [MEMORIES];
  longint final_idle [MEMORIES];
  longint final_violations [MEMORIES];

  always @(posedge clk) begin
    if (counting && core_rst_n !== 1'b1) begin
      reset_cycles++;
    end
    if (core_rst_n === 1'b1) begin
      counting = 1'b1;
    end

    if (counting && core_rst_n === 1'b1) begin
      cycles++;

      for (int m = 0; m < MEMORIES; m++) begin
        if (enable[m] === 1'b1) begin
          enable_cycles[m]++;
          if (ce[m] !== 1'b1) begin
            idle_enabled[m]++;
          end
        end
        if (ce[m] === 1'b1) begin
          ce_cycles[m]++;
          if (we[m] === 1'b1) begin
            write_cycles[m]++;
          end
          if (checked[m] !== 1'b1) begin
            violations[m]++;
            if (violations[m] <= SHOWN_VIOLATIONS) begin
              $display("power_probe: %s ce high with clock_enable low in window cycle %0d", MEMORY_NAME[m], cycles);
            end
          end
        end
      end

      // the last beat of a record closes the window so far
      if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_last === 1'b1) begin
        records++;
        final_cycles = cycles;
        final_ce = ce_cycles;
        final_write = write_cycles;
        final_enable = enable_cycles;
        final_idle = idle_enabled;
        final_violations = violations;
        closing = 1'b1;
      end
    end
  end

  // gate and group figures at the same edge
  always @(negedge clk) begin
    if (closing) begin
      foreach (power_probe_pkg::gates[i]) begin
        power_probe_pkg::gates[i].close();
      end
      foreach (power_probe_pkg::groups[i]) begin
        power_probe_pkg::groups[i].close();
      end
      closing = 1'b0;
    end
    power_probe_pkg::window = core_rst_n === 1'b1;
  end

  function automatic string percent(input longint part, input longint whole);
    if (whole == 0) begin
      return "      -";
    end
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

  // generate indices folded, so that an array of gates makes one row
  function automatic string folded(input string path);
    string result;
    bit in_index;
    result = "";
    in_index = 1'b0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        result = {result, "[*]"};
        in_index = 1'b1;
      end else if (path[i] == "]") begin
        in_index = 1'b0;
      end else if (!in_index) begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

  // The unit is the first instance below rmd_top, through a generate scope
  // where there is one (gen_lane[*].u_lane).
  function automatic int unit_end(input string path);
    int dots;
    dots = path.substr(0, 3) == "gen_" ? 2 : 1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots--;
        if (dots == 0) begin
          return i;
        end
      end
    end
    return path.len();
  endfunction

  function automatic string first_name(input string path);
    return path.substr(0, unit_end(path) - 1);
  endfunction

  function automatic string rest_name(input string path);
    return path.substr(unit_end(path) + 1, path.len() - 1);
  endfunction

  // report
  final begin
    string top;
    string units [$];
    int unit_seen [string];
    string keys [$];
    int key_unit [string];
    int instances [string];
    longint gate_cycles [string];
    longint gate_on [string];
    longint minimum_on [string];
    longint maximum_on [string];
    int group_flops [string];
    longint group_enabled [string];
    longint group_changed [string];
    longint group_stray [string];
    longint failures;
    longint strays;
    longint unmatched;
    longint window_mismatches;

    failures = 0;
    strays = 0;
    unmatched = 0;
    window_mismatches = 0;
    top = power_probe_pkg::parent_path($sformatf("%m"));

    if (records == 0 || final_cycles == 0) begin
      $error("power_probe: no record left the design, so nothing was measured");
    end else begin
      $display("power_probe: window from the core reset release to the last record: %0d cycles, %0d records",
               final_cycles, records);
      $display("power_probe: enables checked %s", late_check ? "one cycle late (+power_probe_late)" : "in their own cycle");

      // SRAMs
      $display("power_probe: memory           ce cycles   writes    reads  ce duty  per record (ce, write, read)");
      for (int m = 0; m < MEMORIES; m++) begin
        $display("power_probe: %s %9d %8d %8d  %s  %s %s %s", padded(MEMORY_NAME[m], 16), final_ce[m], final_write[m],
                 final_ce[m] - final_write[m], percent(final_ce[m], final_cycles), per_block(final_ce[m]),
                 per_block(final_write[m]), per_block(final_ce[m] - final_write[m]));
      end
      $display("power_probe: memory           gate open     duty  open, ce low  per record  ce with gate closed");
      for (int m = 0; m < MEMORIES; m++) begin
        $display("power_probe: %s %9d  %s  %12d  %10s  %19d", padded(MEMORY_NAME[m], 16), final_enable[m],
                 percent(final_enable[m], final_cycles), final_idle[m], per_block(final_enable[m]), final_violations[m]);
        failures += final_violations[m];
      end

      // gates by unit, arrays on one row
      foreach (power_probe_pkg::gates[i]) begin
        power_probe_pkg::activity gate;
        string key;
        gate = power_probe_pkg::gates[i];
        key = folded(gate.path.substr(top.len() + 1, gate.path.len() - 1));
        if (!instances.exists(key)) begin
          keys.push_back(key);
          instances[key] = 0;
          gate_cycles[key] = 0;
          gate_on[key] = 0;
          minimum_on[key] = gate.final_enabled;
          maximum_on[key] = gate.final_enabled;
          if (!unit_seen.exists(first_name(key))) begin
            unit_seen[first_name(key)] = 1;
            units.push_back(first_name(key));
          end
        end
        instances[key]++;
        gate_cycles[key] += gate.final_cycles;
        gate_on[key] += gate.final_enabled;
        if (gate.final_enabled < minimum_on[key]) begin
          minimum_on[key] = gate.final_enabled;
        end
        if (gate.final_enabled > maximum_on[key]) begin
          maximum_on[key] = gate.final_enabled;
        end
        if (gate.final_cycles != final_cycles && gate.final_cycles * 5 > final_cycles) begin
          window_mismatches++;
        end
      end

      foreach (power_probe_pkg::groups[i]) begin
        power_probe_pkg::activity group;
        string key;
        group = power_probe_pkg::groups[i];
        key = folded(group.path.substr(top.len() + 1, group.path.len() - 1));
        if (!instances.exists(key)) begin
          unmatched++;
          $display("power_probe: %s watches no clock gate", group.path);
          continue;
        end
        if (!group_flops.exists(key)) begin
          group_flops[key] = 0;
          group_enabled[key] = 0;
          group_changed[key] = 0;
          group_stray[key] = 0;
        end
        group_flops[key] += group.flops;
        group_enabled[key] += group.final_enabled;
        group_changed[key] += group.final_changed;
        group_stray[key] += group.final_stray;
        strays += group.final_stray;
      end

      $display("power_probe: %0d clock gates in %0d rows; duty over each gate's own clock edges in the window",
               power_probe_pkg::gates.size(), keys.size());
      $display("power_probe: unit / gate                                   gates  clock edges  open cycles     duty",
               "  min..max duty      flops  changed when open");
      foreach (units[u]) begin
        $display("power_probe: %s", units[u]);
        foreach (keys[k]) begin
          string key;
          string range;
          string flops;
          string changed;
          longint edges;
          key = keys[k];
          if (first_name(key) != units[u]) begin
            continue;
          end
          edges = gate_cycles[key] / instances[key];
          range = instances[key] > 1
                    ? $sformatf("%s..%s", percent(minimum_on[key], edges), percent(maximum_on[key], edges))
                    : "";
          flops = group_flops.exists(key) ? $sformatf("%0d", group_flops[key]) : "-";
          changed = group_flops.exists(key) ? percent(group_changed[key], group_enabled[key]) : "-";
          $display("power_probe:   %s %5d  %11d  %11d  %s  %s  %9s  %17s", padded(rest_name(key), 40), instances[key],
                   edges, gate_on[key], percent(gate_on[key], gate_cycles[key]), padded(range, 15), flops, changed);
        end
      end

      if (reset_cycles != 0) begin
        $display("power_probe: note: %0d cycles of core reset inside the window, not counted", reset_cycles);
      end
      if (window_mismatches != 0) begin
        $error("power_probe: %0d clk gates counted another window than the SRAMs", window_mismatches);
      end
      if (unmatched != 0) begin
        $error("power_probe: %0d register groups name no clock gate", unmatched);
      end
      if (strays != 0) begin
        $error("power_probe: %0d register changes in cycles with their gate's enable low", strays);
      end else begin
        $display("power_probe: every listed register changes only in cycles with its gate's enable high");
      end
      if (failures != 0) begin
        $error("power_probe: %0d cycles with an SRAM's ce high and its clock_enable low", failures);
      end else begin
        $display("power_probe: every ce cycle is covered by its clock gate's enable");
      end
    end
  end

endmodule

bind rmd_top power_probe u_power_probe (
  .clk                 (clk),
  .core_rst_n          (core_rst_n),
  .tb0_ce              (u_tile_buffer0.ce),
  .tb0_we              (u_tile_buffer0.we),
  .tb0_clock_enable    (u_tile_buffer0.u_clock_gate.enable),
  .tb1_ce              (u_tile_buffer1.ce),
  .tb1_we              (u_tile_buffer1.we),
  .tb1_clock_enable    (u_tile_buffer1.u_clock_gate.enable),
  .lb_ce               (u_line_buffer.ce),
  .lb_we               (u_line_buffer.we),
  .lb_clock_enable     (u_line_buffer.u_clock_gate.enable),
  .buffer_ce           (u_record_buffer.ce),
  .buffer_we           (u_record_buffer.we),
  .buffer_clock_enable (u_record_buffer.u_clock_gate.enable),
  .rec_valid           (rec_valid),
  .rec_ready           (rec_ready),
  .rec_last            (rec_last)
);

// every clock gate
bind clock_gate power_gate_probe u_power_gate_probe (
  .clk_in (clk_in),
  .enable (enable)
);

// registers behind the gates, where they can be listed
`define POWER_GROUP(UNIT_NAME, CLOCK_NAME, GATE_NAME, REGISTERS) \
  bind UNIT_NAME power_group_probe #(.GATE(`"GATE_NAME`"), .WIDTH($bits(REGISTERS))) GATE_NAME``_probe ( \
    .clk    (CLOCK_NAME), \
    .enable (GATE_NAME.enable), \
    .state  (REGISTERS) \
  );

// configuration
`POWER_GROUP(apb_regs, pclk, u_gate_pic_size, {width_m1, height_m1})
`POWER_GROUP(apb_regs, pclk, u_gate_lambda, lambda)
`POWER_GROUP(apb_regs, pclk, u_gate_discount, discount)
`POWER_GROUP(apb_regs, pclk, u_gate_filter0, filter0)
`POWER_GROUP(apb_regs, pclk, u_gate_filter1, filter1)
`POWER_GROUP(apb_regs, pclk, u_gate_filter2, filter2)
`POWER_GROUP(config_sync, clk, u_pending_gate, cfg_pending)
`POWER_GROUP(config_sync, clk, u_status_gate, {status_snapshot_sof_error, status_snapshot_pictures})

// tile ingest
`POWER_GROUP(tile_ingest, clk, u_position_gate, {in_picture, beat, tile_column, tile_row, first_tile})
`POWER_GROUP(tile_ingest, clk, u_snapshot_gate, picture_cfg)
`POWER_GROUP(tile_ingest, clk, u_beat_gate, {beat_buffer, beat_address, beat_data})
`POWER_GROUP(tile_ingest, clk, u_tile_gate, tile_cfg)

// block fetch
`POWER_GROUP(block_fetch, clk, u_walk_gate, {block_valid, tile_first, tile_x, tile_y, tx, ty})
`POWER_GROUP(block_fetch, clk, u_picture_gate, picture_cfg)
`POWER_GROUP(block_fetch, clk, u_fields_gate, {fr_blk_x, fr_blk_y, fr_pic_first, fr_pic_last, fr_tile_last, fr_cfg})
`POWER_GROUP(block_fetch, clk, u_sequence_gate,
             {read_active, read_step, return_issued, return_needed, return_line, return_step, ref_final})
`POWER_GROUP(block_fetch, clk, u_corners_gate, {corner_left, corner_above})

// reference builder
`POWER_GROUP(reference_builder, clk, u_left_gate, left_group)
`POWER_GROUP(reference_builder, clk, u_top_gate, top_group)
`POWER_GROUP(reference_builder, clk, u_right_gate, right_group)
`POWER_GROUP(reference_builder, clk, u_below_gate, {below_group, corner})
`POWER_GROUP(reference_builder, clk, u_smooth_gate, fr_ref_smooth)
`POWER_GROUP(reference_builder, clk, u_sum_gate,
             {corner_sum, dc_quarter_sum[0], dc_quarter_sum[1], dc_quarter_sum[2], dc_quarter_sum[3],
              horizontal_difference[0], horizontal_difference[1], horizontal_difference[2], horizontal_difference[3],
              vertical_difference[0], vertical_difference[1], vertical_difference[2], vertical_difference[3]})
`POWER_GROUP(reference_builder, clk, u_total_gate, {fr_dc, fr_plane_a, horizontal_gradient, vertical_gradient})
`POWER_GROUP(reference_builder, clk, u_scale_gate, {fr_plane_b, fr_plane_c})

// gradient unit
`POWER_GROUP(gradient_unit, clk, u_upper_rows_gate, {row_above, row_middle})
`POWER_GROUP(gradient_unit, clk, u_lower_row_gate, row_below)
`POWER_GROUP(gradient_unit, clk, u_pipeline_gate,
             {stage_valid, pair_weight,
              gradient_x[0], gradient_x[1], gradient_y[0], gradient_y[1], vertical[0], vertical[1],
              divisor[0], divisor[1], other[0], other[1], negative[0], negative[1],
              family_weight[0], family_weight[1], family_vote[0], family_vote[1],
              above_threshold[0], above_threshold[1], threshold_vertical[0], threshold_vertical[1],
              threshold_negative[0], threshold_negative[1], threshold_weight[0], threshold_weight[1],
              threshold_vote[0], threshold_vote[1], vote_bin[0], vote_bin[1], vote_weight[0], vote_weight[1],
              vote[0], vote[1], read_bin[0], read_bin[1], read_value[0], read_value[1],
              read_weight[0], read_weight[1], read_valid[0], read_valid[1],
              update_bin[0], update_bin[1], update_value[0], update_value[1], update_valid[0], update_valid[1]})
`POWER_GROUP(gradient_unit, clk, u_first_stage_gate,
             {column_sum[0], column_sum[1], column_sum[2], column_sum[3],
              column_difference[0], column_difference[1], column_difference[2], column_difference[3]})
`POWER_GROUP(gradient_unit, clk, u_strongest_gate,
             {strong_valid[0], strong_valid[1], strong_valid[2], strong_bin[0], strong_bin[1], strong_bin[2],
              strong_value[0], strong_value[1], strong_value[2]})
`POWER_GROUP(gradient_unit, clk, u_directions_gate, fr_dirs)

// lane scheduler
`POWER_GROUP(lane_scheduler, clk, u_plane_gate, {plane_a, plane_b, plane_c})
`POWER_GROUP(lane_scheduler, clk, u_filter_gate, sequence_filter)
`POWER_GROUP(lane_scheduler, clk, u_context_gate,
             {pixels, ref_raw, ref_smooth, dc, blk_lambda, blk_discount, blk_dirs, blk_x, blk_y, blk_width_m1,
              blk_pic_first, blk_pic_last, blk_tile_last})

// ranker and MPM store
`POWER_GROUP(mode_ranker, clk, u_next_gate, {next_lambda, next_discount, next_dirs, next_x, next_y, next_pic_last})
`POWER_GROUP(mode_ranker, clk, u_block_gate,
             {block_rate2, block_rate7, block_rate2_less, block_rate7_less, block_dirs, block_x, block_y,
              block_pic_last})
`POWER_GROUP(mode_ranker, clk, u_record_gate, {record_dirs, record_x, record_y, record_pic_last})
`POWER_GROUP(mpm_store, clk, u_next_gate,
             {next_x, next_y, next_width_m1, next_pic_first, next_tile_last, next_left_previous, next_above_previous})
`POWER_GROUP(mpm_store, clk, u_block_gate, {block_x, block_y, block_tile_last, block_one_tile, mpm_left, mpm_above})
`POWER_GROUP(mpm_store, clk, u_winners_gate,
             {previous_winner,
              row_winner[0], row_winner[1], row_winner[2], row_winner[3],
              row_winner[4], row_winner[5], row_winner[6], row_winner[7],
              column_winner[0], column_winner[1], column_winner[2], column_winner[3],
              column_winner[4], column_winner[5], column_winner[6], column_winner[7]})
`POWER_GROUP(mpm_store, clk, u_queue_gate, queue_valid)

// record queue
`POWER_GROUP(record_queue, clk, u_staging_gate, {rec_data, skid_data})

// gate arrays, one probe a slice
`define POWER_ARRAY(UNIT_NAME, CLOCK_NAME, ARRAY_NAME, COUNT, GATE_NAME, REGISTER) \
  module UNIT_NAME``_``ARRAY_NAME``_probe; \
    for (genvar i = 0; i < COUNT; i++) begin : gen_slice \
      power_group_probe #( \
        .GATE  (`"GATE_NAME`"), \
        .ARRAY (`"ARRAY_NAME`"), \
        .INDEX (i), \
        .WIDTH ($bits(UNIT_NAME.ARRAY_NAME[0].REGISTER)) \
      ) u_probe ( \
        .clk    (UNIT_NAME.CLOCK_NAME), \
        .enable (UNIT_NAME.ARRAY_NAME[i].GATE_NAME.enable), \
        .state  (UNIT_NAME.ARRAY_NAME[i].REGISTER) \
      ); \
    end \
  endmodule \
  bind UNIT_NAME UNIT_NAME``_``ARRAY_NAME``_probe u_``ARRAY_NAME``_probe ();

`POWER_ARRAY(block_fetch, clk, gen_row, 8, u_row_gate, row_samples)
`POWER_ARRAY(block_fetch, clk, gen_store, 8, u_store_gate, column_rows)
`POWER_ARRAY(gradient_unit, clk, gen_bin, 62, u_bin_gate, count)
`POWER_ARRAY(mpm_store, clk, gen_group, 64, u_group_gate, group_data)

`undef POWER_GROUP
`undef POWER_ARRAY
