# rmd_top for the layout flow: operation with scan_en left free, so that the
# shift paths get hold repair

source constraints/common.sdc

# scan_en switches only under the 100 MHz tester clock, eleven clk periods
# long, so its setup counts over ten cycles. In operation the tester holds it
# at 0 (the func sign-off sets that case), and in shift every clock runs at
# 10 ns, so no path from scan_en ever has to settle within one 909 ps cycle.
# Timed at 1.1 GHz, the SE pins of every flop would get a tree of strong
# buffers crowded round its root. Neither sign-off mode carries this exception.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
# The hold check stays at the edge that launches scan_en. Into pclk, whose
# period is already 10 ns, the paths keep the single cycle.

