===========================================================
024: closing release 2.1 (spares, revision ties, macro gap)
===========================================================

Release 2.1 is release 2.0 with three changes to its base layers: the
REVISION field in ID from eight tie pairs (commit eec03e0), 110 spare
groups placed by coverage (910c6c4), and the line buffer one site further
from tile buffer 1 (06cbcb6). The working build ran the whole flow from
synthesis to GDS at 8 threads on commit 910c6c4 in 3 minutes 17 seconds,
and every figure below is from that build unless a row says otherwise.
Release 2.0's placed figures come from a rebuild of its commit f51e5cf at
4 threads, whose placed slack equals run 020's.

.. image:: img/place_024.png

The spare groups of the final layout, LVT orange, SLVT blue, each with
its 15 um reach (``scripts/spares_map.py``):

.. image:: img/spares_024.png

Judged at placement
===================

The spares go in after the scan stitch and before detailed placement, so
the legalizer moves cells round them. Placement kept every cone at
+21 ps or more, so none of the grade's fallbacks was called for.
``make report-place``, worst setup slack at SS by end unit (ps):

===================== =========== ===========
End unit              Release 2.0 Release 2.1
===================== =========== ===========
lane 0                +20.6       +21.1
lane 1                +20.5       +21.8
lane 2                +20.3       +22.6
ports                 +20.8       +75.9
gradient unit         +23.4       +38.9
tile buffer 0         +24.5       +35.2
mode ranker           +25.0       +28.0
tile ingest           +39.1       +26.2
tile buffer 1         +39.8       +36.4
reference builder     +55.6       +44.1
block fetch           +60.4       +183.8
record queue          +72.3       +73.5
bus pipe              +72.5       +75.2
line buffer           +75.4       +117.6
ranker insert loop    +25.0       +44.6
===================== =========== ===========

The worst paths are the same cones as in release 2.0: lane 0's residual
into the row transform, lane 1's and lane 2's interpolation into the
residual, and the SATD sums. The tile ingest's worst path is now
``src_sof`` into ``buffer_full`` (+26.2 ps), which the spare column in the
ingest channel sits beside.

Threshold swaps by stage
========================

Run 020 found that the placement's setup repair swaps threshold voltages
both ways, and the SLVT pass on the failing cones runs again after it.
The clock-tree and global-route repairs had not been inspected.
``scripts/vt_swaps.py`` compares the masters of each stage's DEF:

================ ====== ===== ====== ======= ====== ======= ===== =======
Stage            Cells  SLVT  Share  To SLVT To LVT Resized Added Removed
================ ====== ===== ====== ======= ====== ======= ===== =======
3_place          67,151 6,536 9.73%
4_cts            68,008 8,169 12.01% 2,030   1,034  4,838   5,137 4,280
5_1_grt          68,474 7,891 11.52% 925     1,217  1,108   501   35
5_route, 6_final 68,481 7,891 11.52% 0       0      0       7     0
================ ====== ===== ====== ======= ====== ======= ===== =======

