=====================================================
033: release 3.0 signed off on level rmd-1100-lp
=====================================================

Release 3.0 with the power recovery: the source beat register, a clock
gate on each SRAM, gates on the free register groups, the planned bus
repeaters and the kit's delay cells for hold. ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of commit 1c75f7e with an
empty build folder at 8 threads, in 41 minutes::

  SIGNOFF PASS rmd-1100-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=56838 ... power_mw=49.385 period_ns=0.909 setup_slack_ns=0.029335 hold_slack_ns=0.005343 ...

``--record`` wrote the run's figures into ``runs/signoff.csv`` as the
rows of ``rmd-1100-lp``, so the record check did not compare them. Every
own check passed: scan shift, SLVT share, four-state run, utilization,
clock trees and slews, exceptions on the ranker, the ranker loop, the
scan enable paths and the spare groups. The goals check passed with
``power_mw`` at 49.385 mW against at most 54.0 mW. The layout is the
same as that of trial 032 (same figures to the last digit), which ran the
same flow at 6 threads. An earlier record run of commit 607aece was
stopped while its sign-off checks ran (every check that had finished had
passed), because CI's placement check failed on that commit (the bus
plan's cells were not yet on the supply nets at placement) and the delay
cells were still to come.

.. image:: img/final_033.png

Results
=======

============================== ======================= ===================
Figure                         Release 3.0 (033)       Sources only (028)
============================== ======================= ===================
setup, worst (func, SS)        +29.3 ps                +17.7 ps
hold, worst (FF)               +5.3 ps                 +5.4 ps
ranker insert loop             +56.3 ps                +63.1 ps
synthesized cells              56,838                  57,190
utilization                    50.6%                   51.3%
SLVT share                     13.99%                  12.76%
spare groups, worst distance   109, 11.53 um           109, 11.21 um
hold cells                     2,462                   2,885
clk insertion, skew (SS)       241.6 to 268.9, 27.3 ps 208 to 254, 45.6 ps
clk insertion, skew (FF)       149.6 to 170.8, 21.2 ps not recorded
SRAM pin to registers in 50 um at most 14.0 ps (SS)    not measured
scan chains                    16 of 950 to 951 flops  16 of 933 to 934
static IR drop (VDD, VSS)      1.76%, 1.20%            2.50% worst
power, workload (estimate)     49.39 mW                65.01 mW
mutants, coverage              96.7/85%, 100/99.8%     96.7/85%, 100/99.8%
DRC on the record's draw       0 (76 windows)          0
============================== ======================= ===================

The worst setup path is the ranker's rate stage (``next_lambda[0]`` into
``block_rate7_less[21]``) and the worst hold path the ranker's list into
the record buffer's data pins. The source port no longer holds either end:
its inputs end at the beat register. Every clock-path pin (18,273 on
1,534 nets) meets its slew limit in both modes at SS and FF, the least
margin being the record buffer's clock pin at 46.4 ps against 227 ps,
and each SRAM clock pin lies within 3.1 to 14.0 ps of every register
within 50 um. The frozen check found no change of pins, pin order or
outline against release 1.1's pins view.

Power by class
==============

Typical corner on release 2.1's sustained workload, mW, from ``make
power-baseline`` on this run (the tables add up to the sign-off's figure).

============== ============= ============= ===========
Class          Release 2.1   Release 3.0   Saved
============== ============= ============= ===========
sequential     13.799        11.502        2.297
combinational  11.541        10.344        1.197
clock          5.797         5.061         0.736
macro          33.334        22.478        10.856
total          64.471        49.385        15.086
============== ============= ============= ===========

Release 3.0 draws 23.4% less than release 2.1. By unit, the four SRAMs
went from 33.33 to 22.50 mW (their clock pins from 11.82 to 0.97 mW), and
the bus from about 4.3 mW (ranks 2.4 mW, 2,051 repair buffers 1.8 mW) to
3.68 mW (ranks 2.16 mW, and 2,963 cells between the ports and the ranks
1.52 mW, 1,596 of them planned). The gradient unit draws 0.87 mW, the MPM
store 0.05 mW and the clock tree 4.95 mW. The three lanes (14.16 mW) and the bus ranks'
1,088 free flops are now the largest parts besides the fixed macro
figures.

===================== ======== =========== ================
Measure               Estimate Measured    Between
===================== ======== =========== ================
SRAM clock gates      10.5 mW  10.85 mW    runs 028 and 029
free register groups  2.3 mW   2.84 mW     runs 029 and 030
planned bus repeaters none     1.08 mW     runs 030 and 031
delay cells for hold  0.1 mW   0.64 mW     runs 031 and 032
clock tree rebuilt    0.2 mW   in each row runs 028 to 032
===================== ======== =========== ================

Each step is measured between trials, each a layout of its own, so a row
also carries the change of placement between them (run 028 showed 0.5
mW for a new layout alone). The hold cells themselves draw 0.138 mW, as
before (0.132 mW in run 028); the delay cells' 0.64 mW came with the
placement that changed with them.

Buffers by cause
================

``make repair-buffers`` on this run's final layout classified all 12,647
top-level buffers by the step that added them and their path class. On
the bus, the span between the ranks holds 1,089 cells, 1,088 of them
planned; from rank 2 to the output ports 839 (508 planned, 293 hold, 38
slew and setup); and from the input ports to rank 1 712 (414 hold, 225
setup, 43 slew and 30 port buffers). ``make power-baseline`` counts the
hold cells by the worst path through each: the MPM store 455, the bus
inputs into rank 1 420, the ranks' scan links 312, rank 2 to the output
ports 293, the configuration crossing 187 and the source port into the
beat register 186, 2,462 in all. Each class comes from a launch clock, or
a 0 ps minimum input delay, that is earlier than the capture clock by more
than the path's own delay, and each is now a chain of delay cells rather
than of buffers.

Not run
=======

DRC ran on the 76 windows that the record's draw cut out. Probes of seeds
1 to 60 on this GDS (``scripts/drc_seeds.py``, a plan, never a result)
cover 372 of the die's 378 windows with 24 more draws; six windows, (0,6),
(1,13), (3,12), (4,6), (5,5) and (7,2), lie over the tile, line and record
buffers and no seed of the 60 draws them. The further draws are in the
release run's record. LVS is by tracing, as ASAP7 has no LVS deck, and
power and drop are estimates, since the SRAM views are typical only.
