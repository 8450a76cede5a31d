# Timing exceptions and case values of one sign-off mode, none of which may reach the mode ranker

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ranker_cells [get_cells u_mode_ranker/*]
if {![llength $ranker_cells]} {
  puts "Exception check FAILED: no cell named u_mode_ranker/* in the final netlist"
  exit 1
}
set ranker_masters [lsort -unique [lmap cell $ranker_cells { get_property $cell ref_name }]]
set ranker_pins [get_pins -of_objects $ranker_cells -filter "lib_pin_name != CLK"]

# Constants that the netlist itself holds (tie cells), before any constraint
proc ranker_constants {pins} {
  set found {}
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set found [get_full_name $pin] [list $pin $value]
    }
  }
  return $found
}
set tied [ranker_constants $ranker_pins]

set sdc $::env(EXCEPTION_SDC)
set ::clock_tree_built 1
read_sdc $sdc
puts "Mode constraints $sdc, [llength $ranker_cells] ranker cells"

# The constraints as the timer holds them, wildcards resolved
set written $::env(OBJECTS_DIR)/exceptions_[file rootname [file tail $sdc]].sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

# Each exception command is taken again in a namespace of its own, where
# it records its arguments as objects instead of constraining.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc set_clock_groups}
namespace eval ::exception_list {
  variable found {}
}
foreach command $exception_commands {
  proc ::exception_list::$command {args} [format {
    lappend ::exception_list::found [list %s $args]
  } $command]
}
foreach line [split $text "\n"] {
  if {[lindex [split [string trim $line]] 0] in $exception_commands} {
    namespace eval ::exception_list $line
  }
}

proc is_object {word} {
  regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word
}

proc object_names {objects} {
  lmap object $objects {
    if {[is_object $object]} { get_full_name $object } else { set object }
  }
}

proc object_in_ranker {object} {
  switch [sta::object_type $object] {
    Pin - Instance {
      return [string match u_mode_ranker/* [get_full_name $object]]
    }
    Net {
      foreach pin [get_pins -of_objects $object] {
        if {[string match u_mode_ranker/* [get_full_name $pin]]} {
          return 1
        }
      }
      return 0
    }
    LibertyCell {
      return [expr {[get_name $object] in $::ranker_masters}]
    }
    LibertyPort {
      return [expr {[lindex [split [get_full_name $object] /] end-1] in $::ranker_masters}]
    }
  }
  return 0
}

# Path exceptions: any timing path that the exception's own -from, -through
# and -to select, and that also passes a ranker pin
proc path_reaches_ranker {arguments} {
  set query {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    regsub {^-(rise_|fall_)} [lindex $arguments $index] - flag
    if {$flag in {-from -to -through}} {
      lappend query $flag [lindex $arguments [incr index]]
    }
  }
  # Successive -through lists must be passed in order, so the ranker is
  # tried both ahead of the exception's own and after them.
  set orders [list [concat $query [list -through $::ranker_pins]]]
  if {"-through" in $query} {
    lappend orders [concat [list -through $::ranker_pins] $query]
  }
  foreach order $orders {
    set paths [find_timing_paths {*}$order -path_delay min_max -unconstrained \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      return 1
    }
  }
  return 0
}

proc clock_groups_reach_ranker {arguments} {
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    if {[lindex $arguments $index] eq "-group"} {
      lappend groups [lindex $arguments [incr index]]
    }
  }
  if {[llength $groups] == 1} {
    set rest [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    lappend groups $rest
  }
  foreach from $groups {
    foreach to $groups {
      if {$from ne $to && [llength $from] && [llength $to]
          && [path_reaches_ranker [list -from $from -to $to]]} {
        return 1
      }
    }
  }
  return 0
}

set failures {}
puts "\nExceptions and cases as read"
foreach entry $::exception_list::found {
  lassign $entry command arguments
  set direct 0
  foreach word $arguments {
    foreach object $word {
      if {[is_object $object] && [object_in_ranker $object]} {
        set direct 1
      }
    }
  }
  switch $command {
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      set reach [expr {$direct || [path_reaches_ranker $arguments]}]
    }
    set_clock_groups {
      set reach [expr {$direct || [clock_groups_reach_ranker $arguments]}]
    }
    default {
      set reach $direct
    }
  }
  set shown [join [lmap word $arguments { join [object_names $word] " " }] " "]
  puts [format "  %-8s %s %s" [expr {$reach ? "RANKER" : "clear"}] $command $shown]
  if {$reach} {
    lappend failures "$command $shown reaches u_mode_ranker"
  }
}
if {![llength $::exception_list::found]} {
  puts "  none"
}

# Case values that propagate into the ranker. A 0 on a scan flop's SE pin
# selects the functional D input, which is where the insert loop enters,
# so the loop keeps its one-cycle check and only the SI checks of the
# shift path are off. On a clock gate's SE pin a 0 leaves the gate to its
# functional enable. Every other constant that the constraints add is a
# failure, a 1 on SE included.
set selected 0
set others {}
set cased [ranker_constants $ranker_pins]
dict for {name entry} $cased {
  if {[dict exists $tied $name]} continue
  lassign $entry pin value
  set cell [get_cells -of_objects $pin]
  if {$value == 0 && [get_property $pin lib_pin_name] eq "SE" && [regexp {^(SDFH|ICG)} [get_property $cell ref_name]]} {
    incr selected
    continue
  }
  lappend others "$name at $value"
}
puts "\nCase values on ranker pins: $selected scan enable (SE) pins at 0,\
  [llength $others] other pins"
if {[llength $others]} {
  lappend failures "case values reach [llength $others] other ranker pins, first [lindex [lsort $others] 0]"
}
puts "Constants from tie cells, not from the constraints: [dict size $tied] ranker pins"

if {[llength $failures]} {
  puts "\nException check FAILED:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "\nException check passed: no exception or case value reaches u_mode_ranker"
