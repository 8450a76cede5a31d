=====================================
010: sign-off of the closure layout
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
c835aea with an empty build folder: synthesis to GDS took 5 minutes on 8
threads, the sign-off command 27 minutes with ``-j 8``, and the project's
own checks 4 minutes. The clone stood beside the development checkout, so
the lock check compared the locked limits. The verdict was SIGNOFF PASS::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 270 s
  PASS  crossings    7 of 7 items passed, 119 s
  PASS  ir           2 of 2 items passed, 1178 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  mutants      2 of 2 items passed, 1605 s
  PASS  gatesim      22 of 22 items passed, 1643 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 20 checks passed as well (placement, size, structure, grid,
design, lvs, parasitics, electrical, corners, coverage, equiv, bench,
power, macros, rtl, exceptions, clocks, constrained, sdc, routing). The
run wrote its figures to ``runs/signoff.csv``. As in run 007, the DRC deck
ran on a sample of the die's windows, the rtl check rests part of its
compare points on random cycles, LVS traces wires to pins, and power and
IR drop are estimates, since the SRAM views are typical only.

.. image:: img/final_010.png

The picture is the final layout without the supply wires and pins, drawn
by ``make picture`` and scaled to 640 pixels. The east end of the core now
holds lane 2, and the cells spread over the whole core.

Own checks
==========

::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.22% against at most 32%
  BENCH PASS                       (four-state reset_core run)
  Floorplan: 15607 um2 of cells and macros, utilization 47.0% (target 47%)
  Final: 16641 um2 in 66380 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock pclk slow insertion  236.5 to  257.7 ps (at most 350), skew  21.2 ps (at most 80)
  Clock clk  fast insertion  139.6 to  162.7 ps (at most 250), skew  23.1 ps (at most 80)
  Clock pclk fast insertion  135.7 to  151.9 ps (at most 250), skew  16.2 ps (at most 80)
  Case values on ranker pins: 708 scan enable (SE) pins at 0, 0 other pins   (func)
  Case values on ranker pins: 0 scan enable (SE) pins at 0, 0 other pins     (shift)
  Ranker loop passed
  Scan enable paths passed

The SLVT share rose from 3.85%, since the clock tree is built of SLVT
buffers (specification, Clock trees).

Ranker loop
===========

``make ranker-loop`` times the insert loop on the final layout in func at
SS with the sign-off run's parasitics and constraints. No exception or
case reaches a ranker pin beyond the SE pins held at 0 in func
(``make ranker-exceptions``). The loop's worst path::

  Start  u_mode_ranker/list_key[2][9]$_DFF_P_/QN
  End    u_mode_ranker/insert_new[2][2]$_DFF_P_/D
  Slack  117.8 ps (clock clk, period 1000 ps)
    470.4  u_mode_ranker/list_key* -> u_mode_ranker/list_key*
    117.8  u_mode_ranker/list_key* -> u_mode_ranker/insert_*
    658.8  u_mode_ranker/insert_* -> u_mode_ranker/list_key*
    160.1  u_mode_ranker/insert_* -> u_mode_ranker/insert_*

The path leaves a list key register, runs through the key compare (an
AO221 and a chain of 13 OA332 stages, as in run 008), the insert-select
logic (AO332, NOR2, OAI21) and ends at a registered insert select, which
shifts the list in the next cycle. The ranker therefore closes as a true
one-cycle loop with no exception on it.

Worst setup paths
=================

The worst setup paths in func at SS all lie inside the lanes, from the
residual registers through the column transform of the Hadamard stage:

