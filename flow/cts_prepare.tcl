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
