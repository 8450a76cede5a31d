# ECO 1 on the release 1.0 routed database: the clear of STATUS.SOF_ERROR.
#
# The next-state logic of the new and changed registers comes from the
# patched RTL's synthesized netlist (ECO_CONES, written by eco1_cones.py).
# Every cell of release 1.0 stays where it is. New cells go into runs of
# fillers next to their connections, the new flops sit beside a flop of the
# nearest leaf of their clock's tree and join the scan chains so that the 16
# chains stay within one flop of each other, long scan links are driven
# through repeaters, and only the touched nets are routed again while the
# wires of all other nets are held (clock nets whose non-default spacing a
# new wire would break are routed again too).

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source flow/util.tcl
source $::env(ECO_CONES)

# The router follows every change from here on.
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set removed {}
set rewired {}
set touched [dict create]

proc db_name {name} {
  string map {/ \\/} $name
}

# A touched net keeps the connections that it had before the ECO, so that
# one whose connections come back unchanged, or that only lost loads, keeps
# its wire. The router trims the branch to a lost load.
set original [dict create]

proc connections {net} {
  set found [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $found [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc touch {net} {
  global touched original
  if {$net ne "NULL"} {
    if {![dict exists $original [$net getName]]} {
      dict set original [$net getName] [connections $net]
    }
    dict set touched [$net getName] $net
  }
}

proc forget {net} {
  global touched
  dict unset touched [$net getName]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

# Instances by name, as the RTL and the netlists write them
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain_name $inst] $inst
}

proc find_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no instance $name in the layout"
  }
  dict get $by_name $name
}

# Nets of the layout that carry the cone's leaves
proc port_net {name direction} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$direction eq "input"} {
    foreach iterm [$net getITerms] {
      if {[is_repeater [$iterm getInst]] && ![string match INV* [master_of [$iterm getInst]]]} {
        return [output_net [$iterm getInst]]
      }
    }
    # A port behind an inverter gets a second one, so that no logic sits on
    # the port's own net (src_sof and src_valid).
    foreach iterm [$net getITerms] {
      set inverter [$iterm getInst]
      if {[string match INV* [master_of $inverter]]} {
        global added
        set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco1_port_[regsub -all {\W} $name _]]
        lappend added $cell
        connect $cell A [output_net $inverter]
        set out [new_net eco1_port_[regsub -all {\W} $name _]_net]
        connect $cell Y $out
        puts "Added [$cell getName] INVx1_ASAP7_75t_L behind [$inverter getName] on port $name"
        return $out
      }
    }
    error "port $name drives no buffer or inverter"
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_repeater [$driver getInst]] && ![string match INV* [master_of [$driver getInst]]]} {
    return [input_net [$driver getInst]]
  }
  return $net
}

# New flops first: their outputs are leaves of the others' cones
set cone_net [dict create]
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master d_net qn_net clock
  regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master {SDFH\1} scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
  lappend added $inst
  lappend new_flops [list $inst $clock]
  dict set by_name $name $inst
  if {$qn_net ne ""} {
    set net [new_net eco1_[llength [dict keys $cone_net]]_qn]
    connect $inst QN $net
    dict set cone_net $qn_net $net
  }
}

foreach entry $eco_leaves {
  lassign $entry net kind source pin
  if {[dict exists $cone_net $net]} continue
  switch $kind {
    register {
      set inst [find_inst $source]
      set layout_net [[$inst findITerm $pin] getNet]
      if {$layout_net eq "NULL"} {
        set layout_net [new_net eco1_leaf_[dict size $cone_net]]
        connect $inst $pin $layout_net
      }
    }
    port {
      set layout_net [port_net $source input]
    }
    output {
      set layout_net [port_net $source output]
    }
  }
  dict set cone_net $net $layout_net
}

proc cone_net_of {name} {
  global cone_net
  if {![dict exists $cone_net $name]} {
    dict set cone_net $name [new_net eco1_n[dict size $cone_net]]
  }
  dict get $cone_net $name
}

set count 0
foreach entry $eco_cone_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_cell_$count]
  puts [format "Added %-18s %-24s from %s" eco1_cell_$count $master $name]
  incr count
  lappend added $inst
  foreach {pin net} $connections {
    connect $inst $pin [cone_net_of $net]
  }
}

# Old next-state logic of the changed registers leaves once nothing reads it
proc sweep {net} {
  global removed
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
      forget $net
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match ICG* [master_of $inst]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts [format "Removed %-30s %s" [$inst getName] [master_of $inst]]
    lappend removed [$inst getName]
    foreach input $inputs {
      touch $input
      lappend queue $input
    }
    odb::dbInst_destroy $inst
    forget $net
    odb::dbNet_destroy $net
  }
}

