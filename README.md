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

Release 1.0 is the signed-off hand-off of the block. Its release run
(runs/011: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
commit be4d5b6) ended **SIGNOFF PASS** under the release bars, and the
recorded runs 012 and 015 (commits 430b592 and a966c7a) built and signed
off the same netlist and layout again. The table below comes from runs
010 and 011. The RTL of
release 1.0 is frozen (see the specification), and the tools that run each
step are named in tools/README.rst.

Release 1.1 is release 1.0 with ECO 1, which makes STATUS.SOF_ERROR
write-1-to-clear (interface, "Registers"). The change is a patch in eco/
and a scripted ECO on the release 1.0 routed database. Its recorded
sign-off, run 017 (`make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 305d0d6), ended **SIGNOFF PASS** for both release 1.0
and the ECO, with every own check passing on both layouts. The release
run of 1.1 has not been made yet, so release 1.0 stays the hand-off until
it passes. See "ECO 1 (release 1.1)" below.

## Targets and results

Figures from the release run 011 and the recorded sign-off run 010 unless
a row says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, both modes, SS, FF and TT | no violation | +50.9 ps worst (func, SS, inside the lanes) | runs/010, runs/011 |
| Hold, both modes, SS, FF and TT | no violation | +6.8 ps worst (FF, both modes) | runs/010, runs/011 |
| Ranker insert loop | one cycle, no exception | +117.8 ps on the routed layout (func, SS, sign-off parasitics), no exception or case on it | `make ranker-loop`, `make ranker-exceptions` in runs/010 |
| Cycles per block, sustained | at most 88 | 88 (workload, 256x128); 88.00 at 3840x128 (60 tiles a row) | testbench runs `workload` and `make sustained` |
| Bus latency | exactly 2 cycles | 2 | testbench run `workload` |
| Static IR drop per rail | 3% | VDD 2.27%, VSS 1.80%, fed at the bump lattice of the specification (estimate) | runs/010 |
| SLVT share of cells | at most 32% | 9.22% (6,121 of 66,380 cells; the clock tree is SLVT) | `make slvt-share` in runs/010 |
| Placed cells | about 50,000 planned | 66,380, of them 2,511 hold buffers (planned size corrected to about 62,000 before hold buffers and fill) | runs/010 |
| Utilization | 47% at the floorplan, at most 60% final | 47.0%, 50.1% final; core 257.31 x 129.06 um, die 260.01 x 131.76 um | `make utilization` in runs/010 |
| Clock insertion and skew | at most 350 ps (SS) and 250 ps (FF), skew at most 80 ps | clk 226 to 258 ps (SS), skew 32 ps; 140 to 163 ps (FF), skew 23 ps; pclk skew 21 and 16 ps | `make clocks` in runs/010 |
| Scan enable in shift | timed, no violation | setup +6,343.8 ps, hold +154.2 ps to the SE pins; +309.2 ps hold to the clock gates | `make scan-enable` in runs/010 |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers (234 of the die's 378 windows checked clean over the release run and four more draws), LVS by tracing | runs/011 |
| Mutants caught | 85% and 70% | 93.3% and 85% | runs/010 |
| Coverage | 90% lines and branches | 100% and 99.8% | runs/010 |
| Power, sustained workload | | 58.7 mW (estimate: SRAM views are typical only) | runs/010 |

## ECO 1 (release 1.1)

Figures of the ECO layout from run 015, against release 1.0 from the same
run.

```
================================ =========== =========== ========
Figure                           Release 1.0 ECO 1       Change
================================ =========== =========== ========
Setup, func, SS (ps)             50.9        50.5        -0.4
Setup, func, TT (ps)             192.0       192.3       +0.3
Setup, func, FF (ps)             246.7       247.5       +0.9
Setup, shift, SS (ps)            4,650.3     4,650.3     -0.0
Setup, shift, FF (ps)            4,663.9     4,663.9     +0.0
Hold, func, SS (ps)              25.7        26.0        +0.3
Hold, func, TT (ps)              15.6        15.6        +0.0
Hold, func, FF (ps)              6.83        6.83        +0.00
Hold, shift, SS (ps)             21.2        21.3        +0.1
Hold, shift, FF (ps)             6.83        6.83        +0.00
Placed cells                     66,380      66,419      +39
Synthesized cells                56,386      56,341      -45
Cell area (um2)                  10,871.7    10,876.0    +4.3
Wire (um)                        1,086,321.0 1,087,550.8 +1,229.8
IR drop, worst rail (%)          2.27        2.27        +0.00
Power, workload (mW)             58.7        58.7        +0.0
Clock skew at the registers (ps) 19.8        19.8        +0.0
Port skew (ps)                   10.8        10.7        -0.1
================================ =========== =========== ========
```

| Target of the ECO | Limit | Result (run 015) |
|---|---|---|
| Cells added, removed, moved | at most 120, 160, 0 | 45, 6, 0 |
| Nets rerouted | at most 250 | 93 (416 in run 012) |
| Frozen pins, outline, placement, clock tree | unchanged | passed |
| Equivalence with the resynthesized RTL | proved | passed (run 014 failed here; fixed in a966c7a) |
| Clear seen in STATUS | from 11 pclk cycles | 11, measured at one-cycle resolution |
| Slew, capacitance, fanout | as release 1.0 | **failed**: 12 pins over the slew limit on the new scan links |

The ECO kept pins, outline, placement and clock tree, and every slack is
release 1.0's within 1 ps, with the same worst paths (runs/013 gives the
paths that run 012 had moved and the fixes). The router held every
untouched net, so 93 nets carry new wires. The ECO's views read back
(`make eco-views-check`, run 015), but are not handed off while the ECO
is not signed off. Twenty-five DRC draws on the ECO layout checked 114 of
the 118 windows that the ECO drew in clean (358 of the die's 378); four
are unchecked. Open: the slew on the scan links of the new clk flops,
which join chains more than 100 um away (runs/015-eco1-signoff.rst), and
the release run of 1.1.

## What is closed and what is open

Closed: every check of the sign-off command and every project check, the
floorplan over the whole core, the planned clock tree, hold repair at its
cause, the scan enable timed in shift mode, and the hand-off views, which
were built from the release database and read back (integration notes).

Open, as limits of the sign-off rather than misses: the DRC deck runs on
sampled windows, and 144 of the die's 378 windows have not been checked.
The rtl check rests part of its compare points on random cycles, while
equivalence of the placed netlist is proved in CI. ASAP7 has no LVS deck,
so wires are traced to pins. Power and IR drop are estimates, since the
SRAM views are typical only. No chip-level timing has used the hand-off
views yet. The router leaves one marker inside the abstracts of two
abutting macros, which the sign-off routing check does not count
(runs/008).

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
| `make eco-layout`, `make eco-final` | the scripted ECO on the release 1.0 routed database (eco/eco1_layout.tcl), then fill, final report and GDS of the ECO variant |
| `make eco-signoff`, `make eco-own-checks` | the ECO's sign-off configuration (signoff/rmd_eco1.toml) and the project's own checks on the ECO layout |
| `make eco-views`, `make eco-views-check`, `make eco-paths`, `make eco-picture` | views of the ECO layout and their read-back, worst paths through the new cells, and a picture with the new cells marked |
| `make eco-broken` | broken copies of the patched RTL (eco/broken/) against their runs in both simulators; every copy must fail |
| `python3 eco/eco1_rerouted.py START_DEF FINAL_DEF`, `python3 eco/eco1_path_nets.py REPORT ...` | the nets whose wires the ECO changed, and what the ECO did to each net of a sign-off timing path |
| `python3 eco/eco1_windows.py BASE_DEF ECO_DEF RUN...` | the 10 um windows that ECO 1 drew in, and which of them DRC runs have checked clean |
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
