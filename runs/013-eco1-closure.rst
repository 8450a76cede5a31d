==========================================
013: ECO 1, the moved paths and the router
==========================================

Run 012 left ECO 1 at SIGNOFF OPEN: the router rewired 416 nets against
the ECO's goal of 250, and three slacks had moved. This record takes the
moved slacks to their paths and causes, gives the fixes in
``eco/eco1_layout.tcl``, records the three attempts on the rerouted-net
goal, and explains why the ECO's views read back 12.6 ps better than
sign-off. Every layout here was built by ``make eco-final`` (or the same
commands with a scratch copy of the script, for attempts 1 and 2) from the
release 1.0 database of run 012, and judged by
``signoff run signoff/rmd_eco1.toml --only frozen,routing,slack`` with its
own ``--out``. The figures name that run's folder (``try_a1``,
``try_a3``, ``try_a5``, ``try_a7``).

The paths behind the moved figures
==================================

``eco/eco1_path_nets.py`` reads a sign-off timing report and marks each
net of the worst path as touched by the ECO, moved by the router, or as
before. On run 012's reports:

================== ============ ============================================== =======================================
Figure             012 (1.0)    Worst path in the ECO's sign-off report        Nets that the ECO changed
================== ============ ============================================== =======================================
func SS setup      38.2 (50.9)  ``src_valid`` to ``u_tile_ingest/sof_error``   all six data nets touched (new cells)
shift SS hold      6.0 (21.2)   ``scan_in[9]`` to ``u_rst_apb/meta`` (SI)      ``clknet_leaf_2_pclk`` touched
shift FF hold      4.6 (6.8)    ``scan_in[9]`` to ``u_rst_apb/meta`` (SI)      ``clknet_leaf_2_pclk`` touched
================== ============ ============================================== =======================================

The setup path runs from the north edge through the two cells behind the
port (``remap20006``, ``eco1_port_src_valid``) and five new cone cells to
``sof_error`` at (20, 45) um. Two of its cells were far off the line:
``eco1_cell_35`` drove 20.3 fF and ``eco1_cell_36`` (at x = 104 um) 16.3
fF, so the path went about 80 um east and back. ``eco1_cell_36`` takes
the clear from the synchronizer, and the synchronizer sat near
``u_rst_core``, because every new cell was placed at the mean of all cells
on its nets, and the reset's root net pulled the synchronizer's reset
gates and the synchronizer after them. The port inverter was legalized
76.3 um from its place because fillers were freed only within 1 um of each
new cell::

  [WARNING DPL-9537] On the routed layout 8 cell(s) moved over 12 rows, eco1_port_src_valid by 76.3 um

Both hold paths end at the APB reset synchronizer on
``clknet_leaf_2_pclk``. The new pclk flop ``clear_request`` was hung on
that leaf beside ``u_rst_apb/rst_n_out`` at y = 2 um, but it stood at y =
49 um near its logic, so the BUFx4 leaf went from 1.9 to 10.1 fF. The slew
at ``u_rst_apb/meta/CLK`` went from 14 to 35.5 ps, its library hold time
from -7.4 to +7.9 ps and its clock arrival from 267.8 to 277.1 ps::

  (1.0)  2  1.8964  0.0140  0.0320  0.2676 ^ clkbuf_leaf_2_pclk/Y (BUFx4_ASAP7_75t_SL)
  (012)  3 10.1112  0.0355  0.0409  0.2766 ^ clkbuf_leaf_2_pclk/Y (BUFx4_ASAP7_75t_SL)

No net on any of the three paths was moved by the router alone, so the
reading in run 012's record (paths next to rerouted nets) was wrong.

``make eco-paths`` put the same setup path at +35.1 ps while sign-off put
it at 38.2 ps. The path and the parasitics are the same. The flow's timer
starts the port budget from 259.6 ps instead of 260.2 ps and computes
``eco1_cell_35``, which drove about 100 um of wire, 3.7 ps slower
(89.3 against 85.6 ps), because its delay calculation on a long RC load
differs from sign-off's. The other cells agree to 0.1 ps.