foreach entry $eco_new_registers {
  lassign $entry name master d_net qn_net clock
  connect [find_inst $name] D [cone_net_of $d_net]
}

foreach entry $eco_changed_registers {
  lassign $entry name d_net
  set inst [find_inst $name]
  set old [[$inst findITerm D] getNet]
  connect $inst D [cone_net_of $d_net]
  lappend rewired [$inst getName]
  puts "Rewired [$inst getName] D from [$old getName]"
  sweep $old
}

# Places: each new cell at the mean of the cells that drive its inputs and
# of the loads of its output, new cells taking the places found so far, a
# few passes. The wire into a synchronizer's first stage crosses between the
# clocks and has a whole clk period, and a reset comes from the nearest
# point of its tree, so neither pulls.
proc is_first_stage {inst} {
  string match {*/meta$*} [plain_name $inst]
}

proc crossing_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_first_stage [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# The synchronous resets reach their registers through trees of repeaters.
# Each net of a tree is kept with its tree's synchronizer and its polarity
# against that synchronizer's output.
set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match {*/rst_n_out$*} [plain_name $inst]]} continue
  set queue [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] [list $net [$inst getName] $polarity]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $load] && [lsearch -exact $added $load] < 0} {
        lappend queue [list [output_net $load] [expr {$polarity ^ [string match *INV* [master_of $load]]}]]
      }
    }
  }
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] in {scan_en}} continue
    if {[llength [$net getITerms]] > 40 || [crossing_net $net] || [dict exists $::reset_nets [$net getName]]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $added {
  dict unset placed $inst
}
set core [$block getCoreArea]
proc place_at_mean {insts passes} {
  global placed core
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach other [neighbours $inst] {
        if {[llength $other] == 2} {
          lassign $other x y
        } elseif {[dict exists $placed $other]} {
          lassign [centre $other] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] == 0} continue
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max(int([tcl::mathop::+ {*}$xs] / [llength $xs]) - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max(int([tcl::mathop::+ {*}$ys] / [llength $ys]) - [row_height] / 2, [$core yMin]), [$core yMax] - [row_height])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
place_at_mean $added 4

# Clock and scan enable: the nearest flop of the same clock whose clock pin
# hangs on the tree without a gate gives the leaf net. The new flop goes
# beside that flop, because its clock wire loads the whole leaf, and the
# other new cells follow it.
proc ungated {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_of $inst]] && [lsearch -exact $added $inst] < 0} {
    lappend scan_flops $inst
  }
}

set leaf_of [dict create]
foreach entry $new_flops {
  lassign $entry inst clock
  lassign [centre $inst] x y
  set best ""
  set ranked [lsort -real -index 0 [lmap flop $scan_flops {list [distance $flop $x $y] $flop}]]
  foreach flop [lmap pair $ranked {lindex $pair 1}] {
    if {[ungated [[$flop findITerm CLK] getNet] $clock]} {
      set best $flop
      break
    }
  }
  if {$best eq ""} {
    error "no $clock leaf for [$inst getName]"
  }
  dict set leaf_of $inst $best
  lassign [centre $best] bx by
  puts [format "Leaf of %s: %s beside %s, %.1f um from the flop's first place" [$inst getName] \
    [[[$best findITerm CLK] getNet] getName] [$best getName] [microns [expr {abs($bx - $x) + abs($by - $y)}]]]
  $inst setLocation [expr {$bx - [[$inst getMaster] getWidth] / 2}] [expr {$by - [row_height] / 2}]
}
set followers [lmap inst $added {expr {[dict exists $leaf_of $inst] ? [continue] : $inst}}]
place_at_mean $followers 4

# Each new cell takes its reset from the nearest net of the same tree that
# has the polarity it needs.
foreach inst $added {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $reset_nets [$net getName]]} continue
    lassign [dict get $reset_nets [$net getName]] - root polarity
    set best $net
    set best_cost [distance [[driver_of $net] getInst] $x $y]
    foreach entry [dict values $reset_nets] {
      lassign $entry candidate candidate_root candidate_polarity
      if {$candidate_root ne $root || $candidate_polarity != $polarity} continue
      set cost [distance [[driver_of $candidate] getInst] $x $y]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best ne $net} {
      connect $inst [[$iterm getMTerm] getName] $best
      puts [format "Reset of %s from %s, %.1f um away, in place of %s" [$inst getName] [$best getName] [microns $best_cost] [$net getName]]
    }
  }
}

