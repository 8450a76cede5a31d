================
018: Release 1.1
================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
a76c80e with an empty build folder, in 69 minutes. It built release 1.0
and ECO 1 again and ran both configurations under the release bars, with
the record of run 017 compared, and then the own checks on both layouts.
Both passed::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rmd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's DEF and netlist are the same files as those of run 017 (equal
SHA-256), and release 1.0's DEF is the same as in run 017. Figures of the
ECO: setup +50.5 ps (func, SS), hold +6.8 ps (FF), 58 cells added, 6
removed, none moved, 109 nets rerouted, IR drop 2.27%, 58.7 mW. The own
checks on the ECO layout gave the figures of run 017::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.21% against at most 32%
  Final: 16646 um2 in 66432 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock pclk slow insertion  236.5 to  258.0 ps (at most 350), skew  21.5 ps (at most 80)
  Slack  117.9 ps (clock clk, period 1000 ps)          (ranker insert loop)
  Scan enable paths passed

Views
=====

``make eco-views`` and ``make eco-views-check`` ran in the same clone
after the release run, on its database and its sign-off parasitics::

  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  Parasitics: 66 drivers without parasitics, 66 of them without a load; 0 with a load, 0 partly annotated
  Worst setup slack, func at SS: 50.5 ps at sign-off's worst endpoint here, 50.5 ps at sign-off, difference +0.0 ps (tolerance 2.0); worst here 50.5 ps
  VIEWS READ-BACK PASS
  Crossing scan_in[9], constraints without exceptions: setup slack 348.9 ps in the block, 283.3 ps through the view, difference -65.6 ps
  Crossing scan_in[9], constraints without exceptions: hold slack 38.4 ps through the view

Each timing view and each set of constraints was written in a session
that held only its own corner.

DRC over the ECO's windows
==========================

The ECO drew in 126 of the die's 378 windows of 10 um (cells added or
wires changed, ``eco/eco1_windows.py`` against release 1.0's DEF). The
sign-off command checks 76 windows a draw, chosen by the seed, and some
windows come up rarely: over the 24 draws of run 015, (2,11), (4,9),
(4,13), (7,4) and (8,4) never did. The windows that a seed draws depend
on the seed alone (seed 1 drew the same windows on run 015's layout and on
this one). Seeds 25 to 61 were started on this layout and stopped as soon
as their windows were cut out (``scripts/drc_windows.py --planned``), to
find seeds that reach those five windows; none of these stopped runs is
counted. Seventeen draws then ran in full on the ECO layout of the
working build, the same DEF and GDS as runs 017 and 018: seeds 1, 4, 9,
11, 14, 17, 19, 23, 27, 40, 42, 45, 46, 50, 51, 56 and 58. All passed, as
did the draws of runs 017 and 018::

  windows holding an added cell: 19, checked clean: 19; not yet: none
  ECO windows checked clean: 126 of 126
  ECO windows not yet checked: none
  distinct windows checked clean: 344      (of the die's 378, 19 draws)

Every window that the ECO drew in has been checked clean. 34 windows of
the die, none of them drawn in by the ECO, have not been checked on the
release 1.1 layout.
