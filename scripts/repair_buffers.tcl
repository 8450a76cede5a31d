# Top-level buffers by cause and path class, on any stage's database

# Child session: list the repair cells of an earlier database and stop
set repair_pattern {^(rebuffer|load_slew|split|wire|max_length|hold|input|output|port_buffer_|remap)[0-9]+$}
if {[info exists ::env(REPAIR_NAMES_OF)]} {
  read_db $::env(REPAIR_NAMES_OF)
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $repair_pattern [$inst getName]]} {
      puts "repair_cell [$inst getName]"
    }
  }
  exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPAIR_STAGE)]} {
  set stage $::env(REPAIR_STAGE)
}
load_design $stage.odb $stage.sdc
source flow/util.tcl

set block [ord::get_db_block]
set failures {}

# Flow steps that add cells, each with the database it leaves. A repair
# cell belongs to the first step whose database holds it.
set steps {
  3_3_place_gp      {global placement}
  3_4_place_resized {placement resize}
  3_5_place_dp      {placement repair}
  4_1_cts           {clock tree}
  5_1_grt           {global route}
  5_2_route         {route ECO}
}
set stage_step [dict create 3_3_place_gp 0 3_4_place_resized 1 3_5_place_dp 2 3_place 2 \
  4_1_cts 3 4_cts 3 5_1_grt 4 5_2_route 5 5_3_fillcell 5 5_route 5 6_1_fill 5 6_final 5]
if {![dict exists $stage_step $stage]} {
  error "No flow step is known for stage $stage"
}
set own_step [dict get $stage_step $stage]

# The tool reads one database a session, so each earlier one is listed by
# a session of its own.
set step_of [dict create]
set index 0
foreach {database step} $steps {
  if {$index >= $own_step} break
  set path $::env(RESULTS_DIR)/$database.odb
  if {![file exists $path]} {
    error "$path is missing, so the cells of step $step cannot be told apart"
  }
  set listing [exec env REPAIR_NAMES_OF=$path [info nameofexecutable] -exit -no_init [info script] 2>@1]
  foreach line [split $listing \n] {
    if {[regexp {^repair_cell (\S+)$} $line - name] && ![dict exists $step_of $name]} {
      dict set step_of $name $step
    }
  }
  incr index
}
set own_step_name [lindex $steps [expr {2 * $own_step + 1}]]

# Cause of a top-level cell from its name and the step that added it, or ""
# where the cell is none of ours to count
proc cause_of {inst} {
  set name [$inst getName]
  set repeater [is_repeater $inst]
  if {[regexp {^(clkbuf|clkload|sram_clock|pclk_delay_)} $name]} {
    return "clock tree"
  }
  if {[regexp {^(scan_enable_|scan_in_buffer_|scan_out_buffer_)} $name]} {
    return "scan buffers"
  }
  if {[regexp {^bus_(repeater|in_inverter|out_inverter|gate_inverter|rank_inverter)_[0-9]+$} $name]} {
    return "planned bus repeaters"
  }
  if {![regexp $::repair_pattern $name - kind]} {
    if {!$repeater} {
      return ""
    }
    return [expr {[regexp {^_[0-9]+_$} $name] ? "synthesis" : "unknown"}]
  }
  set step $::own_step_name
  if {[dict exists $::step_of $name]} {
    set step [dict get $::step_of $name]
  }
  switch -- $kind {
    input - output - port_buffer_ {
      return "port buffers"
    }
    hold {
      return "hold repair, $step"
    }
    remap {
      return [expr {$repeater ? "rebuilt logic, $step" : ""}]
    }
    load_slew - wire - max_length {
      return "slew and load repair, $step"
    }
    rebuffer - split {
      # Timing-driven global placement keeps the buffers of its own design
      # repair, and names them as the setup repair does.
      if {$step eq "global placement" && $kind eq "rebuffer"} {
        return "slew and load repair, $step"
      }
      return "setup repair, $step"
    }
  }
  return "unknown"
}

