# SLVT on the failing cones: every cell on the worst path into an end under
# SLVT_SLACK takes the SLVT cell of the same function and size

source flow/util.tcl

proc slvt_master {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} fast]} {
    return "NULL"
  }
  [ord::get_db] findMaster $fast
}

proc slvt_round {margin} {
  set swapped 0
  set ends 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cells [get_cells -quiet -of_objects $pin]
      if {$cells eq ""} continue
      set inst [sta::sta_to_db_inst $cells]
      if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set fast [slvt_master [$inst getMaster]]
      if {$fast eq "NULL"} continue
      $inst swapMaster $fast
      incr swapped
    }
  }
  list $ends $swapped
}

proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [master_of $inst]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $cells}
}

# A swap moves the worst path of an end to another branch of its cone, so
# the rounds go on until no cell changes or the share reaches its cap.
proc slvt_cones {margin share_cap} {
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    lassign [slvt_round $margin] ends swapped
    set share [slvt_share]
    puts [format "SLVT round %d: %d ends under %.1f ps, %d cells to SLVT, share %.2f%%" \
      $round $ends $margin $swapped $share]
    if {$swapped == 0 || $share > $share_cap} break
  }
}
