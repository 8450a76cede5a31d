====================================================
025: recorded sign-off of release 2.1 and ECO 2
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
dbccd08 with an empty build folder, at 8 threads, in 78 minutes. It built
release 2.1 from synthesis to GDS, ran the sign-off command and the own
checks on it, then applied ECO 2 to its routed database and ran the ECO's
own sign-off configuration and the same own checks on the ECO's layout.
Both verdicts::

  SIGNOFF PASS rmd-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rmd-1100-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts. The figures of both went to
``runs/signoff.csv``. The clean clone's final DEF of release 2.1 and its
ECO DEF are byte for byte those of the working build of run 024, so the
DRC draws made on the working build hold for this layout.

.. image:: img/final_025.png

ECO 2, with the two spares that it took (green) among the groups:

.. image:: img/spares_025_eco2.png

Release 2.1
===========

Own checks on the final layout::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 11.52% against at most 32%
  Final: 16925 um2 in 68481 cells and 4 macros, utilization 51.0% (at most 60%)
  Clock clk  slow insertion  222.2 to  255.9 ps (at most 350), skew  33.7 ps (at most 80)
  Clock clk  fast insertion  140.9 to  164.0 ps (at most 250), skew  23.1 ps (at most 80)
  Slack  61.8 ps (clock clk, period 909 ps)       (ranker insert loop)
  Scan enable paths passed
  Worst distance: 11.78 um, cell FILLER_372_2608 (FILLERxp5_ASAP7_75t_SL), group g058; 181182 cells measured, 0 beyond 15 um
  Revision ties: 16, REVISION reads 0x21

The worst setup path at SS is lane 2's interpolation into the residual
(+46.4 ps), and the worst hold at FF is ``src_data[101]`` into tile
buffer 0's data pin (+4.9 ps, release 2.0: +7.3 ps at a scan input). The
ranker's loop keeps +61.8 ps, so one spare inverter in it (44.8 ps, run
024) leaves about +17 ps, an estimate.

By cone, on sign-off's parasitics at SS (``scripts/grade_paths.tcl`` and
``grade_paths.py`` on the final DEF of run 022 and of this run; a cone is
listed once it has an endpoint under +120 ps):

===================================== =========== ===========
Cone, worst slack (ps)                Release 2.0 Release 2.1
===================================== =========== ===========
lane 2: interpolation into residual   +45.8       +46.4
gradient                              +38.8       +47.2
lane 0: residual and row transform    +37.8       +48.1
lane 1: residual and row transform    +42.0       +49.7
lane 2: residual and row transform    +41.1       +50.3
lane 1: interpolation into residual   +33.1       +50.6
lane 1: SATD columns and sum          +45.1       +51.8
lane 0: SATD columns and sum          +46.6       +53.7
lane 0: interpolation into residual   +47.1       +53.9
lane 2: SATD columns and sum          +41.6       +54.1
lane 1: plane and bilinear bases      +42.0       +56.8
lane 2: plane and bilinear bases      +44.1       over +120
source port into tile_ingest          +74.5       +57.9
rec_ready into the record queue       +51.1       +60.3
ranker insert loop                    +56.5       +62.7
reference builder                     +71.7       +66.5
ranker cost stage                     +45.2       +74.0
===================================== =========== ===========

Every cone that bound release 2.0 has at least as much slack, and only
the source port into ``tile_ingest`` (+57.9 ps) and the reference builder
lost some, both far from the worst.

ECO 2
=====

The ECO took group g058, 3.3 um from the ``pslverr`` flop::

  Spare group g058, 3.3 um from u_apb_regs/pslverr$_SDFF_PP0_: spare_g058_or2_1 (OR2x2_ASAP7_75t_L) and spare_g058_and2_1 (AND2x2_ASAP7_75t_L)
  Revision bit 0 now 0: u_apb_regs\/_041_ moved from ...g_revision\[0\].u_bit\/u_high to ...u_low
  Revision bit 1 now 1: u_apb_regs\/_046_ moved from ...g_revision\[1\].u_bit\/u_low to ...u_high
  ECO 2: 8 touched nets: eco2_not_id_write, eco2_pslverr_next, net17547, net27957, spare_g058_tie, u_apb_regs\/_028_, u_apb_regs\/_041_, u_apb_regs\/_046_

