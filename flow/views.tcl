# Hand-off views of the final layout (integration notes, Hand-off views).
# Each session writes one view, as VIEW says: the abstract (lef), or for the
# one corner in CORNERS the constraints of MODE (sdc) or the timing view
# (lib), with the parasitics in VIEW_SPEF. A session holds its corner alone,
# because with several corners loaded the fast view takes the slow corner's
# clock-to-output delays and hides hold misses at the chip.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(VIEWS_DIR)
file mkdir $out
set ::clock_tree_built 1

switch $::env(VIEW) {
  lef {
    write_abstract_lef $out/rmd_top.lef
  }
  sdc {
    # Constraints of one mode at one corner, with every port budget written
    # as a number. The constraints place each budget at the register nearest
    # the mean clock arrival (-reference_pin), which only this netlist can
    # resolve, so the delays are moved onto the clock edge at the port: an
    # input delay grows by the mean arrival and an output delay shrinks by it.
    set mode $::env(MODE)
    set corner $::env(CORNERS)
    read_spef $::env(VIEW_SPEF)
    source constraints/$mode.sdc
    set mean [dict create]
    foreach clock {clk pclk} {
      dict set mean $clock [mean_clock_arrival $clock]
      if {[dict get $mean $clock] <= 0} {
        error "no clock arrival for $clock: the tree is not propagated"
      }
      puts [format "Mean arrival %s %s %s: %.1f ps" $clock $mode $corner [dict get $mean $clock]]
    }

    set relative $out/rmd_top_${mode}_$corner.reference.sdc
    write_sdc $relative
    set written [open $relative]
    set sdc [open $out/rmd_top_${mode}_$corner.sdc w]
    puts $sdc "# Written by make views from the final layout: rmd_top, mode $mode, corner $corner"
    foreach {clock time} $mean { puts $sdc [format "# mean arrival of %s: %.1f ps" $clock $time] }
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
    set resolved 0
    while {[gets $written line] >= 0} {
      if {[regexp $pattern $line -> command direction delay clock options ports]} {
        set shift [expr {$direction eq "input" ? 1 : -1}]
        set delay [expr {$delay + $shift * [dict get $mean $clock]}]
        set line [format "%s %.1f -clock \[get_clocks {%s}\]%s%s" $command $delay $clock $options $ports]
        incr resolved
      } elseif {[string match "*-reference_pin*" $line]} {
        error "unresolved reference pin: $line"
      }
      puts $sdc $line
    }
    close $written
    close $sdc
    file delete $relative
    puts "Resolved $resolved port delays into $out/rmd_top_${mode}_$corner.sdc"
    if {$resolved == 0} {
      error "no port delay had a reference pin, so the budgets did not follow the tree"
    }
  }
  lib {
    # Without the drivers that the constraints assume outside the block:
    # the model would otherwise carry the clock port's driving cell into
    # every arc, and the chip adds its own drivers.
    proc set_driving_cell {args} {}
    read_spef $::env(VIEW_SPEF)
    source constraints/func.sdc
    set_propagated_clock [all_clocks]
    set corner $::env(CORNERS)
    write_timing_model -corner $corner -library_name rmd_top_$corner $out/rmd_top_$corner.lib
  }
  default {
    error "VIEW is lef, sdc or lib, not $::env(VIEW)"
  }
}
