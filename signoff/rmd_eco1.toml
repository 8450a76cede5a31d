# ECO 1 (release 1.1): the release 1.0 layout changed by eco/eco1_layout.tcl
# to the patched sources. Held to the same locked limits as release 1.0.
include = ["signoff/rmd.limits.toml", "signoff/sources.toml"]
name = "rmd-eco1"
design = "$eco/design.json"

[vars]
eco = "build/eco1"
start = "build/rmd/flow/results/asap7/rmd/base"
build = "build/rmd/flow/results/asap7/rmd/eco1"

[files]
synth = "$eco/synth/rmd_top.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# The ECO starts from the release 1.0 layout and keeps its pins, outline,
# clock tree and placement. The new flops join the clock tree, and the cells
# that the patch leaves without loads leave the placement. Fillers that give
# way to new cells are not counted.
[frozen]
start = "$start/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config_sync*clear_request*",
  "u_tile_ingest*_0488_", "u_tile_ingest*_0359_", "u_apb_regs*_304_",
  "rebuffer19875", "rebuffer2154", "rebuffer6326",
]
reason = "ECO 1 adds four flops (the clear's pclk pulse, its two-flop synchronizer and the edge detector) to the clock tree; six cells of the old next-state logic of sof_error and pslverr are left without loads and removed"

# Size of the change, from the patch before the ECO runs: four flops and
# the next-state logic of six registers
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# our own models: the kit's 256x128 model ORs writes, the 64x256 has none
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 14 passes from the pclk flops to the clk flops in scan shift"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored, as the interface description states"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_valid", "u_config_sync.config_acknowledge", "u_config_sync.config_request", "u_config_sync.status_acknowledge", "u_config_sync.status_request", "u_config_sync.clear_request"]
reason = "request, acknowledge and configured levels of the snapshot handshakes, and the one-pclk-cycle clear of STATUS.SOF_ERROR, each into a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.rst_n_out"]
reason = "the core's synchronized reset clears the clk-side flag that the pclk side reads through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_snapshot", "u_config_sync.status_snapshot_sof_error", "u_config_sync.status_snapshot_pictures"]
to = ["u_config_sync.cfg_pending", "u_config_sync.status_sof_error", "u_config_sync.status_pictures"]
reason = "held snapshots, loaded when the request rises and captured only after the synchronized request arrives"

# Equivalence across synthesis
[[retimed]]
registers = ["u_mode_ranker.*"]
reason = "synthesis shares the ranker's duplicated insert-select copies (insert_keep, insert_shift), which are equal by construction; the equivalence checker proves the placed netlist equal to the RTL, and the random runs cover the rest"
