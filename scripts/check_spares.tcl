# Spare groups and revision ties of a layout against the specification
# (Spare cells and the metal revision)
#
# Run in the layout flow's environment. SPARES_STAGE names the database
# (6_final, or 3_place), and SPARES_DROP a group (g050) or one of its cells
# (g050_nand2_1) to leave out, to see the check fail. A group's place is
# the bounding box of its cells, and a cell's distance is from its centre
# to the nearest point of that box. DEF does not carry dont_touch, so the
# check reads the database that the DEF is written from. Exits 1 on any miss.

source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if {[info exists ::env(SPARES_STAGE)] && $::env(SPARES_STAGE) ne ""} {
  set stage $::env(SPARES_STAGE)
}
set dropped ""
if {[info exists ::env(SPARES_DROP)]} {
  set dropped $::env(SPARES_DROP)
}
read_db $::env(RESULTS_DIR)/$stage.odb
source flow/util.tcl

set reach 15.0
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

set failures {}
set spares_in_use {}

proc fail {text} {
  global failures
  if {[llength $failures] < 40} {
    lappend failures $text
  } elseif {[llength $failures] == 40} {
    lappend failures "... and more"
  }
}

set block [ord::get_db_block]

# Spare cells by group
set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^spare_(g[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] - group type n]} {
    if {$dropped in [list $group ${group}_${type}_$n]} continue
    dict lappend groups $group [list $type $inst]
  }
  lappend cells $inst
}
if {$dropped ne ""} {
  puts "Spare $dropped left out of the layout for this run"
}
if {![dict size $groups]} {
  puts "Spare check FAILED: no spare cells in $stage"
  exit 1
}

# Contents, dont_touch and ties
set boxes [dict create]
set by_master [dict create]
set kinds [dict create lvt 0 slvt 0]
dict for {group members} $groups {
  set found [lsort [lmap member $members { [[lindex $member 1] getMaster] getName }]]
  set best ""
  dict for {kind list} $contents {
    set expected {}
    foreach {type name count} $list {
      lappend expected {*}[lrepeat $count $name]
    }
    set expected [lsort $expected]
    set missing {}
    set rest $found
    foreach name $expected {
      set at [lsearch -exact $rest $name]
      if {$at < 0} {
        lappend missing $name
      } else {
        set rest [lreplace $rest $at $at]
      }
    }
    set misses [expr {[llength $missing] + [llength $rest]}]
    if {$best eq "" || $misses < [lindex $best 0]} {
      set best [list $misses $kind $missing $rest]
    }
  }
  lassign $best misses kind missing extra
  dict incr kinds $kind
  if {[llength $missing]} {
    fail "group $group ($kind) lacks [join $missing {, }]"
  }
  if {[llength $extra]} {
    fail "group $group ($kind) has extra [join $extra {, }]"
  }

  set tie ""
  foreach member $members {
    if {[string match tielo* [lindex $member 0]]} {
      set tie [lindex $member 1]
    }
  }
  set tie_net [expr {$tie eq "" ? "NULL" : [output_net $tie]}]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach member $members {
    lassign $member label inst
    set name [master_of $inst]
    dict lappend by_master $name $inst
    if {![string match flop* $label] && ![$inst isDoNotTouch]} {
      fail "spare [$inst getName] is not dont_touch"
    }
    # A spare that drives a load has been taken by an ECO, and its inputs
    # are no longer tied.
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match tielo* $label] && [$iterm isOutputSignal] && $net ne "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set in_use 1
      }
    }
    if {$in_use} {
      lappend spares_in_use [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {$in_use || ![$iterm isInputSignal]} continue
      if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
        fail "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on its group's tie"
      }
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  dict set boxes $group [list $x0 $y0 $x1 $y1]
}

# Reach of every standard cell, taps and fill included. Groups are binned by
# the reach, each in every bin that its box comes within reach of.
set bins [dict create]
dict for {group box} $boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {int(floor(($x0 - $reach) / $reach))}]} {$i <= int(floor(($x1 + $reach) / $reach))} {incr i} {
    for {set j [expr {int(floor(($y0 - $reach) / $reach))}]} {$j <= int(floor(($y1 + $reach) / $reach))} {incr j} {
      dict lappend bins "$i,$j" $group
    }
  }
}

proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

set worst 0.0
set worst_cell ""
set worst_group ""
set beyond 0
set counted 0
foreach inst $cells {
  lassign [centre $inst] x y
  set x [microns $x]
  set y [microns $y]
  set key "[expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]"
  set nearest Inf
  set nearest_group ""
  if {[dict exists $bins $key]} {
    foreach group [dict get $bins $key] {
      set distance [box_distance [dict get $boxes $group] $x $y]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
  }
  if {$nearest > $reach} {
    dict for {group box} $boxes {
      set distance [box_distance $box $x $y]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    incr beyond
    fail [format "cell %s (%s) at %.2f %.2f is %.2f um from the nearest group %s" [plain_name $inst] \
      [master_of $inst] $x $y $nearest $nearest_group]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
    set worst_group $nearest_group
  }
  incr counted
}

# Revision ties: present, dont_touch, side by side, the used one on its load
set ties [dict create]
foreach inst $cells {
  if {[regexp {^u_apb_regs/g_revision\[([0-9]+)\]\.u_bit/u_(high|low)$} [plain_name $inst] - bit kind]} {
    dict set ties $bit $kind $inst
  }
}
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $ties $bit high] || ![dict exists $ties $bit low]} {
    fail "revision bit $bit lacks a tie cell"
    continue
  }
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  set used {}
  foreach inst [list $high $low] {
    if {![$inst isDoNotTouch]} {
      fail "revision tie [plain_name $inst] is not dont_touch"
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend used [expr {$inst eq $high ? "high" : "low"}]
    }
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    fail "revision bit $bit: ties not side by side"
  }
  if {[llength $used] != 1} {
    fail "revision bit $bit: [llength $used] ties drive a load, not one"
  }
  set value [expr {$used eq "high"}]
  set revision [expr {$revision | ($value << $bit)}]
}

# Counts by cell, and the share of the standard cells without taps and fill
set logic 0
foreach inst $cells {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [master_of $inst]]} {
    incr logic
  }
}
set total 0
set total_area 0.0
puts "Spare cells of $stage by type"
foreach name [lsort [dict keys $by_master]] {
  set insts [dict get $by_master $name]
  set area [microns [microns [cell_area $insts]]]
  puts [format "  %-22s %6d %9.2f um2" $name [llength $insts] $area]
  incr total [llength $insts]
  set total_area [expr {$total_area + $area}]
}
puts [format "Spare groups: %d (%d LVT, %d SLVT), %d cells, %.1f um2, %.2f%% of %d standard cells" \
  [dict size $groups] [dict get $kinds lvt] [dict get $kinds slvt] $total $total_area \
  [expr {100.0 * $total / $logic}] $logic]
if {$worst_cell ne ""} {
  puts [format "Worst distance: %.2f um, cell %s (%s), group %s; %d cells measured, %d beyond %.0f um" \
    $worst [plain_name $worst_cell] [master_of $worst_cell] $worst_group $counted $beyond $reach]
}
puts "Spares in use: [llength $spares_in_use][expr {[llength $spares_in_use] ? " ([join $spares_in_use {, }])" : ""}]"
puts [format "Revision ties: %d, REVISION reads 0x%02X" [expr {2 * [dict size $ties]}] $revision]

if {[llength $failures]} {
  puts "Spare check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Spare check passed"