foreach entry $new_flops {
  lassign $entry inst clock
  set best [dict get $leaf_of $inst]
  connect $inst CLK [[$best findITerm CLK] getNet]
  connect $inst SE [[$best findITerm SE] getNet]
  puts "Clocked [$inst getName] from [[[$best findITerm CLK] getNet] getName] (beside [$best getName])"
}

# Scan chains as they stand: each element with the net at its scan input
proc clock_of {inst} {
  global clock_cache
  if {[info exists clock_cache($inst)]} {
    return $clock_cache($inst)
  }
  set clock_cache($inst) [clock_port_of $inst]
}

proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [master_of $cell]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [input_net $cell]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* [master_of $inst]] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
      lappend found {*}[scan_loads [output_net $inst]]
    }
  }
  return $found
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set found [scan_loads $net]
    if {[llength $found] != 1} {
      error "chain $index breaks after [llength $chain] elements ([llength $found] scan loads)"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      return $chain
    }
    lappend chain $item
    set net [[$item findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

proc chain_flops {chain} {
  llength [lmap item $chain {expr {[string match SDFH* [master_of $item]] ? $item : [continue]}}]
}

proc chains_now {} {
  set result {}
  for {set index 0} {$index < 16} {incr index} {
    lappend result [trace_chain $index]
  }
  return $result
}

set chains [chains_now]
set lengths [lmap chain $chains {chain_flops $chain}]
puts "Scan chains before: $lengths"

# Link P -> S of a chain that a flop of the given clock may join between
proc best_link {chain clock x y {leaf_of ""}} {
  set best ""
  set best_cost 1e18
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set p [lindex $chain $i]
    set s [lindex $chain [expr {$i + 1}]]
    if {![string match SDFH* [master_of $p]] || ![string match SDFH* [master_of $s]]} continue
    if {[is_first_stage $p]} continue
    if {[clock_of $p] ne $clock || [clock_of $s] ne $clock} continue
    if {$leaf_of ne "" && ![same_leaf $p $s $leaf_of]} continue
    set cost [expr {[distance $p $x $y] + [distance $s $x $y]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $p $s]
    }
  }
  list $best $best_cost
}

proc link_in {flop successor} {
  set iterm [$successor findITerm SI]
  set net [$iterm getNet]
  touch $net
  $iterm disconnect
  connect $flop SI $net
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [new_net eco1_scan_[[$flop getName] hash]]
    connect $flop QN $out
  }
  connect $successor SI $out
}

proc link_out {flop predecessor successor} {
  set in [[$flop findITerm SI] getNet]
  set old [[$successor findITerm SI] getNet]
  connect $successor SI $in
  [$flop findITerm SI] disconnect
  touch $old
  sweep $old
}

