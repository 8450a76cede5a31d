# rmd_top from the placed design to GDS: clock tree, routing, fill and the final layout

include flow/config.mk

# Clock tree (specification, Clock trees)
# Skew is bounded, because the tree builder otherwise spends it on timing,
# and sign-off allows port registers only 50 ps from the mean arrival. Routing
# added 45 ps to the built tree's spread in run 007, so the bound is 20 ps.
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export CTS_ARGS               = -max_skew 20 -apply_ndr half \
	-root_buf BUFx16f_ASAP7_75t_SL \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_repair.tcl

# Repair, in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
# The hold ECO after detailed routing (flow/eco_hold.tcl) works on extracted
# wires. Its margin covers the most that the flow's extraction read hold
# better than sign-off's at any end of run 007 (5.6 ps at FF; 2.2 ps at the
# 99th percentile).
export ECO_HOLD_MARGIN    = 6

# Global routing
# Congestion is reported rather than fatal, so the map can be read.
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# Detailed routing and the final layout
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL         = flow/final_rc.tcl
