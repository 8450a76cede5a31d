# ECO 2 on release 2.1's routed database, in metal alone
#
# A write to ID no longer raises pslverr: two spare gates of the group
# nearest the pslverr flop form !(pwrite & sel_id) and AND it into the flop's
# next state. REVISION moves from 0x21 to 0x22 by moving bits 0 and 1 to
# their other tie cell. No cell is added, removed, moved or resized, fill
# stays, and only the nets whose connections changed lose their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source flow/util.tcl
source $::env(ECO2_NETS)

set block [ord::get_db_block]

# Placement before the change, to prove that nothing moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [master_of $inst]]
}

global_route -start_incremental

# Connections before the change, and the nets that the change touches
set touched [dict create]
set original [dict create]

proc connections {net} {
  set found [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $found [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc touch {net} {
  global touched original
  if {$net eq "NULL"} return
  if {![dict exists $original [$net getName]]} {
    dict set original [$net getName] [connections $net]
  }
  dict set touched [$net getName] $net
}

# Spares, their tie nets and the revision ties are dont_touch, which also
# bars new connections, so the attribute is lifted for each change and set
# again.
proc with_touch_lifted {objects script} {
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
}

proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    with_touch_lifted [list $inst $net] {
      $iterm disconnect
    }
  }
  return $iterm
}

proc connect {inst pin net} {
  set iterm [disconnect $inst $pin]
  touch $net
  with_touch_lifted [list $inst $net] {
    $iterm connect $net
  }
  puts [format "Connected %s/%s to %s" [$inst getName] $pin [$net getName]]
}

# Names of the routed netlist without the database's escapes
proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# A spare is free while its output drives nothing
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Spare group nearest the pslverr flop that has both gates free
set flop ""
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq $eco2_flop} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no flop $eco2_flop"
}
lassign [centre $flop] fx fy
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_(\w+?)_?\d+$} [$inst getName] - group kind] && [free_spare $inst]} {
    dict lappend groups $group [list $kind $inst]
  }
}
set best ""
foreach group [dict keys $groups] {
  set gate ""
  set and ""
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    if {$kind eq $eco2_gate && $gate eq ""} {
      set gate $inst
    } elseif {$kind eq "and2" && $and eq ""} {
      set and $inst
    }
  }
  if {$gate eq "" || $and eq ""} continue
  lassign [centre $gate] gx gy
  set distance [expr {abs($gx - $fx) + abs($gy - $fy)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $gate $and]
  }
}
if {$best eq ""} {
  error "no spare group has a free $eco2_gate and a free and2"
}
lassign $best distance group gate and
puts [format "Spare group %s, %.1f um from %s: %s (%s) and %s (%s)" $group [microns $distance] $eco2_flop \
  [$gate getName] [master_of $gate] [$and getName] [master_of $and]]

# pslverr's next state gains the factor !(pwrite & sel_id)
set old_d [[$flop findITerm D] getNet]
set factor [new_net eco2_not_id_write]
set new_d [new_net eco2_pslverr_next]
lassign $eco2_inputs first second
connect $gate A [find_net $first]
connect $gate B [find_net $second]
connect $gate Y $factor
connect $and A $old_d
connect $and B $factor
connect $and Y $new_d
connect $flop D $new_d

# Revision bits: each bit's net moves to the tie cell that gives its new value
set ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs/g_revision\[(\d+)\]\.u_bit/u_(high|low)$} [plain_name $inst] - bit side]} {
    dict set ties $bit $side $inst
  }
}
set revision $::env(ECO2_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $ties $bit high] || ![dict exists $ties $bit low]} {
    error "revision bit $bit has lost a tie cell"
  }
  set high [dict get $ties $bit high]
  set low [dict get $ties $bit low]
  set high_net [[$high findITerm H] getNet]
  set low_net [[$low findITerm L] getNet]
  set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
  set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
  if {$high_used == $low_used} {
    error "revision bit $bit: both or neither tie cell drive the read logic"
  }
  set value [expr {($revision >> $bit) & 1}]
  if {$value == $high_used} continue
  if {$value} {
    set from $low
    set from_pin L
    set to $high
    set to_pin H
    set net $low_net
  } else {
    set from $high
    set from_pin H
    set to $low
    set to_pin L
    set net $high_net
  }
  # The tie that lets go keeps an open net of its own, named as the
  # wrapper's open output is, so that the netlist still holds both cells.
  set open [[$to findITerm $to_pin] getNet]
  disconnect $from $from_pin
  disconnect $to $to_pin
  if {$open ne "NULL" && [llength [$open getITerms]] == 0} {
    dict unset touched [$open getName]
    $open setDoNotTouch 0
    odb::dbNet_destroy $open
  }
  connect $to $to_pin $net
  regsub {u_(high|low)$} [$from getName] [expr {$value ? "low" : "high"}] open_name
  set open [odb::dbNet_create $block $open_name]
  connect $from $from_pin $open
  dict unset touched $open_name
  $open setDoNotTouch 1
  puts [format "Revision bit %d now %d: %s moved from %s to %s" $bit $value [$net getName] [$from getName] [$to getName]]
}

# A touched net that lost a connection loses its wire, since the old wire
# still reaches the pin that left it. A net that only gained connections
# keeps its wire, and the router adds the branches to the new pins.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set now [connections $net]
  set lost [lmap pin [dict get $original $name] {expr {$pin in $now ? [continue] : $pin}}]
  set wire [$net getWire]
  if {[llength $lost] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "Wire of $name taken out, for [llength $lost] lost connections"
  } elseif {$wire ne "NULL"} {
    puts "Wire of $name kept, for new branches only"
  }
  lappend rerouted $name
}
puts "ECO 2: [llength $rerouted] touched nets: [join $rerouted {, }]"
set listing [open $::env(RESULTS_DIR)/eco2_touched.txt w]
foreach name $rerouted {
  puts $listing $name
}
close $listing

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt {*}$::env(ECO_ROUTE_ARGS)

# Every cell where it was, of the same master
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "Added $name"
    incr changed
    continue
  }
  if {[dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [master_of $inst]]} {
    puts "Moved or resized $name"
    incr changed
  }
  dict unset before $name
}
foreach name [dict keys $before] {
  puts "Removed $name"
  incr changed
}
if {$changed} {
  error "ECO 2 changed $changed cells"
}
if {![design_is_routed]} {
  error "ECO 2 left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
