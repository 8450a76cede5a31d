# The scan nets that ECO 1 drew or changed, on the ECO layout with the
# sign-off parasitics of one corner: every changed net (ECO_CHANGED, from
# eco1_rerouted.py) that reaches a scan input, directly or through the
# ECO's scan buffers. For each: worst slew on its pins, its capacitance,
# and in shift mode the hold slack at its scan inputs, in func mode the
# setup slack at its driver's output.

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

proc scan_net {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */SI $name] || [string match eco1_scan_buf_*/A $name]} {
      return 1
    }
  }
  return 0
}

set file [open $::env(ECO_CHANGED)]
set names {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "changed"} {
    lappend names [lindex $line 1]
  }
}
close $file

set tag "$::env(MODE) $::env(CORNER_NAME)"
set count 0
set worst_slew 0
set worst_cap 0
set worst_slack 1e9
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq "" || ![scan_net $net]} continue
  incr count
  set slew 0
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  set cap [get_property $net capacitance]
  if {$::env(MODE) eq "shift"} {
    set slack 1e9
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match */SI [get_full_name $pin]]} {
        set slack [expr {min($slack, [get_property $pin slack_min])}]
      }
    }
    set what "hold at SI"
  } else {
    set slack [get_property $driver slack_max]
    set what "setup at driver"
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  set worst_cap [expr {max($worst_cap, $cap)}]
  if {$slack < 1e9} {
    set worst_slack [expr {min($worst_slack, $slack)}]
  }
  puts [format "scan net %s %-40s slew %6.1f ps  cap %5.2f fF  %s %s  driver %s" $tag $name $slew $cap $what \
    [expr {$slack < 1e9 ? [format "%7.1f ps" $slack] : "none"}] [get_full_name $driver]]
}
if {$count == 0} {
  puts "scan links FAILED: no changed scan net found in $::env(ECO_CHANGED)"
  exit 1
}
puts [format "scan links %s: %d nets, worst slew %.1f ps, worst capacitance %.2f fF, worst %s slack %.1f ps" \
  $tag $count $worst_slew $worst_cap [expr {$::env(MODE) eq "shift" ? "hold" : "setup"}] $worst_slack]
