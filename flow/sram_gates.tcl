# Scan chains, then the SRAM clock gates sized and placed by their macros, after global placement

# The flow sources this file inside a proc, and the proc below reads this.
global keepouts

source flow/scan_stitch.tcl
source flow/util.tcl

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "SRAM clock gate cell $::env(SRAM_CLOCK_GATE) not found"
}
set halo [dbu $::env(MACRO_HALO)]
set core [$block getCoreArea]

# Macros with their halos, which no gate may stand in
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of_keepouts {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  return 1
}

# Each macro's clock pin must be driven by a clock gate of its own. The gate
# takes the chosen cell and stands just outside the halo at the pin, on the
# nearest macro edge whose outside is free (the record buffer's pin faces the
# line buffer's halo, so its gate goes over the macro's north edge).
set width [$gate_master getWidth]
set height [$gate_master getHeight]
set gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM $name has no clock pin on a net"
  }
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match ICG* [master_of [$driver getInst]]] || [[$driver getMTerm] getName] ne "GCLK"} {
    error "SRAM $name: clock pin not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "SRAM $name: its clock gate drives more than the macro's clock pin"
  }
  set gate [$driver getInst]
  if {[master_of $gate] ne [$gate_master getName] && ![$gate swapMaster $gate_master]} {
    error "SRAM $name: clock gate [$gate getName] not swapped to [$gate_master getName]"
  }

  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set beside_y [grid_down [expr {$y - $height / 2}] [$core yMin] [row_height]]
  set beside_x [grid_down [expr {$x - $width / 2}] [$core xMin] [site_width]]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [grid_down [expr {[$box xMin] - $halo - $width}] [$core xMin] [site_width]] $beside_y] \
    [list [expr {[$box xMax] - $x}] [grid_up [expr {[$box xMax] + $halo}] [$core xMin] [site_width]] $beside_y] \
    [list [expr {$y - [$box yMin]}] $beside_x [grid_down [expr {[$box yMin] - $halo - $height}] [$core yMin] [row_height]]] \
    [list [expr {[$box yMax] - $y}] $beside_x [grid_up [expr {[$box yMax] + $halo}] [$core yMin] [row_height]]]]
  set placed 0
  foreach side [lsort -integer -index 0 $sides] {
    lassign $side - gate_x gate_y
    if {[clear_of_keepouts $gate_x $gate_y [expr {$gate_x + $width}] [expr {$gate_y + $height}]]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "SRAM $name: no free place for its clock gate beside the clock pin"
  }
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  lassign [centre $gate] gx gy
  puts [format "SRAM %s clock gate %s (%s) at %.2f %.2f, %.2f um from the clock pin" $name [$gate getName] \
    [master_of $gate] [microns $gx] [microns $gy] [microns [expr {abs($gx - $x) + abs($gy - $y)}]]]
  incr gates
}
if {$gates != 4} {
  error "SRAM clock gates: $gates found, the design has four SRAMs"
}
