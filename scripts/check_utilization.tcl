# Utilization as the specification defines it (Floorplan): the area of the
# standard cells, without tap, fill and decap cells, plus the macros' area,
# over the core's area. The floorplan must start at 47% (within half a
# point, since the outline rounds to whole rows and sites), and the final
# layout, with scan, the clock tree and every repair, may reach 60%.
#
# Run in the layout flow's environment: FLOORPLAN_DEF and FINAL_DEF name the
# layouts; UTILIZATION_CEILING may lower the ceiling. Exits 1 on a miss.

set start_target 47.0
set start_tolerance 0.5
set final_ceiling 60.0
if {[info exists ::env(UTILIZATION_CEILING)]} {
  set final_ceiling $::env(UTILIZATION_CEILING)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc counted {master} {
  expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# The floorplan's cells, from its DEF's components
set in [open $::env(FLOORPLAN_DEF)]
set text [read $in]
close $in
set components [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]
if {$components eq ""} {
  puts "Utilization check FAILED: no components in $::env(FLOORPLAN_DEF)"
  exit 1
}
set start_area 0.0
foreach {- name} [regexp -all -inline {\n\s+- \S+ (\S+)} $components] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "Utilization check FAILED: cell $name of the floorplan is in no LEF"
    exit 1
  }
  if {[counted $master]} {
    set start_area [expr {$start_area + [area_of $master]}]
  }
}

# The final layout's cells and its core
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set final_area 0.0
set spare_area 0.0
set spares 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[counted $master]} {
    set final_area [expr {$final_area + [area_of $master]}]
    if {[string match spare_g* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_of $master]}]
      incr spares
    }
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
}

set start [expr {100.0 * $start_area / $core_area}]
set final [expr {100.0 * $final_area / $core_area}]
puts [format "Core %.2f x %.2f um (%.0f um2)" [um [$core dx]] [um [$core dy]] $core_area]
puts [format "Floorplan: %.0f um2 of cells and macros, utilization %.1f%% (target %.0f%%)" $start_area $start $start_target]
puts [format "Final: %.0f um2 in %d cells and %d macros, utilization %.1f%% (at most %.0f%%)" \
  $final_area $cells $macros $final $final_ceiling]
puts [format "Spare cells: %d, %.1f um2, %.2f points of the final utilization, counted like any other cell" \
  $spares $spare_area [expr {100.0 * $spare_area / $core_area}]]

set failures {}
if {abs($start - $start_target) > $start_tolerance} {
  lappend failures [format "starting utilization %.1f%%, not %.0f%%" $start $start_target]
}
if {$final > $final_ceiling} {
  lappend failures [format "final utilization %.1f%%, over %.0f%%" $final $final_ceiling]
}
if {$macros != 4} {
  lappend failures "$macros macros in the final layout, not 4"
}
if {[llength $failures]} {
  puts "Utilization check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Utilization check passed"
