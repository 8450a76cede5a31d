=====================================================
016: ECO 1, scan links within the slew limit (trials)
=====================================================

Run 015 left ECO 1 with one failing check: the slew of the scan links of
the three new clk flops (12 pins over 320 ps at SS, worst 512.9 ps at
``u_config_sync/clear_request_seen`` SI). The flops sit beside their clock
leaf near x = 26 um, and the links that they joined lie near x = 133 to
160 um. This record compares two fixes of the ECO script, both built on the
release 1.0 database of the working build with the script of commit
7bc6846 (``ECO1_SCAN`` chooses between them), says which was kept and why,
and covers the clock spacing and the trial checks that came before the
record run (run 017).

Every figure below comes from the named trial layout and the sign-off
command's parasitics of that layout (``signoff run signoff/rmd_eco1.toml
--only electrical,slack`` with ``-D build=`` on the trial's folder), and
the scan-net figures from ``make eco-scan-links`` on those parasitics.

The two fixes
=============

``repeat`` keeps the links that run 015 chose (the clk flops join the
chains that had one flop fewer) and drives every link that the ECO drew or
changed and that runs further than 40 um through a buffer beside its
driving cell, so that the long wire leaves that cell's own net, and through
repeaters every 45 um or less along the way from driver to scan input, each
placed into the nearest run of fillers. Four links got buffers:

::

  Scan: link row_samples[50] -> u_sync_clear_request/meta SI of 108.6 um driven through 3 buffers
  Scan: link u_sync_clear_request/q -> row_samples[18] SI of 108.6 um driven through 3 buffers
  Scan: link u_sync_config_request/q -> clear_request_seen SI of 134.5 um driven through 3 buffers
  Scan: link clear_request_seen -> holdoff[4] SI of 137.2 um driven through 4 buffers

The 13 buffers (``BUFx2``) were placed 0.0 to 4.7 um from their places on
the way. No existing cell moved.

``stitch`` joins each new clk flop to the nearest link whose two ends
share the flop's clock leaf, which puts all three into chain 1 (937
flops), and then hands flops on from chain to chain where two chains pass
close to each other. Each hand-over takes a flop of release 1.0 whose two
links are plain wires (so no hold buffer leaves) out of one chain and puts
it into a link of the next chain, with every new link at most 20 um long
and its two ends on one leaf; a path of hand-overs from a longest to a
shortest chain is chosen so that its longest new link is least. Three
paths of 7, 9 and 10 hand-overs (chains 1 to 8, 1 to 10 and 1 to 11)
brought the chains back to 934 and 933 flops; the longest new link is
3.3 um.

The first stitch trial (``s18``) let a link join flops on different
leaves. Its shift hold failed at FF by 5.7 ps on a new link
(``u_mode_ranker/next_dirs[18]`` QN to
``gen_lane[0].u_lane/residual_pred[3]`` SI): a direct link has no hold
buffer, and the skew between the two leaves was larger than the flop's
clock-to-output. Keeping both ends of each new link on one leaf (trial
``s18c``) cured it.

=============================================== ============= ============= =============
Figure                                          run 015       stitch        repeat
                                                (``a7``)      (``s18c``)    (``r18c``)
=============================================== ============= ============= =============
cells added (goal at most 120)                  45            45            58
nets rerouted (goal at most 250)                93            169           109
10 um windows drawn in                          118           144           126
chains whose flops changed                      8, 9, 10, 11  1 to 11       8, 9, 10, 11
changed scan nets                               13            87            26
worst slew on those nets, SS (limit 320 ps)     513.6 ps      195.4 ps      196.4 ps
worst slew on those nets, FF                    310.2 ps      115.3 ps      119.5 ps
worst capacitance on those nets, SS / FF        39.3 / 41.4   41.4 / 43.5   40.2 / 42.3 fF
shift hold at their scan inputs, SS             +41.7 ps      +37.8 ps      +41.9 ps
shift hold at their scan inputs, FF             +14.7 ps      +12.7 ps      +14.8 ps
func setup at their drivers, SS                 +92.1 ps      +111.5 ps     +92.1 ps
sign-off electrical                             failed        passed (a)    passed (a)
sign-off slack: setup / hold                    +50.5 / +6.8  +50.9 / +6.8  +50.5 / +6.8
=============================================== ============= ============= =============

(a) both failed only the pending slew row of run 015, because nothing fell
under it any more; the row was removed in 7bc6846.

In both fixes the worst slew is no longer on a long link: it is
``eco1_0_qn`` (the new pclk flop's output, 15 fF of its own logic and a
local link), then ``net18909`` (a net of release 1.0 from the repair inverter
``rebuffer19292`` to a scan input and four gates, whose wire was routed
again) and ``_04722_`` (``u_tile_ingest/in_picture``,
whose load the ECO changed). The repeated long links stay at or below
88.0 ps at SS. The run 015 column is measured by the same target on that
layout; it reads 513.6 ps where sign-off read 512.9 ps.

