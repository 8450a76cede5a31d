# Holds the placed layout and the flow's settings to the floorplan and scan
# targets of the specification (sections Floorplan and Scan).
#
# Run in the layout flow's environment: FLOORPLAN_DEF and PLACED_DEF name the
# layouts, the rest comes from flow/config.mk. Exits 1 on any miss.

set target_utilization 47.0
set target_aspect 2.0
set target_aspect_tolerance 0.2
set target_halo 2.0
set target_band 42.0
set target_chains 16
set target_region_cover 95.0
set target_region_fill 0.65
set target_signal_layer M7
set supply_layers {M8 M9}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc name_of {inst} {
  string map {\\/ /} [$inst getName]
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Flow settings
foreach {variable expected} [list CORE_UTILIZATION_TARGET $target_utilization \
  MACRO_HALO $target_halo BUS_BAND_HEIGHT $target_band SCAN_CHAINS $target_chains MAX_ROUTING_LAYER $target_signal_layer] {
  if {![info exists ::env($variable)]} {
    fail "setting $variable is missing"
  } elseif {[string is double -strict $expected] ? $::env($variable) != $expected : $::env($variable) ne $expected} {
    fail "setting $variable is $::env($variable), not $expected"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

# Starting utilization: the floorplan's cells and macros over the core
set in [open $::env(FLOORPLAN_DEF)]
set text [read $in]
close $in
set area 0.0
foreach {- master} [regexp -all -inline {\n\s+- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
  if {[string match TAPCELL* $master]} continue
  set area [expr {$area + [area_of [$db findMaster $master]]}]
}

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.5} {
  fail [format "starting utilization %.1f%%, not %.0f%%" $utilization $target_utilization]
}
if {abs($core_width / $core_height - $target_aspect) > $target_aspect_tolerance} {
  fail [format "core %.1f x %.1f um is not about %.0f:1" $core_width $core_height $target_aspect]
}

# The order view's die and rows: the core keeps its height and rows, and
# its pins give each edge's order and the bus heights.
set view_pins [dict create]
set view_rows 0
set view_row_y {}
set in [open $::env(PIN_ORDER_VIEW)]
set name ""
while {[gets $in line] >= 0} {
  if {[regexp {^ROW \S+ \S+ -?\d+ (-?\d+) } $line -> y]} {
    incr view_rows
    lappend view_row_y $y
  } elseif {[regexp {^\s*- (\S+) \+ NET } $line -> pin]} {
    set name [expr {[string match {*+ SPECIAL*} $line] ? "" : $pin}]
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    set shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {$name ne "" && [regexp {\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;} $line -> - x y]} {
    lassign $shape layer x0 y0 x1 y1
    dict set view_pins $name [list $layer [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}]]
    set name ""
  }
}
close $in
if {![dict size $view_pins] || !$view_rows} {
  fail "the order view $::env(PIN_ORDER_VIEW) holds no pins or rows"
}
set rows [$block getRows]
if {[llength $rows] != $view_rows} {
  fail "the core has [llength $rows] rows, the order view $view_rows"
} elseif {[lsort -integer [lmap row $rows { lindex [$row getOrigin] 1 }]] ne [lsort -integer $view_row_y]} {
  fail "the core's rows do not stand at the order view's heights"
}

# Macros: R0 or MY, on the placement grid, halos clear of cells
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo [expr {round($target_halo * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, not 4"
}
# A macro stands back from its edge by at most 8 rows (2.16 um), the step that
# puts its M4 pins on routing tracks.
set flush_gap [expr {8 * $row_height}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [name_of $inst] is turned [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro [name_of $inst] is off the placement grid"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$core yMax] - [$box yMax] > $flush_gap} {
    fail "macro [name_of $inst] is not flush with the north edge"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$box yMin] - [$core yMin] > $flush_gap} {
    fail "macro [name_of $inst] is not flush with the south edge"
  }
}
set west [lsort -integer [lmap inst $macros { [$inst getBBox] xMin }]]
if {[lindex $west 0] != [$core xMin]} {
  fail "no macro is flush with the west edge"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [name_of $inst] lies within the halo of [name_of $macro]"
      }
    }
  }
}

# Regions: with the macros they cover the core, and none is over its fill
# limit. A grid of 1 um points is enough to measure the cover.
set covered 0
set points 0
set boxes [lmap inst $macros { $inst getBBox }]
foreach region [$block getRegions] {
  lappend boxes {*}[$region getBoundaries]
}
set step [expr {[$block getDbUnitsPerMicron]}]
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    incr points
    foreach box $boxes {
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        incr covered
        break
      }
    }
  }
}
set cover [expr {100.0 * $covered / $points}]
if {$cover < $target_region_cover} {
  fail [format "regions and macros cover %.1f%% of the core, not %.0f%%" $cover $target_region_cover]
}
foreach region [$block getRegions] {
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set cells_area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set cells_area [expr {$cells_area + [area_of [$inst getMaster]]}]
    }
  }
  if {$cells_area > $target_region_fill * $region_area} {
    fail [format "region %s holds %.0f%% of its area in cells, over %.0f%%" [$region getName] \
      [expr {100.0 * $cells_area / $region_area}] [expr {100.0 * $target_region_fill}]]
  }
}

