# The slow timing view against the block on the paths between a port and a
# register of the other clock, in sta. The view stands alone in a one-cell
# netlist under the functional constraints at SS, first with the block's
# clock-to-clock exceptions applied at the ports and then without them.

set views $::env(VIEWS_DIR)
set out $::env(CHECK_DIR)

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_liberty $views/rmd_top_slow.lib

# One instance of the view, every pin on a port of the same name
set widths {}
set directions {}
foreach pin [get_lib_pins rmd_top_slow/rmd_top/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  set name [get_name $pin]
  set index -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name $direction
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
}
set wrapper [open $out/view_wrapper.v w]
puts $wrapper "module rmd_view ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set high [dict get $widths $name]
  puts $wrapper [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $wrapper "  rmd_top u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/view_wrapper.v
link_design rmd_view

read_sdc $views/rmd_top_func_slow.sdc

proc crossing_slacks {report launch capture} {
  set found {}
  set text [read [open $report]]
  foreach block [lrange [split [string map [list "Startpoint: " "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {^(\S+)\s+\(([^)]*)\)} $block -> start start_kind]} continue
    if {![regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $block -> end end_kind]} continue
    if {![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
    if {![regexp "clocked by $launch\$" $start_kind]} continue
    if {![regexp "clocked by $capture\$" $end_kind]} continue
    dict set found [expr {[string match "input port*" $start_kind] ? $start : $end}] $slack
  }
  return $found
}

set block {}
foreach line [split [string trim [read [open $out/crossings_block.tsv]]] \n] {
  lassign [split $line \t] launch capture start end slack
  set port [expr {[llength [get_ports -quiet $start]] ? $start : $end}]
  if {![dict exists $block $port] || $slack < [dict get $block $port]} {
    dict set block $port $slack
  }
}
if {![dict size $block]} {
  puts "VIEW CROSSINGS FAIL: crossings_block.tsv lists no path"
  exit 1
}

set failed 0
set results {}
# Both readings of the constraints: as written, with the exceptions between
# clk and pclk applied at the ports, and without them, as a chip that times
# the view alone would see it
foreach reading {"as written" "without exceptions"} {
  if {$reading eq "without exceptions"} {
    unset_path_exceptions -setup -hold -from [get_clocks clk] -to [get_clocks pclk]
    unset_path_exceptions -setup -hold -from [get_clocks pclk] -to [get_clocks clk]
  }
  set report $out/crossings_view.rpt
  file delete $report
  foreach {launch capture} {clk pclk pclk clk} {
    report_checks -from [all_inputs -no_clocks] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -digits 1 >> $report
    report_checks -from [get_clocks $launch] -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -digits 1 >> $report
    dict for {port slack} [crossing_slacks $report $launch $capture] {
      dict set results $reading $port $slack
    }
  }
  file rename -force $report $out/crossings_view_[string map {" " _} $reading].rpt
  dict for {port block_slack} $block {
    if {![dict exists $results $reading $port]} {
      puts "FAIL: the view has no crossing path at $port under the constraints $reading"
      set failed 1
      continue
    }
    set view_slack [dict get $results $reading $port]
    puts [format "Crossing %s, constraints %s: setup slack %.1f ps in the block, %.1f ps through the view, difference %+.1f ps" \
      $port $reading $block_slack $view_slack [expr {$view_slack - $block_slack}]]
  }
}

# Hold through the view on the same ports, which the block never checks
foreach port [dict keys $block] {
  set side [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $side [get_ports $port] -path_delay min] 0]
  if {$path ne ""} {
    puts [format "Crossing %s, constraints without exceptions: hold slack %.1f ps through the view" \
      $port [sta::time_sta_ui [$path slack]]]
  }
}

if {$failed} {
  puts "VIEW CROSSINGS FAIL"
  exit 1
}
puts "VIEW CROSSINGS DONE"
