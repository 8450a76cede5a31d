# Scan chains re-ordered by clock gate and leaf once the clock tree is built

source flow/util.tcl

set block [ord::get_db_block]

# Scan elements behind a net, past buffers and inverters: flops at their SI,
# a lockup latch at its D, or a scan output port
proc scan_ends {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_flop $inst] && $pin eq "SI") || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[scan_ends [output_net $inst]]
    }
  }
  return $found
}

proc scan_input {inst} {
  if {[is_flop $inst]} {
    return [$inst findITerm SI]
  }
  $inst findITerm D
}

proc scan_output {inst} {
  if {[is_flop $inst]} {
    return [$inst findITerm QN]
  }
  $inst findITerm Q
}

# Cells that a net drives, past buffers and inverters
proc cells_driven {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend found {*}[cells_driven [output_net $inst]]
    } else {
      lappend found $inst
    }
  }
  lsort -unique $found
}

# A flop stays just ahead of its scan successor where it drives nothing but
# that flop, directly or through one gate.
proc feeds_only {flop next} {
  set net [[$flop findITerm QN] getNet]
  foreach cell [cells_driven $net] {
    if {$cell eq $next} continue
    if {[is_flop $cell] || [[$cell getMaster] isBlock]} {
      return 0
    }
    set output [output_net $cell]
    if {$output eq "NULL" || [lsearch -exact [cells_driven $output] $next] < 0 || [llength [cells_driven $output]] != 1} {
      return 0
    }
  }
  return 1
}

proc mean {values} {
  expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}
}

proc leaf_of {flop} {
  [$flop findITerm CLK] getNet
}

# The first clock gate above a leaf, or the clock port
proc gate_of {leaf} {
  set net $leaf
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]] || ![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [input_net $inst]
  }
  return ""
}

# Leaf and gate changes between consecutive flops, and the length of the
# scan links in um, from cell centre to cell centre
proc chain_figures {chains} {
  set leaves 0
  set gates 0
  set length 0
  foreach chain $chains {
    set flops [lmap inst [lrange $chain 1 end] { expr {[is_flop $inst] ? $inst : [continue]} }]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set leaf [leaf_of [lindex $flops $index]]
      set previous [leaf_of [lindex $flops $index-1]]
      if {$leaf ne $previous} {
        incr leaves
        if {[gate_of $leaf] ne [gate_of $previous]} {
          incr gates
        }
      }
    }
    set elements [lrange $chain 1 end]
    for {set index 1} {$index < [llength $elements]} {incr index} {
      lassign [centre [lindex $elements $index]] x y
      lassign [centre [lindex $elements $index-1]] x0 y0
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    }
  }
  list $leaves $gates [format %.0f [microns $length]]
}

# Trace each chain from its input port. The first element stands for the
# net that feeds the chain's first scan input.
set chains {}
set feeds [dict create]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set order [list "input $chain"]
  set net [$port getNet]
  while {1} {
    set found [scan_ends $net]
    if {[llength $found] != 1} {
      error "Scan chain $chain breaks after [lindex $order end] ([llength $found] scan loads)"
    }
    set end [lindex $found 0]
    if {[string match *dbBTerm $end]} {
      if {[$end getName] ne "scan_out\[$chain\]"} {
        error "Scan chain $chain ends at [$end getName]"
      }
      break
    }
    if {[llength $order] == 1} {
      dict set feeds $chain [[scan_input $end] getNet]
    }
    lappend order $end
    set net [[scan_output $end] getNet]
  }
  if {[$block findInst scan_out_buffer_$chain] eq "NULL"} {
    error "Scan chain $chain has no scan_out_buffer_$chain"
  }
  lappend chains $order
}
set before [chain_figures $chains]

# New order of each chain. The head segment (the pclk flops and the lockup
# latch) stays as stitched. The chains were stitched by location before the
# tree existed, and in run 007 most links joined flops on different leaves or
# behind different gates, where the skew cost a hold buffer on nearly every
# link.
set reordered {}
set chain 0
foreach order $chains {
  set lockup [lsearch -glob [lmap inst [lrange $order 1 end] { $inst getName }] scan_lockup_*]
  set head [lrange $order 0 [expr {$lockup + 1}]]
  set body [lrange $order [llength $head] end]

  # Runs of flops that stay together, such as a synchronizer's two stages
  set units {}
  set unit {}
  foreach flop $body {
    if {[llength $unit] && ![feeds_only [lindex $unit end] $flop]} {
      lappend units $unit
      set unit {}
    }
    lappend unit $flop
  }
  if {[llength $unit]} {
    lappend units $unit
  }

  # Leaves grouped by clock gate. Gates and their leaves go in the mean old
  # place of their flops, so the chain keeps its course, and within a leaf
  # the old order stays.
  set groups [dict create]
  set places [dict create]
  set index 0
  foreach unit $units {
    set leaf [leaf_of [lindex $unit 0]]
    dict lappend groups $leaf $unit
    foreach flop $unit {
      dict lappend places $leaf $index
      dict lappend places [gate_of $leaf] $index
      incr index
    }
  }
  set ranked {}
  dict for {leaf members} $groups {
    lappend ranked [list [mean [dict get $places [gate_of $leaf]]] [mean [dict get $places $leaf]] $leaf]
  }
  set new_body {}
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $ranked]] {
    foreach unit [dict get $groups [lindex $entry 2]] {
      lappend new_body {*}$unit
    }
  }
  if {[llength $new_body] != [llength $body] || [lsort $new_body] ne [lsort $body]} {
    error "Scan chain $chain lost or gained flops in the new order"
  }
  lappend reordered [concat $head $new_body]
  incr chain
}

# Reconnect the scan inputs. A net is created only where an output has none,
# named as the stitch names it.
proc source_net {element feeds} {
  if {[string match "input *" $element]} {
    return [dict get $feeds [lindex $element 1]]
  }
  set output [scan_output $element]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "[$element getName]_scan"]
  }
  $output getNet
}

set moved 0
set emptied {}
set chain 0
foreach order $reordered {
  set previous [lindex $order 0]
  foreach target [lrange $order 1 end] {
    set pin [scan_input $target]
    set net [source_net $previous $feeds]
    if {[$pin getNet] ne $net} {
      lappend emptied [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
      incr moved
    }
    set previous $target
  }
  set pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  set net [source_net $previous $feeds]
  if {[$pin getNet] ne $net} {
    lappend emptied [[$pin getNet] getName]
    $pin disconnect
    $pin connect $net
    incr moved
  }
  incr chain
}

# Buffers that were left driving nothing go, with their nets.
set removed 0
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
  set inst [$driver getInst]
  set input [input_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend emptied [$input getName]
  }
}

set after [chain_figures $reordered]
puts "Scan re-order: $moved scan inputs reconnected, $removed buffers removed"
puts [format "Scan re-order: %d leaf changes (%d of them to another clock gate) and %s um of scan links before" {*}$before]
puts [format "Scan re-order: %d leaf changes (%d of them to another clock gate) and %s um of scan links after" {*}$after]
estimate_parasitics -placement
