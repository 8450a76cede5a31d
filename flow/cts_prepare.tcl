# SRAM clock gates fixed, regions dissolved and the other clock gates moved before the clock tree

source flow/util.tcl

set block [ord::get_db_block]

# Each SRAM's clock gate stands beside the macro's clock pin since global
# placement (flow/sram_gates.tcl). It is fixed there now, so that neither the
# move of the other gates below nor a later legalization takes it away. The tree
# is built through the gate and balances the macro pin against the
# registers. The net from the gate to the pin is dont_touch, or the builder
# puts its root buffer (a BUFx16f) between the two.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [expr {[$pin getNet] eq "NULL" ? "" : [driver_of [$pin getNet]]}]
  if {$driver eq "" || [master_of [$driver getInst]] ne $::env(SRAM_CLOCK_GATE)} {
    error "SRAM [$inst getName]: clock pin not driven by a $::env(SRAM_CLOCK_GATE)"
  }
  set gate [$driver getInst]
  $gate setPlacementStatus FIRM
  [$pin getNet] setDoNotTouch 1
  lappend ::sram_gates [$gate getName]
  set pin_box [$pin getBBox]
  set gate_pin_box [$driver getBBox]
  set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax] - [$gate_pin_box xMin] - [$gate_pin_box xMax]) / 2) + \
    abs(([$pin_box yMin] + [$pin_box yMax] - [$gate_pin_box yMin] - [$gate_pin_box yMax]) / 2)}]
  lassign [centre $gate] x y
  puts [format "SRAM %s clock gate at %.2f %.2f, output %.2f um from the clock pin" [$inst getName] \
    [microns $x] [microns $y] [microns $distance]]
}

# Spare flops keep their clock pins on their group's tie, so they are no
# sinks of the tree.
set spare_sinks 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop_* [$inst getName]]} continue
  incr spare_flops
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || ![string match TIELO* [master_of [$driver getInst]]]} {
    incr spare_sinks
  }
}
if {$spare_sinks} {
  error "$spare_sinks spare flops have their clock pin off their tie"
}
puts "Spare flops: $spare_flops, clock pins tied low, no sinks of the tree"

# Tree and repair buffers join no group, and detailed placement would move
# those that land inside a region out of it, tens of microns away. Every cell
# is placed by now, so the regions are dissolved and each cell stays near
# where global placement put it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}


# Each clock gate moves to the centre of the registers it clocks. Placement
# leaves a gate by its enable logic, up to 46 um from its registers, and the
# tree then reaches the gate early and its registers late.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [master_of $inst]] || [$inst getName] in $::sram_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr moved
}
detailed_placement
puts "Clock gates moved to the centre of their registers: $moved"
