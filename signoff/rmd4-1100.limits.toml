# rmd4-1100: release 4.0 of the intra rough mode decision block, the
# four-lane part for 4K120 at 1.1 GHz, from its specification. Every bar is
# the 1.1 GHz grade's; the goals at the end are the four-lane part's own.
# Port budgets keep their times in picoseconds.
kind = "block"
kit = "asap7"
cells = 128000                  # ceiling on the synthesized netlist: twice the estimate of 64,000 cells at four lanes;
                                # the planned size itself is the specification's

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"                # signal and clock routing M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry the power mesh

[power.macro_mw]
fakeram_256x128 = 5.5           # tile and line buffers: 5 mW at 1.0 GHz, scaled to 1.1 GHz
fakeram7_64x256 = 4.4           # record buffer: 4 mW at 1.0 GHz, scaled to 1.1 GHz

# Clocks by mode. Setup at SS, hold at SS and FF (the kit's default corners).
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909               # 1.1 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in functional mode, outside the block, from the mean clock arrival;
# the same times as at 1.0 GHz
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["bus_in_*", "bus_out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Core reset and scan ports in functional mode: 300 ps outside, as at 1.0 GHz
[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Every other port, and every port in scan shift: 30% of its clock's period outside
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_block"   # sustained, from the workload run: 17 rounds of four cycles;
max = 68                            # a 4K120 stream leaves 70.7 cycles per block at 909 ps

[[goal]]
figure = "bench_bus_latency_cycles"
min = 2
max = 2

# Power at the sustained workload, at the typical corner, with the fixed macro
# figures above: 3.71 nJ per block at 68 cycles, 6% under release 3.0's 3.95 nJ.
# The outline is the part's own, from 47% at its first synthesis, and joins
# these goals when it is fixed.
[[goal]]
figure = "power_mw"
max = 60.0
