# rmd_top in scan shift: the 100 MHz tester clock on both clock ports
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Tester clock on clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Tester clock on pclk, the same phase as clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports pclk]

# scan_en is left free, and timed as an input on the tester clock below. A
# case of 1 on it, or on the clock gates' SE pins, would stop every clock at
# the gates, because OpenSTA passes no clock edge through an ICG whose SE is
# held at 1. The scan flops then time their D paths beside their SI paths,
# and the SE pins and the gates' test enables get setup and hold from scan_en.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Every port has 30% of the tester period outside, from the mean clock arrival.
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ports on clk
set core_in [get_ports {rst_n src_valid src_sof src_data[*] rec_ready bus_in_data[*] bus_in_side[*] scan_en scan_in[*]}]
set core_out [get_ports {src_ready rec_valid rec_last rec_data[*] bus_out_data[*] bus_out_side[*] scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ports on pclk
set apb_in [get_ports {presetn paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 3000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 3000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out
