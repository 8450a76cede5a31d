=======================
011: release 1.0
=======================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
be4d5b6 with an empty build folder. Since run 010 (commit c835aea) only
documentation and records had changed. Synthesis to GDS took 5 minutes on
8 threads, the sign-off command 23 minutes with ``-j 8``, and the project's
own checks 2 minutes. Under the release bars nothing may stand open, and
the command compares the figures with those recorded in
``runs/signoff.csv`` by run 010. The verdict was SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 368 s
  PASS  drc          3 of 3 items passed, 1284 s
  PASS  mutants      2 of 2 items passed, 1516 s
  PASS  gatesim      22 of 22 items passed, 1554 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 22 checks passed as well. The release was first started with
``--release --record``, which the command refuses: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``.
Run 010 wrote the record, and this run compared against it.

The final DEF and netlist are the same files as run 010's (equal SHA-256),
so every figure of run 010 holds for the release. The project's own checks
gave the same lines as in run 010::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.22% against at most 32%
  Final: 16641 um2 in 66380 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock clk  fast insertion  139.6 to  162.7 ps (at most 250), skew  23.1 ps (at most 80)
  Slack  117.8 ps (clock clk, period 1000 ps)          (ranker insert loop)
  Ranker loop passed
  Scan enable paths passed

.. image:: img/final_011.png

The picture is the release layout without the supply wires and pins,
drawn by ``make picture`` and scaled to 640 pixels.

DRC windows
===========

The DRC deck runs on 76 of the die's 378 windows of 10 um. Four more draws
ran on the release database, each with
``signoff run signoff/rmd.toml --only drc --seed N -j 3`` and its own
``--out``, and every one passed with no judged marker.
``scripts/drc_windows.py`` places each window layout on the die and counts
the distinct windows::

  release run: 76 windows, 76 not seen before
  seed 1: 76 windows, 57 not seen before
  seed 2: 76 windows, 41 not seen before
  seed 3: 76 windows, 33 not seen before
  seed 4: 76 windows, 27 not seen before
  distinct windows checked clean: 234

So 234 of 378 windows (62% of the die) have been checked clean, and 144
have not. The script fails if a run's drc check did not pass, or if its
window layouts do not fall into as many distinct windows as there are
layouts; it failed, as it should, on a sign-off folder without a drc check.

Hand-off views
==============

``make views`` built the views from the release database and its sign-off
parasitics, and ``make views-check`` read them back::

  Worst setup slack, func at SS: 50.9 ps here, 50.9 ps at sign-off, difference -0.0 ps (tolerance 2.0)
  LEF: rmd_top 260.01 x 131.76 um, 1406 pins against 1404 ports of the netlist
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  VIEWS READ-BACK PASS
  Crossing scan_in[9], constraints without exceptions: setup slack 349.1 ps in the block, 283.5 ps through the view, difference -65.6 ps

The integration notes list each view and where the timing views differ
from the block.

Not checked
===========

The DRC deck has not run on 144 windows. ASAP7 has no LVS deck, so wires
were traced to the cells' pins and no device was extracted. Power and IR
drop are estimates, since the SRAM views are typical only. The rtl check
rests part of its compare points on random cycles. No chip-level timing
has used the views.
