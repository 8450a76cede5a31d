# Pins by edge
#
# The bus enters on the west and leaves on the east edge on M6, one pin a track
# inside the north band, on the tracks that the M8 straps' via stacks leave
# free, so that each bit can run straight across. The other pins sit on M5:
# source over the tile buffers, clock and reset at the centre and the APB over
# its region on the north edge, records under the record column and scan on the
# south edge.
#
# PINS_VIEW places every pin as a given view does, for a layout that drops into
# an earlier one's place. PIN_ORDER_VIEW instead keeps a view's bus heights and
# each interface's pin order, while the pins follow their units along the
# edges of a new outline.

source flow/util.tcl

# Pins of a given view: every signal pin on the layer, place and size that
# the view gives, so that a rebuilt layout drops into the same place.
proc view_pins {path} {
  set pins {}
  set name ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET } $line -> pin]} {
      set name [expr {[string match {*+ SPECIAL*} $line] ? "" : $pin}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$name ne "" && [regexp {\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
      lappend pins [list $name {*}$shape $x $y]
      set name ""
    } elseif {$name ne "" && [string match {*;} $line]} {
      error "Pin $name in $path has no shape in orientation N"
    }
  }
  close $handle
  return $pins
}

# Names in the order of the view's pins along their edge
set ::order_view {}
if {[info exists ::env(PIN_ORDER_VIEW)] && $::env(PIN_ORDER_VIEW) ne ""} {
  foreach pin [view_pins $::env(PIN_ORDER_VIEW)] {
    lassign $pin name layer x0 y0 x1 y1 x y
    dict set ::order_view $name [list [expr {$x + ($x0 + $x1) / 2}] [expr {$y + ($y0 + $y1) / 2}]]
  }
}
proc in_view_order {names} {
  if {$::order_view eq ""} {
    return $names
  }
  foreach name $names {
    if {![dict exists $::order_view $name]} {
      error "Pin $name is not in $::env(PIN_ORDER_VIEW)"
    }
  }
  lsort -command {apply {{a b} {
    expr {[lindex [dict get $::order_view $a] 0] - [lindex [dict get $::order_view $b] 0]}
  }}} $names
}

if {[info exists ::env(PINS_VIEW)] && $::env(PINS_VIEW) ne ""} {
  set placed 0
  foreach pin [view_pins $::env(PINS_VIEW)] {
    lassign $pin name layer x0 y0 x1 y1 x y
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "Pin $name of $::env(PINS_VIEW) is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [microns [expr {$x + ($x0 + $x1) / 2.0}]] [microns [expr {$y + ($y0 + $y1) / 2.0}]]] \
      -pin_size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    incr placed
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signals
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
  }
  if {$placed != $signals} {
    error "$::env(PINS_VIEW) places $placed pins of $signals signal ports"
  }
  puts "Pins: $placed placed as in $::env(PINS_VIEW)"
  return
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

proc ports {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
  lsort -dictionary $names
}

proc region_box {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    error "No region $name"
  }
  lindex [$region getBoundaries] 0
}

# M6 tracks in the band, less those under the M8 straps
set m6 [$tech findLayer M6]
set band_y0 [expr {[$core yMax] - [dbu $::env(BUS_BAND_HEIGHT)]}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set keepout [$m6 getPitch]
set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y < $band_y0 || $y > [$core yMax]} continue
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if {$y > $low - $keepout && $y < $high + $keepout} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $y
  }
}
set tracks [lsort -integer -decreasing $tracks]

set bus_in [concat [ports {bus_in_data*}] [ports {bus_in_side*}]]
set bus_out [concat [ports {bus_out_data*}] [ports {bus_out_side*}]]
if {[llength $tracks] < [llength $bus_in]} {
  error "The band has [llength $tracks] free M6 tracks for [llength $bus_in] bus bits"
}

# Centre the bus in the free tracks, bit i of both sides on the same track.
# With an order view, each bit keeps the view's track instead, so that the
# motion search's bus lines up with the earlier outline's.
set first [expr {([llength $tracks] - [llength $bus_in]) / 2}]
foreach in $bus_in out $bus_out {
  set track [lindex $tracks $first]
  if {$::order_view ne ""} {
    set track [lindex [dict get $::order_view $in] 1]
    if {$track ni $tracks || [lindex [dict get $::order_view $out] 1] != $track} {
      error "Bus pin $in of $::env(PIN_ORDER_VIEW) is not on a free M6 track of the band"
    }
  }
  set y [microns $track]
  place_pin -pin_name $in -layer M6 -location [list [microns [$die xMin]] $y] -force_to_die_boundary
  place_pin -pin_name $out -layer M6 -location [list [microns [$die xMax]] $y] -force_to_die_boundary
  incr first
}

# North edge
set tiles [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set source_pins [in_view_order [ports src_*]]
set_io_pin_constraint -pin_names $source_pins -region top:[microns [lindex $tiles 0 0]]-[microns [lindex $tiles 1 1]]

set centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set clock_pins [in_view_order {clk rst_n}]
set_io_pin_constraint -pin_names $clock_pins -region top:[expr {$centre - 5}]-[expr {$centre + 5}]

set apb [region_box apb]
set apb_pins [in_view_order [concat pclk presetn [ports paddr*] psel penable pwrite [ports pwdata*] [ports prdata*] pready pslverr]]
set_io_pin_constraint -pin_names $apb_pins -region top:[microns [$apb xMin]]-[microns [$apb xMax]]

# South edge
set ranker [region_box ranker]
set record_pins [in_view_order [ports rec_*]]
set_io_pin_constraint -pin_names $record_pins -region bottom:[microns [$ranker xMin]]-[microns [$ranker xMax]]

# An order view also fixes the order inside each interface.
if {$::order_view ne ""} {
  foreach group [list $source_pins $clock_pins $apb_pins $record_pins] {
    set_io_pin_constraint -group -order -pin_names $group
  }
}

set scan_west {}
set scan_east {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $::env(SCAN_CHAINS) / 2} {
    lappend scan_west {*}$pair
  } else {
    lappend scan_east {*}$pair
  }
}
lappend scan_west scan_en
set scan_west [in_view_order $scan_west]
set scan_east [in_view_order $scan_east]
set_io_pin_constraint -pin_names $scan_west -region bottom:[microns [$core xMin]]-[microns [expr {[$ranker xMin] - [dbu 2]}]]
set_io_pin_constraint -pin_names $scan_east -region bottom:[microns [expr {[$ranker xMax] + [dbu 2]}]]-[microns [$core xMax]]
set_io_pin_constraint -group -order -pin_names $scan_west
set_io_pin_constraint -group -order -pin_names $scan_east

place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Later steps leave the pins where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
