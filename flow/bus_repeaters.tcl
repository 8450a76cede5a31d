# Planned repeaters on the pass-through bus, in place of what placement and the repair put there

source flow/util.tcl

# Global placement keeps every cell out of the regions that it is no member
# of, and the band is covered by them, so the bus's own inverters and the
# repair's buffers on it were placed in the free room beside the record
# buffer, up to 80 um off the bus, and the repair then buffered the detours
# (run 028: 4,100 cells on the bus at placement). Each bit is therefore
# rebuilt here from its rank flops and ports: nothing between a port and
# rank 1, an inverter in rank 1's fence and one repeater at mid-span
# between the ranks, and one inverter in rank 2's fence before the output
# port where the polarity asks for it. The router has no layer range for
# single nets, so the bus's M5 to M7 tracks are not assigned here.
set block [ord::get_db_block]

proc rank_of {inst} {
  if {[regexp {^u_bus_pipe/rank([12])_} [plain_name $inst] - rank]} {
    return $rank
  }
  return 0
}

proc fence_of {rank} {
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq "rank$rank"} {
      return [lindex [$region getGroups] 0]
    }
  }
  error "No fence rank$rank"
}

# Buffers and inverters between a pin (or an output port's net) and the
# port or pin that drives it: {driver cells odd}, or "" where a cell on the
# way also drives something else
proc chain_to {net} {
  set cells {}
  set odd 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $cells $odd]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $driver $cells $odd]
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {[llength $cells] && $loads + [llength [$net getBTerms]] != 1} {
      return ""
    }
    lappend cells $inst
    set odd [expr {$odd ^ [regexp {^(INV|CKINV)} [master_of $inst]]}]
    set net [input_net $inst]
  }
}

# The cells of a chain and the nets between them go; the end's net stays
# only where it holds an output port.
proc remove_chain {cells} {
  foreach inst $cells {
    set output [output_net $inst]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# A new net takes its cell's name with _out, since the netlist may not give a
# cell and a wire one name.
proc add_cell {master name from to location group} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$location
  if {$group ne ""} {
    $group addInst $inst
  }
  return $inst
}

# The pin that takes a rank flop's data: its D, or the data input of the
# sideband's reset gate ahead of it, the input on the net with fewer pins.
# The gate joins the flop's fence and drives D without the repair's cells.
set ::bus_gate_cells 0
set ::bus_gate_inverters 0
proc data_pin {flop} {
  set pin [$flop findITerm D]
  set chain [chain_to [$pin getNet]]
  if {$chain eq "" || [string match *dbBTerm [lindex $chain 0]]} {
    return $pin
  }
  lassign $chain driver cells odd
  set gate [$driver getInst]
  if {[is_flop $gate] || [[$gate getMaster] isBlock]} {
    return $pin
  }
  set fence [fence_of [rank_of $flop]]
  incr ::bus_gate_cells [llength $cells]
  $pin disconnect
  remove_chain $cells
  if {$odd} {
    set name bus_gate_inverter_$::bus_gate_inverters
    incr ::bus_gate_inverters
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    add_cell INVx2_ASAP7_75t_L $name [$driver getNet] $net [$flop getLocation] $fence
    $pin connect $net
  } else {
    $pin connect [$driver getNet]
  }
  if {[$gate getGroup] eq "NULL"} {
    $gate setLocation {*}[$flop getLocation]
    $fence addInst $gate
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [list [llength [[$iterm getNet] getITerms]] $iterm]
    }
  }
  lindex [lsort -integer -index 0 $inputs] 0 1
}

set ranks {1 {} 2 {}}
foreach inst [$block getInsts] {
  if {[rank_of $inst] && [is_flop $inst]} {
    dict lappend ranks [rank_of $inst] $inst
  }
}
set fence1 [fence_of 1]
set fence2 [fence_of 2]
set middle [expr {([[lindex [[$fence1 getRegion] getBoundaries] 0] xMax] + \
  [[lindex [[$fence2 getRegion] getBoundaries] 0] xMin]) / 2}]
