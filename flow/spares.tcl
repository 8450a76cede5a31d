# Spare groups placed by coverage, and the revision ties, before detailed placement

# The flow sources this file inside a proc, and the procs below share these.
global reach rows points bins cell_bins bin_size

source flow/util.tcl
source flow/revision_ties.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [site_width]
set row_height [row_height]
set halo [dbu $::env(MACRO_HALO)]
# Every cell must end within 15 um of a group. The reach here is 14 um from
# a group's centre, which leaves room for the legalizer's moves.
set reach [dbu 14]
set pitch_limit [dbu 18]

# Group contents as type, master and count. Groups beside the ranker and in
# the lanes take SLVT at x1 to x2 drive, because a metal fix there has no
# sizing or threshold swap to fall back on.
set contents {
  lvt {
    nand2 NAND2xp5_ASAP7_75t_L 2  nor2 NOR2xp33_ASAP7_75t_L 2  inv INVx1_ASAP7_75t_L 2
    buf BUFx4_ASAP7_75t_L 1  aoi21 AOI21xp5_ASAP7_75t_L 1  oai21 OAI21xp5_ASAP7_75t_L 1
    xor2 XOR2xp5_ASAP7_75t_L 1  and2 AND2x2_ASAP7_75t_L 1  or2 OR2x2_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1  tielo TIELOx1_ASAP7_75t_L 1
  }
  slvt {
    nand2 NAND2x1_ASAP7_75t_SL 2  nor2 NOR2x1_ASAP7_75t_SL 2  inv INVx1_ASAP7_75t_SL 2
    buf BUFx2_ASAP7_75t_SL 1  aoi21 AOI21x1_ASAP7_75t_SL 1  oai21 OAI21x1_ASAP7_75t_SL 1
    xor2 XOR2x1_ASAP7_75t_SL 1  and2 AND2x2_ASAP7_75t_SL 1  or2 OR2x2_ASAP7_75t_SL 1
    flop SDFHx1_ASAP7_75t_L 1  tielo TIELOx1_ASAP7_75t_L 1
  }
}

# Free rows by their lower edge, as spans of x
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_span {x y} {
  set row_y [grid_down $y [[[ord::get_db_block] getCoreArea] yMin] [row_height]]
  if {![dict exists $::rows $row_y]} {
    return {}
  }
  foreach span [dict get $::rows $row_y] {
    lassign $span x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $span
    }
  }
  return {}
}

# Macros with their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[inside $box $x $y]} {
        return $region
      }
    }
  }
  return "NULL"
}

# Group centres, binned by reach for the distance queries
set points {}
set bins [dict create]

proc distance_to_groups {x y} {
  set bin_x [expr {int(floor(double($x) / $::reach))}]
  set bin_y [expr {int(floor(double($y) / $::reach))}]
  set best Inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
      if {![dict exists $::bins $key]} continue
      foreach point [dict get $::bins $key] {
        lassign $point px py
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
      }
    }
  }
  return $best
}

# A point joins unless a group already stands within the given spacing.
proc add_point {x y purpose spacing} {
  if {[row_span $x $y] eq ""} {
    return 0
  }
  if {[distance_to_groups $x $y] < $spacing} {
    return 0
  }
  lappend ::points [list $x $y $purpose]
  set key "[expr {int(floor(double($x) / $::reach))}],[expr {int(floor(double($y) / $::reach))}]"
  dict lappend ::bins $key [list $x $y]
  return 1
}

# Beside the units that hold the configuration, the ranker and the records
foreach unit {u_apb_regs u_config_sync u_mode_ranker u_record_queue} {
  set cells [unit_cells [list $unit]]
  if {![llength $cells]} {
    error "Spares: no cells under $unit"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  if {![add_point $x $y $unit 0]} {
    error "Spares: the centre of $unit lies off the rows"
  }
}

# Along every macro face, just past its halo. A face that looks across a
# narrow gap at another macro over most of its length (the ingest channel)
# gets one column in the middle of the gap, which the facing macro shares.
set offset [dbu 2.5]
set narrow [dbu 18]
foreach box $macros {
  lassign $box x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west  { set line [expr {$x0 - $halo - $offset}]; set span [list $y0 $y1]; set vertical 1; set out -1 }
      east  { set line [expr {$x1 + $halo + $offset}]; set span [list $y0 $y1]; set vertical 1; set out 1 }
      south { set line [expr {$y0 - $halo - $offset}]; set span [list $x0 $x1]; set vertical 0; set out -1 }
      north { set line [expr {$y1 + $halo + $offset}]; set span [list $x0 $x1]; set vertical 0; set out 1 }
    }
    set edge [expr {$line - $out * $offset}]
    set purpose face
    foreach other $macros {
      if {$other eq $box} continue
      lassign $other ox0 oy0 ox1 oy1
      set overlap [expr {$vertical ? min($y1, $oy1) - max($y0, $oy0) : min($x1, $ox1) - max($x0, $ox0)}]
      if {2 * $overlap < ($vertical ? $y1 - $y0 : $x1 - $x0)} continue
      set facing [expr {$vertical ? ($out > 0 ? $ox0 - $halo : $ox1 + $halo) : ($out > 0 ? $oy0 - $halo : $oy1 + $halo)}]
      set gap [expr {$out * ($facing - $edge)}]
      if {$gap >= 0 && $gap < $narrow} {
        set line [expr {($edge + $facing) / 2}]
        set purpose channel
      }
    }
    lassign $span from to
    set count [expr {int(ceil(double($to - $from) / $pitch_limit))}]
    for {set i 0} {$i < $count} {incr i} {
      set along [expr {$from + ($to - $from) * (2 * $i + 1) / (2 * $count)}]
      if {$vertical} {
        add_point $line $along $purpose [dbu 6]
      } else {
        add_point $along $line $purpose [dbu 6]
      }
    }
  }
}

