# Hold buffers by the end that each one serves, and scan links by clock relation

source $::env(SCRIPTS_DIR)/load.tcl
# HOLD_STAGE names another database than the final one (4_cts).
set stage 6_final
if {[info exists ::env(HOLD_STAGE)]} {
  set stage $::env(HOLD_STAGE)
}
load_design $stage.odb $stage.sdc
source flow/util.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# The repair names its hold buffers hold<N>, before and after routing.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Pins and output ports at the end of a net, past buffers and inverters
proc ends_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[ends_of $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The first clock gate behind a clock net, if any, and the clock port
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list $gate [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  list $gate ""
}

# Start and end clock of the worst hold path into every timed pin
set clocks_at [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$pin eq "NULL" || $pin eq ""} continue
  set start [get_property $path startpoint_clock]
  set end [get_property $path endpoint_clock]
  dict set clocks_at $pin [list [expr {$start eq "NULL" ? "" : [get_name $start]}] \
    [expr {$end eq "NULL" ? "" : [get_name $end]}]]
}

proc class_of {end} {
  if {[string match *dbBTerm $end]} {
    return [expr {[string match scan_out* [$end getName]] ? "scan" : "port"}]
  }
  set inst [$end getInst]
  set pin [[$end getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {([is_flop $inst] && $pin eq "SI") || ([string match DLL* [master_of $inst]] && [string match scan_lockup_* [$inst getName]])} {
    return scan
  }
  if {![dict exists $::clocks_at $end]} {
    return ""
  }
  lassign [dict get $::clocks_at $end] start_clock end_clock
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  if {[is_flop $inst] || [string match ICG* [master_of $inst]] || [string match DLL* [master_of $inst]]} {
    return functional
  }
  return ""
}

proc unit_of_end {end} {
  if {[string match *dbBTerm $end]} {
    return "(output ports)"
  }
  set inst [$end getInst]
  set unit [unit_of $inst]
  expr {$unit eq [plain_name $inst] ? "(top)" : $unit}
}

# Classes by end, past buffers and inverters. A buffer that serves ends of
# several classes takes the first class of this list.
set classes {scan crossing sram port functional}
set by_class [dict create]
set by_unit [dict create]
set end_of [dict create]
set hold_buffers {}
set unclassified {}
set mixed 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  lappend hold_buffers $inst
  set found [dict create]
  set net [output_net $inst]
  set ends [expr {$net eq "NULL" ? {} : [ends_of $net]}]
  foreach end $ends {
    set class [class_of $end]
    if {$class ne "" && ![dict exists $found $class]} {
      dict set found $class $end
    }
  }
  # Behind logic gates the worst hold path through the buffer gives the end.
  if {[dict size $found] == 0} {
    foreach path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] -group_path_count 1] {
      set end [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$end eq "NULL" || $end eq ""} {
        set end [sta::sta_to_db_port [get_property $path endpoint]]
      }
      set class [class_of $end]
      if {$class ne ""} {
        dict set found $class $end
      }
    }
  }
  set chosen ""
  foreach class $classes {
    if {[dict exists $found $class]} {
      set chosen $class
      break
    }
  }
  if {$chosen eq ""} {
    lappend unclassified $inst
    continue
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  set unit [unit_of_end [dict get $found $chosen]]
  dict set by_class $inst $chosen
  dict set end_of $inst [dict get $found $chosen]
  dict incr by_unit [list $unit $chosen]
}

# Table by unit and class
set units [lsort -unique [lmap key [dict keys $by_unit] { lindex $key 0 }]]
set header [format "%-26s" unit]
foreach class $classes {
  append header [format " %10s" $class]
}
puts "Hold buffers of $stage by unit and class"
puts "$header      total"
set column_totals [dict create]
foreach unit $units {
  set line [format "%-26s" $unit]
  set total 0
  foreach class $classes {
    set count 0
    if {[dict exists $by_unit [list $unit $class]]} {
      set count [dict get $by_unit [list $unit $class]]
    }
    append line [format " %10d" $count]
    incr total $count
    dict incr column_totals $class $count
  }
  puts [format "%s %10d" $line $total]
}
set line [format "%-26s" total]
foreach class $classes {
  append line [format " %10d" [expr {[dict exists $column_totals $class] ? [dict get $column_totals $class] : 0}]]
}
puts [format "%s %10d" $line [dict size $by_class]]
puts "Hold buffers: [llength $hold_buffers], serving ends of more than one class: $mixed, unclassified [llength $unclassified]"

# Spare cells take their inputs from their group's tie and time no path, so
# they are neither hold buffers nor ends that one serves.
set spares 0
set spare_hold 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  incr spares
  set net [input_net $inst]
  if {$net ne "NULL" && [driver_of $net] ne "" && [is_hold_buffer [[driver_of $net] getInst]]} {
    incr spare_hold
  }
}
puts "Spare cells: $spares, left out of the classes; spares fed by a hold buffer: $spare_hold"