The fixes
=========

The ECO script changed in three steps, each judged at sign-off:

#. Places from the cells that drive a new cell's inputs and the loads of
   its output (not every cell on its nets). The wire into a
   synchronizer's first stage crosses clocks with a whole period and does
   not pull. Each new flop is placed beside the flop of the nearest
   ungated leaf of its clock, and the other cells follow. Each new cell
   takes the run of fillers nearest its place, and only the fillers under
   it leave.
#. The synchronous resets come from the nearest net of their tree with the
   right polarity, and reset nets do not pull. A net whose connections
   come back as they were, or that only lost loads, keeps its wire (ten
   nets), and the router trims the branch to a lost load.
#. The router holds every other net (below, attempt 3).

=========================== ========== ========== ========== ========== =========
Layout                      Setup SS   Hold SS    Hold FF    Farthest   Nets
                            (ps)       shift (ps) shift (ps) cell (um)  rerouted
=========================== ========== ========== ========== ========== =========
Release 1.0 (run 012)       50.9       21.2       6.8        none       none
ECO, run 012                38.2       6.0        4.6        76.3       416
Step 1 and 3 (``try_a3``)   33.0       20.8       6.8        9.5        93
Steps 1 to 3 (``try_a5``)   50.9       21.2       6.8        14.6       93
Reset fix (``try_a7``)      50.5       21.3       6.8        14.6       93
=========================== ========== ========== ========== ========== =========

The layouts ``try_a3`` and ``try_a5`` took one reset with the wrong
polarity (run 014 found it, and commit a966c7a fixed it). ``try_a7`` is
the final script's layout: it moves one reset input of ``eco1_cell_1`` to
another net of the core reset tree, and sign-off's equivalence passed on
it. Its worst setup path is release 1.0's own lane path, 0.4 ps below
release 1.0 with every net of the path as before; the extraction gives
the lane's clock nets slightly different capacitance next to the new
wires.

Step 1 brought hold back: ``clear_request`` now sits beside
``u_apb_regs/prdata[16]`` on ``clknet_leaf_4_pclk``, the APB synchronizer's
leaf is untouched, and ``scan_in[9]`` to ``u_rst_apb/meta`` reads 21.2 ps
again. Setup got worse (33.0 ps) because the reset still pulled the
synchronizer and ``eco1_cell_36`` to (65, 38) um. Step 2 placed the
synchronizer, the edge detector and the cone between the port and
``sof_error`` (x = 26 to 28 um), and the path now has +153.4 ps at SS by
``make eco-paths``. Every slack of the ECO at sign-off is that of release
1.0 within 0.3 ps, and the worst setup path is release 1.0's own
(``gen_lane[0].u_lane/residual_pred[0]`` to ``column_row[42]``). The two
port inverters are 0.2 and 2.1 um from their places, and no cell is more
than 14.6 um from its place (``eco1_cell_2``, a reset buffer).

.. image:: img/eco1_013.png

The picture is the layout ``try_a7`` without supply wires, drawn by
``make eco-picture``, with a white ring at each of the 45 added cells: the
cone of ``sof_error`` and the clear's synchronizer along the west side
between the source pins and ingest, and the APB decode with
``clear_request`` near the APB registers.

The router kept to the touched nets
====================================

The goal of at most 250 rerouted nets was set before the ECO ran and
stays. Each attempt below used the placement of steps 1 and 2 and was
judged by the stage's own count (``eco/eco1_rerouted.py``, which compares
the nets of the start and final DEF and gave 416 on run 012, as sign-off
did), the router's violations and the sign-off checks named above.
Attempts 1 and 2 ran before a net that only lost loads kept its wire, so
they reroute those nets as well.

========= ================================================ ======== ========== ============ ========
Attempt   Method                                           Rerouted Router     Setup SS /   Folder
                                                                    markers    hold FF (ps)
