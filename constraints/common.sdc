# rmd_top in operation: clocks, crossings, variation and port budgets, which
# the flow and sign-off share. Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports pclk]

# Crossings between clk and pclk
# The configuration snapshot is held from before its request rises until the
# acknowledge falls, so every path into clk needs only arrive within one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Status words and the acknowledge cross back to pclk the same way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Their hold is left out only in operation (func.sdc): in scan shift both
# clocks carry the tester clock and the same paths have a hold check, so the
# flow repairs hold on them.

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

# Port budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Source stream
set source_in [get_ports {src_valid src_sof src_data[*]}]
set_input_delay {*}$core -max 400 $source_in
set_input_delay {*}$core -min 0 $source_in
set_output_delay {*}$core -max 400 [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# Record stream
set record_out [get_ports {rec_valid rec_last rec_data[*]}]
set_input_delay {*}$core -max 500 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 500 $record_out
set_output_delay {*}$core -min 0 $record_out

# Motion search bus
set bus_in [get_ports {bus_in_data[*] bus_in_side[*]}]
set bus_out [get_ports {bus_out_data[*] bus_out_side[*]}]
set_input_delay {*}$core -max 450 $bus_in
set_input_delay {*}$core -min 0 $bus_in
set_output_delay {*}$core -max 450 $bus_out
set_output_delay {*}$core -min 0 $bus_out

# APB
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Resets, 30% of their clock's period
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 3000 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# Scan, 30% of the clk period
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 300 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
