# SRAM clocks on the register tree, constraints with the tree built, repair at both corners

source flow/util.tcl

set block [ord::get_db_block]

# Inverters between a net and the clock port, or -1 where a gate or another
# cell stands in the way
proc inverters_to_port {net port} {
  set count 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $count
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return -1
    }
    if {[regexp {INV} [master_of $inst]]} {
      incr count
    }
    set net [input_net $inst]
  }
  return -1
}

# Each SRAM is clocked through a buffer of its own beside the leaf buffers
# of the nearest register that is clocked through buffers alone, so the macro
# is clocked with its neighbours. The pin loads as much as 50 flops: on a
# leaf net the flops beside it missed the clock slew limit and the port skew,
# and behind a buffer on that leaf the macro was clocked 95 ps late. Behind
# an LVT BUFx4 the macros were still 12 to 20 ps later than the latest
# register (a trial of run 008), so the buffer is the tree's strongest SLVT
# cell.
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name port
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ranked {}
  foreach flop $flops {
    lassign [centre $flop] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set branch "NULL"
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 400] {
    set net [[[lindex $candidate 1] findITerm CLK] getNet]
    if {$net eq "NULL" || [inverters_to_port $net $port] != 0} continue
    set driver [[driver_of $net] getInst]
    if {[regexp {^BUF} [master_of $driver]]} {
      set branch [input_net $driver]
      break
    }
  }
  if {$branch eq "NULL"} {
    error "No ungated leaf of $port near $name"
  }
  $iterm connect $branch
  set outward [expr {$x < [lindex [centre $inst] 0] ? -2.5 : 2.5}]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx12_ASAP7_75t_SL \
    -location [list [expr {[microns $x] + $outward}] [microns $y]] -buffer_name sram_clock -net_name sram_clock
  puts [format "SRAM %s clock beside the leaves of %s, %.1f um from its register" $name [$branch getName] \
    [microns [lindex $candidate 0]]]
}

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the flow's constraints are read again now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In scan shift both clocks come from the tester, and the pclk to clk
# crossings are timed for hold there, as they are in the flow's constraints.
# The pclk tree is short (310 sinks against 14,630), so buffers at its root
# bring its mean arrival up to that of clk, and those paths need few hold
# buffers.
set pclk_port [$block findBTerm pclk]
set pin_box [[lindex [$pclk_port getBPins] 0] getBBox]
set location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [expr {[microns [$pin_box yMin]] - 2.0}]]
set clk_arrival [mean_clock_arrival clk slow]
set delay_count 0
while {$clk_arrival - [mean_clock_arrival pclk slow] > 12.0 && $delay_count < 24} {
  insert_buffer -net [[$pclk_port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name pclk_delay_$delay_count -net_name pclk_delay_$delay_count
  incr delay_count
  estimate_parasitics -placement
}
puts [format "pclk delayed by %d buffers: mean arrival clk %.1f ps, pclk %.1f ps" $delay_count \
  $clk_arrival [mean_clock_arrival pclk slow]]

source flow/scan_reorder.tcl

# Repair keeps a tenth of the slew limit in hand for the detailed routes.
# Long nets over the SRAM row (the bus inputs) ended over the limit without it.
set_max_transition 288 [current_design]

puts "Tree before repair"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Hold is repaired to the margin and no further (tools/ gives the option).
repair_timing_helper {*}[hold_repair_args]

detailed_placement
check_placement
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
