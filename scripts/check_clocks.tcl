# Clock trees of the final layout against the specification (Clock trees)
#
# Run in the layout flow's environment. CLOCK_CHECK_STAGE names an earlier
# stage (4_cts, 5_1_grt), timed on estimated parasitics, and CLOCK_SKEW_LIMIT
# may lower the skew limit. Exits 1 on a miss, or where a figure cannot be had.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/util.tcl
set stage 6_final
if {[info exists ::env(CLOCK_CHECK_STAGE)]} {
  set stage $::env(CLOCK_CHECK_STAGE)
}
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  read_spef -name extracted $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
unset_timing_derate

# Limits in ps: insertion delay at each corner, and skew at any corner
set insertion_limit {slow 350 fast 250}
set skew_limit 80
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set failures {}

# Spare flops have their clock pin on their group's tie, so they are no sinks
# of either tree and stay out of insertion delay and skew.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_g*_flop_* [$inst getName]]} continue
  incr spare_flops
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || ![string match TIELO* [master_of [$driver getInst]]]} {
    lappend failures "spare flop [$inst getName] has its clock pin off its tie"
  }
}
puts "Spare flops: $spare_flops, clock pins tied low, no sinks of clk or pclk"

# Insertion delay and skew at the rising edge, without the OCV derates
foreach corner {slow fast} {
  foreach clock {clk pclk} {
    with_output_to_variable text {
      report_clock_latency -clock $clock -corner $corner -digits 2
    }
    # The first section is rise -> rise.
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n\s*(-?[0-9.]+)\s+skew} $text - low high skew]} {
      lappend failures "no latency figures for $clock at $corner"
      continue
    }
    set limit [dict get $insertion_limit $corner]
    puts [format "Clock %-4s %-4s insertion %6.1f to %6.1f ps (at most %d), skew %5.1f ps (at most %d)" \
      $clock $corner $low $high $limit $skew $skew_limit]
    if {$high > $limit} {
      lappend failures [format "%s at %s: insertion delay %.1f ps, over %d" $clock $corner $high $limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s at %s: skew %.1f ps, over %d" $clock $corner $skew $skew_limit]
    }
  }
}

# Rising-edge clk arrival at a pin, midway between early and late, or ""
proc clk_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text - early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# SRAM clock pins against the registers within 50 um of the pin. Each SRAM
# pin must lie within the skew limit of every one of them.
set radius 50.0
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || ![is_flop $inst]} continue
  lassign [centre $inst] x y
  lappend registers [list $pin [microns $x] [microns $y]]
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [[$inst findITerm clk] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set neighbours {}
  foreach register $registers {
    lassign $register pin rx ry
    if {hypot($rx - $x, $ry - $y) <= $radius} {
      lappend neighbours $pin
    }
  }
  set sram_pin [sta::db_to_sta_pin [$inst findITerm clk]]
  foreach corner {slow fast} {
    set arrival [clk_arrival $sram_pin $corner]
    set times [lmap pin $neighbours { clk_arrival $pin $corner }]
    if {$arrival eq "" || ![llength $times] || "" in $times} {
      lappend failures "[$inst getName] at $corner: no clk arrival at the clock pin or its neighbours"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread [expr {max($high - $arrival, $arrival - $low)}]
    puts [format "SRAM %-26s %-4s clock pin %6.1f ps, %4d registers within %.0f um %6.1f to %6.1f (mean %6.1f), \
      farthest %5.1f ps (at most %d)" [$inst getName] $corner $arrival [llength $times] $radius $low $high $mean \
      $spread $skew_limit]
    if {$spread > $skew_limit} {
      lappend failures [format "%s at %s: clock pin %.1f ps from a register within %.0f um, over %d" \
        [$inst getName] $corner $spread $radius $skew_limit]
    }
  }
}
if {$macros != 4} {
  lappend failures "$macros SRAMs found, not four"
}

# Pins of both trees, from the port's net through buffers, inverters and
# clock gates down to every sink pin
set tree_pins [dict create]
set tree_nets {}
foreach clock {clk pclk} {
  set nets [list [get_nets -of_objects [get_ports $clock]]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend tree_nets $net
    foreach pin [get_pins -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      set type [get_property $cell ref_name]
      dict set tree_pins [get_full_name $pin] [list $pin $type [get_property $pin lib_pin_name]]
      if {[get_property $pin direction] ne "input"} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} $type] || ([string match ICG* $type] && [get_property $pin lib_pin_name] eq "CLK")} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} {
            lappend nets $next
          }
        }
      }
    }
  }
}
puts "Clock tree pins: [dict size $tree_pins] on [llength $tree_nets] nets"
if {[dict size $tree_pins] < 1000} {
  lappend failures "only [dict size $tree_pins] clock tree pins found"
}

