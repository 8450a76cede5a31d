=============================================================
037: release 4.0 laid out again for the STATUS core-reset fix
=============================================================

STATUS returned SOF_ERROR and PICTURES from before a core reset in the
read set up at the third pclk edge after the synchronized reset fell. The
configuration crossing cleared its held fields one pclk edge after its
core-reset synchronizer fell, and the APB registers take read data at the
end of the setup phase, so one register too many stood between the
synchronizer and the read mux. From commit 3b5e30b the held registers
(``status_sof_error_held``, ``status_pictures_held``) are still cleared
while the core is seen in reset, and the outputs are those registers ANDed
with the synchronizer's output. That is the only change to RTL,
constraints or flow in this round, so the block was laid out once, from
synthesis, rather than patched by an ECO.

``make signoff`` ran in the working build at 8 threads on the layout
inputs of commit 3b5e30b, in 44 minutes. The configuration at that time
listed the ranker's three insert selects under ``[[retimed]]`` (in place
of the whole ranker), and the bench was the one before the new STATUS
checks (f85aea2 added them)::

  SIGNOFF OPEN rmd4-1100 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_cycles_per_block=68 bench_bus_latency_cycles=2 synth_cells=64138 die_area_um2=36941
           power_mw=55.884 period_ns=0.909 setup_slack_ns=0.046667 hold_slack_ns=0.006751

Every own check passed: scan shift, SLVT share, four-state run,
utilization, clock trees and slews, exceptions on the ranker, the ranker
loop, the scan enable paths and the spare groups. Run 038 repeated the
pass from a clean clone with the committed bench and configuration, and
its final DEF equals this run's.

.. image:: img/final_037.png

The picture and the congestion map below are drawn from run 038's build,
whose final DEF is this run's.

Results
=======

================================ ====================== ======================
Figure                           Run 037                Run 035
================================ ====================== ======================
setup, func SS / TT / FF         +46.7 / +139.1 /       +39.3 / +163.5 /
                                 +186.1 ps              +205.3 ps
setup, shift SS                  +4,657.3 ps            +4,643.9 ps
hold, func SS / TT / FF          +25.3 / +14.7 / +6.8   +24.5 / +14.3 / +6.0
ranker insert loop               +50.3 ps               +78.1 ps
synthesized cells                64,138                 64,171
placed cells                     76,334 and 4 macros    76,410 and 4 macros
hold cells                       2,060                  2,025
utilization                      50.6%                  50.5%
SLVT share                       16.11%                 15.43%
spare groups, worst distance     117, 12.16 um          117, 11.65 um
clk insertion, skew (SS)         264.5 to 303.7, 39.1   270.5 to 300.2, 29.6
clk insertion, skew (FF)         168.1 to 191.6, 23.5   170.8 to 192.2, 21.3
mean clk arrival (SS, FF)        282.4, 179.7 ps        285.6, 182.7 ps
SRAM pin to registers in 50 um   at most 16.2 ps (SS)   at most 15.8 ps
clock-path slews                 19,525 pins, least     19,453 pins, least
                                 margin 180.6 ps        margin 170.2 ps
scan chains                      16 of 1,017 to 1,018   16 of 1,017 to 1,018
static IR drop (VDD, VSS)        2.53%, 1.24%           2.50%, 1.17%
power, workload (estimate)       55.88 mW               56.17 mW
router violations, overflow      0, none (a)            0, none
DRC                              0 (336 of 406 windows, 0 (196 of 406, three
                                 ten draws)             draws)
================================ ====================== ======================

(a) The global router ends with 4,604 gcell edges over the adjusted
capacity, every one with free tracks. Its tightest area (60.4, 125.4 um,
110%) lies by rank 1's fence over the line buffer, as in run 035.

.. image:: img/congestion_037.png

The worst setup path is in lane 2 (``interp_fraction[1]`` into
``residual_pred[29]``), and the worst hold path is the source beat
register into tile buffer 0 at FF. Power splits into 22.79 mW in the
macros (20.9 mW of it the fixed SRAM figure), 14.17 mW in registers,
13.12 mW in logic and 5.80 mW in the clock trees. The worst VDD drop is at
the east end of lane 3's row (275.0, 3.8 um), fed from the VDD bumps at x
230 um, as in run 035. The ranker loop lost 27.8 ps of margin against run
035 with the new placement, and still meets with 50.3 ps.

At placement the core reset's fanout missed again, by 366.5 ps into rank
2's sideband (``make report-place``; run 035: 345.9 ps), and the repair
after the clock tree buffered it as before. Two more classes missed at
placement with ideal clocks, where run 035 met: rank 2 into the bus output
ports by 62.9 ps (run 035: +4.6 ps) and lane 2's internal paths by 14.3
ps (run 035: lanes +20.1 ps). Both met after the tree and its repair, and
at sign-off.

The DRC draws were seeds 1 (the sign-off run) and 2 to 10, each
``signoff run signoff/rmd4-1100.toml --only drc --seed N -j 2`` on this
layout, every one passing. ``scripts/drc_windows.py`` counts 336 of the
die's 406 windows checked clean; the other 70 were not checked.

Equivalence with the RTL
========================

The sign-off's ``rtl`` check passed in this run with the three insert
selects listed. It was then run alone on the same layout with other
configurations, each ``--only rtl`` with its own output folder:

=============================== ==================================== =======
Configuration                   Result                               Time
=============================== ==================================== =======
no ``[[retimed]]`` entry        fail: 216 of 16,500 registers differ 393 s
``insert_shift`` alone listed   pass, 7 of 7                         503 s
three insert selects listed     pass, 7 of 7 (the sign-off run)      in run
committed (no entry, the miss   open, with the ``tool:`` row of      372 s
listed)                         ``signoff/pending``
=============================== ==================================== =======

Without the entry the check reports the three copies of ``insert_shift``,
``insert_new`` and ``insert_keep`` and the list (``list_key``) as
different, and ``insert_shift[0..2][7]`` of the final netlist as without
a partner. The final netlist holds all 69 copy registers under their RTL
names, so synthesis merges none. The check reads each copy of
``insert_shift``, declared ``[7:1]``, as a word numbered 0 to 6, so it
pairs the copies one bit apart. With ``insert_shift`` alone taken out of
the pairing, every other ranker register was proved or left to the random
runs as the check's other undecided points are (``block_rate7_less``, 18
bits). The whole ranker entry of earlier runs is gone, the miss stands in
``signoff/pending`` as the command's, and ``make equiv-final`` (added to
``make signoff``) proved the final netlist equal to the RTL in 3 min 44 s::

  Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

In every configuration the check left about 2,225 of some 50,300 compare
points to 20,000 random cycles, most of them in the lanes' residual and
transform registers.

Not run
=======

The record (no ``--record``; the level's record is taken once the bench
is locked and the outline joins the limits), 70 DRC windows, the hand-off
views, and LVS beyond tracing wires to pins. The new STATUS checks ran in
the bench of run 038, not in this run.
