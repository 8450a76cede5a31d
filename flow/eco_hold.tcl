# ECO on the routed database, before fill: the last slew and hold misses
# that detailed routing leaves, mended with buffers on extracted wires.
#
# The flow repairs hold before routing with a 10 ps margin, and routing then
# moves wires: in runs 005 and 006 a few scan and crossing paths ended up to
# 8 ps short at sign-off. This stage extracts the routed database, repairs
# hold at both corners to ECO_HOLD_MARGIN with every other cell held in
# place, and routes again only the nets whose pins changed. Long nets over
# the slew limit are buffered first, and rounds repeat, up to three, while
# pins still miss the slew limit on their routed wires. The Makefile keeps
# the routed database as 5_2_route_pre_eco.odb, which this stage reads, and
# it writes 5_2_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source flow/util.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

proc worst_slack {delay corner} {
  tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
}

proc hold_summary {label} {
  foreach corner {slow fast} {
    set below [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]]
    puts [format "%s: at %-4s hold worst %7.2f ps, %d ends under the %s ps margin; setup worst %7.2f ps" \
      $label $corner [worst_slack min $corner] $below $::env(ECO_HOLD_MARGIN) [worst_slack max $corner]]
  }
  puts "$label: [slew_violations] pins over the slew limit"
}

# Slew limit for the repair: the flow's tenth of the limit in hand (cts_repair.tcl)
set_max_transition 288 [current_design]

proc slew_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  regexp -all {VIOLATED} $text
}

hold_summary "Routed"

# A port whose net meets logic without a buffer gets one beside its pin.
# Placement adds a buffer at every port, and later setup repair may take one
# out or move logic onto the port's net (paddr[2] and pwdata[10] in a trial
# of run 008).
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    set logic [lmap inst $cells {
      expr {[is_repeater $inst] || [is_flop $inst] || [[$inst getMaster] isBlock] ? [continue] : $inst}
    }]
    if {[llength $logic] == 0} continue
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list [microns $x] [microns $y]] \
      -buffer_name port_buffer_$count -net_name port_net_$count
    puts "Port [$bterm getName] met [llength $logic] logic cells without a buffer: port_buffer_$count added"
    incr count
  }
  return $count
}

# One round: repair with the placed cells locked, then route again the nets
# of every new, resized or moved cell, and extract.
proc eco_round {round} {
  set block [ord::get_db_block]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports
  }
  # Slew first: on their extracted wires some long nets are slower than the
  # repair before routing estimated (a trial of run 006 ended with four pins
  # at 334 ps against the 320 ps limit at SS).
  repair_design -verbose
  # Ends that meet the margin get no padding (tools/ gives the option). The
  # margin already covers the difference to sign-off's extraction, and the
  # padding took 914 buffers in run 007 with no end under the margin.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[hold_repair_args] -skip_cell_moves -skip_placing_again -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: $changed cells new or changed, [dict size $touched] nets routed again"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "ECO round $round left unrouted nets"
  }
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  hold_summary "After ECO round $round"
  return $changed
}

# A buffer that the first round adds on a long net is sized on estimated
# wires; once routed, its net can still be slow, so the rounds go on while
# pins miss the slew limit, up to three.
for {set round 1} {$round <= 3} {incr round} {
  if {[eco_round $round] == 0 || [slew_violations] == 0} {
    break
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