========= ================================================ ======== ========== ============ ========
1         new cells next to their connections, router free 337      1 (a)      50.9 / 6.8   try_a1
2         as 1, every untouched net under dont_touch       337      1 (a)      as 1 (c)     none
3         as 1, every untouched net's wire written as      93       1 (a)      50.5 / 6.8   try_a7
          FIXED during the route and as ROUTED after it
========= ================================================ ======== ========== ============ ========

* (a) the marker between the M4 obstructions of the line buffer and tile
  buffer 1, inside the macros' abstracts, which every run has and the
  sign-off routing check does not count.
* (c) attempt 2 wrote the same DEF as attempt 1 (same SHA-256): the router
  moves wires of nets under dont_touch.

Attempt 1 shows that short new nets alone do not keep the router off its
neighbours: its first iteration left 449 violations between new and old
wires, and the repair iterations rip up old nets near them. In attempt 3
the router treats a FIXED wire as an obstacle. Each untouched net's wire
is decoded and written again with the FIXED type and the same shapes, and
written back as ROUTED after the route. A DEF written after such a round
trip is byte for byte the start DEF. The first route left two shorts on
M2, where an old M2 wire crosses a new scan flop's M2 obstruction. The
script frees the nets named in the violations left (two nets) and routes
again, at most three times. That closed the route::

  ECO 1: wires of 74031 other nets held
  Violations left: 2 Short on M2, 1 Metal Spacing on M4.
  ECO 1: freed net13038, u_config_sync\/_0346_ at the violations left, routing again
  Violations left: 1 Metal Spacing on M4.

The 93 rerouted nets are the 77 that the ECO connected anew, the two
freed nets, eight nets that only lost loads and whose branch to the
removed cell the router trimmed, and six nets removed with the old logic.
Sign-off counted 93 as well (``nets_rerouted`` in ``try_a7``). Held wires keep the
non-default spacing of the clock nets only where they stand, and the
router reports one place beside a new clock leaf wire where that spacing
is not kept (DRT-9933). The LEF spacing is kept there, and the sign-off
routing check passed.

Views that read back
====================

The ECO's views of run 012 were the ones that sign-off timed: the view
SPEF is sign-off's SS extraction (same SHA-256), all 86 new nets of the
netlist (``eco1_*``) are in its name map, and ``report_parasitic_annotation``
finds no net with loads but without parasitics. The 66 drivers without
parasitics have no load (``paddr[0]`` and ``paddr[1]``, which the design
does not read, and 64 unused carry and sum outputs of adders). The
difference came from the read-back itself. It compared the worst path of
the views (a lane path between registers, 50.7 ps) with sign-off's worst
path (``src_valid`` to ``sof_error``, 38.2 ps), which are different paths.
The views' constraints put a port budget on the mean clock arrival (242.9
ps), where sign-off puts it on the register nearest the mean (260.2 ps), so
the port path reads 17.3 ps better in the views, as the integration notes
say. The read-back now times the endpoint of sign-off's worst path and
compares like with like, with the tolerance unchanged (2 ps between
registers, 5 ps and 5% of the mean arrival at a port). On the run 012
views::

  Parasitics: 66 drivers without parasitics, 66 of them without a load; 0 with a load, 0 partly annotated
  Worst setup slack, func at SS: 55.5 ps at sign-off's worst endpoint here, 38.2 ps at sign-off, difference +17.3 ps (tolerance 19.1); worst here 50.7 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  VIEWS READ-BACK PASS

With the SPEF of one net (``eco1_port_src_valid_net``) taken out, it
failed::

  Parasitics: 67 drivers without parasitics, 66 of them without a load; 1 with a load, 0 partly annotated
  FAIL: nets with loads lack parasitics: eco1_port_src_valid/Y
  VIEWS READ-BACK FAIL

The LEF's 1,406 pins are the 1,404 signal ports and the two supply pins
VDD and VSS. The read-back now counts them apart. Release 1.0's views read
back with 0.0 ps of difference.

Not done here
=============

No DRC, equivalence or bench ran on these trial layouts. The whole
sign-off of the final script is run 014.
