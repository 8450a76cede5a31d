# scan_en to the scan flops' and clock gates' test enables in scan shift, at SS with the sign-off parasitics

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# Test enable pins
set flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
puts "scan_en reaches [llength $flop_enables] scan flop SE pins and [llength $gate_enables] clock gate SE pins"

set failures {}
foreach {group pins} [list "scan flops" $flop_enables "clock gates" $gate_enables] {
  if {![llength $pins]} {
    lappend failures "no SE pins of the $group"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no $check path from scan_en to the $group"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%-11s %-5s slack %8.1f ps, arrival %7.1f ps at %s" $group $check $slack \
      [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures "$check from scan_en to the $group misses by [format %.1f [expr {-$slack}]] ps"
    }
    report_checks -from [get_ports scan_en] -to $pins -path_delay $delay -fields {fanout slew} -digits 1
  }
}

if {[llength $failures]} {
  puts "Scan enable paths FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Scan enable paths passed"
