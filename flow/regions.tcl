# Unit regions and the fenced bus columns
#
# The north band carries the bus over the macros and over fetch, the APB side
# and the gradient unit, with the two bus ranks in fenced columns at its ends.
# Below the band the ranker and record queue stand over the record buffer, and
# the lanes follow eastwards to the core's edge, with the scheduler in the
# middle of the lane row. The MPM store lies under the macros. The
# band's regions share the band, and those below it share the width below
# it, each in proportion to its cells' area, so that all have the same fill.

source flow/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [site_width]
set row_height [row_height]
set fill $::env(REGION_FILL)
set halo [dbu $::env(MACRO_HALO)]

# Flops whose D pin lies within a few gates after a net
proc flops_after {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      lappend found {*}[flops_after [output_net $inst] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Flops behind a net, through buffers and inverters, with those repeaters
proc flops_before {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_repeater $inst]} {
    return [concat [list $inst] [flops_before [input_net $inst]]]
  } elseif {[is_flop $inst]} {
    return [list $inst]
  }
  return {}
}

# The bus ranks are fences that keep other cells out of their columns during
# global placement. Unit regions hold their own cells and let the logic
# between units in. Cells that stand in a region before detailed placement
# join it (region_members.tcl).
proc make_region {name boxes insts {type INCLUSIVE}} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {[cell_area $insts] > $::env(REGION_FILL_LIMIT) * $area} {
    error "Region $name cannot hold its cells at $::env(REGION_FILL_LIMIT)"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  puts [format "Region %-10s %6.1f x %5.1f um at %6.1f %6.1f%s, %6d cells, fill %4.1f%%" $name \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [microns $x0] [microns $y0] \
    [expr {[llength $boxes] > 1 ? " and more" : ""}] [llength $insts] [expr {100.0 * [cell_area $insts] / $area}]]
}

# Width of a region of the given height that holds the cells at the fill
proc width_for {insts height step} {
  upvar fill fill
  expr {int(ceil([cell_area $insts] / $fill / $height / $step)) * $step}
}

# Macros by their masters
set row_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "fakeram7_64x256"} {
    set record_box [$inst getBBox]
  } else {
    lappend row_macros [$inst getBBox]
  }
}
set row_x0 [tcl::mathfunc::min {*}[lmap box $row_macros { $box xMin }]]
set row_x1 [tcl::mathfunc::max {*}[lmap box $row_macros { $box xMax }]]
set row_y0 [tcl::mathfunc::min {*}[lmap box $row_macros { $box yMin }]]
set row_boxes [lsort -integer -index 0 [lmap box $row_macros { list [$box xMin] [$box xMax] }]]

set band_y0 [on_grid [expr {[$core yMax] - [dbu $::env(BUS_BAND_HEIGHT)]}] [$core yMin] $row_height]
set band_height [expr {[$core yMax] - $band_y0}]

# Bus ranks, found from the bus ports. The sideband's rank 1 has its reset
# gate ahead of D.
set rank1 {}
set rank2 {}
foreach bterm [$block getBTerms] {
  if {[string match bus_in_* [$bterm getName]]} {
    lappend rank1 {*}[flops_after [$bterm getNet] 2]
  } elseif {[string match bus_out_* [$bterm getName]]} {
    lappend rank2 {*}[flops_before [$bterm getNet]]
  }
}
set rank1 [lsort -unique $rank1]
set rank2 [lsort -unique $rank2]

# Each bus bit also gets a buffer at its port, which stands by its rank's flop.
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set buffer_width [expr {int(ceil(double([$port_buffer getWidth]) * [$port_buffer getHeight] * [llength $rank1] \
  / $fill / $band_height / $site_width)) * $site_width}]

set x [on_grid [expr {$row_x1 + $halo}] [$core xMin] $site_width]
set width [expr {[width_for $rank1 $band_height $site_width] + $buffer_width}]
make_region rank1 [list [list $x $band_y0 [expr {$x + $width}] [$core yMax]]] $rank1 EXCLUSIVE
set band_x [expr {$x + $width}]

set width [expr {[width_for $rank2 $band_height $site_width] + $buffer_width}]
set rank2_x [expr {[$core xMax] - $width}]
make_region rank2 [list [list $rank2_x $band_y0 [$core xMax] [$core yMax]]] $rank2 EXCLUSIVE

