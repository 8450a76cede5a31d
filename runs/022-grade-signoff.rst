=======================================
022: recorded sign-off of release 2.0
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
2d74db3 with an empty build folder, at 8 threads, in 37 minutes. It built
every stage from synthesis to GDS, ran the sign-off command on level
``rmd-1100`` and then the project's own checks on the final layout. The
verdict was::

  SIGNOFF PASS rmd-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed. The figures went to ``runs/signoff.csv`` (commit
4ca8732). The final DEF of the clean clone is byte for byte that of the
working build's trial e (run 020), so the figures of that trial's own
checks and DRC draws hold for this layout.

A rehearsal (run 021) had run the same target from a clean clone of
377c6d7, the layout of trial c, and also ended SIGNOFF PASS with every own
check passing. It showed that the frozen check passes on the pins view and
that the checks not tried on the trials (equivalence, gate simulation,
crossings, power, drop, DRC and LVS) pass at 909 ps. Its layout was then
replaced, so its figures are not recorded.

.. image:: img/final_022.png

Release 1.0 beside release 2.0
==============================

Release 1.0's figures are those of its release run (run 018, commit
a76c80e, at 1.0 GHz).

================================== ============= =============
Figure                             Release 1.0   Release 2.0
================================== ============= =============
clk period (ps)                    1,000         909
Setup, func, SS (ps)               +50.9         +33.1
Setup, func, TT (ps)               +192.0        +143.4
Setup, func, FF (ps)               +246.7        +193.3
Hold, func, SS (ps)                +25.7         +25.0
Hold, func, TT (ps)                +15.6         +13.9
Hold, func, FF (ps)                +6.8          +7.3
Setup, shift, SS (ps)              +4,650.3      +4,655.2
Hold, shift, SS and FF (ps)        +21.2, +6.8   +25.0, +7.3
Ranker insert loop, SS (ps)        +117.8        +53.4
Synthesized cells                  56,386        56,807
Placed cells                       66,380        67,983
Cell area (um2)                    10,871.7      11,041.4
Utilization, final                 50.1%         50.6%
SLVT share of cells                9.21%         12.33%
Hold buffers                       2,511         2,548
Wire (um)                          1,086,321     1,078,430
clk insertion, SS (ps)             226 to 258    234 to 259
clk skew, SS and FF (ps)           32, 23        24, 19
pclk skew, SS and FF (ps)          21.5, 16.2    20.8, 13.0
Port skew (ps)                     10.8          8.5
Worst clock pin slew, TT (ps)      26.8          23.2
Power, workload (mW, estimate)     58.7          64.7
Leakage (mW)                       0.68          0.71
IR drop, VDD and VSS               2.27%, 1.80%  2.49%, 1.81%
Cycles per block (workload)        88            88
Bus latency (cycles)               2             2
Mutants caught, all and control    93.3%, 85%    96.7%, 85%
Coverage, lines and branches       100%, 99.8%   100%, 99.8%
================================== ============= =============

The own checks gave the insertion, skew, utilization, SLVT share, ranker
loop and hold buffer figures (``make clocks``, ``make utilization``,
``make slvt-share``, ``make ranker-loop``, ``make hold-buffers``). Release
1.0's row for the ranker loop is that check's figure in run 010. Power and
drop rest on the SRAMs' typical-only views, with the macros at 5.5 and
4.4 mW, so they are estimates.

Worst paths
===========

========= ====== ========== ================================================= =========================================
Mode      Corner Check      Start                                             End
========= ====== ========== ================================================= =========================================
func      SS     setup      ``gen_lane[1].u_lane/gen_plane.plane_x_step[1]``  ``gen_lane[1].u_lane/residual_pred[30]``
func      TT, FF setup      ``rec_ready``                                     ``u_record_queue/occupied[6]``
func      all    hold       ``scan_in[11]``                                   ``u_lane_scheduler/ref_raw[156]`` (SI)
shift     all    setup      ``u_apb_regs/prdata[16]``                         ``scan_lockup_9``
shift     all    hold       ``scan_in[11]``                                   ``u_lane_scheduler/ref_raw[156]`` (SI)
========= ====== ========== ================================================= =========================================

The worst setup path at SS is lane 1's plane base into the residual, a
chain of SLVT full adders, at +33.1 ps. The cones of run 019 all end with
more: lane 2's residual and row transform, the worst path of trial b, is
no longer among the worst. The ranker's insert loop has +53.4 ps at SS
with the sign-off parasitics, and ``make ranker-exceptions`` found no
exception or case value that reaches the ranker in either mode::

  Start  u_mode_ranker/list_key[5][3]$_DFF_P_/QN
  End    u_mode_ranker/insert_shift[2][5]$_DFF_P_/D
  Slack  53.4 ps (clock clk, period 909 ps)
  Exception check passed: no exception or case value reaches u_mode_ranker

The loop's figure comes from the project's own check, which loads the
slow corner alone and does not set on-chip-variation analysis, and so
gives no credit for clock reconvergence. On release 1.0's layout it read
11.5 ps lower than a timing with sign-off's settings (run 019), so the
figure errs low.

Report excerpts
===============

From the sign-off report::

  PASS  frozen       3 of 3 items passed, 194 s
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed, 1296 s
        drop/VDD  2.4864 % (at most 3), 17.4 mV at u_tile_buffer0/u_macro (9.71, 87.264)
        drop/VSS  1.8104 % (at most 3), 12.7 mV at sram_clock23002 (27.486, 129.33)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 76 of the die's 378 windows; --seed draws others
  PASS  goals        5 of 5 items passed, 0 s

From the own checks::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 12.33% against at most 32%
  Final: 16811 um2 in 67983 cells and 4 macros, utilization 50.6% (at most 60%)
  Clock clk  slow insertion  234.2 to  258.5 ps (at most 350), skew  24.3 ps (at most 80)
  Clock clk  fast insertion  146.8 to  166.2 ps (at most 250), skew  19.4 ps (at most 80)
  scan flops  hold  slack     96.9 ps, arrival   385.0 ps at u_config_sync/cfg_pending[109]$_DFFE_PP_/SE
  clock gates hold  slack    220.4 ps, arrival   394.0 ps at u_gradient_unit/u_upper_rows_gate/u_icg/SE

Hold buffers
============

``make hold-buffers`` counts 2,548 hold buffers against release 1.0's
2,511. By class: 582 on scan links, 309 on the crossings, 504 at SRAM
pins, 1,153 on functional paths (the bus ranks and the MPM store hold most
of them). The SLVT cells of the failing cones cost little hold at FF,
because they sit on deep paths. The tightest hold end at FF is a scan
input (+7.3 ps), and the source data into the tile buffers follows at
+7.4 ps.

Chains
======

The chains were stitched anew, so their order differs from release 1.1's.
Chains 0 to 11 hold 934 flops and chains 12 to 15 hold 933. The 311 pclk
flops stand at the head of chain 9, ahead of ``scan_lockup_9``, as the
310 of release 1.0 did.

What was not checked
====================

The DRC deck checked 76 of the die's 378 windows in this run. More draws
on the same layout are counted in the release record (run 023). ASAP7 has
no LVS deck, so the sign-off traced the GDS's metal and vias to the pins.
The rtl check rests part of its compare points on random cycles. No
chip-level timing used the views of this layout.
