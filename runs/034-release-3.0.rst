=======================================
034: release 3.0 under the release bars
=======================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
fd228eb, the commit that holds run 033's record, with an empty build
folder at 8 threads, in 39 minutes. The flow rebuilt the layout from
synthesis, and its final DEF is byte for byte that of run 033::

  SIGNOFF PASS rmd-1100-lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared all 19 recorded figures with run 033's and
found them equal, every own check passed again (scan shift over 16 chains
of 950 to 951 flops, SLVT 13.99%, four-state run, utilization, clock
trees and slews, ranker exceptions and loop, scan enable paths, spares),
and the gate-level bench passed all 24 items (12 runs on the synthesized
and the final netlist, each from three random starts and from all ones).
Release 3.0 is the hand-off from this run on.

DRC windows
===========

The release run drew the same 76 windows as run 033, all clean. The 24
further draws that the seed probes of run 033 chose (seeds 32, 23, 17,
22, 18, 27, 11, 39, 47, 2, 34, 15, 3, 36, 51, 26, 31, 50, 58, 4, 7, 12, 43
and 49), each a sign-off run of the drc check alone in its own folder on
run 033's GDS, which is this run's, all passed with no marker, at 2
threads in 18 to 21 minutes a draw::

  run 033 (034 the same): 76 windows, 76 not seen before
  seed32: 76 windows, 63 not seen before
  seed23: 76 windows, 51 not seen before
  ...
  seed43: 76 windows, 1 not seen before
  seed49: 76 windows, 1 not seen before
  distinct windows checked clean: 372

``scripts/drc_windows.py`` counts 372 of the die's 378 windows checked
clean over the 25 draws. The six left, (0,6), (1,13), (3,12), (4,6), (5,5)
and (7,2), are the ones that no seed of the 60 probed (1 to 60,
``scripts/drc_seeds.py``) cuts out. They lie over the tile buffers, the
line buffer and the record buffer, where the GDS holds the straps above
the macros and no standard cell, and they remain unchecked: further seeds
were not probed, and the sign-off's DRC is the only DRC of the project.

Hand-off views
==============

``make views`` wrote the hand-off views from this run's database and its
sign-off parasitics (each timing view and each set of constraints in a
session that holds only its corner), and ``make views-check`` read them
back::

  Worst setup slack, func at SS: 29.3 ps at sign-off's worst endpoint here, 29.3 ps at sign-off, difference -0.0 ps (tolerance 2.0); worst here 29.3 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  VIEWS READ-BACK PASS

Every net with a load carries parasitics (1,491 drivers without a load
have none). Through the slow view ``scan_in[9]`` into the pclk flop reads
+497.3 ps of setup with the constraints as written, -709.8 ps without the
clock-to-clock exceptions (the 1 ps edge pair of 909 ps against 10 ns, as
in the integration notes) and +34.4 ps of hold. The views are not
committed, since they are built from the committed files (GDS 116 MB,
each SPEF 136 MB).
