# Revision tie pairs side by side beside the read mux
#
# Each pair is fixed next to the gate that its used tie drives, so that no
# later placement step pulls the two apart before a metal change moves the
# bit's net from one cell to the other.

source flow/util.tcl

set block [ord::get_db_block]
set site_width [site_width]
set row_height [row_height]

set pairs [dict create]
set found 0
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs/g_revision\[([0-9]+)\]\.u_bit/u_(high|low)$} [plain_name $inst] - bit kind]} {
    dict set pairs $bit $kind $inst
    incr found
  }
}
if {$found != 16 || [dict size $pairs] != 8} {
  error "Revision ties: $found cells in [dict size $pairs] bits, not 16 in 8"
}

# Fixed cells and the pairs placed so far are the obstacles.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halo [dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

proc boxes_within {x0 y0 x1 y1 boxes} {
  lmap box $boxes {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 ? $box : [continue]}
  }
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
}

dict for {bit pair} [lsort -stride 2 -integer -index 0 $pairs] {
  set high [dict get $pair high]
  set low [dict get $pair low]
  set used ""
  foreach inst [list $high $low] {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      set used $inst
    }
  }
  if {$used eq ""} {
    error "Revision bit $bit: neither tie drives a load"
  }
  set mux ""
  foreach iterm [[output_net $used] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
      break
    }
  }
  lassign [centre $mux] mux_x mux_y
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

  # Nearest free spot on the rows round the mux
  set nearby [dbu 6]
  set near [boxes_within [expr {$mux_x - 2 * $nearby}] [expr {$mux_y - 2 * $nearby}] \
    [expr {$mux_x + 2 * $nearby}] [expr {$mux_y + 2 * $nearby}] $taken]
  set best ""
  dict for {y segments} $rows {
    set dy [expr {abs($y + $row_height / 2 - $mux_y)}]
    if {$dy > $nearby} continue
    foreach segment $segments {
      lassign $segment x0 x1 row
      set start [on_grid [expr {$mux_x - $width / 2}] $x0 $site_width]
      for {set step 0} {$step * $site_width < $nearby} {incr step} {
        set found ""
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x >= $x0 && $x + $width <= $x1 && ![overlaps $x $y [expr {$x + $width}] [expr {$y + $row_height}] $near]} {
            set found $x
            break
          }
        }
        if {$found ne ""} {
          set cost [expr {abs($found + $width / 2 - $mux_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $found $y $row]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "Revision bit $bit: no free spot near [plain_name $mux]"
  }
  lassign $best - x y row
  set x_low [expr {$x + [[$high getMaster] getWidth]}]
  foreach {inst place} [list $high $x $low $x_low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $place $y
    $inst setPlacementStatus FIRM
  }
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  puts [format "Revision bit %d: ties at %.3f %.3f, %s used, beside %s" $bit [microns $x] [microns $y] \
    [expr {$used eq $high ? "high" : "low"}] [plain_name $mux]]
}
