==========================
012: ECO 1, sign-off
==========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
430b592 with an empty build folder. It built release 1.0 from synthesis to
GDS, signed it off, ran the project's own checks on it, then applied ECO 1
(the clear of STATUS.SOF_ERROR) to the release 1.0 routed database and
signed that off with its own configuration (``signoff/rmd_eco1.toml``),
followed by the own checks on the ECO layout. Release 1.0 gave the same
netlist and layout as runs 010 and 011::

  SIGNOFF PASS rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.22% against at most 32%
  Final: 16641 um2 in 66380 cells and 4 macros, utilization 50.1% (at most 60%)

The patch and the cells it became
=================================

``eco/eco1.patch`` changes four RTL files (53 lines added, one changed)
and the testbench (586 lines). Synthesis of the patched RTL
(``make eco-synth``) gives the next-state logic of the four new flops and
of the two changed registers (``u_tile_ingest/sof_error`` and
``u_apb_regs/pslverr``). ``eco/eco1_cones.py`` takes their fan-in cones up
to registers and ports: 39 cells. The layout stage
(``eco/eco1_layout.tcl``) printed::

  ECO 1: 45 cells added, 73 removed (67 of them fillers), 2 registers rewired, 86 nets routed again
  Scan chains after: 934 934 934 934 934 934 934 934 934 934 934 934 933 933 933 933

The 45 cells are the four scan flops, the 39 cone cells (13 INVx1, four
each of NOR2 and AND2, three each of OR3 and AND4, and single AO, OA,
OR, AND and BUF cells) and two INVx1 behind the inverters of ``src_sof``
and ``src_valid``, so that no logic sits on a port's own net. Six cells of
the old logic were left without loads and removed (AO21, AO33 and AND2,
and three inverters). Fillers around the new cells made room and the gaps
were filled again. Every other cell was locked. The new flops hang on the
nearest ungated leaf of their clock (``clknet_leaf_2_pclk``,
``clknet_leaf_58_clk`` and ``clknet_leaf_60_clk``). The pclk flop joined
chain 9 among the pclk flops, the synchronizer's two stages chain 8 one
after the other, and the edge detector chain 10. Chain 8 then gave one of
its flops to chain 11, so the chains stay within one flop.

.. image:: img/eco1_012.png

The picture is the ECO layout without supply wires, drawn by
``make eco-picture``, with a white ring at each of the 45 added cells.

Sign-off of the ECO
===================

The ECO's configuration holds it to the same locked limits. The verdict
was SIGNOFF OPEN: 28 checks passed, and one goal of the ECO stays open::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  OPEN  goals        8 of 9 items passed
          fail nets_rerouted: 416 (at most 250)
  figures: cells_added=45 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=416
  SIGNOFF OPEN rmd-eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The goals on the size of the change were set before the ECO ran (at most
120 cells added, 160 removed, none moved and 250 nets rerouted). The
layout stage destroyed the wires of 86 nets, and the router then moved
330 neighbouring nets as well, so 416 nets carry new wires. That miss
stands in signoff/pending. Keeping the neighbours' wires would need the
untouched nets held as special wires while the changed ones route, which
was not tried.

The project's own checks on the ECO layout all passed::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.21% against at most 32%
  Final: 16646 um2 in 66419 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  262.1 ps (at most 350), skew  35.8 ps (at most 80)
  Clock pclk slow insertion  236.5 to  269.8 ps (at most 350), skew  33.2 ps (at most 80)
  Clock clk  fast insertion  139.6 to  164.3 ps (at most 250), skew  24.7 ps (at most 80)
  Clock pclk fast insertion  135.7 to  158.3 ps (at most 250), skew  22.6 ps (at most 80)
  Slack  117.8 ps (clock clk, period 1000 ps)          (ranker insert loop)
  Ranker loop passed
  Scan enable paths passed

The ranker exceptions check passed in both modes. The run took 65
minutes in all.

Before and after
================

Written by ``eco/eco1_compare.py`` from the two sign-off reports of this
run:

================================ =========== =========== ========
Figure                           Release 1.0 ECO 1       Change
================================ =========== =========== ========
Setup, func, SS (ps)             50.9        38.2        -12.8
Setup, func, TT (ps)             192.0       191.5       -0.5
Setup, func, FF (ps)             246.7       246.6       -0.1
Setup, shift, SS (ps)            4,650.3     4,650.3     +0.0
Setup, shift, FF (ps)            4,663.9     4,663.9     +0.0
Hold, func, SS (ps)              25.7        25.7        +0.0
Hold, func, TT (ps)              15.6        15.6        +0.0
Hold, func, FF (ps)              6.83        6.83        +0.00
Hold, shift, SS (ps)             21.2        6.0         -15.2
Hold, shift, FF (ps)             6.83        4.58        -2.25
Placed cells                     66,380      66,419      +39
Synthesized cells                56,386      56,341      -45
Cell area (um2)                  10,871.7    10,876.0    +4.3
Wire (um)                        1,086,321.0 1,087,552.2 +1,231.1
IR drop, worst rail (%)          2.27        2.27        +0.00
Power, workload (mW)             58.7        58.7        +0.0
Clock skew at the registers (ps) 19.8        24.6        +4.7
Port skew (ps)                   10.8        18.2        +7.5
================================ =========== =========== ========

