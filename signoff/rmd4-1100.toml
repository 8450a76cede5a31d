# Release 4.0, the four-lane part (release 3.0's function with four lanes,
# REVISION 0x40), on level rmd4-1100: the 1.1 GHz grade's bars and the part's
# own goals, in its own outline
include = ["signoff/rmd4-1100.limits.toml", "signoff/sources.toml"]
design = "design.json"

# The build folder; a trial layout is judged with -D build=build/NAME.
[vars]
build = "build/rmd"

[files]
synth = "$build/synth/rmd_top.v"
def = "$build/flow/results/asap7/rmd/base/6_final.def"
gds = "$build/flow/results/asap7/rmd/base/6_final.gds"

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
reason = "lockup latch where the chain that holds the pclk flops passes on to clk flops in scan shift"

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
to = ["u_config_sync.cfg_pending", "u_config_sync.status_sof_error_held", "u_config_sync.status_pictures_held"]
reason = "held snapshots, loaded when the request rises and captured only after the synchronized request arrives"

