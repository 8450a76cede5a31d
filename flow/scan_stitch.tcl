# Scan chains stitched by location after global placement
#
# The flops are cut into SCAN_CHAINS vertical strips of equal count, and each
# chain runs up the west half of its strip and down the east half, so that
# it starts and ends at the south edge. The pclk flops open the chain of the
# strip they stand over, followed by a lockup latch that holds their last bit
# while pclk is high. A synchronizer's first stage always shifts straight into
# its second stage, so it feeds nothing else and never ends a chain.

source flow/util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Flops and ports within a few gates before a pin. Buffers and inverters do
# not count as gates: global placement buffers the reset trees, and a
# synchronizer whose first stage takes the other domain's reset through such
# a tree was once taken for a single flop and ended up feeding the lockup
# latch.
proc sources_of {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [$bterm getName]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
    lappend found $inst
  } elseif {[is_repeater $inst]} {
    lappend found {*}[sources_of [input_net $inst] $depth]
  } elseif {$depth > 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[sources_of [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Flops whose D pin lies within a few gates after a net
proc flops_fed_by {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

# Flops by clock
set domain [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    error "Scan flop [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  dict set domain $inst $port
}

# Cells that a net drives, past buffers and inverters
proc gate_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[gate_loads [output_net $inst]]
    } else {
      lappend found $inst
    }
  }
  lsort -unique $found
}

# Synchronizer first stages and the second stage that each feeds: a flop that
# takes the other clock or a reset input and drives one cell alone, which is
# the next flop or its reset gate. A flop that takes held data from the other
# clock feeds logic instead, and stays single.
set second_of [dict create]
dict for {inst port} $domain {
  foreach source [sources_of [[$inst findITerm D] getNet] 2] {
    if {$source in $::env(SYNC_INPUTS) || ([dict exists $domain $source] && [dict get $domain $source] ne $port)} {
      set next [lsearch -all -inline -not -exact [flops_fed_by [[$inst findITerm QN] getNet] 2] $inst]
      if {[llength [gate_loads [[$inst findITerm QN] getNet]]] == 1 && [llength $next] == 1} {
        dict set second_of $inst [lindex $next 0]
      }
      break
    }
  }
}
set paired [dict values $second_of]

# Units to order: a first stage with its second, or a single flop
set units [dict create clk {} pclk {}]
dict for {inst port} $domain {
  if {$inst in $paired} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [centre [lindex $members end]] x y
  dict lappend units $port [list $x $y $members]
}

set total [dict size $domain]
set slow_units [dict get $units pclk]
set slow_count [tcl::mathop::+ 0 {*}[lmap unit $slow_units { llength [lindex $unit 2] }]]
set fast_units [lsort -integer -index 0 [dict get $units clk]]

# The pclk flops join the chain whose strip holds their mean x.
set mean_x [expr {[llength $slow_units] ? [tcl::mathop::+ 0 {*}[lmap unit $slow_units { lindex $unit 0 }]] / [llength $slow_units] : 0}]
set before [llength [lmap unit $fast_units { if {[lindex $unit 0] >= $mean_x} continue; set unit }]]
set host [expr {min($chains - 1, $before * $chains / max(1, [llength $fast_units]))}]

# Chain lengths differ by one at most.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
lset lengths $host [expr {[lindex $lengths $host] - $slow_count}]

# Fill the strips west to east. A pair that would overrun a strip by one
# trades places with the next single flop.
set strips {}
set index 0
foreach length $lengths {
  set strip {}
  set count 0
  while {$count < $length} {
    if {$index >= [llength $fast_units]} {
      error "Scan stitch ran out of flops at strip [llength $strips]"
    }
    set unit [lindex $fast_units $index]
    if {$count + [llength [lindex $unit 2]] > $length} {
      set look $index
      while {[llength [lindex $fast_units $look 2]] != 1} {
        incr look
      }
      set single [lindex $fast_units $look]
      lset fast_units $look $unit
      lset fast_units $index $single
      set unit $single
    }
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }
  lappend strips $strip
}

# Up the west half, down the east half
proc walk {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Removes a cell that drives nothing, and then whatever drove only that cell
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      remove_unloaded [$driver getInst]
    }
  }
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc place_near {inst anchor} {
  lassign [centre $anchor] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc net_of {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net $name]
  }
  $iterm getNet
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set latch [$db findMaster DLLx1_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [walk [lindex $strips $chain]]
  set lockup ""
  if {$chain == $host && $slow_count} {
    set slow [walk $slow_units]
    set last [lindex $slow end]
    set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    place_near $lockup $last
    set order [concat $slow $order]
  }

  # Chain input, through a buffer at the port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set head [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$head findITerm A] connect [$port getNet]
  set previous [net_of [$head findITerm Y] "scan_in_$chain"]
  place_near $head [lindex $order 0]

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
    if {$lockup ne "" && $flop eq $last} {
      [$lockup findITerm D] connect $previous
      set previous [net_of [$lockup findITerm Q] "scan_lockup_${chain}_q"]
    }
  }

  # Chain output, in place of the tie that held the port low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    remove_unloaded $old
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $port_net
  place_near $tail [lindex $order end]

  puts [format "Scan chain %2d: %4d flops%s" $chain [llength $order] [expr {$lockup ne "" ? ", $slow_count on pclk ahead of [$lockup getName]" : ""}]]
}
puts "Scan chains: $total flops, [dict size $second_of] synchronizer pairs"

# Scan enable tree. The repair during global placement gives the SE pins of
# every flop a tree whose buffers crowd round its root. That tree is taken
# out, and each new buffer stands at the centre of the pins that it drives,
# which are split by location into groups of at most SCAN_ENABLE_FANOUT.
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# The pins behind a net's buffers and inverters, which are removed on the way
proc unbuffered_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      set flip [expr {$inverted ^ [string match *INV* [master_of $inst]]}]
      odb::dbInst_destroy $inst
      if {$next ne "NULL"} {
        lappend loads {*}[unbuffered_loads $next $flip]
        odb::dbNet_destroy $next
      }
    } elseif {$inverted} {
      error "Scan enable reaches [plain_name $inst] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set port [$block findBTerm scan_en]
set port_net [$port getNet]
set loads [unbuffered_loads $port_net 0]
set root [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] scan_enable_port]
set root_net [odb::dbNet_create $block scan_enable]
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$root setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED

set pins [lmap iterm $loads {
  $iterm disconnect
  list $iterm {*}[centre [$iterm getInst]]
}]
set tree_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set level 0
set buffers 0
while {[llength $pins] > $::env(SCAN_ENABLE_FANOUT)} {
  set next {}
  foreach group [split_by_place $pins $::env(SCAN_ENABLE_FANOUT)] {
    set name "scan_enable_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $tree_buffer $name]
    # Verilog keeps instances and nets in one namespace, so the net gets its own name.
    set net [odb::dbNet_create $block "${name}_net"]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $group {
      [lindex $pin 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set pins $next
  incr level
}
foreach pin $pins {
  [lindex $pin 0] connect $root_net
}
puts "Scan enable tree: [llength $loads] pins, $buffers buffers in $level levels"

global_connect
