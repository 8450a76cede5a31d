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

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -digits 1 > $out/worst_setup.rpt
set worst_path ""
set least inf
foreach path [split [string map [list "Startpoint: " "\x01Startpoint: "] [read [open $out/worst_setup.rpt]]] "\x01"] {
  if {[regexp {(-?[0-9.]+)\s+slack} $path -> slack] && $slack < $least} {
    set least $slack
    set worst_path $path
  }
}
puts $worst_path

set figures [dict get [json::json2dict [read [open $report]]] figures]
set signoff [expr {1000.0 * [dict get $figures setup_slack_func_SS_ns]}]

# Netlist, parasitics, libraries and derates are those of sign-off, so a
# path between registers must read the same slack, and 2 ps covers the
# rounding of the written delays. Sign-off puts a port budget on the late
# arrival of the register nearest the mean, which carries the 5% derate,
# while the written constraints put it on the mean itself, so a port path
# may differ by up to 5% of the mean arrival plus 5 ps.
set tolerance 2.0
if {[regexp {Startpoint: \S+ \(input port|Endpoint: \S+ \(output port} $worst_path]} {
  set tolerance [expr {$tolerance + 5.0 + 0.05 * [dict get $figures clock_arrival_clk_func_SS_ns] * 1000.0}]
}
set gap [expr {$worst - $signoff}]
puts [format "Worst setup slack, func at SS: %.1f ps here, %.1f ps at sign-off, difference %+.1f ps (tolerance %.1f)" \
  $worst $signoff $gap $tolerance]
set failed [expr {abs($gap) > $tolerance}]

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
  set pins [llength [$master getMTerms]]
  puts [format "LEF: rmd_top %.2f x %.2f um, %d pins against %d ports of the netlist" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $pins $ports]
  if {$pins < $ports} {
    puts "FAIL: the abstract lacks pins"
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
