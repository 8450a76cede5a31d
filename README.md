# santoor-rmd

`rmd_top` is the intra luma rough mode decision engine of an AVS3 encoder
core. For every 8x8 luma block it forms 33 original neighbours, predicts
all 65 modes (DC, plane, bilinear and 62 angular), takes the 4x4 Hadamard
SATD of each, adds a rate estimate and keeps the eight cheapest modes in
one 256-bit record. Source luma arrives in 64x64 tiles on a 128-bit
stream, records leave on a 64-bit stream, and a 544-bit bus for the motion
search passes through with two register stages. The block is flat, on
ASAP7 at 1.0 GHz, with four SRAM macros.

![routed layout](runs/img/final_011.png)

Release 1.1 is the signed-off hand-off of the block. It is release 1.0
with ECO 1, which makes STATUS.SOF_ERROR write-1-to-clear (interface,
"Registers"), made as a patch in eco/ and a scripted ECO on the release
1.0 routed database. Its release run (runs/018: `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of commit a76c80e) ended
**SIGNOFF PASS** under the release bars for both release 1.0 and the ECO,
with the record of run 017 (commit 305d0d6) compared and every own check
passing on both layouts. Its views were built from the release database
and read back (integration notes, "Release 1.1 (ECO 1)"). The figures
below come from runs 017 and 018 unless a row says otherwise. The RTL of
release 1.0 is frozen (see the specification), and the tools that run each
step are named in tools/README.rst.

Release 1.0 (runs/010, runs/011) stays signed off: every run since builds
it again, and run 018 passed it under the release bars as well. What
release 1.1 changes for the chip (STATUS writes, scan chain order, added
cells; ports and pins unchanged) is in the integration notes.

## Targets and results (release 1.1)

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation | +50.5 ps worst (func, SS, inside lane 0, release 1.0's path) | runs/017, runs/018 |
| Hold, both modes, SS, FF and TT | no violation | +6.8 ps worst (FF, both modes) | runs/017, runs/018 |
| Ranker insert loop | one cycle, no exception | +117.9 ps on the routed layout (func, SS, sign-off parasitics), no exception or case on it | own checks in runs/017, runs/018 |
| Cycles per block, sustained | at most 88 | 88 (workload, 256x128) | sign-off bench in runs/017 |
| Bus latency | exactly 2 cycles | 2 | sign-off bench in runs/017 |
| Clear of SOF_ERROR seen in STATUS | from 11 pclk cycles | 11, at one-cycle resolution | sign-off bench in runs/017 |
| Static IR drop per rail | 3% | VDD 2.27%, VSS 1.80%, fed at the bump lattice of the specification (estimate) | runs/017 |
| SLVT share of cells | at most 32% | 9.21% | own check in runs/017 |
| Placed cells | about 50,000 planned | 66,432 (release 1.0: 66,380; planned size corrected to about 62,000 before hold buffers and fill) | runs/017 |
| Utilization | at most 60% final | 50.1%; core 257.31 x 129.06 um, die 260.01 x 131.76 um | own check in runs/017 |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 226 to 258 ps (SS), skew 32 ps; 140 to 163 ps (FF), skew 23 ps; pclk skew 21.5 and 16.2 ps | own check in runs/017 |
| Scan enable in shift | timed, no violation | setup +6,344.3 ps, hold +155.0 ps to 14,940 SE pins; +309.5 ps hold to the clock gates | own check in runs/017 |
| Scan chains | 16, within one flop | 933 to 934 flops; shift simulation through all 16 chains passed | own check in runs/017, runs/018 |
| Slew and capacitance | 320 ps slew; the kit's capacitance limits | passed; worst slew on the ECO's scan nets 196.4 ps at SS | runs/017, `make eco-scan-links` |
| Routing, DRC, LVS | clean | 0 router violations; 0 judged DRC markers, all 126 windows that the ECO drew in and 344 of the die's 378 windows checked clean; LVS by tracing | runs/018 |
| Mutants caught | 85% and 70% | 96.7% and 85% | runs/017 |
| Coverage | 90% lines and branches | 100% and 99.8% | runs/017 |
| Power, sustained workload | | 58.7 mW (estimate: SRAM views are typical only) | runs/017 |

Release 1.0's own table (runs/010 and runs/011) holds the same figures
within the changes below.

## ECO 1 (release 1.1)

Release 1.0 and the ECO layout from run 017 (`eco/eco1_compare.py`):

```
================================ =========== =========== ========
Figure                           Release 1.0 ECO 1       Change
================================ =========== =========== ========
Setup, func, SS (ps)             50.9        50.5        -0.4
Setup, func, TT (ps)             192.0       192.4       +0.4
Setup, func, FF (ps)             246.7       247.7       +1.1
Setup, shift, SS (ps)            4,650.3     4,650.3     -0.0
Setup, shift, FF (ps)            4,663.9     4,663.9     +0.0
Hold, func, SS (ps)              25.7        26.0        +0.3
Hold, func, TT (ps)              15.6        15.6        +0.0
Hold, func, FF (ps)              6.83        6.83        +0.00
Hold, shift, SS (ps)             21.2        20.9        -0.3
Hold, shift, FF (ps)             6.83        6.83        +0.00
Placed cells                     66,380      66,432      +52
Synthesized cells                56,386      56,341      -45
Cell area (um2)                  10,871.7    10,876.9    +5.2
Wire (um)                        1,086,321.0 1,087,582.0 +1,260.9
IR drop, worst rail (%)          2.27        2.27        +0.00
Power, workload (mW)             58.7        58.7        +0.0
Clock skew at the registers (ps) 19.8        19.8        +0.0
Port skew (ps)                   10.8        10.6        -0.1
================================ =========== =========== ========
```

Every slack that changed keeps release 1.0's worst path (runs/017 names
them): setup at SS from `gen_lane[0].u_lane/residual_pred[0]` to
`column_row[42]`, setup at TT and FF from `rec_ready` to
`u_record_queue/rec_data[20]`, func hold at SS from
`u_apb_regs/prdata[17]` to `lambda[0]`, and shift hold at SS from
`scan_in[9]` to `u_rst_apb/meta`.

| Target of the ECO | Limit | Result (runs 017 and 018) |
|---|---|---|
| Cells added, removed, moved | at most 120, 160, 0 | 58, 6, 0 |
| Nets rerouted | at most 250 | 109 (93 in run 015, 416 in run 012) |
| Frozen pins, outline, placement, clock tree | unchanged | passed |
| Equivalence with the resynthesized RTL | proved | passed |
| Clear seen in STATUS | from 11 pclk cycles | 11, measured at one-cycle resolution |
| Slew, capacitance, fanout | as release 1.0 | passed (run 015 failed on the scan links; fixed in 7bc6846, runs/016) |

The new flops sit beside their clock leaves and join four chains; their
four long scan links (109 to 137 um) are driven through a buffer beside
each driving cell and repeaters along the wire, 13 buffers in all
(runs/016 compares this with stitching the flops to local links and
handing flops on between chains). The router held every untouched net,
and clock nets whose non-default spacing a new wire would have broken
were routed again with it.

## What is closed and what is open

Closed: every check of the sign-off command and every project check on
both releases, the ECO's scan links within the slew limit, the clock
nets' spacing after the ECO, DRC on every window that the ECO drew in, and
the hand-off views of release 1.1, built from the release database and
read back.

Open, as limits of the sign-off rather than misses: the DRC deck runs on
sampled windows, and 34 of the die's 378 windows have not been checked on
the release 1.1 layout (none that the ECO drew in). The rtl check rests
part of its compare points on random cycles, while equivalence of the
placed netlist is proved in CI. ASAP7 has no LVS deck, so wires are traced
to pins. Power and IR drop are estimates, since the SRAM views are typical
only. No chip-level timing has used the hand-off views yet. The router
leaves one marker inside the abstracts of two abutting macros, which the
sign-off routing check does not count (runs/008). The STATUS latency of
the clear equals its bound, 11 pclk cycles, with no cycle to spare.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| rtl/ | SystemVerilog, one module per file, with the macro models in rtl/macros/ |
| model/ | reference model in Python and its unit tests |
| tb/ | self-checking top-level testbench |
| tests/cases/ | generated test inputs and expected records, with their generator |
| constraints/ | SDC per mode (func, shift) and the flow's SDC |
| flow/ | floorplan, macro, pin, region, power-grid, scan, clock-tree, ECO and hand-off view scripts for OpenROAD-flow-scripts |
| tools/ | tool-specific scripts, the make include, and which tool runs each step |
| signoff/ | sign-off configurations (release 1.0 and ECO 1), locked limits, feed points of the grid, and the pending list of what is open |
| eco/ | ECO 1: the patch of the RTL and testbench, its make include, and the scripts of the layout ECO |
| runs/ | table of runs and a record of each run that decided something |
| scripts/ | the project's own checks (floorplan and scan targets, utilization, clock trees, hold buffers, ranker exceptions and loop, scan enable paths, view read-back, feed points, congestion map) and the CI script |

## Use

The tools the project needs are the synthesizer, the place-and-route tool,
the simulator and the equivalence checker named in tools/README.rst,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3, and
the machine's sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, cases up to date, sign-off of lock, design, testbench, mutants and coverage, synthesis of ECO 1's patched RTL and sign-off of its lock, design and testbench, then synthesis, floorplan and placement with their checks, the early sign-off of the placed layout, the feed points against the floorplan, equivalence of the placed netlist with the RTL, the four-state run, the scan shift simulation and the SLVT share |
| `make synth` | synthesis into build/rmd/synth |
| `make place` | floorplan and placement into build/rmd/flow |
| `make report-place` | worst paths by unit, region fill, congestion and a picture |
| `make final` | clock tree, routing with the hold and slew ECO, fill and GDS into build/rmd/flow |
| `make signoff` | every stage from synthesis to GDS, the feed-point check, the sign-off command, then the project's own checks on the final layout: scan shift simulation, SLVT share, four-state run, utilization, clock trees, exceptions on the ranker, the ranker loop and the scan enable paths, and then the same for ECO 1 (`make eco-signoff`) (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_ARGS=--release` applies the release bars) |
| `make eco-sources`, `make eco-synth` | ECO 1's patch applied to a copy of the sources in build/eco1/src, and its synthesis |
| `make eco-layout`, `make eco-final` | the scripted ECO on the release 1.0 routed database (eco/eco1_layout.tcl; `ECO1_SCAN=stitch` joins the new flops to the chains by hand-overs in place of repeaters), then fill, final report and GDS of the ECO variant |
| `make eco-signoff`, `make eco-own-checks` | the ECO's sign-off configuration (signoff/rmd_eco1.toml) and the project's own checks on the ECO layout |
| `make eco-trial-check` | every sign-off check that a layout change can move, in three runs side by side, then the own checks, on a trial ECO layout before a record run |
| `make eco-views`, `make eco-views-check`, `make eco-paths`, `make eco-scan-links`, `make eco-picture` | views of the ECO layout and their read-back, worst paths through the new cells, slew, capacitance and slack of the scan nets that the ECO changed, and a picture of the ECO's cells and scan and clock wires |
| `make eco-broken` | broken copies of the patched RTL (eco/broken/) against their runs in both simulators; every copy must fail |
| `python3 eco/eco1_rerouted.py START_DEF FINAL_DEF`, `python3 eco/eco1_path_nets.py REPORT ...` | the nets whose wires the ECO changed, and what the ECO did to each net of a sign-off timing path |
| `python3 eco/eco1_windows.py BASE_DEF ECO_DEF RUN...` | the 10 um windows that ECO 1 drew in, and which of them DRC runs have checked clean |
| `python3 scripts/drc_windows.py [--list] [--planned] RUN...` | distinct windows that DRC runs checked clean; with `--planned`, the windows a draw cut out, to choose seeds (never a result) |
| `make views` | hand-off views for chip integration into build/rmd/views, after `make signoff` (integration notes) |
| `make views-check` | reads every view back and times the netlist, parasitics and constraints against the sign-off run |
| `make hold-buffers` | hold buffers of the final layout by class and unit, and the scan links by clock relation |
| `make ranker-rate`, `make sustained` | the ranker's input rate in the workload run, and one 3840x128 picture at full rate |
| `make sources` | the grid's feed points under the chip's bumps, into signoff/sources.toml |
| `make picture` | a picture of the final layout |
| `python3 model/test_model.py` | model unit tests |
| `python3 tests/cases/gen_cases.py` | regenerate the test cases |

`build/` is a link to a folder outside the checkout on the development
machines. A clean checkout makes it a plain folder.
