# Simulator commands for the scan shift and the four-state run

# Scan shift: the script appends its harness, cell models and netlist, and
# poppy compiles and runs them at once. That takes about 6 s for the placed
# netlist, where the script's fallback in Verilator takes 2 minutes.
SCAN_SIM_CMD = poppy sim --threads 4 --top scan_shift_tb

# Four-state run of the testbench on the RTL, at the sign-off bench's clk
# period. poppy exits 1 on $error or $fatal, and the bench prints BENCH PASS
# only when it found no error.
FOUR_STATE_FILES ?= tb/rmd_tb.f
FOUR_STATE_CMD = poppy sim --threads 4 --seed 1 --top rmd_tb -f $(FOUR_STATE_FILES) +period_ns=$(CLK_PERIOD_NS)

# Ranker rate and the sustained run at picture width, outside the sign-off
# bench. RANKER_PROBE compiles in the testbench's count of ranker inputs.
PROBE_SIM_CMD = poppy sim --threads 4 --seed 1 --top rmd_tb -f tb/rmd_tb.f +define+RANKER_PROBE +period_ns=$(CLK_PERIOD_NS)

# Unit tests of single modules outside the sign-off bench (tests/)
UNIT_SIM_CMD = poppy sim --threads 4 --seed 1
