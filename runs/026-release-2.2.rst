=========================================
026: release run of releases 2.1 and 2.2
=========================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of commit
a5f30d0, which holds run 025's figures in ``runs/signoff.csv``, with an
empty build folder, at 8 threads, in 79 minutes. It built release 2.1,
ran the sign-off command under the release bars with the record compared,
ran the own checks, then built ECO 2 on release 2.1's routed database and
did the same for it::

  SIGNOFF PASS rmd-1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rmd-1100-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 19 figures of each configuration with run 025's
and passed. Every own check passed on both layouts, with the figures of
run 025. The final DEFs of release 2.1 and of ECO 2 are byte for byte
those of run 025.

The first attempt of this run, on the same commit, stopped in synthesis
when the disk filled with the folders of the DRC seed probes; the probes
were cut down to their window lists and the run was started again.

Views
=====

The hand-off views of release 2.2 were built from this run's ECO database
with its own sign-off parasitics (``make eco2-views``) and read back
(``make eco2-views-check``)::

  Parasitics: 1507 drivers without parasitics, 1507 of them without a load; 0 with a load, 0 partly annotated
  Worst setup slack, func at SS: 46.4 ps at sign-off's worst endpoint here, 46.4 ps at sign-off, difference -0.0 ps (tolerance 2.0); worst here 46.4 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  VIEWS READ-BACK PASS

The 1,507 drivers without parasitics drive no load: the outputs of the
unused spares and the open output of each revision tie pair. Through the
slow view, ``scan_in[9]`` into the pclk flop reads -709.4 ps without the
clock-to-clock exceptions (release 2.0: -730.5 ps), the reading of two
asynchronous clocks that the integration notes explain, and +497.6 ps
with the constraints as written.

DRC over the die
================

Each draw of the sign-off's DRC checks 76 of the die's 378 windows of
10 um, chosen by its seed. ``scripts/drc_seeds.py`` started a drc-only
run for each of seeds 1 to 40 on the working build's GDS of release 2.1
(the same layout), read the windows that each cut out and stopped it, and
took the seeds greedily by the windows that they add. The draws chosen
then ran in full, each in its own folder, and every one passed. With the
draw of runs 025 and 026 (``drc_windows.py``)::

  build/signoff/rmd-1100: 76 windows, 76 not seen before      (the draw of runs 025 and 026)
  build/signoff/drc_s17: 76 windows, 62 not seen before
  build/signoff/drc_s23: 76 windows, 50 not seen before
  build/signoff/drc_s10: 76 windows, 36 not seen before
  ...
  build/signoff/drc_s31: 76 windows, 2 not seen before
  build/signoff/drc_s6: 76 windows, 1 not seen before
  ...
  build/signoff/drc_s25: 76 windows, 1 not seen before
  distinct windows checked clean: 367

Twenty-eight draws ran besides the record's, every one clean: seeds 17,
23, 10, 5, 39, 9, 18, 27, 14, 22, 11, 15, 34, 2, 36, 8, 26 and 31 at two
or three threads, in 20 to 26 minutes a draw, and seeds 6, 4, 30, 35, 12,
3, 20, 7, 19 and 25 at one thread, side by side, in about 47 minutes. That
is 367 of the die's 378 windows, columns and rows of 10 um counted from
the die's origin. These 11 have not been checked on this layout, because
no seed from 1 to 40 draws them: (0,6), (0,8), (1,7), (1,9), (1,11),
(1,13), (3,12), (4,13), (5,7), (7,2) and (8,4). They lie over the tile
buffers and the line buffer (columns 0 to 5) and over the record buffer
(columns 7 and 8), where the GDS holds only the wires and straps above
the macros, whose cells are empty. Further seeds were not probed.

ECO 2 drew in 8 windows: the old and new wires of its changed nets lie in
(12,8), (13,8), (14,8), (15,8), (15,9), (15,10), (16,10) and (16,11).
The probes of the ECO's configuration chose seeds 13 and 1, which cover
all eight, and both draws passed on the ECO's GDS (``eco/eco2_windows.py``)::

  ECO windows checked clean: 8 of 8
  ECO windows checked: (12,8) (13,8) (14,8) (15,8) (15,9) (15,10) (16,10) (16,11)

Not run
=======

No chip-level timing used the views. LVS traced the GDS's wires to the
pins, since ASAP7 has no LVS deck. Power and drop rest on typical-only
SRAM views and are estimates.