set pclk_flops {}
set clk_pair {}
set clk_single {}
foreach entry $new_flops {
  lassign $entry inst clock
  if {$clock eq "pclk"} {
    lappend pclk_flops $inst
  } elseif {[is_first_stage $inst]} {
    set clk_pair [linsert $clk_pair 0 $inst]
  } elseif {[string match {*/u_sync_clear_request/q$*} [plain_name $inst]]} {
    lappend clk_pair $inst
  } else {
    lappend clk_single $inst
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
proc short_chains {exclude} {
  global lengths shortest
  set found {}
  for {set i 0} {$i < 16} {incr i} {
    if {[lindex $lengths $i] == $shortest && $i ni $exclude} {
      lappend found $i
    }
  }
  return $found
}

proc join_chain {flops index clock {leaf_of ""}} {
  global chains lengths
  lassign [centre [lindex $flops 0]] x y
  lassign [best_link [lindex $chains $index] $clock $x $y $leaf_of] link cost
  if {$link eq ""} {
    error "chain $index has no $clock link"
  }
  lassign $link p s
  foreach flop $flops {
    link_in $flop $s
  }
  puts "Scan: [join [lmap f $flops {$f getName}] {, }] into chain $index between [$p getName] and [$s getName]"
  lset lengths $index [expr {[lindex $lengths $index] + [llength $flops]}]
}

# The pclk flop joins the chain that holds the pclk flops.
set used {}
foreach flop $pclk_flops {
  set host -1
  for {set i 0} {$i < 16} {incr i} {
    if {[lsearch -glob [lmap item [lindex $chains $i] {clock_of $item}] pclk] >= 0} {
      set host $i
      break
    }
  }
  join_chain [list $flop] $host pclk
  lappend used $host
}

# The synchronizer's two stages go in one short chain, one after the other,
# and the edge detector into another.
proc nearest_short_chain {flops exclude} {
  global chains
  lassign [centre [lindex $flops 0]] x y
  set best -1
  set best_cost 1e18
  foreach index [short_chains $exclude] {
    lassign [best_link [lindex $chains $index] clk $x $y] link cost
    if {$link ne "" && $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  return $best
}

set moved_flops {}
# How the new clk flops join the chains (ECO1_SCAN, repeat unless given;
# runs/016 compares both):
#   stitch  each joins the nearest link of its clock, and the chains are
#           brought back within one flop by handing flops on from chain to
#           chain where two chains pass close to each other;
#   repeat  each joins a link of a shorter chain, and every long link that
#           this draws is driven through a buffer beside its driving cell
#           and repeaters along the wire.
set scan_mode [expr {[info exists ::env(ECO1_SCAN)] ? $::env(ECO1_SCAN) : "repeat"}]
if {$scan_mode ni {stitch repeat}} {
  error "ECO1_SCAN is '$scan_mode', not stitch or repeat"
}
set um [$block getDbUnitsPerMicron]
# Longest link that a hand-over may draw, and the longest link left without
# a repeater (SDFHx1's QN on 130 um reached 513 ps of slew at SS in run 015)
set link_limit [expr {20 * $um}]
set repeat_over [expr {40 * $um}]
set repeat_step [expr {45 * $um}]
puts "Scan: the new flops join the chains by '$scan_mode'"

proc equalize_message {} {
  global lengths
  puts "Scan chains now: $lengths"
}

proc refresh_chains {} {
  global chains lengths
  set chains [chains_now]
  set lengths [lmap chain $chains {chain_flops $chain}]
}

proc link_length {a b} {
  lassign [centre $b] x y
  distance $a $x $y
}

# A link P -> S that a clk flop may join: both scan flops of that clock, P
# not a synchronizer's first stage
proc clk_link {p s} {
  expr {[string match SDFH* [master_of $p]] && [string match SDFH* [master_of $s]] && ![is_first_stage $p]
        && [clock_of $p] eq "clk" && [clock_of $s] eq "clk"}
}

# Ends of a new link on one leaf net of the tree, so that the link's hold
# does not rest on skew between leaves (a direct link has no hold buffer)
proc same_leaf {args} {
  set nets [lsort -unique [lmap inst $args {[$inst findITerm CLK] getNet}]]
  expr {[llength $nets] == 1}
}

# Every hand-over of a flop F (between P and S in one chain) into a link
# P2 -> S2 of another chain whose three links are all within the limit.
# F is a flop of release 1.0, P -> F and F -> S are plain wires (no hold
# buffers leave), P and S share a leaf, P2, S2 and F share another, and no
# cell in it was used by an earlier hand-over.
proc hand_over_table {used} {
  global chains added link_limit
  set grid_step $link_limit
  array set grid {}
  for {set c 0} {$c < 16} {incr c} {
    set chain [lindex $chains $c]
    for {set i 0} {$i < [llength $chain] - 1} {incr i} {
      set p [lindex $chain $i]
      set s [lindex $chain [expr {$i + 1}]]
      if {[dict exists $used $p] || [dict exists $used $s] || ![clk_link $p $s] || ![same_leaf $p $s]} continue
      lassign [centre $p] px py
      lassign [centre $s] sx sy
      set key "[expr {($px + $sx) / 2 / $grid_step}],[expr {($py + $sy) / 2 / $grid_step}]"
      lappend grid($key) [list $c $p $s $px $py $sx $sy]
    }
  }
  set table [dict create]
  for {set c 0} {$c < 16} {incr c} {
    set chain [lindex $chains $c]
    for {set i 1} {$i < [llength $chain] - 1} {incr i} {
      set f [lindex $chain $i]
      set p [lindex $chain [expr {$i - 1}]]
      set s [lindex $chain [expr {$i + 1}]]
      if {[dict exists $used $f] || [dict exists $used $p] || [dict exists $used $s]} continue
      if {[lsearch -exact $added $f] >= 0 || ![clk_link $p $f] || ![clk_link $f $s] || [is_first_stage $f]} continue
      if {[[$p findITerm QN] getNet] ne [[$f findITerm SI] getNet] || [[$f findITerm QN] getNet] ne [[$s findITerm SI] getNet]} continue
      if {![same_leaf $p $s]} continue
      set r [link_length $p $s]
      if {$r > $link_limit} continue
      lassign [centre $f] fx fy
      set gx [expr {$fx / $grid_step}]
      set gy [expr {$fy / $grid_step}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$gx + $dx}],[expr {$gy + $dy}]"
          if {![info exists grid($key)]} continue
          foreach link $grid($key) {
            lassign $link c2 p2 s2 px py sx sy
            if {$c2 == $c || ![same_leaf $p2 $f]} continue
            set cost [expr {max($r, abs($px - $fx) + abs($py - $fy), abs($sx - $fx) + abs($sy - $fy))}]
            if {$cost <= $link_limit} {
              dict lappend table "$c $c2" [list $cost $f $p $s $p2 $s2]
            }
          }
        }
      }
    }
  }
  return $table
}

# Path of hand-overs from a longest chain to a shortest one whose longest
# drawn link is least (fewest hand-overs among equals)
proc hand_over_path {table} {
  global lengths
  set top [tcl::mathfunc::max {*}$lengths]
  set bottom [tcl::mathfunc::min {*}$lengths]
  set best [dict create]
  set queue {}
  for {set c 0} {$c < 16} {incr c} {
    if {[lindex $lengths $c] == $top} {
      dict set best $c [list 0 0 {}]
      lappend queue $c
    }
  }
  set edges [dict create]
  dict for {pair entries} $table {
    dict set edges $pair [lindex [lsort -real -index 0 $entries] 0]
  }
  # Bellman-Ford over 16 chains on (largest link, hops)
  for {set round 0} {$round < 16} {incr round} {
    set changed 0
    dict for {pair entry} $edges {
      lassign $pair c d
      if {![dict exists $best $c]} continue
      lassign [dict get $best $c] cost hops path
      set new_cost [expr {max($cost, [lindex $entry 0])}]
      set new [list $new_cost [expr {$hops + 1}] [concat $path [list $entry]]]
      if {![dict exists $best $d]} {
        dict set best $d $new
        set changed 1
      } else {
        lassign [dict get $best $d] old_cost old_hops
        if {$new_cost < $old_cost || ($new_cost == $old_cost && $hops + 1 < $old_hops)} {
          dict set best $d $new
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  set found ""
  for {set d 0} {$d < 16} {incr d} {
    if {[lindex $lengths $d] != $bottom || ![dict exists $best $d]} continue
    lassign [dict get $best $d] cost hops path
    if {$hops == 0} continue
    if {$found eq "" || $cost < [lindex $found 0] || ($cost == [lindex $found 0] && $hops < [lindex $found 1])} {
      set found [list $cost $hops $path $d]
    }
  }
  return $found
}

proc chain_index_of {inst} {
  global chains
  for {set c 0} {$c < 16} {incr c} {
    if {[lsearch -exact [lindex $chains $c] $inst] >= 0} {
      return $c
    }
  }
  return -1
}

proc hand_over {entry} {
  global um
  lassign $entry cost f p s p2 s2
  set from [chain_index_of $f]
  set to [chain_index_of $p2]
  link_out $f $p $s
  link_in $f $s2
  puts [format "Scan: %s hands on from chain %d to chain %d between %s and %s (links %.1f, %.1f um; %s -> %s %.1f um)" \
    [$f getName] $from $to [$p2 getName] [$s2 getName] [expr {double([link_length $p2 $f]) / $um}] \
    [expr {double([link_length $f $s2]) / $um}] [$p getName] [$s getName] [expr {double([link_length $p $s]) / $um}]]
}

# Nearest clk link over every chain whose two ends share the flop's leaf
proc nearest_link {flop} {
  global chains
  lassign [centre $flop] x y
  set best -1
  set best_cost 1e18
  for {set c 0} {$c < 16} {incr c} {
    lassign [best_link [lindex $chains $c] clk $x $y $flop] link cost
    if {$link ne "" && $cost < $best_cost} {
      set best $c
      set best_cost $cost
    }
  }
  return $best
}

if {$scan_mode eq "stitch"} {
  refresh_chains
  join_chain $clk_pair [nearest_link [lindex $clk_pair 0]] clk [lindex $clk_pair 0]
  refresh_chains
  foreach flop $clk_single {
    join_chain [list $flop] [nearest_link $flop] clk $flop
    refresh_chains
  }
  equalize_message
  set used [dict create]
  foreach inst $added {
    dict set used $inst 1
  }
  while {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    set found [hand_over_path [hand_over_table $used]]
    if {$found eq ""} {
      error "no path of hand-overs within [expr {$link_limit / $um}] um evens the chains"
    }
    lassign $found cost hops path
    puts [format "Scan: %d hand-overs, longest link %.1f um" $hops [expr {double($cost) / $um}]]
    foreach entry $path {
      # an earlier hand-over of this path may have taken one of its cells
      if {[llength [lmap inst [lrange $entry 1 end] {expr {[dict exists $used $inst] ? $inst : [continue]}}]]} break
      hand_over $entry
      lappend moved_flops [lindex $entry 1]
      foreach inst [lrange $entry 1 end] {
        dict set used $inst 1
      }
      refresh_chains
    }
    equalize_message
  }
} else {
  set pair_chain [nearest_short_chain $clk_pair $used]
  join_chain $clk_pair $pair_chain clk
  lappend used $pair_chain
  foreach flop $clk_single {
    set index [nearest_short_chain [list $flop] $used]
    join_chain [list $flop] $index clk
    lappend used $index
  }
  # The pair made its chain two longer: its flop nearest to another short chain
  # moves there.
  set chains [chains_now]
  set best ""
  set best_cost 1e18
  set pair_list [lindex $chains $pair_chain]
  for {set i 1} {$i < [llength $pair_list] - 1} {incr i} {
    set flop [lindex $pair_list $i]
    set p [lindex $pair_list [expr {$i - 1}]]
    set s [lindex $pair_list [expr {$i + 1}]]
    if {[lsearch -exact $added $flop] >= 0 || [lsearch -exact $added $p] >= 0 || [lsearch -exact $added $s] >= 0} continue
    if {![string match SDFH* [master_of $p]] || ![string match SDFH* [master_of $s]]} continue
    if {[is_first_stage $flop] || [is_first_stage $p] || [clock_of $flop] ne "clk" || [clock_of $p] ne "clk" || [clock_of $s] ne "clk"} continue
    if {$i % 8 != 0} continue
    lassign [centre $flop] x y
    foreach index [short_chains $used] {
      lassign [best_link [lindex $chains $index] clk $x $y] link cost
      if {$link ne "" && $cost < $best_cost} {
        set best [list $flop $p $s $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no flop of chain $pair_chain can move"
  }
  lassign $best flop p s index
  link_out $flop $p $s
  lset lengths $pair_chain [expr {[lindex $lengths $pair_chain] - 1}]
  puts "Scan: [$flop getName] leaves chain $pair_chain"
  join_chain [list $flop] $index clk
  lappend moved_flops $flop
}

refresh_chains

# Repeaters: a link that the ECO drew or changed and that runs further than
# the limit is driven through a buffer beside its driving cell, so that the
# long wire leaves that cell's own net, and repeaters along the wire, each
# placed on the way from the driver to the scan input (x first, then y).
proc repeat_link {sink} {
  global added repeat_over repeat_step
  set iterm [$sink findITerm SI]
  set net [$iterm getNet]
  set driver [[driver_of $net] getInst]
  lassign [centre $driver] x0 y0
  lassign [centre $sink] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= $repeat_over} {
    return 0
  }
  set count [expr {int(ceil(double($length) / $repeat_step))}]
  set step [expr {$length / $count}]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set from $net
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$k * $step}]
    set dx [expr {abs($x1 - $x0)}]
    if {$along <= $dx} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? $along - $dx : $dx - $along)}]
    }
    set name eco1_scan_buf_[llength $added]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend added $buffer
    connect $buffer A $from
    set from [new_net ${name}_net]
    connect $buffer Y $from
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [row_height] / 2}]
    $buffer setPlacementStatus PLACED
  }
  connect $sink SI $from
  puts [format "Scan: link %s -> %s SI of %.1f um driven through %d buffers" [$driver getName] [$sink getName] \
    [microns $length] $count]
  return $count
}