========================================= =========================================== ========
Start                                     End                                         Slack
========================================= =========================================== ========
gen_lane[0].u_lane/residual_pred[0]       gen_lane[0].u_lane/column_row[42]           +50.9 ps
gen_lane[0].u_lane/residual_pred[0]       gen_lane[0].u_lane/column_row[9]            +64.1 ps
gen_lane[2].u_lane/residual_pred[96]      gen_lane[2].u_lane/column_row[141]          +65.0 ps
gen_lane[0].u_lane/residual_pred[0]       gen_lane[0].u_lane/column_row[20]           +68.7 ps
gen_lane[2].u_lane/residual_pred[96]      gen_lane[2].u_lane/column_row[163]          +70.0 ps
========================================= =========================================== ========

Scan enable in shift
====================

``make scan-enable`` times ``scan_en`` on the 10 ns tester clock in shift
mode, at SS with the sign-off parasitics. It reaches 14,936 scan flop SE
pins and 160 clock-gate test enables::

  scan flops  setup slack   6343.8 ps, arrival  3788.2 ps at gen_lane[1].u_lane/interp_samples[142]$_DFF_P_/SE
  scan flops  hold  slack    154.2 ps, arrival   438.4 ps at u_gradient_unit/row_middle[7]$_DFF_P_/SE
  clock gates setup slack   6269.4 ps, arrival  3760.7 ps at gen_lane[2].u_lane/u_lane_gate/u_icg/SE
  clock gates hold  slack    309.2 ps, arrival   483.5 ps at u_mpm_store/gen_group[5].u_group_gate/u_icg/SE

The sign-off command timed 77,804 endpoints against 62,868 in run 007; the
14,936 more are the SE pins.

Hold buffers
============

``make hold-buffers`` on the final layout gives 2,511 hold buffers against
10,586 in run 007: 2,061 from the repair after the tree, 450 after global
routing, and none from the ECO, which found no end under its 6 ps margin
and only added buffers to two ports that met logic without one (paddr[2]
and pwdata[0]). By class: 547 on scan links, 299 on the clock crossings
that shift mode times, 515 at SRAM inputs and 1,150 on other paths (611
of them at the bus inputs, whose minimum input delay is 0 ps). Of the
14,920 scan links, 13,128 join flops on the same leaf, and only 33 of
those carry a hold buffer. The placed cells (66,380) are above the
specification's planned 62,000 by the hold buffers, the clock tree and the
buffers of the repairs.

Figures
=======

================================== ======================= =======================
Figure                             Run 007                 Run 010
================================== ======================= =======================
setup slack, worst                 +44.9 ps (func, SS)     +50.9 ps (func, SS)
hold slack, worst                  +9.7 ps (FF)            +6.8 ps (FF)
ranker insert loop (func, SS)      +69.9 ps                +117.8 ps
IR drop, VDD and VSS               2.31%, 1.78%            2.27%, 1.80%
global-route overflow              8,739 tracks            3,771 tracks
routed wire                        920,323 um              1,086,321 um
clk insertion as built (SS)        286.6 to 301.5 ps       247.7 to 260.2 ps
clk insertion, SS                  267.0 to 327.0 ps       226.3 to 258.0 ps
clk skew, SS and FF                60.0 ps, 30.9 ps        31.7 ps, 23.1 ps
pclk skew, SS and FF               23.9 ps, 13.5 ps        21.2 ps, 16.2 ps
hold buffers                       10,586                  2,511
placed cells                       74,436                  66,380
utilization, final                 51.8%                   50.1%
SLVT share                         3.85%                   9.22%
power, sustained workload          57.0 mW                 58.7 mW (estimate)
DRC markers judged                 0                       0
mutants, all and control           93.3%, 85%              93.3%, 85%
coverage, lines and branches       100%, 99.8%             100%, 99.8%
die                                260.01 x 131.76 um      260.01 x 131.76 um
================================== ======================= =======================

Power rose by 1.6 mW with 18% more wire. Hold at FF is thinner, because no
end is padded past the margin any more. The one marker that the router
leaves, the 20 nm gap between the M4 obstructions of the line buffer and
tile buffer 1 (run 008), is inside the two macros' abstracts, and the
sign-off routing check counted no violation.
