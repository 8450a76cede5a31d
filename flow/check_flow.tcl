# Stops the flow on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECKED_DB)
source flow/util.tcl

set failures {}

# Constraints, read afresh with every object query required to match
namespace eval strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::strict::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::strict::COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  lappend failures "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::strict::$command ::$command
}

# Every endpoint timed, every register clocked
sta::with_output_to_variable setup_issues {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -generated_clocks
}

# Spare flops have their clock pin on their group's tie, so they show as
# unclocked registers. They hold no state of the design and are left out.
set kept {}
set section {}
set section_spares 0
set spare_pins 0
foreach line [concat [split $setup_issues "\n"] [list "Warning:"]] {
  if {[string match Warning:* $line]} {
    if {[llength $section] > 1 || ([llength $section] == 1 && $section_spares == 0)} {
      lappend kept {*}$section
    }
    set section [list $line]
    set section_spares 0
  } elseif {[regexp {^\s*spare_g[0-9]+_flop_[0-9]+/[A-Z]+\s*$} $line]} {
    incr spare_pins
    incr section_spares
  } elseif {[string trim $line] ne ""} {
    lappend section $line
  }
}
puts "Spare flops: $spare_pins pins with tied clocks left out of the unclocked and unconstrained lists"
if {[llength $kept]} {
  lappend failures "timing setup:\n[join $kept \n]"
}

# Macros: fixed, R0 or MY, on the placement grid, inside the core, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % [site_width] || ([$box yMin] - [$core yMin]) % [row_height]} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name reaches outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [plain_name $other]"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "... [expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "Flow check of $::env(CHECKED_DB) FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "Flow check of $::env(CHECKED_DB) passed: constraints, endpoints, macros and supplies"
