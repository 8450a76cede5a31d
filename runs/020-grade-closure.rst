=========================================
020: closing the grade at 909 ps
=========================================

Run 019 listed 40 endpoints of release 1.0's layout that fail at 909 ps,
all of them in cones of full adders with under 35 ps of wire. This record
covers the layouts that closed them. Each trial was built from synthesis
to GDS in the working build at 8 threads with the commit named in its
row, and judged on its placed layout (ideal clocks, SS, scan flops, clock
gates, derates and uncertainty in) before it was routed. Two routed
trials were judged by ``signoff run signoff/rmd-1100.toml --only
slack,electrical,clocks`` with their own ``--out``. The figures are those
of the trial layouts, not of a recorded run.

===== ======= =================================================================
Trial Commit  Change
===== ======= =================================================================
a     55cb485 release 1.0's flow with the sources and constraints of the grade
b     75cd708 SLVT on the failing cones before the placement's setup repair
c     9adc195 b, with release 1.0's outline and release 1.1's pins
d     none    c, with the repair's price of period raised (not kept)
e     3504e46 c, with the SLVT cones swapped again after the repair
===== ======= =================================================================

Trial a: release 1.0's flow at 909 ps
======================================

Synthesis gave 56,811 cells (56,386 in release 1.0, the four flops of ECO
1 and the tighter clock). The placed worst slack was -55.5 ps, and the
failing units were the ones that run 019 predicted:

================================== =========== =============================================================
Unit                               Worst (ps)  Worst path
================================== =========== =============================================================
lane 1                             -55.5       ``gen_plane.plane_x_step[0]`` to ``interp_row_base[0][15]``
ranker (cost stage)                -43.1       ``next_lambda[1]`` to ``block_rate7_less[22]``
lane 2                             -38.1       ``u_lane_scheduler/ref_smooth[120]`` to ``interp_row_base[10]``
gradient                           -28.5       ``divisor[1][3]`` to ``above_threshold[1][5]``
lane 0                             -18.9       ``residual_original[8]`` to ``column_row[42]``
tile buffers                       -6.7        ``src_sof`` to ``addr_in``
================================== =========== =============================================================

Every one is a ripple of FAx1 cells, mostly LVT. The SLVT share was
6.73%. The placement's setup repair stopped with the clock missed and most
of the core free::

  [INFO RSZ-9933] Room was not short (15388 um^2 free, 143.9 % of the cells): further
  steps gained less than they cost (rows marked x).

Synthesis at high effort was tried on the same flow as a scratch build
(not committed): its own estimate improved from -198 to -101 ps, but the
placed worst slack fell to -126.7 ps, so medium effort stays.

Trial b: SLVT on the failing cones
==================================

``flow/slvt_cones.tcl`` takes every end under +20 ps at placement and
swaps each cell on its worst path to the SLVT cell of the same function
and size, in rounds until no cell changes, capped at 20% of the cells.
Six rounds swapped 3,343 cells, and the share went to 11.8%. The placed
worst slack went to -44.0 ps (``src_sof`` into tile buffer 1's address),
and the lane paths to -34 ps.

The layout was routed. The flow's repair after the clock tree brought
setup to +25.5 ps and the flow's final report read +20.2 ps. Sign-off's
slack and electrical checks passed on it (``trial_b``):

================ ========= =========
Mode, corner     Setup     Hold
================ ========= =========
func, SS         +31.5     +21.4
func, TT         +154.7    +12.3
func, FF         +203.5    +5.4
shift, SS        +4,650.3  +21.4
shift, FF        +4,663.1  +5.4
================ ========= =========

The worst setup path was lane 2's residual and row transform
(``residual_pred[80]`` to ``column_row[97]``), and the worst hold path
``src_data[25]`` into tile buffer 1. The frozen check failed, though: the
die was 260.60 um wide against release 1.1's 260.01, 705 pin shapes had
moved and 133 pins had changed their order. The outline had always been
derived from the synthesized netlist's area (``flow/outline.tcl``), and
the netlist at 909 ps is larger. The pins were placed by the pin placer
from the cells' places, which a new netlist moves.

Trial c: the outline and pins of release 1.1
============================================

The outline is now given in the flow's settings (die 260.01 x 131.76 um,
core 257.31 x 129.06 um), and ``flow/pins.tcl`` places every signal pin on
the layer, place and size of the committed pins view of release 1.1's
layout (``signoff/release-1.1-pins.def``, ``scripts/pins_view.py``). A
pins view written from this trial's placed DEF is equal to the committed
one, line for line, and the rehearsal of the sign-off (run 021) passed the
frozen check on it. The view also holds the four macros, because the
frozen check reads its start as a netlist and stops on one without cells
("holds no cell in rmd_top").

