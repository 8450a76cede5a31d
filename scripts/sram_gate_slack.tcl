# Setup slack of an early enable at a clock gate beside each SRAM, estimated on a final layout

source flow/util.tcl

proc fail {message} {
  puts "SRAM gate slack FAILED: $message"
  exit 1
}

foreach name {SRAM_GATE_LAYOUT SIGNOFF_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SRAM_GATE_LAYOUT)
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Wire resistance and capacitance per um of the signal layers, as the flow
# estimates them; the parasitics that were read stay as they are
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [sta::cmd_corner]
set wire_ohm_per_um [expr {[rsz::wire_signal_resistance $corner] * 1e-6}]
set wire_ff_per_um [expr {[rsz::wire_signal_capacitance $corner] * 1e9}]

# Liberty tables

proc liberty_text {library} {
  if {![info exists ::liberty_text($library)]} {
    set stream [open $library rb]
    set data [read $stream]
    close $stream
    if {[string match *.gz $library]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_text($library) $data
  }
  return $::liberty_text($library)
}

# Body of the group whose header starts at index, and the index of its
# closing brace
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list [string range $text [expr {$open + 1}] [expr {$index - 1}]] $index]
      }
    }
  }
  fail "unbalanced Liberty group"
}

# Groups of a kind directly inside a body, as pairs of name and body
proc groups {body kind} {
  set found {}
  set start 0
  while {[regexp -start $start -indices "(?:^|\[\\s;\}\])${kind}\\s*\\((\[^)\]*)\\)" $body header name]} {
    lassign [group_body $body [lindex $header 0]] inner end
    lappend found [list [string trim [string range $body {*}$name] { "}] $inner]
    set start [expr {$end + 1}]
  }
  return $found
}

proc attribute {body name} {
  if {[regexp "(?:^|\\s)${name}\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $body -> value]} {
    return [string trim $value]
  }
  return ""
}

proc liberty_cell {cell} {
  foreach library $::env(SLOW_LIB_FILES) {
    set text [liberty_text $library]
    set start [string first "cell ($cell)" $text]
    if {$start >= 0} {
      return [lindex [group_body $text $start] 0]
    }
  }
  fail "no slow Liberty cell $cell"
}

# A table as its two axes and its rows
proc table_of {body} {
  set axes {}
  foreach name {index_1 index_2} {
    if {[regexp "${name}\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
      lappend axes [split [string map {" " ""} $values] ,]
    } else {
      lappend axes {0}
    }
  }
  regexp {values\s*\((.*)\)} $body -> values
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $values] {
    lappend rows [split [string map {" " "" "\"" ""} $row] ,]
  }
  return [list {*}$axes $rows]
}

# Position of a value on an axis, as the lower point and the fraction to
# the next, extrapolating past either end
proc axis_position {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set index 0
  while {$index < $last - 1 && $value > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  return [list $index [expr {($value - $low) / ($high - $low)}]]
}

proc lookup {table first second} {
  lassign $table axis_1 axis_2 rows
  lassign [axis_position $axis_1 $first] row row_fraction
  lassign [axis_position $axis_2 $second] column column_fraction
  set next_row [expr {min($row + 1, [llength $axis_1] - 1)}]
  set next_column [expr {min($column + 1, [llength $axis_2] - 1)}]
  set value 0.0
  foreach {r r_weight} [list $row [expr {1 - $row_fraction}] $next_row $row_fraction] {
    foreach {c c_weight} [list $column [expr {1 - $column_fraction}] $next_column $column_fraction] {
      set value [expr {$value + $r_weight * $c_weight * [lindex $rows $r $c]}]
    }
  }
  return $value
}

# Timing groups of a pin, each as its type, related pin, whether it has a
# when condition, and its tables by kind
proc pin_timings {cell pin} {
  if {[info exists ::pin_timings($cell/$pin)]} {
    return $::pin_timings($cell/$pin)
  }
  set timings {}
  foreach pair [groups [liberty_cell $cell] pin] {
    if {[lindex $pair 0] ne $pin} {
      continue
    }
    foreach timing [groups [lindex $pair 1] timing] {
      set body [lindex $timing 1]
      set timing_type [attribute $body timing_type]
      if {$timing_type eq ""} {
        set timing_type combinational
      }
      set tables {}
      foreach kind {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint} {
        foreach table [groups $body $kind] {
          lappend tables $kind [table_of [lindex $table 1]]
        }
      }
      lappend timings [list $timing_type [attribute $body related_pin] [expr {[attribute $body when] ne ""}] $tables]
    }
  }
  set ::pin_timings($cell/$pin) $timings
  return $timings
}

# Worst of the named tables over the timing groups of a pin that match a
# type and, when given, a related pin. Groups with a when condition count
# only if no plain group matches.
proc pin_worst {cell pin type related kinds first second} {
  foreach plain {1 0} {
    set worst ""
    foreach timing [pin_timings $cell $pin] {
      lassign $timing timing_type related_pin conditional tables
      if {$timing_type ne $type || ($related ne "" && $related_pin ne $related) || ($plain && $conditional)} {
        continue
      }
      foreach {kind table} $tables {
        if {$kind ni $kinds} {
          continue
        }
        set value [lookup $table $first $second]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
    }
    if {$worst ne ""} {
      return $worst
    }
  }
  fail "no $type $kinds table on $cell/$pin"
}

proc input_capacitance {cell pin} {
  get_property [lindex [get_lib_pins */${cell}/$pin] 0] capacitance
}

proc gate_delay {cell slew load} {
  pin_worst $cell Y combinational "" {cell_rise cell_fall} $slew $load
}

proc gate_slew {cell slew load} {
  pin_worst $cell Y combinational "" {rise_transition fall_transition} $slew $load
}

# Delay that a wire of the given length adds to a net: the first stage's
# extra delay for the wire's load, a buffer every segment after it, and the
# Elmore delay of every segment into the next input. Returns the delay and
# the slew at the far end.
set buffer_cell BUFx4_ASAP7_75t_L
set segment_um 100.0

proc wire_delay {length slew end_load} {
  set segments [expr {max(1, int(ceil($length / $::segment_um)))}]
  set segment [expr {$length / $segments}]
  set wire_load [expr {$::wire_ff_per_um * $segment}]
  set elmore [expr {$::wire_ohm_per_um * $segment * ($wire_load / 2.0 + $end_load) * 1e-3}]
  set stage [gate_delay $::buffer_cell $slew [expr {$wire_load + $end_load}]]
  set delay [expr {$stage - [gate_delay $::buffer_cell $slew $end_load] + $elmore}]
  set delay [expr {$delay + ($segments - 1) * ($stage + $elmore)}]
  set far_slew [expr {[gate_slew $::buffer_cell $slew [expr {$wire_load + $end_load}]] + 2.2 * $elmore}]
  return [list $delay $far_slew]
}

# Clock gate and timing figures
set gate_cell ICGx2_ASAP7_75t_L
set gate_enable_load [input_capacitance $gate_cell ENA]
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30.0
# The logic gates drive two x1 inputs and 5 um of wire.
set logic_load [expr {2 * [input_capacitance AO21x1_ASAP7_75t_L A1] + 5 * $wire_ff_per_um}]

# Each SRAM's early enable: its source registers and the gates on its
# deepest path, as the expression would map. Tile buffer k: the fill state
# (src_ready of buffer k) or a read request of the read sequence or the
# gradient unit for buffer k. Line buffer: the read sequence at its above
# row in block row 0, or the write of row 63. Record buffer: a record
# written, or a read of the next or the replaced record.
set tile_sources {u_rst_core/rst_n_out* u_config_sync/cfg_valid* u_tile_ingest/buffer_full* u_tile_ingest/write_buffer*
  u_tile_ingest/read_buffer* u_block_fetch/read_active* u_block_fetch/block_valid* u_block_fetch/read_started*
  u_block_fetch/outputs_free* u_gradient_unit/active* u_gradient_unit/step*}
set tile_logic {AOI21x1 NOR2x1 AO21x1 AO22x1}
set srams [list \
  u_tile_buffer0 $tile_sources $tile_logic \
  u_tile_buffer1 $tile_sources $tile_logic \
  u_line_buffer {u_block_fetch/read_active* u_block_fetch/block_valid* u_block_fetch/read_started*
    u_block_fetch/outputs_free* u_block_fetch/ty* u_block_fetch/tx* u_block_fetch/read_step*
    u_block_fetch/return_issued* u_block_fetch/return_step*} \
    {AND4x1 AND4x1 AO21x1} \
  u_record_buffer {u_mode_ranker/list_done* u_record_queue/word_ready* u_record_queue/skid_valid* u_record_queue/beat*
    u_record_queue/stored*} {OR4x1 OR4x1 AO221x1}]

puts [format "Clock clk %.0f ps, setup uncertainty %.0f ps; wire %.1f ohm and %.3f fF per um, %s every %.0f um" \
  $period $setup_uncertainty $wire_ohm_per_um $wire_ff_per_um $buffer_cell $segment_um]
puts [format "Logic gates at %.2f fF (two AO21x1 inputs and 5 um of wire), %s enable pin %.2f fF" \
  $logic_load $gate_cell $gate_enable_load]

set summary {}

foreach {sram source_patterns logic_cells} $srams {
  set macro [get_cells $sram/u_macro]
  if {![llength $macro]} {
    fail "no macro $sram/u_macro"
  }
  set clock_pin [get_pins $sram/u_macro/clk]
  lassign [[[sta::sta_to_db_inst $macro] findITerm clk] getAvgXY] found clock_x clock_y
  set clock_x [microns $clock_x]
  set clock_y [microns $clock_y]

  # The gate is not in the layout, so its clock is the macro pin's early
  # arrival less the gate's own delay into the pin. Common clock path
  # pessimism is not given back, so the slack errs low.
  set clock_late [get_property $clock_pin arrival_max_rise]
  set clock_early [get_property $clock_pin arrival_min_rise]
  set clock_slew [get_property $clock_pin slew_max_rise]
  set clock_pin_load [get_property [get_lib_pins */[get_property $macro ref_name]/clk] capacitance]
  set clock_load [expr {$clock_pin_load + 2 * $wire_ff_per_um}]
  set gate_delay [pin_worst $gate_cell GCLK combinational CLK cell_rise $clock_slew $clock_load]
  set gate_clock [expr {$clock_early - $gate_delay}]

  # latest source with its wire to the gate, from timing at SS
  set worst_arrival -1e9
  set registers 0
  foreach pattern $source_patterns {
    set cells [get_cells -quiet -filter "is_sequential" $pattern]
    if {![llength $cells]} {
      fail "$sram: no register matches $pattern"
    }
    foreach cell $cells {
      incr registers
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set arrival [get_property $output arrival_max]
      set slew [get_property $output slew_max]
      lassign [[sta::sta_to_db_pin $output] getAvgXY] found x y
      set distance [expr {abs([microns $x] - $clock_x) + abs([microns $y] - $clock_y)}]
      lassign [wire_delay $distance $slew $logic_load] wire far_slew
      if {$arrival + $wire > $worst_arrival} {
        set worst_arrival [expr {$arrival + $wire}]
        set worst [list [get_full_name $output] $arrival $distance $wire $far_slew]
      }
    }
  }
  lassign $worst worst_pin source_arrival distance wire slew

  # gates that combine the sources, each driving the next
  set logic 0.0
  set parts {}
  foreach cell $logic_cells {
    set delay [gate_delay ${cell}_ASAP7_75t_L $slew $logic_load]
    set slew [gate_slew ${cell}_ASAP7_75t_L $slew $logic_load]
    set logic [expr {$logic + $delay}]
    lappend parts [format "%s %.1f" $cell $delay]
  }
  set arrival [expr {$worst_arrival + $logic}]

  set setup [pin_worst $gate_cell ENA setup_rising CLK {rise_constraint fall_constraint} $slew $clock_slew]
  set required [expr {$gate_clock + $period - $setup - $setup_uncertainty}]
  set slack [expr {$required - $arrival}]

  # the macro's own ce, from registers only, as it arrives today
  set ce_paths [find_timing_paths -from [all_registers -cells] -to [get_pins $sram/u_macro/ce_in] -path_delay max]
  if {![llength $ce_paths]} {
    fail "$sram: no path from a register to ce_in"
  }
  set ce_arrival [get_property [lindex $ce_paths 0] arrival]
  set ce_start [get_full_name [get_property [lindex $ce_paths 0] startpoint]]

  puts ""
  puts "$sram"
  puts [format "  clock pin          %.1f ps late, %.1f ps early, slew %.1f ps, at (%.2f, %.2f) um" \
    $clock_late $clock_early $clock_slew $clock_x $clock_y]
  puts [format "  gate clock         %.1f ps = %.1f early - %.1f %s CLK to GCLK at %.2f fF" \
    $gate_clock $clock_early $gate_delay $gate_cell $clock_load]
  puts [format "  required           %.1f ps = %.1f + %.0f period - %.1f setup - %.0f uncertainty" \
    $required $gate_clock $period $setup $setup_uncertainty]
  puts [format "  latest source      %s at %.1f ps, of %d registers" $worst_pin $source_arrival $registers]
  puts [format "  wire               %.1f ps for %.1f um to the clock pin" $wire $distance]
  puts [format "  logic              %.1f ps (%s)" $logic [join $parts ", "]]
  puts [format "  arrival            %.1f ps = %.1f + %.1f + %.1f" $arrival $source_arrival $wire $logic]
  puts [format "  slack              %.1f ps" $slack]
  puts [format "  ce today           %.1f ps at the macro pin from %s, %.1f ps against the gate" \
    $ce_arrival $ce_start [expr {$required - $ce_arrival}]]

  lappend summary [list $sram $gate_clock $setup $required $source_arrival $wire $logic $arrival $slack \
    $ce_arrival [expr {$required - $ce_arrival}]]
}

# In ps. The last two columns time the macro's own ce from registers
# against the same gate, for comparison.
puts ""
puts "  SRAM             gate clock  setup  required  source   wire  logic  arrival   slack  ce today  its slack"
foreach row $summary {
  puts [format "  %-15s %11.1f %6.1f %9.1f %7.1f %6.1f %6.1f %8.1f %7.1f %9.1f %10.1f" {*}$row]
}
