# The ranker's insert loop on the final layout, in operation at SS with the sign-off parasitics

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The list and its registered insert selects, which feed each other in one cycle
set loop [get_cells -filter "is_sequential" $::env(RANKER_LOOP)]
puts "Ranker insert loop: [llength $loop] registers ($::env(RANKER_LOOP))"
set paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "Ranker loop FAILED: no timed path from the loop's registers back to them"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts "Start  [get_full_name [get_property $path startpoint]]"
puts "End    [get_full_name [get_property $path endpoint]]"
puts [format "Slack  %.1f ps (clock %s, period %.0f ps)" $slack \
  [get_full_name [get_property $path endpoint_clock]] [get_property [get_property $path endpoint_clock] period]]

# One line per cell output on the path
puts "\n  Arrival  Cell output"
set points [get_property $path points]
set end_pin [get_property [lindex $points end] pin]
foreach point $points {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" && $pin ne $end_pin} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  puts [format "  %7.1f  %-48s %s" [get_property $point arrival] [get_full_name $pin] [get_property $cell ref_name]]
}
# Worst path between each pair of register groups
puts "\n  Slack  From -> to"
foreach from_pattern $::env(RANKER_LOOP) {
  foreach to_pattern $::env(RANKER_LOOP) {
    set from_cells [get_cells -filter "is_sequential" $from_pattern]
    set to_cells [get_cells -filter "is_sequential" $to_pattern]
    set group_paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
    if {[llength $group_paths]} {
      puts [format "%7.1f  %s -> %s" [get_property [lindex $group_paths 0] slack] $from_pattern $to_pattern]
    } else {
      puts [format "%7s  %s -> %s" none $from_pattern $to_pattern]
    }
  }
}

puts ""
report_checks -from $loop -to $loop -path_delay max -fields {fanout cap slew} -digits 1

if {$slack < 0} {
  puts "Ranker loop FAILED: setup misses by [format %.1f [expr {-$slack}]] ps"
  exit 1
}
puts "Ranker loop passed"