``eco/eco2_nets.py`` found ``net17547`` (``!pwrite``) and
``u_apb_regs/_028_`` (word address not 0) by evaluating the nets reached
from ``pwrite`` and ``paddr[11:2]``. ``net27957`` is the flop's old next
state. The two nets that only gained a load kept their wires; the other
six were routed again. ``eco/eco2_rerouted.py`` on the two final DEFs::

  ECO 2 rerouted nets: 8 (8 touched, 0 not touched)
  ECO 2 changed layers: M1 V1 M2 V2 M3 V3 M4

No net that the ECO did not touch moved, so no other net needs a reason.
The masks to make again are M1 to M4 and V1 to V3. The ECO's goals and
frozen check::

  goals cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 8 (at most 8)
  frozen base_layers, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
  equiv registers 14940 of 14940 registers' next states proved equal to the synthesised netlist

The equivalence check compared the ECO's final netlist with the synthesis
of the patched RTL (``make eco2-synth``), and the rtl check with the
patched RTL itself. The bench of the patched copy passed its 12 runs,
mutants were caught at 96.7% and 85% and coverage was 100% of lines and
99.8% of branches on the patched sources. On the ECO's layout the spare
check read ``Spares in use: 2 (spare_g058_and2_1, spare_g058_or2_1)`` and
``REVISION reads 0x22``, and every other own check read as on release
2.1. ECO 2 uses no spare flop, so no flop was clocked, reset or stitched.

Each release's bench on the other's RTL (``make eco2-cross``, four-state
simulator) fails at ID and passes on its own::

  bench 2.1  RTL 2.2  apb            fails   ERROR [apb] cycle 175: ID reads 0x524d2203
  bench 2.1  RTL 2.2  sof_clear_all  fails   ERROR [sof_clear_all] cycle 726: ID written with bit 2: write of 0x00000004 to 0x000 gave pslverr 0, expected 1
  bench 2.2  RTL 2.1  apb            fails   ERROR [apb] cycle 175: ID reads 0x524d2103

Release 2.0 beside releases 2.1 and 2.2
=======================================

================================== ============ ============ ============
Figure                             Release 2.0  Release 2.1  Release 2.2
================================== ============ ============ ============
Setup, func, SS (ps)               +33.1        +46.4        +46.4
Setup, func, TT (ps)               +143.4       +147.5       +147.5
Setup, func, FF (ps)               +193.3       +196.6       +196.6
Hold, func, SS (ps)                +25.0        +24.0        +24.0
Hold, func, TT (ps)                +13.9        +11.8        +11.8
Hold, func, FF (ps)                +7.3         +4.9         +4.9
Setup, shift, SS (ps)              +4,655.2     +4,637.9     +4,637.9
Hold, shift, SS and FF (ps)        +25.0, +7.3  +19.6, +4.9  +19.6, +4.9
Ranker insert loop, SS (ps)        +53.4        +61.8        +61.8
Synthesized cells                  56,807       57,057       57,004
Placed cells                       67,983       68,481       68,481
Spare cells                        none         1,540        1,540
Cell area (um2)                    11,041.4     11,155.6     11,155.6
Utilization, final (own check)     50.6%        51.0%        51.0%
SLVT share of cells                12.33%       11.52%       11.52%
Hold buffers                       2,548        2,587        2,587
Wire (um)                          1,078,430    1,035,446    1,035,461
clk insertion, SS (ps)             234 to 259   222 to 256   222 to 256
clk skew, SS and FF (ps)           24, 19       34, 23       34, 23
Port skew (ps)                     8.5          13.1         13.1
Worst clock pin slew, TT (ps)      23.2         28.1         28.1
Power, workload (mW, estimate)     64.7         64.5         64.5
Leakage (mW)                       0.71         0.71         0.71
IR drop, VDD and VSS               2.49%, 1.81% 2.48%, 1.80% 2.48%, 1.80%
Router violations                  0 (1 marker  0            0
                                   uncounted)
================================== ============ ============ ============

DRC
===

Each configuration's drc check drew 76 windows and passed. Further draws
on the working build's GDS, which is this layout, are in run 026's record
with the windows that they cover.

Not run
=======

Gate-level simulation ran for both configurations as part of the sign-off
(from the synthesized netlists). No chip-level timing used views of
either release. Power and drop rest on typical-only SRAM views.