# Pins: edge and layer by interface, the bus straight across in the north band
proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set die [$block getDieArea]
set band_y0 [expr {[$core yMax] - round($target_band * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    continue
  }
  lassign $place layer x y
  if {[string match bus_in_* $name]} {
    set side left
  } elseif {[string match bus_out_* $name]} {
    set side right
  } elseif {[regexp {^(rec_|scan_)} $name]} {
    set side bottom
  } else {
    set side top
  }
  set edge [dict get [dict create left [expr {$x <= [$core xMin]}] right [expr {$x >= [$core xMax]}] \
    bottom [expr {$y <= [$core yMin]}] top [expr {$y >= [$core yMax]}]] $side]
  if {!$edge} {
    fail "pin $name is not on the $side edge"
  }
  if {$side in {left right}} {
    if {$layer ne "M6" || $y < $band_y0 || $y > [$core yMax]} {
      fail "bus pin $name is on $layer at y [um $y], outside M6 in the north band"
    }
    if {$side eq "left"} {
      set partner [$block findBTerm [string map {bus_in_ bus_out_} $name]]
      if {$partner eq "NULL" || [lindex [pin_place $partner] 2] != $y} {
        fail "bus pin $name does not run straight across"
      }
    }
  }
  if {[scan [string range $layer 1 end] %d] > [scan [string range $target_signal_layer 1 end] %d]} {
    fail "pin $name is on $layer, above $target_signal_layer"
  }
}

# Each edge holds the order view's pins in the view's order, on the view's
# layers, and each bus pin at the view's height.
set edges [dict create]
set view_edges [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {$place eq ""} continue
  if {![dict exists $view_pins $name]} {
    fail "pin $name is not in the order view"
    continue
  }
  lassign $place layer x y
  lassign [dict get $view_pins $name] view_layer view_x view_y
  if {$layer ne $view_layer} {
    fail "pin $name is on $layer, on $view_layer in the order view"
  }
  if {[string match bus_* $name]} {
    if {$y != $view_y} {
      fail [format "bus pin %s is at y %.3f um, at %.3f um in the order view" $name [um $y] [um $view_y]]
    }
    dict lappend edges [string range $name 0 5] [list $name $y]
    dict lappend view_edges [string range $name 0 5] [list $name $view_y]
  } else {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set side [expr {$y > $middle ? "north" : "south"}]
    set view_side [expr {$view_y > $middle ? "north" : "south"}]
    dict lappend edges $side [list $name $x]
    dict lappend view_edges $view_side [list $name $view_x]
  }
}
foreach side [lsort -unique [concat [dict keys $edges] [dict keys $view_edges]]] {
  set order {}
  set view_order {}
  if {[dict exists $edges $side]} {
    set order [lmap pin [lsort -integer -index 1 [dict get $edges $side]] { lindex $pin 0 }]
  }
  if {[dict exists $view_edges $side]} {
    set view_order [lmap pin [lsort -integer -index 1 [dict get $view_edges $side]] { lindex $pin 0 }]
  }
  if {$order ne $view_order} {
    set index 0
    while {[lindex $order $index] eq [lindex $view_order $index]} {
      incr index
    }
    fail "the $side pins leave the order view's order at position $index ([lindex $order $index] where the view has [lindex $view_order $index])"
  }
}

# Supply mesh on M8 and M9, and nothing above
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      fail "supply net [$net getName] has no $layer mesh"
    }
  }
  foreach layer [dict keys $layers] {
    if {[scan [string range $layer 1 end] %d] > 9} {
      fail "supply net [$net getName] runs on $layer"
    }
  }
}

