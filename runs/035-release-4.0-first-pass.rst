=============================================
035: the four-lane part's first full pass
=============================================

Release 4.0's sources (``LANES`` = 4, REVISION 0x40) went through their
first synthesis, the part's own outline and floorplan, placement, the
clock trees, routing and GDS, and ``make signoff`` on level
``rmd4-1100`` in the working build at 8 threads. Layout inputs are those
of commit b19a13d. The sign-off's bench, coverage, mutants and
gate-level runs simulated a working copy of the testbench while the
four-lane checks were still being written into it; the committed bench's
own runs are under "Testbench" below. The whole pass took 33 minutes, of
which synthesis to GDS took under 4::

  SIGNOFF FAIL rmd4-1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_cycles_per_block=68 bench_bus_latency_cycles=2 synth_cells=64171 die_area_um2=36941
           power_mw=56.169 period_ns=0.909 setup_slack_ns=0.039254 hold_slack_ns=0.006005

The only failure is the record check, because the level has no recorded
figures yet (a ``--record`` run writes them). Every other check passed,
and so did every own check: scan shift, SLVT share, four-state run,
utilization, clock trees and slews, exceptions on the ranker, the ranker
loop, the scan enable paths and the spare groups. The pass calls for no
RTL change, so the part's RTL is frozen at this commit's sources.

.. image:: img/final_035.png

First synthesis
===============

The netlist has 64,171 cells (16,280 registers, 15,530 um2), against the
plan's 64,000. Cells by unit (``scripts/cells_by_unit.py`` on the
synthesized netlists; run 001's four-lane column from its record):

=================== =========== =========== ===========================
Unit                Release 3.0 Release 4.0 Run 001, four lanes
=================== =========== =========== ===========================
lane 0              7,392       7,404       30,990 (all lanes)
lane 1              8,115       8,156
lane 2              8,924       8,903
lane 3                          7,066
mpm_store           8,190       8,188       8,308
gradient_unit       6,964       6,998       6,939
reference_builder   3,455       3,430       3,551
lane_scheduler      2,217       2,231       2,313
mode_ranker         2,149       2,175       2,466
block_fetch         2,064       2,159       1,985
bus_pipe            1,664       1,664       1,664
tile_ingest         1,070       1,070       400
config_sync         835         863         903
record_queue        717         708         804
apb_regs            354         355         338
SRAM wrappers       127         123         85
top-level glue      2,601       2,678       2,948
total               56,838      64,171      63,697
=================== =========== =========== ===========================

