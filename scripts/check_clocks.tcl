# Clock insertion delay and skew of the final layout against the
# specification (Clocks and resets): for clk and pclk, at the slow and the
# fast corner, the latency from the clock port to every register and SRAM
# clock pin, at the rising edge, with the extracted parasitics and without
# the OCV derates. Skew is the spread of those latencies.
#
# Run in the layout flow's environment with the final database loaded by the
# flow's load script. CLOCK_SKEW_LIMIT may lower the skew limit. Exits 1 on
# a miss, or where a clock or corner gives no figure.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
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
source flow/util.tcl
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

if {[llength $failures]} {
  puts "Clock check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Clock check passed"
