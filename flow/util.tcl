# Helpers shared by the floorplan and placement scripts

# Instance names keep the RTL hierarchy with escaped dividers and brackets
# (gen_lane\[0\].u_lane\/x).
proc plain_name {inst} {
  string map {\\/ / \\[ [ \\] ]} [$inst getName]
}

# The instance of the top that a cell belongs to (gen_lane[0].u_lane)
proc unit_of {inst} {
  lindex [split [plain_name $inst] /] 0
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc grid_up {value origin step} {
  expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}
}

proc grid_down {value origin step} {
  expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

proc on_grid {value origin step} {
  expr {$origin + int(round(double($value - $origin) / $step)) * $step}
}

proc site_width {} {
  [[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth
}

proc row_height {} {
  [[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_flop {inst} {
  regexp {^(SDFH|DFFHQN)} [master_of $inst]
}

# Buffers and inverters pass a signal on unchanged.
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside {box x y} {
  expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}
}

# Standard cells under the top's instances that the glob patterns match
proc unit_cells {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of $inst]
    foreach pattern $patterns {
      if {[string match $pattern $unit] && $unit ne [plain_name $inst]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Extra options of the place-and-route tool for hold repair, set in tools/
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}
