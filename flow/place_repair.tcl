# Setup repair on the legal placement, then legal again, and the fill of each region

source flow/util.tcl

# The detailed placement step does not read the barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)

source flow/slvt_cones.tcl
slvt_cones $::env(SLVT_SLACK) $::env(SLVT_SHARE_CAP)

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# The repair also swaps threshold voltages, both ways, and took cells of the
# failing cones back to LVT (lane 0's row transform kept 12 LVT full adders
# in 16 cells), so the cones are swapped again on the repaired netlist.
slvt_cones $::env(SLVT_SLACK) $::env(SLVT_SHARE_CAP)

source flow/region_members.tcl
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set area 0.0
  set insts {}
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    foreach inst [$block getInsts] {
      lassign [centre $inst] x y
      if {[inside $box $x $y]} {
        lappend insts $inst
      }
    }
  }
  puts [format "Region %-10s %6d cells, fill %4.1f%%" [$region getName] [llength $insts] \
    [expr {100.0 * [cell_area $insts] / $area}]]
}