The fourth lane adds 7,066 cells and the whole part 7,333, against run
001's 7,235. Lane 3 is the smallest, since it runs angular modes alone:
DC, plane and bilinear (modes 0 to 2) fall on lanes 0 to 2. The reset
synchronizers' 6 cells are counted with the glue. Since run 001 the lanes' sum grew from
30,990 to 31,529 and ingest from 400 to 1,070 (the source beat register
and the power recovery's gates). The specification's planned size is
corrected to 64,000 synthesized and about 76,400 placed cells.

Outline and placement
=====================

``flow/outline.tcl`` counted 16,841 um2 of cells (every flop as its scan
twin) and macros, and kept release 1.1's 478 rows: core 277.668 x 129.06
um (47.0%, 2.15:1), die 280.368 x 131.76 um. The project's floorplan check
passed with every edge's pin order, the pin layers and the 1,088 bus
heights equal to release 1.1's pins view; it failed as it should on a copy
of the placed DEF with ``bus_in_data[5]`` moved up by 0.576 um, and on one
with ``src_data[3]`` moved 3 um west, out of order. Regions (fill at the
floorplan):

=========== ========================= ======== ======
Region      Place (um)                Cells    Fill
=========== ========================= ======== ======
ranker      75.6 to 113.3, y 51 to 88 2,884    38.1%
lane0       113.3 to 148.7            7,408    38.1%
lane1       148.7 to 187.0            8,156    38.1%
scheduler   187.0 to 202.9            2,231    38.1%
lane2       202.9 to 245.2            8,904    38.1%
lane3       245.2 to 279.0            7,073    38.2%
rank2       262.9 to 279.0 (band)     1,088    32.8%
=========== ========================= ======== ======

Placed timing at SS (ideal clocks, placement parasitics, OCV and
uncertainty in), path by path, from ``make report-place`` and a query of
the same database:

=============================== ========== ==============================
Path class                      Placement  After the tree's repair
=============================== ========== ==============================
core reset into fetch, builder, -345.9 ps  met (worst of all +24.7 ps)
bus ranks, MPM store, record
queue
lanes, internal                 +20.1 ps   +24.7 ps (lane 1, plane)
ranker insert loop              +27.9 ps   +78.1 ps at sign-off
scheduler into lane 0           +225.5 ps
scheduler into lane 1           +240.1 ps
scheduler into lane 2           +32.7 ps
scheduler into lane 3           +184.1 ps
lane 0 into ranker              +352.3 ps
lane 1 into ranker              +452.0 ps
lane 2 into ranker              +335.6 ps
lane 3 into ranker              +273.3 ps
ports                           +4.6 ps
=============================== ========== ==============================

Every class but one is inside the period at placement. The exception is
the core reset: the synchronizer's output reaches every unit's reset
gates, and at placement the net was left with a weak tree (an INVxp67
driving 52.5 fF with a 1,000 ps edge, and a NOR2xp33 into rank 2's
sideband with 1,281 ps). The resize step after global placement added one
buffer to the whole design where release 3.0's added 1,234, and the
setup repair then set the reset's ends apart as lying far behind the
others. Three trials in a scratch worktree did not remove the miss
(-323 ps with the synchronizer in lane 0's region, -324 ps with the delay
cells barred from the setup repair, -445.8 ps with a slew repair at 288 ps
ahead of the setup repair), so none went in. After the clock
tree the repair buffers the net, and every path meets 909 ps with +24.7 ps
at SS before routing. The placement figure stays a weakness of the flow
for the closure job: the reset tree should be built at placement.

Lane 3's cost reaches the ranker's input register through wire and the
four-way AND-OR select, 130 to 170 um, with +273.3 ps at placement and
+305.5 ps at sign-off (worst lane into the ranker, at the block gate's
enable). The register at the ranker's input of the plan's fallback is not
needed, since the ranker already registers the selected cost before its
rate and cost stages (review, F2). The scheduler's paths into lane 2 are
the tightest of the lane row (+32.7 ps placed, +50.3 ps at sign-off),
through the bilinear stage's column base.

Results
=======

================================ ====================== ========================
Figure                           Release 4.0 (035)      Release 3.0 (033)
================================ ====================== ========================
setup, func SS / TT / FF         +39.3 / +163.5 /       +29.3 (SS)
                                 +205.3 ps
setup, shift SS                  +4,643.9 ps            not recorded here
hold, func SS / TT / FF          +24.5 / +14.3 / +6.0   +5.3 (FF)
hold, shift SS / TT / FF         +24.5 / +14.3 / +6.0   not recorded here
ranker insert loop               +78.1 ps               +56.3 ps
cycles per block, bus latency    68, 2                  88, 2
synthesized cells                64,171                 56,838
placed cells                     76,410 and 4 macros    about 69,900 (run 028)
utilization                      50.5%                  50.6%
SLVT share                       15.43%                 13.99%
spare groups, worst distance     117, 11.65 um          109, 11.53 um
hold cells                       2,025                  2,462
clk insertion, skew (SS)         270.5 to 300.2, 29.6   241.6 to 268.9, 27.3
clk insertion, skew (FF)         170.8 to 192.2, 21.3   149.6 to 170.8, 21.2
SRAM pin to registers in 50 um   at most 15.8 ps (SS)   at most 14.0 ps
clock-path slews                 19,453 pins, least     18,273 pins, least
                                 margin 170.2 ps        margin 180.6 ps
scan chains                      16 of 1,017 to 1,018   16 of 950 to 951
static IR drop (VDD, VSS)        2.50%, 1.17%           1.76%, 1.20%
power, workload (estimate)       56.17 mW               49.39 mW
router violations, overflow      0, none (a)            0, none
DRC, three draws                 0 (196 of 406 windows) 0 (76 of 378)
================================ ====================== ========================

(a) The global router ends with 5,008 gcell edges over the adjusted
capacity, every one with free tracks, as in release 3.0's runs. Its
tightest area (60.4, 118.6 um, 111%) lies by rank 1's fence over the
line buffer, as the congestion map shows.

.. image:: img/congestion_035.png

The worst setup path is in lane 2 (``residual_pred[80]`` into
``column_row[119]``), and the worst hold path is the source beat register
into tile buffer 1 at FF. The worst VDD drop is at the east end of lane
3's row (275.9, 4.9 um). The chip's VDD bump column at x 280 um stands
over the die's east margin, so the straps east of x 255 um are fed from the
VDD bumps at x 230 um, and the drop rose from 1.76% to 2.50% at 56.2 mW.
The sign-off's cell check read "64114 cells (at most 1.92e+05), ...
128000 planned", that is, it takes the level's ``cells`` as the planned
size.

Cells by class
==============

The final layout holds 76,410 standard cells besides the four macros
(fill and tap cells aside), by class from ``make power-baseline``:

================================= ======
Class                             Cells
================================= ======
cells of the units (synthesized,  59,694
resized and scan-swapped)
top-level repair buffers          5,696
top-level synthesized cells       1,680
planned bus repeaters             1,625
spare cells (117 groups)          1,638
clock tree buffers                1,392
remapped top-level gates          1,353
scan enable buffers               1,082
hold cells                        2,025
port and scan port buffers        224
scan lockup latch                 1
total                             76,410
================================= ======

Power against release 3.0 and the plan
======================================

Typical corner on the sustained workload, from ``make power-baseline`` on
this run (the tables add up to the sign-off's 56.169 mW):

============== ============= ============= =======
Class          Release 3.0   Release 4.0   Change
============== ============= ============= =======
sequential     11.502        14.385        +2.883
combinational  10.344        12.747        +2.403
clock          5.061         6.255         +1.194
macro          22.478        22.783        +0.305
total          49.385        56.169        +6.784
============== ============= ============= =======

Against the plan's estimate, part by part:

=========================== ========= ========= ==========================
Part                        Plan (mW) Run 035   Counted as
=========================== ========= ========= ==========================
fixed macro figures         20.9      20.90     ``power.macro_mw``
lanes                       18.9      19.28     four lanes 18.28 and their
                                                top-level repair buffers
                                                1.00
clock tree                  5.3       6.26      trees, leaf nets, gates
bus                         3.7       3.98      ranks 2.51, planned
                                                repeaters 1.34, port
                                                repair buffers 0.13
rest                        7.4       5.75      SRAM Liberty power 1.88,
                                                units, glue, hold and
                                                spares
new layout                  0.5       in each
total                       56.7      56.17
=========================== ========= ========= ==========================

The total lands within 0.5 mW of the plan, but not part by part. The
clock tree draws 1.0 mW more than planned: 15,969 clk registers hang on
1,020 leaf buffers, and the longer core lengthens every branch. The rest
draws 1.6 mW less, since the units other than the lanes did not scale
with the block rate (the gradient unit 1.08 mW, the ranker 0.93 mW). The
goal of 60.0 mW holds with 3.8 mW to spare. Energy per block is 3.47 nJ
(56.17 mW over 68 cycles of 909 ps), against the goal's 3.71 nJ.

Testbench
=========

The bench was written from the specification for four lanes by a
designer who did not change the RTL (verification, "The four-lane part
(release 4.0)"). Its difference from release 3.0's bench (commit 3699534),
change by change:

* REVISION 0x40 expected, and the lanes field equal to the build's lane
  count (from a first read of ID, held to the build by the measured rate
  and, with ``RANKER_PROBE``, by the design's ``LANES``), no longer 3 or 4.
* The block period 4 ceil(65 / LANES), 68 cycles, replaces the literal
  88: the rate limit of ``workload`` and ``sustained``, which now also
  fails a rate a cycle or more under the period, the backpressure stall
  (10,528 cycles) and the stopped-fetch limits (5,352 and 13,056 cycles).
* ``workload`` reads ID after its traffic, so its traffic, on which power
  is measured, keeps release 3.0's timing.
* With ``RANKER_PROBE`` (``make ranker-rate``, ``make sustained``): at most
  one cost at the ranker in a cycle; mode m from lane m mod LANES in cycle
  4(m div LANES) + m mod LANES of its block, first on mode 0 and last on
  mode 64, no cycle without a cost inside a block; every block boundary at
  the specified spacing (4 cycles); the next block's first cost in the
  rate stage no earlier than the last insert of the block before.
* ``b2b`` checks that each picture's ``src_sof`` beat is taken before the
  previous picture's last record and that each picture runs at the
  period; ``backpressure`` checks that ``src_ready`` stays low for more
  than a tile period during the stall.
* ``single`` ends with 32 trials that release three records and send a
  tile's held last beat 0 to 31 cycles later, which reaches the read
  sequence's branch (``block_fetch.sv`` line 315) that four lanes no
  longer reached with release 3.0's runs.

Each new check was seen to fail on a bad input (verification, "Seen to
fail"). On the committed bench, from ``signoff run signoff/rmd4-1100.toml
--only GROUP -j 4``:

============================== ==========================================
Run                            Result
============================== ==========================================
bench                          12 of 12 runs, 68 cycles per block, bus
                               latency 2, STATUS cleared from 11 pclk
                               cycles
coverage                       100% of 1,205 lines, 443 of 444 branches
                               (99.775%, as release 3.0); the histogram
                               saturation is the branch left
mutants                        96.7% (29 of 30, 1 set aside) and 85% (17
                               of 20); the four survivors of release 3.0,
                               no new one
``make ranker-rate``           65,536 of 66,560 costs right after
                               another, 1,023 of 1,023 boundaries at 4
                               cycles, next block in the rate stage 1
                               cycle after the last insert
``make sustained``             68.00 cycles per block, 7,679 of 7,679
                               boundaries at 4 cycles
four-state, ingest unit,       pass
power probe
============================== ==========================================

Two weaknesses stay. Without the probe, a wrong lanes field is caught
only by the rate check of ``workload`` and ``sustained``, since ``apb``
accepts any field that matches its own first read. ``b2b`` overlaps its
two pictures in ingest and fetch but not at the ranker, where the 256
beats of picture 1's first tile leave a 190-cycle gap; ``workload`` runs
its pictures back to back at the ranker.

Not run
=======

The sign-off ran once, without ``--record``, so its record check failed
and the level has no recorded figures; the miss stands in
``signoff/pending``. The sign-off's gate-level runs used the working copy
of the bench, not the committed one; run 036 repeats the whole pass with
the committed bench. DRC ran on the 82 windows that the
draw cut out. Two further draws on the same GDS (``signoff run
signoff/rmd4-1100.toml --only drc --seed 2`` and ``--seed 3``, each in
its own folder, about 20 minutes each) passed, and
``scripts/drc_windows.py`` counts 196 of the die's 406 windows checked
clean over the three draws; the other 210 were not checked. LVS is by
tracing, as ASAP7 has no LVS deck, and power and drop are estimates,
since the SRAM views are typical only. No hand-off views were built.