The clock figures by clock are in the lines above (release 1.0: clk
226.3 to 258.0 ps at SS, skew 31.7 ps; pclk 236.5 to 257.7 ps, skew
21.2 ps). The pclk tree's latest arrival rose by 12 ps, since the new pclk
flop hangs on an existing leaf. The scan chains were 934 (eight) and 933
(eight) flops long, and are 934 (twelve) and 933 (four). The worst setup
at SS in func fell from 50.9 to 38.2 ps and the worst hold in shift from
21.2 to 6.0 ps at SS and from 6.8 to 4.6 ps at FF: paths next to rerouted
nets, since the paths through the new cells have more slack (below).

Worst paths through the new cells
=================================

``make eco-paths`` timed the ECO layout (the same DEF, in the working
build) with this run's sign-off parasitics. The worst paths through the new cells, one per end::

  func SS    setup    758.8 ps  u_config_sync/clear_request$_SDFF_PP0_/QN -> u_config_sync/u_sync_clear_request/meta$_SDFF_PP0_/D
  func SS    hold      39.4 ps  src_sof -> u_tile_ingest/sof_error$_DFFE_PP_/D
  func FF    setup    883.7 ps  u_config_sync/clear_request$_SDFF_PP0_/QN -> u_config_sync/u_sync_clear_request/meta$_SDFF_PP0_/D
  func FF    hold      12.9 ps  src_sof -> u_tile_ingest/sof_error$_DFFE_PP_/D
  shift SS    setup   6435.1 ps  src_valid -> u_tile_ingest/sof_error$_DFFE_PP_/D
  shift SS    hold      39.4 ps  src_sof -> u_tile_ingest/sof_error$_DFFE_PP_/D
  shift FF    setup   6690.3 ps  src_valid -> u_tile_ingest/sof_error$_DFFE_PP_/D
  shift FF    hold      12.9 ps  src_sof -> u_tile_ingest/sof_error$_DFFE_PP_/D

In func at SS the closest is ``src_valid`` to ``u_tile_ingest/sof_error``
(setup +35.1 ps), through the second inverter that the stage put behind
the port's own inverter, which legalization placed 76 um from its target.
The scan links to and from the new flops have 18 to 69 ps of hold at FF.

DRC where the ECO drew
======================

Six draws of the drc check ran on the ECO layout
(``signoff run signoff/rmd_eco1.toml --only drc --seed N -j 3`` for N = 1
to 4 and ``-j 2`` for 5 and 6, each with its own ``--out``), on a build of
the same commit whose ECO DEF is the same file as this run's (equal
SHA-256). All six passed. ``eco/eco1_windows.py`` compares the ECO's DEF
with release 1.0's and names the windows the ECO drew in::

  ECO cells added 45, removed 6 (fillers aside), nets with new wires 410
  windows of 10 um drawn in by the ECO: 238 of 378
  windows holding an added cell: 12, checked clean: 12; not yet: none
  ECO windows checked clean: 165 of 238

Every window that holds an added cell has been checked clean. Of the 238
windows that hold an added cell or a wire that changed, 165 have been
checked clean and 73 have not (their list is the script's output). Over
the whole die the six draws covered 255 distinct windows of 378.

Not checked
===========

Release 1.1 has had no release run. After the run, ``make eco-views``
built the views from the ECO layout (same DEF, in the working build) with
this run's ECO parasitics, and ``make eco-views-check`` failed::

  Worst setup slack, func at SS: 50.7 ps here, 38.2 ps at sign-off, difference +12.6 ps (tolerance 2.0)
  LEF: rmd_top 260.01 x 131.76 um, 1406 pins against 1404 ports of the netlist
  VIEWS READ-BACK FAIL

The read-back times the view netlist 12.6 ps better than sign-off did,
where for release 1.0 the two agreed to 0.1 ps. The cause has not been
found, so the ECO's views are not fit to hand off. 73 windows that
the ECO's rerouted wires touch have not been checked by the DRC deck. The
limits of the sign-off of release 1.0 (sampled DRC, LVS by tracing,
estimated power and IR drop) hold for the ECO as well.
