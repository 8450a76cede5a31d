# Picture of the ECO layout for eco1_marks.py: cells and macros, with the
# wires of the nets named in PICTURE_KEEP only (the ECO's scan links and
# clock nets, listed by eco1_marks.py --keep); every other wire, the supply
# wires and the supply pins leave this session, since display controls need
# the GUI window. Run in openroad without -gui, with QT_QPA_PLATFORM=offscreen.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set keep [dict create]
set file [open $::env(PICTURE_KEEP)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set keep $name 1
}
close $file

set kept 0
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  if {[dict exists $keep [$net getName]]} {
    incr kept
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$kept != [dict size $keep]} {
  error "PICTURE_KEEP names [dict size $keep] nets, the layout holds $kept of them"
}
puts "picture: wires of $kept nets kept"

# The die alone, so that eco1_marks.py can place its marks on the picture
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1280}] $::env(PICTURE_PNG)
