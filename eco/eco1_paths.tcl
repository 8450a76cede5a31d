# Worst setup and hold paths through the cells that ECO 1 added, per mode,
# on the ECO layout with the sign-off parasitics of one corner

foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

set cells [get_cells {eco1_* *clear_request*}]
puts "ECO cells: [llength $cells]"
set pins [get_pins -of_objects $cells -filter "direction == output"]
foreach delay {max min} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "ECO paths FAILED: no $delay path through the new cells in $::env(MODE)"
    exit 1
  }
  foreach path $paths {
    puts [format "%s %-5s %s %8.1f ps  %s -> %s" $::env(MODE) $::env(CORNER_NAME) [expr {$delay eq "max" ? "setup" : "hold "}] \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