# Grid over the core
set columns [expr {int(ceil(double([$core dx]) / $pitch_limit))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch_limit))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {[$core xMin] + [$core dx] * (2 * $i + 1) / (2 * $columns)}]
    set y [expr {[$core yMin] + [$core dy] * (2 * $j + 1) / (2 * $grid_rows)}]
    add_point $x $y grid [dbu 9]
  }
}

# Points of the free rows still out of reach, every fourth row at 1 um
set step [dbu 1]
dict for {row_y spans} $rows {
  if {(($row_y - [$core yMin]) / $row_height) % 4 && $row_y + $row_height < [$core yMax]} continue
  set y [expr {$row_y + $row_height / 2}]
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1 + $step / 2} {incr x $step} {
      set x [expr {min($x, $x1 - $site_width)}]
      if {[distance_to_groups $x $y] > $reach} {
        add_point $x $y fill 0
      }
    }
  }
}

# Units of the cells round a point, for the threshold of its group
set cell_bins [dict create]
set bin_size [dbu 5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
  lassign [centre $inst] x y
  dict lappend cell_bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" [unit_of $inst]
}

proc main_unit {x y} {
  set counts [dict create]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $::bin_size + $dx}],[expr {$y / $::bin_size + $dy}]"
      if {![dict exists $::cell_bins $key]} continue
      foreach unit [dict get $::cell_bins $key] {
        dict incr counts $unit
      }
    }
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# Groups: cells in two rows round the point, every input on the group's tie
set created [dict create]
set kinds [dict create lvt 0 slvt 0]
set purposes [dict create]
set index 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $points]] {
  lassign $point x y purpose
  set group [format g%03d $index]
  incr index
  set region [region_at $x $y]
  set unit [main_unit $x $y]
  set kind lvt
  if {($region ne "NULL" && [string match lane* [$region getName]]) || $purpose eq "u_mode_ranker" ||
      $unit eq "u_mode_ranker" || [string match gen_lane* $unit]} {
    set kind slvt
  }
  dict incr kinds $kind
  dict incr purposes $purpose

  set cells {}
  foreach {type name count} [dict get $contents $kind] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "Spares: no master $name"
    }
    for {set n 1} {$n <= $count} {incr n} {
      lappend cells [list $type $n $master]
    }
  }

  # Two rows of about equal width
  set widths {0 0}
  set layout {}
  foreach cell [lsort -decreasing -integer -command {apply {{a b} {expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells] {
    set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lappend layout [list {*}$cell $line [lindex $widths $line]]
    lset widths $line [expr {[lindex $widths $line] + [[lindex $cell 2] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]

  # The cluster stays inside the row span and the region of its point.
  lassign [row_span $x $y] span_x0 span_x1
  set low_x $span_x0
  set high_x $span_x1
  set low_y [$core yMin]
  set high_y [$core yMax]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      if {[inside $box $x $y]} {
        set low_x [expr {max($low_x, [$box xMin])}]
        set high_x [expr {min($high_x, [$box xMax])}]
        set low_y [expr {max($low_y, [$box yMin])}]
        set high_y [expr {min($high_y, [$box yMax])}]
      }
    }
  }
  set left [expr {max($low_x, min($x - $width / 2, $high_x - $width))}]
  set left [grid_up $left [$core xMin] $site_width]
  set bottom [grid_down [expr {$y - $row_height}] [$core yMin] $row_height]
  set bottom [expr {max($low_y, min($bottom, $high_y - 2 * $row_height))}]

  set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
  foreach cell $layout {
    lassign $cell type n master line place
    set inst [odb::dbInst_create $block $master "spare_${group}_${type}_${n}"]
    $inst setLocation [expr {$left + $place}] [expr {$bottom + $line * $row_height}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      } elseif {$type eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    # The tree builder stops on a dont_touch flop, and the flop's tied
    # clock keeps it off the tree anyway.
    if {$type ne "flop"} {
      $inst setDoNotTouch 1
    }
    if {$region ne "NULL"} {
      [lindex [$region getGroups] 0] addInst $inst
    }
    dict lappend created [$master getName] $inst
  }
  $tie_net setDoNotTouch 1
}
global_connect

# Counts by purpose, threshold and cell
puts "Spare groups: [llength $points] ([join [lmap {purpose count} $purposes { list $count $purpose }] {, }]),\
  [dict get $kinds lvt] LVT and [dict get $kinds slvt] SLVT"
set total_cells 0
set total_area 0.0
foreach name [lsort [dict keys $created]] {
  set insts [dict get $created $name]
  set area [expr {[microns [microns [cell_area $insts]]]}]
  puts [format "Spare cells %-22s %5d  %8.2f um2" $name [llength $insts] $area]
  incr total_cells [llength $insts]
  set total_area [expr {$total_area + $area}]
}
puts [format "Spare cells: %d in %d groups, %.1f um2" $total_cells [llength $points] $total_area]

source flow/region_members.tcl
