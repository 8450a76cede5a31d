# SRAM clock pins off the net and regions dissolved before the clock tree

source flow/util.tcl

set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers. Their clock pins leave the clock net here
# and join the register tree once it is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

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
  if {![string match ICG* [master_of $inst]]} continue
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
