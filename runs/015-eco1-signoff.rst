=================================================
015: ECO 1, recorded sign-off, slew on scan links
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
a966c7a with an empty build folder, in 76 minutes. It built release 1.0,
signed it off with its own checks, applied ECO 1 with the script of runs
013 and 014, and signed the ECO off with its own configuration and
checks. The ECO's DEF is the same file as that of the trial ``try_a7``
(equal SHA-256), and its GDS the same layout (``strmcmp`` found no
difference; the files differ only in their time stamps).

Release 1.0 passed as in runs 010 to 012::

  SIGNOFF PASS rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1 failed on one check::

  FAIL  electrical   9 of 13 items passed, 352 s
          fail slew/func/SS: 12 pins over; worst u_config_sync/clear_request_seen$_SDFF_PP0_/SI 0.5129 ns (at most 0.32), u_config_sync/holdoff[4]$_DFFE_PP_/SI 0.4992 ns (at most 0.32)
          fail slew/func/TT: 2 pins over; worst u_config_sync/clear_request_seen$_SDFF_PP0_/SI 0.3773 ns (at most 0.32), u_config_sync/holdoff[4]$_DFFE_PP_/SI 0.3479 ns (at most 0.32)
  PASS  frozen       6 of 6 items passed, 284 s
  PASS  slack        36 of 36 items passed, 363 s
  PASS  equiv        6 of 6 items passed, 483 s
  PASS  bench        16 of 16 items passed, 1071 s
  PASS  mutants      2 of 2 items passed, 1776 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF FAIL rmd-eco1 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The goals on the size of the change all passed: 45 cells added, 6
removed, none moved and 93 nets rerouted (at most 250). The own checks on
the ECO layout passed::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.21% against at most 32%
  Final: 16646 um2 in 66419 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock pclk slow insertion  236.5 to  258.0 ps (at most 350), skew  21.5 ps (at most 80)
  Slack  117.1 ps (clock clk, period 1000 ps)          (ranker insert loop)

The bench measured the clear's STATUS latency at one pclk cycle of
resolution (``bench_clear_status_pclk_cycles`` 11, against the
specification's bound of 11), and the mutants check caught 96.7% and 85%.

The slew fault
==============

The 12 pins lie on the scan links of the three new clk flops. The ECO
joins them only to chains that had one flop fewer, so that the chains stay
within one flop. Those chains lie east of the new flops, so the links
run far::

  u_config_sync/u_sync_config_request/q (160.5, 95.0) -> clear_request_seen (26.5, 95.9) -> u_config_sync/holdoff[4] (160.2, 99.1)
  u_block_fetch/gen_row[2].row_samples[50] (133.4, 95.6) -> meta (26.1, 97.2), q (26.1, 96.4) -> row_samples[18] (134.2, 96.7)

Each of these wires is driven by a flop's scan output over 107 to 134 um.
The trial layouts of run 013 placed the flops there, but were not judged
by the electrical check, so this showed only here. Joining the new flops
to the nearest link of any chain and handing flops on to the shorter
chains was tried in the working build. It moved three flops of the
nearest chain to shorter chains 107 to 143 um away, which only moves the
long wires, and it was not committed. A fix needs either a scan repeater
on each long link or a hand-over of flops from chain to chain across the
die, and has not been made. The miss stands in signoff/pending.

Before and after
================

Written by ``eco/eco1_compare.py`` from the two sign-off reports of this
run:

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

The worst setup path at SS is release 1.0's own
(``gen_lane[0].u_lane/residual_pred[0]`` to ``column_row[42]``), with its
nets as before, 0.4 ps lower (run 013). The worst hold paths are release
1.0's too: ``scan_in[9]`` to ``u_rst_apb/meta`` at SS in shift (21.3 ps)
and ``u_mpm_store`` group data at FF (6.83 ps), neither through a net that
the ECO changed. ``make eco-paths`` in the clone, with this run's
parasitics, gives the closest paths through the new cells::

  func SS    setup    153.7 ps  src_valid -> u_tile_ingest/sof_error$_DFFE_PP_/D
  func FF    hold       7.3 ps  pwdata[2] -> u_config_sync/clear_request$_SDFF_PP0_/D

.. image:: img/eco1_013.png

The picture of run 013 shows this layout (the same DEF), with a white
ring at each added cell.

Views
=====

``make eco-views`` and ``make eco-views-check`` ran in the clone after the
run, on its ECO database and parasitics::

  Parasitics: 66 drivers without parasitics, 66 of them without a load; 0 with a load, 0 partly annotated
  Worst setup slack, func at SS: 50.5 ps at sign-off's worst endpoint here, 50.5 ps at sign-off, difference +0.0 ps (tolerance 2.0); worst here 50.5 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  VIEWS READ-BACK PASS

The views read back, but the layout they come from is not signed off, so
they are not handed off.

DRC where the ECO drew
======================

Besides this run's own draw, 24 draws of the drc check with seeds 1 to 24
(``signoff run signoff/rmd_eco1.toml --only drc --seed N -j 2``, ``-j 3``
for seeds 21 to 24, each
with its own ``--out``) ran on the ``try_a7`` layout, which is this run's
layout. All passed. ``eco/eco1_windows.py`` over these 25 draws::

  ECO cells added 45, removed 6 (fillers aside), nets with new wires 87
  windows of 10 um drawn in by the ECO: 118 of 378
  windows holding an added cell: 13, checked clean: 12; not yet: (2,11)
  ECO windows checked clean: 114 of 118
  ECO windows not yet checked: (2,11) (4,13) (7,4) (8,4)

Over the whole die the 25 draws checked 358 distinct windows of 378 clean.
Seeds 21 to 24 added none of the four windows below.
Four windows that the ECO drew in are still unchecked, one of them
(column 2, row 11) holding an added cell.

Not done
========

Release 1.1 has had no release run, because its sign-off failed. The
limits of release 1.0's sign-off (sampled DRC, LVS by tracing, estimated
power and IR drop) hold for the ECO as well.