# The driver behind a net, past buffers and inverters: an input port, a pin, or ""
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [input_net [$driver getInst]]
  }
  return ""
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

proc is_scan_end {end} {
  expr {![string match *dbBTerm $end] && [[$end getMTerm] getName] eq "SI"}
}

proc rank_of {inst} {
  if {[regexp {^u_bus_pipe/rank([12])_} [plain_name $inst] - rank]} {
    return $rank
  }
  return 0
}

# Path class of a cell from the driver and the ends of its signal
proc path_class {inst cause} {
  if {$cause eq "clock tree"} {
    return "clock"
  }
  set source [source_of [input_net $inst]]
  set net [output_net $inst]
  set ends [expr {$net eq "NULL" ? {} : [ends_of $net]}]
  set scan_only [expr {[llength $ends] > 0}]
  set ranks {}
  set ports {}
  foreach end $ends {
    if {![is_scan_end $end]} {
      set scan_only 0
    }
    if {[string match *dbBTerm $end]} {
      lappend ports [$end getName]
    } elseif {[rank_of [$end getInst]]} {
      lappend ranks [rank_of [$end getInst]]
    }
  }
  if {$source eq ""} {
    return ""
  }
  if {[string match *dbBTerm $source]} {
    set port [$source getName]
    switch -glob -- $port {
      bus_in_* { return "bus, port to rank 1" }
      src_*    { return "source port" }
      scan_en  { return "scan enable" }
      scan_in* { return "scan chains" }
      rec_*    { return "record port" }
    }
    return "other input ports"
  }
  set driver [$source getInst]
  if {[string match u_bus_pipe/* [plain_name $driver]]} {
    if {$scan_only} {
      return "bus, scan links"
    }
    switch -- [rank_of $driver] {
      1 { return "bus, rank 1 to rank 2" }
      2 { return "bus, rank 2 to port" }
    }
    # The sideband's reset gates stand before the ranks.
    if {1 in $ranks} {
      return "bus, port to rank 1"
    }
    if {2 in $ranks} {
      return "bus, rank 1 to rank 2"
    }
    return ""
  }
  if {$scan_only} {
    return "scan chains"
  }
  if {[llength $ports] && [llength $ports] == [llength $ends]} {
    return [expr {[string match rec_* [lindex $ports 0]] ? "record port" : "other output ports"}]
  }
  set unit [unit_of $driver]
  expr {$unit eq [plain_name $driver] ? "top-level logic" : "from $unit"}
}

# Power of each cell from a power run's per-instance report of this layout
set power [dict create]
if {[info exists ::env(REPAIR_POWER)] && $::env(REPAIR_POWER) ne ""} {
  set handle [open $::env(REPAIR_POWER)]
  set header [split [gets $handle] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    error "$::env(REPAIR_POWER) has no instance and total_w columns"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields $name_column] [lindex $fields $total_column]
  }
  close $handle
}
set with_power [expr {[dict size $power] > 0}]

# Every top-level cell that a repair, the tree or the scan stitch added,
# and every top-level buffer or inverter
set rows {}
set unclassified {}
set missing_power 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string first / [plain_name $inst]] >= 0} continue
  if {[regexp {^(spare_|revision_|FILLER|TAP|PHY)} [$inst getName]]} continue
  set cause [cause_of $inst]
  if {$cause eq ""} continue
  set class [path_class $inst $cause]
  if {$cause eq "unknown" || $class eq ""} {
    lappend unclassified [list [$inst getName] [master_of $inst] $cause $class]
    continue
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set milliwatts 0.0
  if {$with_power} {
    if {[dict exists $power [$inst getName]]} {
      set milliwatts [expr {1e3 * [dict get $power [$inst getName]]}]
    } else {
      incr missing_power
    }
  }
  lassign [centre $inst] x y
  lappend rows [list [$inst getName] [master_of $inst] $area $milliwatts $cause $class [microns $x] [microns $y]]
}
if {$missing_power} {
  lappend failures "$missing_power cells are not in $::env(REPAIR_POWER), which is not a report of this layout"
}

# Sums by a key of the rows
proc sums_by {rows column} {
  set sums [dict create]
  foreach row $rows {
    set key [lindex $row $column]
    dict update sums $key entry {
      if {![info exists entry]} {
        set entry {0 0.0 0.0}
      }
      lassign $entry count area milliwatts
      set entry [list [incr count] [expr {$area + [lindex $row 2]}] [expr {$milliwatts + [lindex $row 3]}]]
    }
  }
  return $sums
}

proc power_text {value} {
  if {$::with_power} {
    return [format %8.3f $value]
  }
  format %8s -
}

# Table by cause
set by_cause [sums_by $rows 4]
puts "Top-level buffers of $stage by cause"
puts [format "%-40s %7s %10s %8s" cause cells "area um2" mW]
set total {0 0.0 0.0}
foreach cause [lsort [dict keys $by_cause]] {
  lassign [dict get $by_cause $cause] count area milliwatts
  puts [format "%-40s %7d %10.1f %s" $cause $count $area [power_text $milliwatts]]
  set total [list [expr {[lindex $total 0] + $count}] [expr {[lindex $total 1] + $area}] [expr {[lindex $total 2] + $milliwatts}]]
}
puts [format "%-40s %7d %10.1f %s" total {*}[lrange $total 0 1] [power_text [lindex $total 2]]]

# Table by path class, with the repair buffers split by cause
set groups {
  port  {^port buffers}
  slew  {^slew and load repair}
  setup {^(setup repair|rebuilt logic)}
  hold  {^hold repair}
  plan  {^planned bus repeaters}
  other {^(clock tree|scan buffers|synthesis)}
}
set by_class [sums_by $rows 5]
set by_class_group [dict create]
foreach row $rows {
  foreach {group pattern} $groups {
    if {[regexp $pattern [lindex $row 4]]} {
      dict incr by_class_group [list [lindex $row 5] $group]
      break
    }
  }
}
puts ""
puts "Top-level buffers of $stage by path class and cause"
set header [format "%-30s" "path class"]
foreach {group pattern} $groups {
  append header [format " %6s" $group]
}
puts [format "%s %7s %10s %8s" $header cells "area um2" mW]
foreach class [lsort [dict keys $by_class]] {
  set line [format "%-30s" $class]
  foreach {group pattern} $groups {
    set count 0
    if {[dict exists $by_class_group [list $class $group]]} {
      set count [dict get $by_class_group [list $class $group]]
    }
    append line [format " %6d" $count]
  }
  lassign [dict get $by_class $class] count area milliwatts
  puts [format "%s %7d %10.1f %s" $line $count $area [power_text $milliwatts]]
}

# Masters on each bus segment
puts ""
puts "Bus segments of $stage: cells by master"
foreach segment {{bus, port to rank 1} {bus, rank 1 to rank 2} {bus, rank 2 to port} {bus, scan links}} {
  set masters [dict create]
  foreach row $rows {
    if {[lindex $row 5] eq $segment} {
      dict incr masters [string map {_ASAP7_75t_L "" _ASAP7_75t_SL " SL"} [lindex $row 1]]
    }
  }
  set listed [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { format "%s %d" $master $count }]
  puts [format "%-24s %s" $segment [join $listed ", "]]
}

# One row a cell, for the power tables
if {[info exists ::env(REPAIR_TSV)]} {
  set table [open $::env(REPAIR_TSV) w]
  puts $table [join {instance master area_um2 total_mw cause path_class x_um y_um} \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
  puts "Cells with their cause and class written to $::env(REPAIR_TSV)"
}

# Verdict
if {[llength $rows] == 0} {
  lappend failures "no top-level buffer found in $stage"
}
if {[llength $unclassified]} {
  foreach entry [lrange $unclassified 0 9] {
    puts "unclassified: $entry"
  }
  lappend failures "[llength $unclassified] cells without a cause or a path class"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "Top-level buffers: [llength $rows], every one with a cause and a path class"
