# Constraints with the tree built, pclk delayed to clk, repair at both corners

source flow/util.tcl

set block [ord::get_db_block]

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
