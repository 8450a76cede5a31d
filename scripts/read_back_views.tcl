# Read-back of the hand-off views in OpenROAD: the abstract, both timing
# views, and the netlist with the slow parasitics and functional constraints
# timed at SS against the sign-off run's worst setup slack.

package require json

set views $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set report $::env(SIGNOFF_REPORT)
set out $::env(CHECK_DIR)
file mkdir $out

# The netlist at SS, with the sign-off run's parasitics and the constraints
# as written for the chip, in ps
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$lef.lef
}
read_verilog $views/rmd_top.v
link_design rmd_top
read_spef $views/rmd_top_slow.spef
read_sdc $views/rmd_top_func_slow.sdc

# Every driver whose net has a load must carry the sign-off extraction. A
# driver without a load (an unread input, an unused adder output) has no
# wire and so no parasitics.
set failed 0
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL: unannotated driver $name is neither a pin nor a port"
    set failed 1
    continue
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found] || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL: report_parasitic_annotation gave no counts"
  set failed 1
} else {
  puts "Parasitics: $found drivers without parasitics, $unloaded of them without a load; [llength $unannotated] with a load, $partial partly annotated"
  if {[llength $unannotated] || $partial} {
    puts "FAIL: nets with loads lack parasitics: [lrange $unannotated 0 19]"
    set failed 1
  }
}

# The worst setup path of sign-off, found by its endpoint in sign-off's
# report, must read the same slack here. Netlist, parasitics, libraries and
# derates are those of sign-off, so a path between registers agrees to 2 ps,
# the rounding of the written delays. Sign-off puts a port budget on the
# late arrival of the register nearest the mean, which carries the 5%
# derate, while the written constraints put it on the mean itself, so a
# port path may differ by up to 5% of the mean arrival plus 5 ps.
proc worst_path {report_file} {
  set best ""
  set least inf
  foreach path [split [string map [list "Startpoint: " "\x01Startpoint: "] [read [open $report_file]]] "\x01"] {
    if {[regexp {(-?[0-9.]+)\s+slack} $path -> slack] && $slack < $least} {
      set least $slack
      set best $path
    }
  }
  return $best
}

proc pattern {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

set figures [dict get [json::json2dict [read [open $report]]] figures]
set signoff [expr {1000.0 * [dict get $figures setup_slack_func_SS_ns]}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -digits 1 > $out/worst_setup.rpt
puts "Worst setup path here:"
puts [worst_path $out/worst_setup.rpt]

set signoff_path [worst_path $::env(SIGNOFF_SETUP)]
set here inf
if {![regexp {\s(\S+) \([^)]*\)\s*\n\s*[-0-9.]+\s+data arrival time} $signoff_path -> end_pin]} {
  puts "FAIL: no worst path in $::env(SIGNOFF_SETUP)"
  set failed 1
} else {
  set to [get_pins -quiet [pattern $end_pin]]
  if {$to eq ""} {
    set to [get_ports -quiet [pattern $end_pin]]
  }
  if {$to eq ""} {
    puts "FAIL: sign-off's worst endpoint $end_pin is not in the view netlist"
    set failed 1
  } else {
    report_checks -to $to -path_delay max -digits 1 > $out/signoff_endpoint.rpt
    regexp {(-?[0-9.]+)\s+slack} [worst_path $out/signoff_endpoint.rpt] -> here
    puts "Sign-off's worst endpoint here:"
    puts [worst_path $out/signoff_endpoint.rpt]
  }
}

set tolerance 2.0
if {[regexp {Startpoint: \S+ \(input port|Endpoint: \S+ \(output port} $signoff_path]} {
  set tolerance [expr {$tolerance + 5.0 + 0.05 * [dict get $figures clock_arrival_clk_func_SS_ns] * 1000.0}]
}
set gap [expr {$here - $signoff}]
puts [format "Worst setup slack, func at SS: %.1f ps at sign-off's worst endpoint here, %.1f ps at sign-off, difference %+.1f ps (tolerance %.1f); worst here %.1f ps" \
  $here $signoff $gap $tolerance $worst]
if {abs($gap) > $tolerance || $worst < $signoff - $tolerance} {
  set failed 1
}

# Paths between a port and a register of the other clock. The block times
# them against set_max_delay without clock latency, which the timing views
# leave out. The worst path of each endpoint goes to crossings_block.tsv for
# the comparison with the slow view (scripts/view_crossings.tcl).
proc crossing_paths {report launch capture} {
  set text [read [open $report]]
  set found {}
  foreach block [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {^(\S+)\s+\(([^)]*)\)} $block -> start start_kind]} continue
    if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $block -> end end_kind]} continue
    if {![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
    if {![regexp "clocked by $launch\$" $start_kind] || ![regexp "clocked by $capture\$" $end_kind]} continue
    lappend found [list $start $end $slack]
  }
  return $found
}

set crossings [open $out/crossings_block.tsv w]
set found 0
foreach {launch capture} {clk pclk pclk clk} {
  set report $out/crossings_block_${launch}_$capture.rpt
  report_checks -from [all_inputs -no_clocks] -to [get_clocks $capture] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -digits 1 > $report
  report_checks -from [get_clocks $launch] -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -digits 1 >> $report
  foreach path [crossing_paths $report $launch $capture] {
    puts $crossings [join [concat $launch $capture $path] "\t"]
    incr found
  }
}
close $crossings
puts "Crossing paths at the ports: $found (crossings_block.tsv)"
if {$found == 0} {
  puts "FAIL: no path between a port and the other clock's registers was found"
  set failed 1
}

# The abstract, beside the kit's cells and macros
read_lef $views/rmd_top.lef
set master [[ord::get_db] findMaster rmd_top]
if {$master eq "NULL"} {
  puts "FAIL: rmd_top.lef holds no macro rmd_top"
  set failed 1
} else {
  set ports [llength [get_ports *]]
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      incr signals
    }
  }
  puts [format "LEF: rmd_top %.2f x %.2f um, %d signal pins against %d ports of the netlist, supply pins %s" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signals $ports [join [lsort $supplies] {, }]]
  if {$signals != $ports || [lsort $supplies] ne {VDD VSS}} {
    puts "FAIL: the abstract's pins differ from the netlist's ports"
    set failed 1
  }
}

# Both timing views
foreach corner {slow fast} {
  read_liberty $views/rmd_top_$corner.lib
  set cell [get_lib_cells -quiet rmd_top_$corner/rmd_top]
  if {$cell eq ""} {
    puts "FAIL: rmd_top_$corner.lib holds no cell rmd_top"
    set failed 1
    continue
  }
  puts "Liberty: rmd_top_$corner/rmd_top, [llength [get_lib_pins rmd_top_$corner/rmd_top/*]] pins"
}

if {$failed} {
  puts "VIEWS READ-BACK FAIL"
  exit 1
}
puts "VIEWS READ-BACK PASS"
