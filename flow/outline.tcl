# Die and core from the 47% rule, unless the outline is already fixed

# The floorplan step repairs timing without reading the barred cells itself.
set_dont_use $::env(DONT_USE_CELLS)

# Revision tie pairs kept whole
# The floorplan removes dead logic and gives every tie load its own tie cell
# next, so the open tie of each bit would go and the used one could be
# replaced. Both cells and the used net are marked first.
source flow/util.tcl
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_apb_regs/g_revision\[[0-9]+\]\.u_bit/u_(high|low)$} [plain_name $inst]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if {$revision_ties != 16} {
  error "Found $revision_ties revision tie cells, not 16"
}
puts "Revision ties: $revision_ties cells and their nets dont_touch"

if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells count as their scan twins, since every flop becomes one after the floorplan.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {double($area) / $dbu / $dbu}]

# Rows and sites
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# With CORE_HEIGHT given, the rows are kept and the width alone grows.
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]
if {[info exists ::env(CORE_HEIGHT)] && $::env(CORE_HEIGHT) ne ""} {
  set rows [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
} else {
  set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set rows [expr {int(ceil($height / $row_height))}]
}
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# A margin of five rows holds the pins and the ends of the straps.
set margin_x [expr {25 * $site_width}]
set margin_y [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Outline: %.0f um2 of cells and macros, core %.3f x %.3f um (%.1f%%, %.2f:1), die %s" \
  $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] $::env(DIE_AREA)]
