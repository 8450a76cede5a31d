==================================================
008: floorplan, clock tree and hold repair trials
==================================================

Run 007 signed off, but its layout kept a fourth lane's room empty, used
the tree builder's default tree and spent 10,586 hold buffers, 14% of the
placed cells. This record covers the trial layouts that decided the new
regions, the planned tree and the hold repair. Each trial was built from
synthesis to GDS in a scratch worktree with the scripts that were then
committed at b06f0cc, at a fixed 8 threads (6 for trials t4 and t5), and
judged by ``signoff run signoff/rmd.toml --only slack,electrical,routing``
with its own ``--out`` and by the project's own checks. The figures are
those of the trial layouts, not of a recorded run.

=========== =====================================================================
Trial       Change against run 007
=========== =====================================================================
t1          new regions and placement density, planned tree (judged at global
            route)
t3          t1, with the chains ordered along the tree and every hold repair
            stopped at its margin
t4          t3, with the RTL change of d52eb7d and bare ports buffered in the
            ECO
t5          t4, with each SRAM clocked through an SLVT BUFx12
=========== =====================================================================

Regions
=======

The regions now cover the core (specification, Regions). At the floorplan
every unit region but the MPM store and ingest holds 35 to 36% of its area
in cells, against 58% before, and the placer's target density of 0.52
spreads the cells over the whole core. The first form of the plan put the
scheduler west of all three lanes, and its review found the context path
into lane 2 too long (design review, P1). The scheduler now stands between
lane 0 and lane 1, and fetch takes a strip in front of the line buffer's
read pins (P6). The floorplan check measured 98.0% of the core covered by
regions and macros (t3; 73.7% on run 007's placement, which it fails).

At global route the overflow fell from 8,739 tracks on 7,883 edges to
3,371 on 3,115 (t5). The maps below, drawn by ``scripts/congestion_map.py``
from the router's report (run 007 first, then t5), show that the pressure
over fetch and the gradient unit is gone. What is left lies along the
line buffer's east edge and the record buffer's edges, at most 10 tracks
over on one edge.

.. image:: img/grt_congestion_007.png

.. image:: img/grt_congestion_008.png

The price is wire: 1,091,449 um routed at sign-off against 920,323 um in
run 007 (+18.6%). Setup after routing rose all the same, and the path that
the review watched, from the scheduler's context registers into lane 2,
had +85.2 ps against +48.0 ps in run 007 (func, SS, sign-off parasitics).

Clock tree
==========

The tree follows the plan in the specification (Clock trees). As built,
the clk tree had 244.4 to 253.5 ps of insertion (9.1 ps of spread) against
286.6 to 301.5 ps (14.9 ps) in run 007, with 1,016 leaf buffers against
567. On the routed layout of t4 the registers spread over 31 ps only, but
the four SRAM clock pins arrived 12 to 20 ps after the latest register,
behind their LVT BUFx4, and set both the insertion delay and the skew
(223.9 to 285.9 ps, 62.0 ps). With an SLVT BUFx12 there (t5) the SRAMs
came in with the registers, and the SRAM hold buffers fell from 970 to 398.

Hold repair
===========

``make hold-buffers`` classifies every hold buffer by the end it serves.
On run 007, 6,727 of 10,586 sat on scan links, and 5,922 of those on links
between flops behind different clock gates. Ordering each chain along the
tree (``flow/scan_reorder.tcl``, after the tree and before hold repair)
took the leaf changes along the chains from 9,320 to 2,012, and those
between gates from 5,852 to 723, for 15% more scan wire (t4)::

  Scan re-order: 9320 leaf changes (5852 of them to another clock gate) and 41441 um of scan links before
  Scan re-order: 2012 leaf changes (723 of them to another clock gate) and 47562 um of scan links after

The hold ECO of run 007 found no end under its 5 ps margin, yet inserted
914 buffers in its first round: the repair padded 1,050 ends that met the
margin. Its extraction read hold at most 5.8 ps better than sign-off's at
FF on run 007's final layout (2.4 ps at the 99th percentile, over 19,805
ends under 30 ps), so the ECO's margin is now 6 ps and no hold repair pads
an end that meets its margin (tools/). The same option stopped the
padding in the repairs after the tree and after global routing.

======================== ======== ======== ========== ======== ===========
Hold buffers by class    Scan     Crossing SRAM input  Other    Total
======================== ======== ======== ========== ======== ===========
Run 007                  6,727    492      1,192      2,175    10,586
t5                       505      390      398        1,058    2,351
======================== ======== ======== ========== ======== ===========

The rest are the bus ports (693, from the 0 ps minimum input delay of the
port budgets), the crossings between clk and pclk in shift, the MPM
store's group registers and the SRAM inputs, whose hold time is about
50 ps.

Ports
=====

The first full trial (t3) failed the sign-off electrical check: two APB
inputs met logic with no buffer (``fail port_buffers: 2 ports meet logic
with no buffer or pad between: paddr[2], pwdata[10]``), since setup repair
had taken out or bypassed their port buffers. The ECO stage now gives such
a port a buffer beside its pin (two ports in t4 and t5), and electrical
passed on t4 and t5.

Figures
=======

================================== ======================= =======================
Figure                             Run 007                 Trial t5
================================== ======================= =======================
region fill at the floorplan       58% (MPM store 61.5%)   35 to 36% (61.5%)
global-route overflow              8,739 tracks            3,371 tracks
routed wire                        920,323 um              1,091,449 um
clk insertion, SS                  267.0 to 327.0 ps       224.0 to 262.0 ps
clk skew, SS and FF                60.0 ps, 30.9 ps        38.0 ps, 23.1 ps
pclk insertion, SS                 280.2 to 304.1 ps       224.0 to 241.4 ps
setup slack, worst (func, SS)      +44.9 ps                +57.1 ps
hold slack, worst (FF)             +9.7 ps                 +5.4 ps
ranker insert loop (func, SS)      +69.9 ps                +130.2 ps
hold buffers                       10,586                  2,351
placed cells                       74,436                  66,831
utilization, final                 51.8%                   50.4%
================================== ======================= =======================

The ranker figure for run 007 is ``scripts/ranker_loop.tcl`` on run 007's
final layout with its sign-off parasitics. Hold at FF is thinner than in
run 007, because no end is padded beyond the 6 ps margin any more. The
sign-off run that follows (runs/009) gives the figures of record.

Not checked here: the trials ran no DRC, IR drop, power, gate-level
simulation or equivalence of the routed netlist. The one marker that the
router leaves, in every trial and in run 007, is the 20 nm gap between the
M4 obstructions of the line buffer and tile buffer 1, which stand back to
back. It lies inside the two macros' abstracts and involves no wire, and
the sign-off routing check counts no violation.