# Liberty limit in ps of each cell pin of the trees: the pin's max_transition,
# else its library's default_max_transition
proc liberty_limits {files pins} {
  set wanted [dict create]
  foreach {name entry} $pins {
    lassign $entry - type port
    dict set wanted $type $port 1
  }
  set limits [dict create]
  foreach file $files {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text - unit] ||
        ![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $text - default]} {
      error "$file: no time unit or default_max_transition"
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set cells [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $cells] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      set name [string range $text {*}[lindex $cells [expr {2 * $index + 1}]]]
      if {![dict exists $wanted $name]} continue
      set start [lindex $cells [expr {2 * $index}] 0]
      set end [expr {$index + 1 < $count ? [lindex $cells [expr {2 * $index + 2}] 0] : [string length $text]}]
      set body [string range $text $start $end]
      set pin_marks [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body]
      set pin_count [expr {[llength $pin_marks] / 2}]
      for {set pin_index 0} {$pin_index < $pin_count} {incr pin_index} {
        set port [string range $body {*}[lindex $pin_marks [expr {2 * $pin_index + 1}]]]
        if {![dict exists $wanted $name $port]} continue
        set pin_start [lindex $pin_marks [expr {2 * $pin_index}] 0]
        set pin_end [expr {$pin_index + 1 < $pin_count ? [lindex $pin_marks [expr {2 * $pin_index + 2}] 0] : [string length $body]}]
        set limit $default
        regexp {max_transition\s*:\s*([0-9.eE+-]+)} [string range $body $pin_start $pin_end] - limit
        dict set limits $name/$port [expr {$limit * $scale}]
      }
    }
  }
  dict for {type ports} $wanted {
    foreach port [dict keys $ports] {
      if {![dict exists $limits $type/$port]} {
        error "no Liberty limit for $type/$port in [llength $files] libraries"
      }
    }
  }
  return $limits
}

# Each mode with its own constraints on the corners' libraries and parasitics
set_mode func
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set parasitics [expr {$stage eq "6_final" ? [list -spef extracted] : {}}]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) {*}$parasitics
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) {*}$parasitics
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage ne "6_final"} {
  estimate_parasitics -placement
}

# Slew at every tree pin in each scene against the lower of the timer's limit
# (the mode's set_max_transition and Liberty) and the Liberty limit read here.
# Without a set_max_transition the timer sets no limit on the SRAM clock
# pins, whose library gives 227 ps.
set scenes {func slow SLOW_LIB_FILES func fast FAST_LIB_FILES shift shift_slow SLOW_LIB_FILES shift shift_fast FAST_LIB_FILES}
foreach {mode scene libraries} $scenes {
  if {[catch {liberty_limits $::env($libraries) $tree_pins} liberty]} {
    lappend failures "$mode $scene: $liberty"
    continue
  }
  set timer_limits [dict create]
  foreach net $tree_nets {
    with_output_to_variable text {
      report_check_types -scenes $scene -max_slew -net $net -verbose -max_count 1000
    }
    foreach {- name limit} [regexp -all -inline {Pin (\S+) [\^v] \([^)]*\)\s*\nmax slew\s+(-?[0-9.]+)} $text] {
      dict set timer_limits $name $limit
    }
  }
  set worst ""
  set over 0
  set missing {}
  set untimed 0
  dict for {name entry} $tree_pins {
    lassign $entry pin type port
    with_output_to_variable text {
      report_slews -scenes $scene -digits 2 $pin
    }
    if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+) v (-?[0-9.]+):(-?[0-9.]+)} $text - - rise - fall]} {
      lappend missing $name
      continue
    }
    set slew [expr {max($rise, $fall)}]
    set liberty_limit [dict get $liberty $type/$port]
    if {[dict exists $timer_limits $name]} {
      set timer_limit [dict get $timer_limits $name]
      set limit [expr {min($timer_limit, $liberty_limit)}]
    } else {
      set timer_limit none
      set limit $liberty_limit
      incr untimed
    }
    set slack [expr {$limit - $slew}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name $slew $timer_limit $liberty_limit]
    }
    if {$slack < 0} {
      incr over
      if {$over <= 10} {
        lappend failures [format "%s %s: slew %.1f ps at %s, over %.1f" $mode $scene $slew $name $limit]
      }
    }
  }
  if {[llength $missing]} {
    lappend failures "$mode $scene: no slew at [llength $missing] clock tree pins ([lrange $missing 0 4])"
  }
  if {$worst eq ""} {
    lappend failures "$mode $scene: no clock tree slews"
    continue
  }
  lassign $worst slack name slew timer_limit liberty_limit
  puts [format "Clock slews %-5s %-10s %5d pins, %d over, %d with the Liberty limit alone; least margin %.1f ps at %s (slew %.1f, timer limit %s, Liberty limit %.1f)" \
    $mode $scene [dict size $tree_pins] $over $untimed $slack $name $slew $timer_limit $liberty_limit]
}

if {[llength $failures]} {
  puts "Clock check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Clock check passed"