The smaller core gave a placed worst slack of -29.8 ps. By cone (ideal
clocks, SS):

=================================== ============ ============ ===========
Cone                                Release 1.0  Trial c      Trial e
                                    (1,000 ps)   (909 ps)     (909 ps)
=================================== ============ ============ ===========
lane 0, residual and row transform  +53.5        -13.0        +20.6
lane 1, residual and row transform  +48.1        +6.7         +23.1
lane 2, residual and row transform  +62.1        +16.0        +20.3
lane 0, interpolation               +48.5        -21.0        +20.7
lane 1, interpolation               +51.7        -27.0        +20.5
lane 2, interpolation               +34.0        +10.7        +23.2
source ports into the tile buffers  +96.5        +31.3        +31.3
ranker cost stage                   +98.9        -29.7        +37.9
ranker insert loop                  +94.9        -8.6         +25.0
gradient, ``above_threshold``       +37.3        -4.6         +35.2
scheduler context into the lanes    +39.2        -24.4        +22.8
reference builder, DC sum           +137.9       -14.4        +55.6
=================================== ============ ============ ===========

The lane 0 path still had 12 LVT full adders in its 16 cells, although
trial b had swapped that path. The placement's setup repair also swaps
threshold voltages, both ways, and had taken 5,880 cells to another
voltage, many of them back to LVT.

Trial d: a higher price of period (not kept)
============================================

The repair had stopped on its price of area, so trial d raised the
router's price of period from 1.2 to 10% of area for 1% of period. The
placed worst slack fell from -29.8 to -35.1 ps: the failing cones are
deep chains of cells with almost no wire, and sizing does not shorten
them. The setting was taken out.

Trial e: the cones swapped again after the repair
==================================================

``flow/place_repair.tcl`` now runs the SLVT step again after the setup
repair. Three rounds swapped 1,149 cells, and every end at placement
reached +20 ps, with the share at 10.6%, less than before, since the
repair had moved cells off the cones to LVT as well. The placed worst
slack is +20.3 ps, and every cone of run 019 is at +20 ps or more (table
above).

Neither RTL fallback is called for. The trigger of the design review (G1
and G3) compares a cone's placed slack with the margin that routing took
from it in release 1.0. From release 1.0's placed layout to its sign-off,
routing took 2.6 ps from lane 0's residual and row transform, 5.1 ps from
the source ports into the tile buffers and 10.8 ps from the ranker's cost
stage, and gave slack back on every other cone. The grade's placed slacks
of these cones are +20.6, +31.3 and +37.9 ps. In trial c, lane 0's
residual and row transform (-13.0 ps against 2.6 ps) would have called
for the residual register, and the cause was the threshold voltages, not
the logic's depth.

The steps of the plan that were not needed are the lanes' regions and the
reference broadcast: no failing cone was bound by wire.

Trial e, routed
===============

=========================== =========== ===========
Figure                      Trial b     Trial e
=========================== =========== ===========
Placed worst slack (ps)     -44.0       +20.3
After the tree's repair     +25.5       +17.3
Global route, congestion    3,496       3,276
Flow's final report (ps)    +20.2       +19.4
Hold at FF after the ECO    +6.45       +6.78
Sign-off setup, func SS     +31.5       +33.1
Sign-off hold, func FF      +5.4        +7.3
Sign-off setup, func TT     +154.7      +143.4
Sign-off setup, func FF     +203.5      +193.3
SLVT share                  12.97%      see run 021
=========================== =========== ===========

On trial e the worst setup path at SS is lane 1's plane base into the
residual (``gen_plane.plane_x_step[1]`` to ``residual_pred[30]``, +33.1
ps) and the worst hold path at FF runs from ``scan_in[11]`` into
``u_lane_scheduler/ref_raw[156]`` (+7.3 ps). Sign-off's slack and
electrical checks passed on both trials, and its clock checks were not
waited for on either.

The router left one marker, a spacing on M4 between the abstracts of the
line buffer and tile buffer 1, as in every layout since run 008; the
sign-off routing check does not count it.

