# Setup repair on the legal placement, then legal again, and the fill of each region

source flow/util.tcl

# The detailed placement step does not read the barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)

# Spare cells as inserted, to hold the repair to them
set spare_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    dict set spare_masters [$inst getName] [master_of $inst]
  }
}

source flow/slvt_cones.tcl
slvt_cones $::env(SLVT_SLACK) $::env(SLVT_SHARE_CAP)

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# The repair also swaps threshold voltages, both ways, and took cells of the
# failing cones back to LVT (lane 0's row transform kept 12 LVT full adders
# in 16 cells), so the cones are swapped again on the repaired netlist.
slvt_cones $::env(SLVT_SLACK) $::env(SLVT_SHARE_CAP)

# Spare gates are dont_touch and the SLVT swap skips them, and the spare
# flops time no path, so no spare may have changed.
set changed {}
dict for {name master} $spare_masters {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [master_of $inst] ne $master} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "Repair changed or removed [llength $changed] spare cells: [lrange $changed 0 9]"
}
puts "Spare cells: [dict size $spare_masters], none swapped, resized or removed by the SLVT swap and setup repair"

source flow/bus_repeaters.tcl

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