Both repairs swap both ways, and most swaps back to LVT fall in the lanes
(lanes 2, 1 and 0: 254, 229 and 120 after the tree, 337, 334 and 214 at
global route). The repairs swap against their own timing, and the final
layout still meets setup (+38.9 ps in the flow's final report), so no
second SLVT pass was added after them. The SLVT share ends at 11.52%,
which includes the 43 SLVT groups' 516 gates.

Spares
======

``make spares`` on the placed and the final layout::

  Spare groups: 110 (67 LVT, 43 SLVT), 1540 cells, 150.5 um2, 2.25% of 68481 standard cells
  Worst distance: 11.78 um, cell FILLER_372_2608 (FILLERxp5_ASAP7_75t_SL), group g058; 181182 cells measured, 0 beyond 15 um
  Spares in use: 0
  Revision ties: 16, REVISION reads 0x21
  Spare check passed

On the placed layout the worst distance was 11.37 um. Taking group g050
out made the check fail, as it should::

  Worst distance: 15.53 um, cell u_reference_builder/_3847_ (FAx1_ASAP7_75t_L), group g049; 181168 cells measured, 14 beyond 15 um
  Spare check FAILED:
    cell u_reference_builder/_3847_ (FAx1_ASAP7_75t_L) at 129.71 89.78 is 15.53 um from the nearest group g049

The flow's log gives the groups by purpose: 82 on the grid, 16 along
macro faces, 5 in the ingest channel, one beside each of ``apb_regs``,
``config_sync``, the ranker and the record queue, and 3 where a row point
was still out of reach. The utilization
check counts the spares like any other cell::

  Final: 16925 um2 in 68481 cells and 4 macros, utilization 51.0% (at most 60%)
  Spare cells: 1540, 150.5 um2, 0.45 points of the final utilization, counted like any other cell

Hold buffers, clock trees, chains
=================================

``make hold-buffers`` found 2,587 hold buffers (release 2.0: 2,548): 617
on scan paths, 123 into synchronizers, 668 at the SRAM pins and 1,179
functional, of which 671 in the bus pipe and 388 in the MPM store. No
hold buffer feeds a spare. ``make clocks``::

  Clock clk  slow insertion  222.2 to  255.9 ps (at most 350), skew  33.7 ps (at most 80)
  Clock pclk slow insertion  230.9 to  251.6 ps (at most 350), skew  20.7 ps (at most 80)
  Clock clk  fast insertion  140.9 to  164.0 ps (at most 250), skew  23.1 ps (at most 80)
  Clock pclk fast insertion  137.3 to  151.1 ps (at most 250), skew  13.8 ps (at most 80)

The 110 spare flops have tied clocks and scan enables, so they are no
sinks of the tree and on no chain: the 16 chains hold 933 to 934 flops,
and the shift simulation passed through all of them.

Macro gap
=========

The line buffer now stands 74 nm from tile buffer 1. The router's marker
between them (run 008 onward) and the 438 uncounted ones along that edge
are gone: the detailed route ended with 0 violations and the router's
report is empty.

A spare stage in the ranker's loop
==================================

``make ranker-spare-stage`` put the nearest SLVT spare inverter, 9.4 um
away, before the worst loop endpoint and timed the path on placement
parasitics before and after::

  Loop path before: 62.3 ps to u_mode_ranker/insert_new[1][2]$_DFF_P_/D
  Loop path after: 17.5 ps to u_mode_ranker/insert_new[1][2]$_DFF_P_/D, loop worst 20.4 ps
  Spare stage cost: 44.8 ps (placement parasitics)

A two-input spare with both inputs on the net cost 67.5 ps, since it
loads the driver twice. The loop's margin for a metal fix is its sign-off
slack less 44.8 ps, which run 025 gives.

ECO 2 on the working build
==========================

``make eco2-final`` ran ECO 2 on this layout. The group nearest the
``pslverr`` flop was g058, 3.3 um away. The first version took out the
wire of every touched net, and the net of ``!pwrite``, which spans the APB
pins and the register bank, was routed again up to M7. A net that only
gains a load now keeps its wire and gets a branch (commit a0d224a)::

  ECO 2 rerouted nets: 8 (8 touched, 0 not touched)
  ECO 2 changed layers: M1 V1 M2 V2 M3 V3 M4

``make eco2-spares`` on the ECO layout reads ``Spares in use: 2
(spare_g058_and2_1, spare_g058_or2_1)`` and ``REVISION reads 0x22``. A
trial of the ECO's sign-off configuration on an earlier working build
passed frozen (base_layers, pins, pin order, outline, M8, M9), equivalence
and structure. It first counted two cells removed, because the tie that
lets go of a revision net had no net left and dropped out of the netlist;
the script now gives it an open net of its own.

Not run here
============

The sign-off command on this build, DRC, IR drop and power: run 025 runs
them from a clean clone.