if {$scan_mode eq "repeat"} {
  set changed [dict create]
  foreach inst [lmap entry $new_flops {lindex $entry 0}] {
    dict set changed $inst 1
  }
  foreach inst $moved_flops {
    dict set changed $inst 1
  }
  foreach chain $chains {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      set p [lindex $chain [expr {$i - 1}]]
      set s [lindex $chain $i]
      if {([dict exists $changed $p] || [dict exists $changed $s]) && [string match SDFH* [master_of $s]]} {
        repeat_link $s
      }
    }
  }
}

set chains [chains_now]
set lengths [lmap chain $chains {chain_flops $chain}]
puts "Scan chains after: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains differ by more than one flop"
}


# Legal places: each new cell takes the run of fillers nearest its place,
# every other cell is locked, and the gaps are filled again.
set site [site_width]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set filler_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs {}
dict for {y fillers} $filler_rows {
  set run {}
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1 inst
    if {[llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run]} {
        lappend runs [list $y {*}$run]
      }
      set run [list $x0 $x1 [list $inst]]
    }
  }
  lappend runs [list $y {*}$run]
}

set fillers_removed 0
set targets [dict create]
foreach inst $added {
  lassign [$inst getLocation] tx ty
  dict set targets $inst [list $tx $ty]
  set width [[$inst getMaster] getWidth]
  set best -1
  set best_cost 1e18
  set index 0
  foreach run $runs {
    lassign $run y x0 x1
    if {$x1 - $x0 >= $width} {
      set x [expr {min(max($tx, $x0), $x1 - $width)}]
      set cost [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
        set best_x $x
      }
    }
    incr index
  }
  if {$best < 0} {
    error "no room for [$inst getName]"
  }
  lassign [lindex $runs $best] y x0 x1 fillers
  set x [expr {$x0 + (($best_x - $x0) / $site) * $site}]
  set kept {}
  foreach filler $fillers {
    if {$filler eq "NULL"} continue
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
      incr fillers_removed
    } else {
      lappend kept $filler
    }
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set runs [lreplace $runs $best $best [list $y $x0 $x $kept] [list $y [expr {$x + $width}] $x1 $kept]]
}
puts "Removed $fillers_removed fillers under the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $targets $inst] tx ty
  puts [format "Placed %-45s %-22s at %8.3f %8.3f, %5.1f um from its place" [$inst getName] [master_of $inst] \
    [microns $x] [microns $y] [microns [expr {abs($x - $tx) + abs($y - $ty)}]]]
}