# Scan chains, traced from each scan_in through SI and QN to its scan_out
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Buffers, delay cells and inverters that repair put on a net
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in {A CLK})} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
proc sources_of {net depth} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc flop_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flop_loads [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}
# The scan input on a net: a flop's SI or a latch's D, past the repeaters that
# the layout put on the way
proc next_in_chain {net {depth 16}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
      return $inst
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] &&
          [reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Cells that a net drives, past repeaters, leaving out scan inputs
proc gate_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend found {*}[gate_loads [[$inst findITerm Y] getNet]]
    } elseif {!([is_scan_flop $inst] && $pin eq "SI") && !([string match DLL* [[$inst getMaster] getName]] && $pin eq "D")} {
      lappend found $inst
    }
  }
  lsort -unique $found
}

# Spare flops have scan enable and clock on a tie cell, so they are on no
# chain and are left out of the flops that the chains must hold.
proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set domain [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[is_tied [$inst findITerm SE]]} {
    incr spare_flops
    continue
  }
  dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
}
puts "Spare flops with scan enable tied: $spare_flops, on no chain and left out of the chain count"
# A flop behind a clock gate captures only when its gate opens, as a
# qualified crossing's destination does (the configuration snapshot), so it
# is no synchronizer stage.
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $cell]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return 0
}

set sync_inputs {rst_n presetn}
set first_stages [dict create]
dict for {inst clock} $domain {
  if {[is_gated $inst]} continue
  foreach source [sources_of [[$inst findITerm D] getNet] 2] {
    if {$source in $sync_inputs || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
      set loads [lsearch -all -inline -not -exact [flop_loads [[$inst findITerm QN] getNet] 2] $inst]
      if {[llength [gate_loads [[$inst findITerm QN] getNet]]] == 1 && [llength $loads] == 1} {
        dict set first_stages $inst [lindex $loads 0]
      }
      break
    }
  }
}

set seen [dict create]
set lengths {}
set pclk_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no scan_in\[$chain\]"
    continue
  }
  set order {}
  set latches {}
  set element [next_in_chain [$port getNet]]
  while {$element ne "" && [llength $order] + [llength $latches] <= [dict size $domain]} {
    if {[is_scan_flop $element]} {
      lappend order $element
      set element [next_in_chain [[$element findITerm QN] getNet]]
    } else {
      lappend latches [list [llength $order] $element]
      set element [next_in_chain [[$element findITerm Q] getNet]]
    }
  }
  if {![llength $order]} {
    fail "scan chain $chain is empty"
    continue
  }
  if {![reaches_port [[[lindex $order end] findITerm QN] getNet] "scan_out\[$chain\]" 16]} {
    fail "scan chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths [llength $order]
  foreach flop $order {
    dict incr seen $flop
  }

  # pclk flops only at the head, ahead of a lockup latch on pclk
  set clocks [lmap flop $order { dict get $domain $flop }]
  set slow [llength [lsearch -all -exact $clocks pclk]]
  if {$slow} {
    incr pclk_chains
    if {[lsearch -exact $clocks clk] >= 0 && [lsearch -exact $clocks clk] < $slow} {
      fail "scan chain $chain mixes pclk flops among clk flops"
    }
    if {[llength $latches] != 1 || [lindex $latches 0 0] != $slow || [clock_port [[[lindex $latches 0 1] findITerm CLK] getNet]] ne "pclk"} {
      fail "scan chain $chain has no lockup latch on pclk after its $slow pclk flops"
    }
  }

  # A first stage shifts into its own second stage and never ends a chain.
  foreach index [lsearch -all -exact [lmap flop $order { dict exists $first_stages $flop }] 1] {
    set flop [lindex $order $index]
    if {[lindex $order [expr {$index + 1}]] ne [dict get $first_stages $flop]} {
      fail "scan chain $chain: synchronizer stage [name_of $flop] does not shift into its second stage"
    }
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chain lengths run from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {[dict size $seen] != [dict size $domain] || [llength [lsearch -all -not [dict values $seen] 1]]} {
  fail "scan chains hold [dict size $seen] of [dict size $domain] scan flops, some more than once"
}
if {$pclk_chains > 1} {
  fail "pclk flops sit in $pclk_chains chains"
}

if {[llength $failures]} {
  puts "Floorplan check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts [format "Floorplan check passed: utilization %.1f%%, core %.1f x %.1f um, regions cover %.1f%%, %d chains of %d to %d flops" \
  $utilization $core_width $core_height $cover [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
