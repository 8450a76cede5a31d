=======================
023: release 2.0
=======================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
4ca8732, the commit that recorded run 022's figures, in 32 minutes. The
release bars allow nothing open, and the record check compared every
recorded figure::

  PASS  record       ... setup_slack_ns pass 0.033116, recorded as 0.033116 (within 0.0182)
  SIGNOFF PASS rmd-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed, with the figures of run 022. The final DEF has the
same SHA-256 as run 022's (and as trial e's of run 020), so the layout,
the record and the figures of the two runs are one.

Later commits change only records, documents and the reason text of the
lockup latch's entry in the sign-off configuration. No RTL, testbench,
constraint, flow script or setting changed after 4ca8732.

Views
=====

``make views`` built the hand-off views from this run's database and its
sign-off parasitics, and ``make views-check`` read them back::

  Worst setup slack, func at SS: 33.1 ps at sign-off's worst endpoint here, 33.1 ps at sign-off, difference -0.0 ps (tolerance 2.0); worst here 33.1 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  VIEWS READ-BACK PASS
  Crossing scan_in[9], constraints without exceptions: setup slack 246.6 ps in the block, -730.5 ps through the view, difference -977.1 ps

The crossing's reading without exceptions comes from the timer's choice of
a clk edge 1 ps before a pclk edge at 909 ps and 10 ns (integration
notes, "Where the views differ from the block"). It is a reading of two
asynchronous clocks, not a path of the block that fails.

DRC over the die
================

The deck checks 76 windows of 10 um a draw, chosen by the seed, out of
the die's 378. Runs 022 and 023 drew the same windows. Further draws ran
on the working build's GDS of the same layout (``signoff run
signoff/rmd-1100.toml --only drc --seed N``, each with its own ``--out``),
all clean. ``scripts/drc_windows.py`` counts the distinct windows checked
clean:

Nineteen more draws (seeds 1, 4, 9, 11, 14, 17, 19, 23, 27, 40, 42, 45,
46, 50, 51, 56, 58, 60 and 61) passed, each in 19 to 23 minutes at two
threads, with the draw of runs 022 and 023::

  build/signoff/drc_s1: 76 windows, 53 not seen before
  ...
  build/signoff/drc_s61: 76 windows, 2 not seen before
  distinct windows checked clean: 347

That is 347 of the die's 378 windows, columns and rows of 10 um counted
from the die's origin. These 31 have not been checked on this layout:
(0,5), (0,6), (0,7), (0,9), (0,10), (0,13), (1,6), (1,7), (1,9), (2,13),
(3,12), (4,1), (4,5), (4,7), (4,8), (4,11), (5,6), (7,0), (7,2), (7,3),
(8,0), (8,1), (8,2), (9,0), (9,2), (10,1), (12,1), (14,0), (23,2), (25,0)
and (26,0). Most lie over the tile buffers (columns 0 to 4, rows 5 to 13)
and over the record buffer (columns 7 to 10, rows 0 to 3), which the
draws reach rarely, as they did on release 1.1's layout (run 018: 344
windows).

Not run
=======

No chip-level timing used the views. LVS traced the GDS's wires to the
pins, since ASAP7 has no LVS deck. Power and drop rest on typical-only
SRAM views, and are estimates.
