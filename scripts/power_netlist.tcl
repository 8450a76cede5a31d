# Cells of the final layout by kind and clock, with each sink's clock pin power

source flow/util.tcl

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {POWER_ODB POWER_SIGNOFF POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set power_folder $::env(POWER_SIGNOFF)/power
foreach file [list $::env(POWER_ODB) $power_folder/power.tcl $power_folder/ports.sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Libraries, parasitics and activity as the sign-off's power run took them
set stream [open $power_folder/power.tcl]
set power_script [read $stream]
close $stream
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $power_script -> libraries]
    || ![regexp {set ::so::spef "([^"]*)"} $power_script -> spef]
    || ![regexp {set ::so::annotate "([^"]*)"} $power_script -> activity]} {
  fail "$power_folder/power.tcl names no libraries, parasitics or activity"
}
foreach file [concat $libraries [list $spef $activity]] {
  if {![file readable $file]} {
    fail "$file, named by the power run, is missing"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_folder/ports.sdc

# The activity script calls the timer's own setters, which the router lacks
# under these names, so they are mapped onto set_power_activity. Its figures
# are transitions per second.
namespace eval ::so {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $activity

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Kinds of cell
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc kind_of {inst} {
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return physical
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[dict exists $::registers $inst]} {
    return register
  }
  if {[string match TIE* $master]} {
    return tie
  }
  return logic
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Clock trees from their ports, through buffers and clock gates. A cell of
# the tree records its depth below the port and the nearest gate above it.
set tree [dict create]
set sinks [dict create]
proc walk {clock net level gate} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [master_of $inst]] && $pin eq "CLK"} {
      lappend loads [list $inst gate]
    } elseif {[is_repeater $inst]} {
      lappend loads [list $inst buffer]
    } else {
      lappend loads [list $inst sink]
    }
  }
  set driven 0
  set sink_count 0
  foreach load $loads {
    lassign $load inst role
    if {$role eq "sink"} {
      incr sink_count
      dict set ::sinks $inst [list $clock $level $gate [driver_of $net]]
      continue
    }
    incr driven
    if {[dict exists $::tree $inst]} {
      fail "[plain_name $inst] is reached twice from the clock ports"
    }
    set below $gate
    if {$role eq "gate"} {
      set below [plain_name $inst]
    }
    set output [output_net $inst]
    set counts {0 0}
    if {$output ne "NULL"} {
      set counts [walk $clock $output [expr {$level + 1}] $below]
    }
    dict set ::tree $inst [list $clock $level $gate $role {*}$counts]
  }
  list $driven $sink_count
}

set clocks {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  walk $port [$bterm getNet] 1 ""
  lappend clocks $port
}

# Roles in the tree. The buffers before the first branch are the root's delay
# chain, the buffer that branches first is the root, and a buffer that drives
# a sink pin is a leaf.
foreach port $clocks {
  set chain {}
  dict for {inst entry} $tree {
    lassign $entry clock level gate role driven sink_count
    if {$clock eq $port && $driven + $sink_count == 1 && $sink_count == 0 && $role eq "buffer"} {
      lappend chain [list $level $inst]
    }
  }
  set root_level 1
  foreach item [lsort -integer -index 0 $chain] {
    lassign $item level inst
    if {$level != $root_level} break
    dict set tree $inst [lreplace [dict get $tree $inst] 3 3 delay]
    incr root_level
  }
  dict for {inst entry} $tree {
    lassign $entry clock level gate role driven sink_count
    if {$clock ne $port || $role ne "buffer"} continue
    if {$level == $root_level} {
      dict set tree $inst [lreplace $entry 3 3 root]
    } elseif {$sink_count > 0} {
      dict set tree $inst [lreplace $entry 3 3 leaf]
    }
  }
}

# Each sink's power with all its pins active, then with the clock pin alone:
# every other pin keeps its duty and stops toggling, so the internal power
# left is what the clock pin draws.
set sink_cells {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq "register" || $kind eq "macro"} {
    lappend sink_cells $inst
  }
}
set full [dict create]
foreach inst $sink_cells {
  dict set full $inst [sta::instance_power [sta::db_inst_to_sta $inst] $scene]
}
foreach inst $sink_cells {
  set pin [clock_pin $inst]
  if {$pin eq ""} {
    fail "[plain_name $inst] ([master_of $inst]) has no clock pin"
  }
  foreach iterm [$inst getITerms] {
    if {$iterm eq $pin || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set sta_pin [sta::db_to_sta_pin $iterm]
    set key [string map {/ . \\ {}} [get_full_name $sta_pin]]
    if {![info exists ::so::activity($key)]} {
      fail "no activity for [get_full_name $sta_pin]"
    }
    set_power_activity -pins $sta_pin -density 0 -duty [lindex $::so::activity($key) 1]
  }
}
set clocked [dict create]
foreach inst $sink_cells {
  dict set clocked $inst [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 0]
}

# Where a top-level buffer's signal comes from: the unit of the first cell
# before it that is no buffer or inverter, or the port
proc source_of {inst} {
  while {[is_repeater $inst]} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
  }
  set unit [unit_of $inst]
  expr {$unit eq [plain_name $inst] ? "top level" : $unit}
}

# Table of every cell
file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/netlist.tsv w]
puts $table [join {instance master kind area_um2 clock level gate driver role tree_loads sink_loads source clock_pin_internal_w total_w} \t]
set counts [dict create]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  set master [$inst getMaster]
  set area [format %.5f [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
  set row [list [plain_name $inst] [$master getName] $kind $area]
  if {[dict exists $tree $inst]} {
    lassign [dict get $tree $inst] clock level gate role driven sink_count
    lappend row $clock $level $gate "" $role $driven $sink_count
    dict incr counts "$clock $role"
  } elseif {[dict exists $sinks $inst]} {
    lassign [dict get $sinks $inst] clock level gate driver
    lappend row $clock $level $gate [plain_name [$driver getInst]] sink "" ""
    dict incr counts "$clock sink"
  } else {
    lappend row "" "" "" "" "" "" ""
  }
  set source ""
  if {$kind eq "logic" && ![dict exists $tree $inst] && [string first / [plain_name $inst]] < 0 && [is_repeater $inst]} {
    set source [source_of $inst]
  }
  lappend row $source
  if {[dict exists $clocked $inst]} {
    lappend row [dict get $clocked $inst] [lindex [dict get $full $inst] 3]
  } else {
    lappend row "" ""
  }
  puts $table [join $row \t]
}
close $table

foreach key [lsort [dict keys $counts]] {
  puts "Clock tree $key: [dict get $counts $key]"
}
puts "Registers [dict size $registers], sinks with clock pin power [dict size $clocked]"
puts "Written $::env(POWER_OUT)/netlist.tsv"
