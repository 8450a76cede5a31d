# Endpoints under a slack threshold on a routed layout, one line each with its worst path

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "grade_paths FAILED: $name is not set"
    exit 1
  }
  return $::env($name)
}

set def_file [need GRADE_DEF]
set spef_file [need GRADE_SPEF]
set sdc_file [file normalize [need GRADE_SDC]]
set out_file [file normalize [need GRADE_OUT]]
set expected [need GRADE_EXPECTED]
set threshold 120.0
if {[info exists ::env(GRADE_THRESHOLD)]} {
  set threshold $::env(GRADE_THRESHOLD)
}
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "grade_paths FAILED: cannot read $file"
    exit 1
  }
}

# Libraries and abstracts
# The layout holds LVT and SLVT cells only. GRADE_LIBERTY can name other
# views, such as the sign-off's own copies of the sequential libraries.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(GRADE_CORNER)]} {
  set corner $::env(GRADE_CORNER)
}
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef

if {[info exists ::env(GRADE_LIBERTY)] && $::env(GRADE_LIBERTY) ne ""} {
  set libraries $::env(GRADE_LIBERTY)
} else {
  set libraries [lsort [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]]]
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}

# Layout and parasitics
read_def $def_file
read_spef $spef_file

# Constraints
# The SDC sources common.sdc by a path relative to the checkout, and its port
# budgets take the mean clock arrival from the routed tree, so the parasitics
# are read first and again after the SDC, which would otherwise keep the nets'
# reduced models from before its loads.
set ::clock_tree_built 1
set sdc_root [file dirname [file dirname $sdc_file]]
if {[info exists ::env(GRADE_SDC_ROOT)]} {
  set sdc_root $::env(GRADE_SDC_ROOT)
}
set here [pwd]
cd $sdc_root
source $sdc_file
cd $here
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef_file

set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Period of clk %.1f ps, worst setup slack %.2f ps (expected %.2f ps)" $period $worst $expected]

# Every setup endpoint under the threshold, and every hold endpoint under its own
set hold_threshold 10.0
if {[info exists ::env(GRADE_HOLD_THRESHOLD)]} {
  set hold_threshold $::env(GRADE_HOLD_THRESHOLD)
}
set out [open $out_file w]
puts $out [join {check endpoint startpoint launch capture slack period depth cells_ps wires_ps start_ps \
  largest_cell largest_ps largest_wire_ps} \t]
set counts {}
foreach {side check limit} [list max setup $threshold min hold $hold_threshold] {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  dict set counts $check [llength $paths]
  set rows {}
  foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]

    # Cell and wire delays along the data path. Out of a register or macro
    # the start is its clock-to-output, and at a port the port's own arrival.
    set depth 0
    set cells 0.0
    set wires 0.0
    set largest ""
    set largest_delay 0.0
    set largest_wire 0.0
    set points [get_property $path points]
    set first [lindex $points 0]
    set start_pin [get_property $first pin]
    set start [get_property $first arrival]
    set previous_arrival [get_property $first arrival]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set step [expr {$arrival - $previous_arrival}]
      set previous_arrival $arrival
      if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        incr depth
        set cells [expr {$cells + $step}]
        if {$step > $largest_delay} {
          set largest_delay $step
          set cell [$pin instance]
          set largest "[get_full_name $cell] ([get_property $cell ref_name])"
        }
      } else {
        set wires [expr {$wires + $step}]
        set largest_wire [expr {max($largest_wire, $step)}]
      }
    }

    lappend rows $start_pin [list $check \
      [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] \
      [expr {$launch eq "" ? "none" : [get_full_name $launch]}] \
      [expr {$capture eq "" ? "none" : [get_full_name $capture]}] \
      [format %.1f [get_property $path slack]] \
      [format %.1f [expr {$capture eq "" ? 0 : [get_property $capture period]}]] \
      $depth [format %.1f $cells] [format %.1f $wires] $start \
      $largest [format %.1f $largest_delay] [format %.1f $largest_wire]]
  }

  # The clock arrival at each start is read only now, because a pin query
  # during the loop reruns the search and frees the paths that it holds.
  foreach {start_pin row} $rows {
    set start [lindex $row 10]
    if {![$start_pin is_top_level_port]} {
      foreach pin [get_pins -of_objects [$start_pin instance]] {
        if {[sta::is_clock $pin]} {
          set start [expr {$start - [get_property $pin arrival_max_rise]}]
          break
        }
      }
    }
    puts $out [join [lreplace $row 10 10 [format %.1f $start]] \t]
  }
}
close $out
puts "[dict get $counts setup] setup endpoints under [format %.1f $threshold] ps and\
  [dict get $counts hold] hold endpoints under [format %.1f $hold_threshold] ps written to $out_file"

# Worst path into each watched group of registers
if {[info exists ::env(GRADE_WATCH)]} {
  foreach pattern $::env(GRADE_WATCH) {
    set data_pins [get_pins -quiet $pattern/D]
    set watched {}
    if {[llength $data_pins]} {
      set watched [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]
    }
    if {![llength $watched]} {
      puts "grade_paths FAILED: no timed path into $pattern"
      exit 1
    }
    set path [lindex $watched 0]
    puts [format "Watched %-40s %7.1f ps from %s" $pattern [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
}

# Worst path of each path group
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Worst hold
puts [format "Worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

if {abs($worst - $expected) > 2.0} {
  puts [format "grade_paths FAILED: worst setup slack %.2f ps, expected %.2f ps within 2 ps" $worst $expected]
  exit 1
}
puts "grade_paths passed"