set removed 0
set kept 0
set skipped {}
set repeaters {}

# Port to rank 1: the pin takes the port's net, through an inverter in the
# fence where the polarity asks for one
foreach flop [dict get $ranks 1] {
  set pin [data_pin $flop]
  set chain [chain_to [$pin getNet]]
  if {$chain eq "" || ![string match *dbBTerm [lindex $chain 0]]} {
    lappend skipped [plain_name $flop]
    continue
  }
  lassign $chain port cells odd
  incr removed [llength $cells]
  $pin disconnect
  remove_chain $cells
  if {$odd} {
    set net [odb::dbNet_create $block bus_in_inverter_${kept}_out]
    add_cell INVx2_ASAP7_75t_L bus_in_inverter_$kept [$port getNet] $net [$flop getLocation] $fence1
    $pin connect $net
    incr kept
  } else {
    $pin connect [$port getNet]
  }
}

# Rank 1 to rank 2: an inverter beside the flop and one repeater at
# mid-span, which inverts again where the polarity asks for it. The flop
# driving the first half of the span itself drew 50% more power in a trial.
# The repeaters are kept from the later repairs.
set repeater_cells {1 BUFx4_ASAP7_75t_L 0 INVx3_ASAP7_75t_L}
set index 0
foreach flop [dict get $ranks 2] {
  set pin [data_pin $flop]
  set chain [chain_to [$pin getNet]]
  if {$chain eq "" || [string match *dbBTerm [lindex $chain 0]] || [rank_of [[lindex $chain 0] getInst]] != 1} {
    lappend skipped [plain_name $flop]
    continue
  }
  lassign $chain source cells odd
  incr removed [llength $cells]
  $pin disconnect
  remove_chain $cells
  set first [odb::dbNet_create $block bus_rank_inverter_${index}_out]
  add_cell INVx2_ASAP7_75t_L bus_rank_inverter_$index [$source getNet] $first [[$source getInst] getLocation] $fence1
  set net [odb::dbNet_create $block bus_repeater_${index}_out]
  lassign [$flop getLocation] x y
  add_cell [dict get $repeater_cells $odd] bus_repeater_$index $first $net \
    [list [expr {$middle + ($index % 4 - 2) * 1000}] $y] ""
  $pin connect $net
  lappend repeaters bus_repeater_$index
  incr index
}

# Rank 2 to port: the port's net is driven from the flop, through an
# inverter in the fence where the polarity asks for one
foreach bterm [$block getBTerms] {
  if {![string match bus_out_* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set chain [chain_to $port_net]
  if {$chain eq "" || [string match *dbBTerm [lindex $chain 0]] || [rank_of [[lindex $chain 0] getInst]] != 2} {
    lappend skipped [$bterm getName]
    continue
  }
  lassign $chain source cells odd
  if {[llength $cells] == $odd} continue
  incr removed [llength $cells]
  set flop [$source getInst]
  set source_net [$source getNet]
  set driver [driver_of $port_net]
  $driver disconnect
  remove_chain $cells
  if {$odd} {
    add_cell INVx3_ASAP7_75t_L bus_out_inverter_$kept $source_net $port_net [$flop getLocation] $fence2
    incr kept
  } else {
    foreach iterm [$source_net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbNet_destroy $source_net
  }
}

global_connect
source flow/region_members.tcl
set_dont_touch [get_cells bus_repeater_*]
puts [format "Bus: %d cells taken out, %d repeaters at x %.1f um, %d inverters in the fences, %d bits left as they were" \
  [expr {$removed + $::bus_gate_cells}] [llength $repeaters] [microns $middle] $kept [llength $skipped]]
if {[llength $skipped]} {
  puts "Bus bits left as they were: [lrange $skipped 0 9]"
}
