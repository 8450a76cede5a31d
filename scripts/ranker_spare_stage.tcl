# Cost of one spare gate stage in the ranker's insert loop, estimated on the final layout
#
# The worst loop path's last net is cut at the endpoint, and the nearest SLVT
# spare inverter is put between the net and the endpoint, the smallest stage
# that a fix can add. A two-input spare with both inputs on the net loads
# the driver twice and costs more.
# Both timings use placement parasitics, so the difference is the stage's
# cost with its detour; the margin for a metal fix in the loop is the
# loop's sign-off slack less that cost. The edit is never saved.

source flow/util.tcl

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set loop [get_cells -filter "is_sequential" $::env(RANKER_LOOP)]
set paths [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "Spare stage FAILED: no timed path in the loop"
  exit 1
}
set path [lindex $paths 0]
set before [get_property $path slack]
set end_pin [get_property $path endpoint]
set end_name [get_full_name $end_pin]
puts [format "Loop path before: %.1f ps to %s" $before $end_name]

# Endpoint and the net into it
set block [ord::get_db_block]
set end_iterm [sta::sta_to_db_pin $end_pin]
set end_inst [$end_iterm getInst]
set net [$end_iterm getNet]
lassign [centre $end_inst] ex ey

# Nearest free SLVT spare inverter
set best ""
foreach inst [$block getInsts] {
  if {![string match spare_g*_inv_* [$inst getName]] || [master_of $inst] ne "INVx1_ASAP7_75t_SL"} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $ex, $y - $ey)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
if {$best eq ""} {
  puts "Spare stage FAILED: no free SLVT spare inverter"
  exit 1
}
lassign $best distance spare
puts [format "Spare %s, %.1f um from %s" [$spare getName] [microns $distance] [$end_inst getName]]

# Stage between the net and the endpoint
foreach object [list $spare [[$spare findITerm A] getNet]] {
  $object setDoNotTouch 0
}
[$spare findITerm A] disconnect
$end_iterm disconnect
[$spare findITerm A] connect $net
set stage_net [odb::dbNet_create $block spare_stage_estimate]
[$spare findITerm Y] connect $stage_net
$end_iterm connect $stage_net
estimate_parasitics -placement

set after [get_property [lindex [find_timing_paths -to [get_pins $end_name] -path_delay max -group_path_count 1] 0] slack]
set worst [get_property [lindex [find_timing_paths -from $loop -to $loop -path_delay max -group_path_count 1] 0] slack]
puts [format "Loop path after: %.1f ps to %s, loop worst %.1f ps" $after $end_name $worst]
puts [format "Spare stage cost: %.1f ps (placement parasitics)" [expr {$before - $after}]]
report_checks -to [get_pins $end_name] -path_delay max -fields {fanout cap slew} -digits 1