# Scan links by clock relation: each pair of consecutive flops on a chain,
# from the QN of one to the SI of the next through buffers and the lockup
# latch, with the hold buffers on the link
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SI"} {
      lappend found [list $inst {}]
    } elseif {([is_repeater $inst] || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")) \
      && [output_net $inst] ne "NULL"} {
      foreach item [scan_next [output_net $inst]] {
        lassign $item flop passed
        lappend found [list $flop [concat [list $inst] $passed]]
      }
    }
  }
  return $found
}

proc relation_of {flop next} {
  set leaf [[$flop findITerm CLK] getNet]
  set next_leaf [[$next findITerm CLK] getNet]
  lassign [clock_source $leaf] gate port
  lassign [clock_source $next_leaf] next_gate next_port
  if {$port ne $next_port} {
    return "other clock"
  }
  if {$gate ne $next_gate} {
    return "other gate"
  }
  expr {$leaf eq $next_leaf ? "same leaf" : "other leaf"}
}

set relations {"same leaf" "other leaf" "other gate" "other clock"}
foreach table {links buffered buffers} {
  set $table [dict create]
  foreach relation $relations {
    dict set $table $relation 0
  }
}
set chain 0
set broken {}
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flop ""
  set net [$port getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] == 0} {
      set outputs [lmap end [ends_of $net] { expr {[string match *dbBTerm $end] ? [$end getName] : [continue]} }]
      if {"scan_out\[$chain\]" ni $outputs} {
        lappend broken $chain
      }
      break
    }
    if {[llength $next] > 1} {
      lappend broken $chain
      break
    }
    lassign [lindex $next 0] following passed
    if {$flop ne ""} {
      set relation [relation_of $flop $following]
      set holds [llength [lmap inst $passed { expr {[is_hold_buffer $inst] ? $inst : [continue]} }]]
      dict incr links $relation
      dict incr buffers $relation $holds
      if {$holds} {
        dict incr buffered $relation
      }
    }
    set flop $following
    set net [[$flop findITerm QN] getNet]
  }
  incr chain
}

puts ""
puts "Scan links between consecutive flops of $chain chains, by the clock nets of the two flops"
puts [format "%-12s %8s %16s %13s" relation links "with hold buffer" "hold buffers"]
foreach relation $relations {
  puts [format "%-12s %8d %16d %13d" $relation [dict get $links $relation] [dict get $buffered $relation] [dict get $buffers $relation]]
}
puts [format "%-12s %8d %16d %13d" total [tcl::mathop::+ {*}[dict values $links]] \
  [tcl::mathop::+ {*}[dict values $buffered]] [tcl::mathop::+ {*}[dict values $buffers]]]

# With HOLD_TSV, each hold buffer with its class and the start and end of
# the worst hold path through it, for the power tables
proc path_point {point} {
  if {[sta::Pin_is_top_level_port $point]} {
    return [list port [get_full_name $point] ""]
  }
  set pin [sta::sta_to_db_pin $point]
  if {$pin ne "NULL" && $pin ne ""} {
    set inst [$pin getInst]
    return [list pin "[plain_name $inst]/[[$pin getMTerm] getName]" [unit_of $inst]]
  }
  list "" "" ""
}

if {[info exists ::env(HOLD_TSV)]} {
  set table [open $::env(HOLD_TSV) w]
  puts $table [join {instance master class class_unit start_kind start start_unit end_kind end end_unit input_net output_net} \t]
  foreach inst $hold_buffers {
    set row [list [plain_name $inst] [master_of $inst]]
    if {[dict exists $by_class $inst]} {
      lappend row [dict get $by_class $inst] [unit_of_end [dict get $end_of $inst]]
    } else {
      lappend row "" ""
    }
    set start {"" "" ""}
    set end {"" "" ""}
    foreach path [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] -group_path_count 1] {
      set start [path_point [get_property $path startpoint]]
      set end [path_point [get_property $path endpoint]]
    }
    lappend row {*}$start {*}$end
    foreach net [list [input_net $inst] [output_net $inst]] {
      lappend row [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
    }
    puts $table [join $row \t]
  }
  close $table
  puts "Hold buffers with their paths written to $::env(HOLD_TSV)"
}

# Verdict
set failures {}
if {[llength $hold_buffers] == 0} {
  lappend failures "no hold buffer in $stage"
}
if {$spare_hold} {
  lappend failures "$spare_hold spare cells fed by a hold buffer"
}
if {[llength $unclassified]} {
  puts "unclassified [llength $unclassified]"
  foreach inst [lrange $unclassified 0 9] {
    puts "  [$inst getName] ([master_of $inst])"
  }
  lappend failures "unclassified [llength $unclassified]"
}
if {$chain == 0} {
  lappend failures "no scan chain found"
}
if {[llength $broken]} {
  lappend failures "scan chains that could not be traced: $broken"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