# North band, west to east from the line buffer: fetch by the macro pins,
# the APB side under the APB pins, the gradient unit. The line buffer's read
# pins lie below the band, so fetch also takes a strip in front of them.
set band_units {
  fetch    {u_block_fetch u_reference_builder}
  apb      {u_apb_regs u_config_sync}
  gradient {u_gradient_unit}
}
set band_area 0.0
foreach {name patterns} $band_units {
  set band_cells($name) [unit_cells $patterns]
  set band_area [expr {$band_area + [cell_area $band_cells($name)]}]
}
set strip_x0 [on_grid [expr {$row_x1 + $halo}] [$core xMin] $site_width]
set strip_x1 [expr {$strip_x0 + [on_grid [dbu $::env(READ_STRIP_WIDTH)] 0 $site_width]}]
set strip_y0 [on_grid [expr {[$record_box yMax] + $halo}] [$core yMin] $row_height]
set strip_area [expr {double($strip_x1 - $strip_x0) * ($band_y0 - $strip_y0)}]
set band_room [expr {double($rank2_x - $band_x) * $band_height + $strip_area}]
foreach {name patterns} $band_units {
  set boxes {}
  set room [expr {$band_room * [cell_area $band_cells($name)] / $band_area}]
  if {$name eq "fetch"} {
    lappend boxes [list $strip_x0 $strip_y0 $strip_x1 $band_y0]
    set room [expr {$room - $strip_area}]
  }
  set width [expr {$name eq "gradient" ? $rank2_x - $band_x :
    int($room / $band_height / $site_width) * $site_width}]
  make_region $name [linsert $boxes 0 [list $band_x $band_y0 [expr {$band_x + $width}] [$core yMax]]] $band_cells($name)
  set band_x [expr {$band_x + $width}]
}

# Ingest in the channel between the tile buffers
set tile0_x1 [lindex $row_boxes 0 1]
set tile1_x0 [lindex $row_boxes 1 0]
make_region ingest [list [list [on_grid [expr {$tile0_x1 + $halo}] [$core xMin] $site_width] $row_y0 \
  [on_grid [expr {$tile1_x0 - $halo}] [$core xMin] $site_width] [$core yMax]]] [unit_cells {u_tile_ingest}]

# MPM store in the room under the macro row
set width [expr {[on_grid [expr {$row_x1 + $halo}] [$core xMin] $site_width] - [$core xMin]}]
set top [grid_down [expr {$row_y0 - $halo}] [$core yMin] $row_height]
make_region mpm [list [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] $top]] [unit_cells {u_mpm_store}]

# Ranker and record queue over the record buffer, east of fetch's strip.
# The scheduler stands in the middle of the lane row, between lanes 1 and 2
# at four lanes, because its context registers feed every lane directly, and
# no lane is then more than one lane away from it. One fill, the one that makes them share the width exactly, sets every
# width, and the ranker's column reaches at least the record buffer's east
# side.
set column_x0 $strip_x1
set column_y0 $strip_y0
set column_height [expr {$band_y0 - $column_y0}]
set full_height [expr {$band_y0 - [$core yMin]}]
set ranker_cells [unit_cells {u_mode_ranker u_record_queue}]
set lane_cells [dict create]
foreach inst [unit_cells {gen_lane*}] {
  dict lappend lane_cells [unit_of $inst] $inst
}
set lanes [lsort -dictionary [dict keys $lane_cells]]
set middle [expr {[llength $lanes] / 2}]
set columns [list {*}[lrange $lanes 0 [expr {$middle - 1}]] u_lane_scheduler {*}[lrange $lanes $middle end]]
dict set lane_cells u_lane_scheduler [unit_cells {u_lane_scheduler}]
set full_area 0.0
foreach unit $columns {
  set full_area [expr {$full_area + [cell_area [dict get $lane_cells $unit]]}]
}
set fill [expr {([cell_area $ranker_cells] / $column_height + $full_area / $full_height) / double([$core xMax] - $column_x0)}]
set width [expr {max([width_for $ranker_cells $column_height $site_width], \
  [on_grid [expr {[$record_box xMax] + $halo}] [$core xMin] $site_width] - $column_x0)}]
set column_x1 [expr {$column_x0 + $width}]
make_region ranker [list [list $column_x0 $column_y0 $column_x1 $band_y0]] $ranker_cells
set fill [expr {$full_area / $full_height / double([$core xMax] - $column_x1)}]

set x $column_x1
foreach unit $columns {
  set cells [dict get $lane_cells $unit]
  set width [expr {$unit eq [lindex $columns end] ? [$core xMax] - $x : [width_for $cells $full_height $site_width]}]
  if {[regexp {\[([0-9]+)\]} $unit - index]} {
    set name lane$index
  } else {
    set name scheduler
  }
  make_region $name [list [list $x [$core yMin] [expr {$x + $width}] $band_y0]] $cells
  set x [expr {$x + $width}]
}