# Only the touched nets are routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set now [connections $net]
  set before [dict get $original [$net getName]]
  if {$now eq $before} {
    puts "Kept the wire of [$net getName], whose connections are as before"
    forget $net
    continue
  }
  if {[llength $now] > 1 && [llength [lmap pin $now {expr {$pin in $before ? [continue] : $pin}}]] == 0} {
    puts "Kept the wire of [$net getName], which only lost loads"
    forget $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO 1: [llength $added] cells added, [llength $removed] removed ($fillers_removed of them fillers), [llength $rewired] registers rewired, $rerouted nets routed again"
global_route -end_incremental

# The wires of every other net are held while the router works. The router
# moves no FIXED wire, so each held net's wire is written again as FIXED
# with the same shapes, and as ROUTED once the route is done.
# Places where a wire of one of the given nets comes nearer to a wire of a
# net with a non-default rule than that rule's spacing on the layer (the
# rule of the clock tree's nets: twice the spacing of the layer)
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend rects [list [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } else {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend rects [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $itr -delete
  $shape -delete
  return $rects
}

# Wire segments of a net with a non-default rule that the rule governs:
# a path without its rule is a taper, written as TAPER, where the rule's
# width and spacing do not hold (next to pins). Vias and patches are left
# out; each segment is as wide as the rule's width on its layer.
proc ruled_rects {net} {
  set rects {}
  set width [dict create]
  foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
    dict set width [[$layer_rule getLayer] getName] [$layer_rule getWidth]
  }
  set opnames {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  set layer ""
  set ruled 0
  set last ""
  while 1 {
    set op [lindex $opnames [$dec next]]
    switch $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$dec getLayer] getName]
        set ruled 0
        set last ""
      }
      RULE {
        set ruled 1
      }
      POINT - POINT_EXT {
        lassign [$dec getPoint] x y
        if {$ruled && $last ne "" && [dict exists $width $layer]} {
          lassign $last lx ly
          set half [expr {[dict get $width $layer] / 2}]
          lappend rects [list $layer [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
        }
        set last [list $x $y]
      }
      TECH_VIA {
        set via [$dec getTechVia]
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
      END_DECODE {
        break
      }
    }
  }
  $dec -delete
  return $rects
}

proc ndr_places {touched_nets shapes} {
  set block [ord::get_db_block]
  set step 1000
  array set grid {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set spacing [dict create]
    foreach layer_rule [$rule getLayerRules] {
      dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    foreach rect [$shapes $net] {
      lassign $rect layer x0 y0 x1 y1
      if {![dict exists $spacing $layer]} continue
      set s [dict get $spacing $layer]
      for {set gx [expr {($x0 - $s) / $step}]} {$gx <= ($x1 + $s) / $step} {incr gx} {
        for {set gy [expr {($y0 - $s) / $step}]} {$gy <= ($y1 + $s) / $step} {incr gy} {
          lappend grid($layer,$gx,$gy) [list $net $s $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set places [dict create]
  foreach net $touched_nets {
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      for {set gx [expr {$x0 / $step}]} {$gx <= $x1 / $step} {incr gx} {
        for {set gy [expr {$y0 / $step}]} {$gy <= $y1 / $step} {incr gy} {
          if {![info exists grid($layer,$gx,$gy)]} continue
          foreach held $grid($layer,$gx,$gy) {
            lassign $held other s a0 b0 a1 b1
            if {$other eq $net} continue
            set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
            set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
            if {$dx == 0 && $dy == 0} continue
            set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
            if {$gap < $s} {
              dict set places "[$other getName] [$net getName] $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]" [list $other $net $gap $s]
            }
          }
        }
      }
    }
  }
  return $places
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  set opnames {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while 1 {
    set op [lindex $opnames [$dec next]]
    switch $op {
      PATH { lappend ops [list PATH [$dec getLayer]] }
      POINT { lappend ops [list POINT {*}[$dec getPoint]] }
      TECH_VIA { lappend ops [list TECH_VIA [$dec getTechVia]] }
      RECT { lappend ops [list RECT {*}[$dec getRect]] }
      RULE { lappend ops [list RULE [$dec getRule]] }
      END_DECODE { break }
      default { $dec -delete; error "wire of [$net getName] holds a $op, which set_wire_type does not copy" }
    }
  }
  $dec -delete
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    switch [lindex $op 0] {
      PATH {
        set next [lindex $ops [expr {$i + 1}]]
        if {[lindex $next 0] eq "RULE"} {
          $enc newPath [lindex $op 1] $type [lindex $next 1]
          incr i
        } else {
          $enc newPath [lindex $op 1] $type
        }
      }
      POINT { $enc addPoint [lindex $op 1] [lindex $op 2] }
      TECH_VIA { $enc addTechVia [lindex $op 1] }
      RECT { $enc addRect {*}[lrange $op 1 4] }
      RULE { $enc -delete; error "wire of [$net getName] changes its rule within a path" }
    }
  }
  $enc end
  $enc -delete
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  set_wire_type $net FIXED
  lappend held $net
}
puts "ECO 1: wires of [llength $held] other nets held"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# A violation that a held wire takes part in frees that net, and the router
# goes on with it, at most three times.
set held_set [dict create]
foreach net $held {
  dict set held_set [$net getName] $net
}
for {set round 0} {$round < 3} {incr round} {
  set report [open $::env(REPORTS_DIR)/5_eco1_drc.rpt]
  set freed {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[dict exists $held_set $name]} {
      set net [dict get $held_set $name]
      set_wire_type $net ROUTED
      dict unset held_set $name
      touch $net
      lappend freed $name
    }
  }
  close $report
  if {[llength $freed] == 0} break
  puts "ECO 1: freed [join $freed {, }] at the violations left, routing again"
  detailed_route {*}$route_args
}

# The clock tree's nets keep their non-default spacing. The router keeps it
# from the wires that it draws, but not from a held wire that it routes
# beside (it warns of such places, without naming them). A held wire of
# such a net that a routed wire came nearer than the rule's spacing, tapers
# and vias included, is taken out, and the router routes that net again
# with its rule, at most twice. A wire that is only freed keeps its place.
for {set round 0} {$round < 2} {incr round} {
  set freed {}
  dict for {key entry} [ndr_places [dict values $touched] wire_rects] {
    lassign $entry other net gap spacing
    if {[dict exists $held_set [$other getName]]} {
      lassign $key - - layer x y
      puts [format "Held wire of %s nearer than its non-default spacing to %s on %s at ( %.2f %.2f ): %.0f of %d nm" \
        [$other getName] [$net getName] $layer [microns $x] [microns $y] $gap $spacing]
      dict unset held_set [$other getName]
      odb::dbWire_destroy [$other getWire]
      touch $other
      lappend freed [$other getName]
    }
  }
  if {[llength $freed] == 0} break
  puts "ECO 1: took out the wires of [join [lsort -unique $freed] {, }] for their non-default spacing, routing again"
  detailed_route {*}$route_args
}
# Places left where a segment that the rule governs (not a taper at a pin)
# lies nearer than the rule's spacing to a routed wire
set places [ndr_places [dict values $touched] ruled_rects]
dict for {key entry} $places {
  lassign $entry other net gap spacing
  lassign $key - - layer x y
  puts [format "Non-default spacing of %s not kept beside %s on %s at ( %.2f %.2f ): %.0f of %d nm" \
    [$other getName] [$net getName] $layer [microns $x] [microns $y] $gap $spacing]
}
puts "ECO 1: [dict size $places] places where a clock net's non-default spacing is not kept"

foreach net [dict values $held_set] {
  set_wire_type $net ROUTED
}
if {![design_is_routed]} {
  error "ECO 1 left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
