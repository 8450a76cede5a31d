# Hook before global routing: laypnr's hold repair after global routing
# takes the same options as the flow's other hold repairs (HOLD_REPAIR_ARGS),
# so it pads no end that already meets the margin (RSZ-9495).
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
