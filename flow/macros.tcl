# SRAM macros as the floorplan drawing places them
#
# The three 256x128 macros stand flush with the north and west core edges:
# tile buffer 0 mirrored and tile buffer 1 upright face each other across the
# ingest channel, and the line buffer stands back to back with tile buffer 1,
# facing east. The record buffer stands on the south edge east of that row.
# The macros' pins lie on their west edge, so MY turns them east.

source flow/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [site_width]
set row_height [row_height]

proc find_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $prefix/* [plain_name $inst]]} {
      return $inst
    }
  }
  error "No macro under $prefix"
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set tile0 [find_macro u_tile_buffer0]
set tile1 [find_macro u_tile_buffer1]
set line [find_macro u_line_buffer]
set record [find_macro u_record_buffer]

set width [[$tile0 getMaster] getWidth]
set height [[$tile0 getMaster] getHeight]
set channel [dbu $::env(TILE_CHANNEL_WIDTH)]
set halo [dbu $::env(MACRO_HALO)]

# North row, flush with the core's north edge as far as the row grid allows
set top [grid_down [expr {[$core yMax] - $height}] [$core yMin] $row_height]
set x [$core xMin]
put_macro $tile0 $x $top MY
set x [grid_up [expr {$x + $width + $channel}] [$core xMin] $site_width]
put_macro $tile1 $x $top R0

# Spacing of the facing obstructions
# The technology spaces an obstruction by its own width, not by the layer's
# minimum width, so the two macros' M4 obstructions count as wide metal and
# need 72 nm, not 24 nm.
set min_spacing_obstructions [expr {[[[ord::get_db] getTech] getUseMinSpacingObs] eq "ON"}]
set spacing 0
foreach inst [list $tile1 $line] {
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set obstruction_width [expr {min([$box getDX], [$box getDY])}]
    if {$min_spacing_obstructions} {
      set obstruction_width [$layer getWidth]
    }
    set parallel_length [expr {max([$box getDX], [$box getDY])}]
    set spacing [expr {max($spacing, [$layer getSpacing $obstruction_width $parallel_length])}]
  }
}

# Line buffer back to back with tile buffer 1
# The macro width is not a whole number of sites, so the two cannot abut on
# the placement grid. The line buffer takes the first site that clears the
# obstruction spacing, 74 nm from tile buffer 1 and one site past flush.
set flush [grid_up [expr {$x + $width}] [$core xMin] $site_width]
set x [grid_up [expr {$x + $width + $spacing}] [$core xMin] $site_width]
put_macro $line $x $top MY
puts [format "Line buffer %.3f um from tile buffer 1, obstruction spacing %.3f um" \
  [microns [expr {[[$line getBBox] xMin] - [[$tile1 getBBox] xMax]}]] [microns $spacing]]

# Record buffer on the south edge, past the line buffer's halo. It is measured
# from the flush position to keep its place, so the two halos overlap by less
# than one site, where no cell fits anyway.
set x [grid_up [expr {$flush + $width + 2 * $halo}] [$core xMin] $site_width]
put_macro $record $x [$core yMin] R0

foreach inst [list $tile0 $tile1 $line $record] {
  set box [$inst getBBox]
  puts [format "Macro %s %s at %.3f %.3f" [plain_name $inst] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