``repeat`` was kept, and is the script's default. Both meet the limit with
the same margin (the same three nets set the worst slew), and both keep
release 1.0's slacks. ``repeat`` changes four chains, as run 015 did, and
stitch eleven, so the chip's scan order moves less; it reroutes 60 fewer
nets and draws in 18 fewer windows, which leaves less for DRC; and its
links keep more hold margin at FF. Its cost is 13 cells (58 of the
120 allowed) and 13 buffers' worth of scan wire along the row at
y = 95 um, which run 015 drew already. ``stitch`` stays in the script as
``ECO1_SCAN=stitch``.

Clock spacing
=============

The router warned in every ECO route that a non-default rule's spacing was
not kept at two to four places beside fixed wires (DRT-9933), without
naming them. The clock tree's nets carry a rule of twice the layer's
spacing; the router keeps it for wires that it draws, but a routed wire
may come nearer than that to a held clock wire. The script now finds these
places itself: after the route it compares the wires of the touched nets
with the wires of every held net that has a rule, tapers and vias
included, and takes out the held wire of each such clock net, so that the
router routes that net again with its rule. On ``r18c`` and on the
working build:

::

  Held wire of clknet_leaf_7_clk nearer than its non-default spacing to _05847_ on M3 at ( 27.12 93.37 ): 18 of 36 nm
  Held wire of clknet_2_2__f_clk nearer than its non-default spacing to net12232 on M7 at ( 119.63 44.56 ): 32 of 64 nm
  Held wire of clknet_leaf_13_clk nearer than its non-default spacing to eco1_n51 on M2 at ( 138.99 105.22 ): 18 of 36 nm
  ECO 1: took out the wires of clknet_2_2__f_clk, clknet_leaf_13_clk, clknet_leaf_7_clk for their non-default spacing, routing again
  ECO 1: 0 places where a clock net's non-default spacing is not kept

The router's warning did not come again after those nets were routed
anew. Only freeing a held wire, without taking it out, was tried first
(``s18b``): the router then stops warning but leaves the wire where it is,
so the places stay. The final count covers the segments that the rule
governs; a taper, which the router draws next to a pin with the default
width and spacing, is not counted, and the places found first at
``clknet_leaf_13_clk`` beside ``eco1_n51`` lay on such tapers after the
net was routed again. The three clock nets count among the 109 rerouted
nets. Clock insertion and skew did not change (below).

Checks on the trial layout
==========================

``make eco-trial-check`` (added in 7bc6846) runs every sign-off check
that a layout change can move in three runs side by side, each with its
own output folder, and then the own checks on the ECO layout with the
trial's parasitics. It ran once on the working build's ECO layout (the
layout of ``r18c``, the same DEF), before the pending row was removed and
with goals in a group without bench:

::

  PASS  slack        36 of 36 items passed, 370 s
  PASS  clocks       16 of 16 items passed, 1122 s
  FAIL  electrical   13 of 14 items passed, 368 s     (only the pending row, nothing under it)
  PASS  structure    7 of 7 items passed, 28 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  rtl          7 of 7 items passed, 452 s
  PASS  placement    4 of 4 items passed, 39 s
  PASS  frozen       6 of 6 items passed, 174 s
  PASS  routing      6 of 6 items passed, 420 s
  ERROR goals        6 of 8 items passed, 0 s           (the two bench figures: bench was not in the run)
  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.21% against at most 32%
  Final: 16646 um2 in 66432 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock pclk slow insertion  236.5 to  258.0 ps (at most 350), skew  21.5 ps (at most 80)
  Clock clk  fast insertion  139.6 to  162.7 ps (at most 250), skew  23.1 ps (at most 80)
  Clock pclk fast insertion  135.7 to  152.0 ps (at most 250), skew  16.2 ps (at most 80)
  Slack  117.9 ps (clock clk, period 1000 ps)          (ranker insert loop)
  Scan enable paths passed

Antenna had nothing to judge (not applicable, as in every ECO run). The
target now puts bench into the goals group; the pending row left in the
same commit. The record run (run 017) then ran every check.

After the release run (run 018), the corrected target ran again on the
same layout (commit b7b7e2f, 30 minutes) and passed: electrical, slack,
clocks, structure, equiv, rtl, placement, bench, frozen, routing and goals
(9 of 9) passed, antenna was not applicable, and every own check passed
(``eco-trial-check: passed``).

Picture
=======

.. image:: img/eco1_016.png

``make eco-picture`` on the working build's ECO layout (the same DEF as
run 017's): cells (grey) and macros, with the wires of the ECO's scan nets
and of the clock nets that it rerouted only. White rings mark the 58
added cells, cyan rings the 16 flops of release 1.0 at a changed scan
link, and yellow lines join each of the 26 changed scan nets' driver to
its loads: the four long links along y = 95 um through their buffers, and
the pclk flop's link near x = 147 um. The long vertical and horizontal
wires are the clock nets rerouted for their spacing and the two leaves
that the new flops joined.
