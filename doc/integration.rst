=================
Integration notes
=================

``rmd_top`` is one flat hard block of 260.01 x 131.76 um with four SRAM
macros inside. It runs on two clocks, ``clk`` at 1.0 GHz and ``pclk`` at
100 MHz, from one supply, and takes power from the chip's bump lattice
through M9 straps. This page gives what the chip needs to place, connect,
clock, power and program it. The ports and registers are in the interface
description, "rmd_top interface".

The hand-off is release 1.1 (release run 018), which is release 1.0 with
ECO 1. Every figure below comes from run 010, release 1.0's signed-off
layout, and each table says so; the section "Release 1.1 (ECO 1)" gives
what the ECO changes, and every other figure holds for release 1.1 within
1.1 ps of slack (runs/017). Figures that rest on the SRAMs' typical-only
views are estimates.

Pins
====

Pins sit on the edges that face their partners. The bus pins are on M6,
one a track, at the same heights on both sides, so the motion search's bus
can pass straight over the chip's floorplan. Every other signal pin is on
M5. Positions are pin centres from the block's origin (run 010 abstract).

================================ ====== ===== ======================
Pins                             Edge   Layer Position (um)
================================ ====== ===== ======================
``bus_in_side[31:0]``            west   M6    y 89.17 to 91.86
``bus_in_data[511:0]``           west   M6    y 91.92 to 129.74
``bus_out_side[31:0]``           east   M6    y 89.17 to 91.86
``bus_out_data[511:0]``          east   M6    y 91.92 to 129.74
``src_data``, ``src_sof``        north  M5    x 17.92 to 30.20
``src_valid``, ``src_ready``     north  M5    x 46.62 and 46.72
``rst_n``                        north  M5    x 125.05
``clk``                          north  M5    x 129.28
``pclk``, ``presetn``, APB       north  M5    x 145.79 to 160.48
``scan_in``, ``scan_out``        south  M5    x 71.96 to 121.50
``scan_en``                      south  M5    x 73.50
``rec_data``, ``rec_valid``,     south  M5    x 95.00 to 110.27
``rec_ready``, ``rec_last``
================================ ====== ===== ======================

Clocks
======

``clk`` and ``pclk`` are asynchronous to each other in operation. Each has
its own tree from its port. The pclk tree's root is delayed to the mean
arrival of clk, so the two trees end at about the same latency. We measured
the insertion delay from each clock port to the registers on the final
layout, with the port driven by a BUFx4 and without the OCV derates (run
010):

====== ====== ============ ============ ============= ============
Clock  Corner Earliest     Latest       Mean, budgets Limit
====== ====== ============ ============ ============= ============
clk    SS     226.3 ps     258.0 ps     242.8 ps      350 ps
pclk   SS     236.5 ps     257.7 ps     246.5 ps      350 ps
clk    FF     139.6 ps     162.7 ps     153.0 ps      250 ps
pclk   FF     135.7 ps     151.9 ps     145.4 ps      250 ps
====== ====== ============ ============ ============= ============

The skew is 31.7 ps for clk and 21.2 ps for pclk at SS, and 23.1 ps and
16.2 ps at FF. The chip should balance the registers that talk to the
block against the mean, which is what the port budgets count from. The
means are those of the written constraints, and sign-off's own
measurement agrees within 0.1 ps (242.9 ps for clk at SS).

The Liberty views carry the insertion delay as clock tree path arcs,
measured from an ideal edge at the pin, so they leave out the BUFx4 and
read lower than the table. The difference is about 22 ps for clk and 6 ps
for pclk at SS, and 8 ps and 3 ps at FF, because the clk pin loads the
driver with 12.1 fF and the pclk pin with 0.7 fF. The rising arcs of clk
span 204.7 to 235.0 ps at SS and 132.2 to 154.4 ps at FF.

Port budgets
============

A port budget is the time the chip may spend outside the block, counted
from the mean clock arrival at the block's registers. The written
constraints carry each budget as a plain delay on the clock edge at the
port. An input delay is the budget plus the mean arrival, and an output
delay is the budget less the mean arrival. Minimum delays are the mean
arrival for inputs and its negative for outputs. For example, ``bus_in_data``
has 450 ps outside, so its maximum input delay is 450 + 242.8 = 692.8 ps at
SS.

============================= ====== ========= ============= ============= =======
Ports                         Clock  Budget    Delay, SS     Delay, FF     Shift
============================= ====== ========= ============= ============= =======
``src_valid``, ``src_sof``,   clk    400 ps    642.8 ps      553.0 ps      3 ns
``src_data`` (in)
``src_ready`` (out)           clk    400 ps    157.2 ps      247.0 ps      3 ns
``rec_ready`` (in)            clk    500 ps    742.8 ps      653.0 ps      3 ns
``rec_valid``, ``rec_last``,  clk    500 ps    257.2 ps      347.0 ps      3 ns
``rec_data`` (out)
``bus_in_*`` (in)             clk    450 ps    692.8 ps      603.0 ps      3 ns
``bus_out_*`` (out)           clk    450 ps    207.2 ps      297.0 ps      3 ns
``rst_n``, ``scan_en``,       clk    300 ps    542.8 ps      453.0 ps      3 ns
``scan_in`` (in)
``scan_out`` (out)            clk    300 ps    57.2 ps       147.0 ps      3 ns
APB inputs                    pclk   4 ns      4246.5 ps     4145.4 ps     3 ns
APB outputs                   pclk   4 ns      3753.5 ps     3854.6 ps     3 ns
``presetn`` (in)              pclk   3 ns      3246.5 ps     3145.4 ps     3 ns
============================= ====== ========= ============= ============= =======

The delays are those of the functional constraints written from run 010's
database. In scan shift every port has 3 ns (30% of the 10 ns tester
period) outside, and the shift constraints resolve it the same way
(3242.8 ps for an input on clk at SS).

Resets
======

Both resets are synchronized inside the block and act synchronously, so
both clocks must run while a reset is low. ``rst_n`` must be low for at
least 32 clk cycles and ``presetn`` for at least 4 pclk cycles. Either
reset may be applied alone or with the other, and in either order. The
specification describes what a reset of one domain alone does to the
other (Clocks and resets, A reset of one domain alone). After ``rst_n``
alone, ``src_ready`` stays low until the core has fetched the last
committed configuration again.

Scan
====

Every flop of the block is a scan flop on one of 16 chains, stitched by
location. Once the clock tree is built, each chain is ordered again along
the tree's leaves, so the order of the flops in a chain follows the clock
tree and not the placement alone. A chain keeps its ports, flops and
length (specification, Scan). Test patterns must therefore be generated
from the final netlist, ``rmd_top.v`` of the views.

=============== ==========================================================
Item            Value
=============== ==========================================================
Chains          16, ``scan_in[i]`` to ``scan_out[i]``
Length          933 or 934 flops (run 010)
Lockup latch    ``scan_lockup_9``, a latch on pclk in chain 9, after the
                310 pclk flops at the head of that chain and before its
                clk flops
Shift mode      ``scan_en`` at 1, one 100 MHz tester clock on both ``clk``
                and ``pclk`` in phase
Clock gates     test enable on ``scan_en``, so they pass the clock in shift
=============== ==========================================================

A chain therefore needs 934 shift cycles to load. The shift simulation of
run 010 passed a pattern through every chain of the final netlist in 1,932
cycles.

The shift constraints set no case on ``scan_en``. It is timed as an input
on the tester clock with its 3 ns shift budget (Port budgets), and its paths
to the 14,936 scan flop SE pins and the 160 clock gates' test enables get
setup and hold checks. In run 010 the worst of them had 6,269.4 ps of
setup slack and 154.2 ps of hold slack at SS. The chip's own shift timing
should treat ``scan_en`` the same way and not hold it at 1 by a case
value. With such a case OpenSTA passes no clock edge through the clock
gates, and every register behind a gate drops out of the analysis.

Power
=====

The supply pins are VDD and VSS as vertical M9 straps 1.6 um wide, VSS at
x = 5 + 10k um and VDD at x = 10 + 10k um. The block's grid is designed for
a bump lattice of 50 um per rail, with VSS bumps at (5 + 50i, 3 + 50j) um
and VDD bumps at (30 + 50i, 28 + 50j) um in the block's coordinates. Each
bump sits on a 16 um pad that joins the straps of its rail under it. The
chip must place the block on that lattice, or else feed the straps at least
as closely.

The IR-drop limit of 3% per rail (21 mV) is the block's share, from the
pads down. The drop in the bumps, the pads and the chip's grid adds to it,
so the chip's own budget must leave room for both.

======================================== =====================
Figure (run 010)                         Value
======================================== =====================
static drop, VDD                         2.27% (15.9 mV)
static drop, VSS                         1.80% (12.6 mV)
power at the sustained workload          58.7 mW (estimate)
of which the four SRAMs                  30.4 mW (estimate)
of which the clock network               5.2 mW
of which leakage                         0.7 mW
======================================== =====================

The SRAMs' power is their Liberty figure plus the specification's 5 mW for
each 256x128 macro and 4 mW for the 64x256 macro, so the power and the
drop are estimates.

Programming sequence
====================

1. Write PIC_SIZE, LAMBDA, DISCOUNT and FILTER0 to FILTER2.
2. Write 1 to CTRL.COMMIT.
3. Poll STATUS until BUSY reads 0.
4. Send the picture, with ``src_sof`` on its first beat.

For a sequence of pictures, steps 1 to 3 for picture P+1 can run while
P is still streaming. Settings committed after P's ``src_sof`` never reach
P.

Release 1.1 (ECO 1)
===================

Release 1.1 is release 1.0 with ECO 1, which makes STATUS.SOF_ERROR
write-1-to-clear (interface, "Registers"). For the chip:

* Ports, pins and their places are unchanged. The ECO adds no port, and
  the sign-off command holds pins, pin order and outline to those of
  release 1.0.
* A write to STATUS now completes with ``pslverr`` low, where release 1.0
  gave an error. Software that relied on that error must change. Writing
  1 to bit 2 clears SOF_ERROR, and the clear shows in STATUS from 11 pclk
  cycles after the write.
* Step 4 of the programming sequence may be preceded by a write of
  0x4 to STATUS, so that SOF_ERROR afterwards reports only that picture.
* The ECO adds 58 cells and removes 6 (fillers aside): four flops, among
  them a two-flop synchronizer from pclk to clk, their next-state logic,
  two port inverters and 13 scan buffers. The new crossing path is bounded
  like the others, so the chip's constraints need nothing new.
* The scan chain order changes in chains 8 to 11, and test patterns must
  be generated from release 1.1's netlist. Chains 0 to 11 hold 934 flops
  and chains 12 to 15 hold 933 (release 1.0: chains 0 to 7 held 934):

  ===== ================================================================
  Chain Change
  ===== ================================================================
  8     ``u_config_sync/u_sync_clear_request/meta`` and ``q`` between
        ``u_block_fetch/gen_row[2].row_samples[50]`` and ``row_samples[18]``;
        ``gen_lane[0].u_lane/interp_samples[131]`` leaves
  9     ``u_config_sync/clear_request`` (pclk) between
        ``u_config_sync/config_snapshot[15]`` and ``u_apb_regs/prdata[16]``
  10    ``u_config_sync/clear_request_seen`` between
        ``u_config_sync/u_sync_config_request/q`` and ``holdoff[4]``
  11    ``gen_lane[0].u_lane/interp_samples[131]`` between
        ``u_lane_scheduler/ref_raw[132]`` and ``ref_raw[216]``
  ===== ================================================================

  Four of these links run 109 to 137 um and pass through 3 or 4 buffers
  each, which adds no flop and no shift cycle.
* The views of release 1.1 come from the ECO layout and its sign-off
  parasitics: ``make eco-views`` built them from the database of the
  release run (runs/018) into ``build/eco1/views``, one session a corner,
  with the same files as the table under "Hand-off views", and ``make
  eco-views-check`` read them back: abstract 260.01 x 131.76 um with 1,404
  signal pins for 1,404 ports and supply pins VDD and VSS, both Liberty
  views with 1,415 pins, no net with a load lacking parasitics, and 50.5 ps
  of setup at sign-off's worst endpoint against 50.5 ps at sign-off. The
  ``scan_in[9]`` crossing reads as for release 1.0 (283.3 ps through the
  view without exceptions, 38.4 ps of hold). These are the views to use;
  release 1.0's remain valid for a chip that keeps release 1.0.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/rmd/views``. It runs after the sign-off run and takes that run's
extracted parasitics, so the views time as sign-off did. Before a
sign-off run, ``VIEW_SPEF_SLOW`` and ``VIEW_SPEF_FAST`` can name the
flow's own extraction instead. Each timing view and each set of
constraints is written in a session that holds only its own corner,
because with both corners loaded the fast view takes the slow corner's
clock-to-output delays. The views below were built by ``make views`` from
the release database (run 011) and its sign-off parasitics. Run 011 rebuilt
the netlist and layout of run 010 exactly (the same DEF and netlist), and
its abstract, timing views, constraints and netlist are the same files as
those built from run 010.

============================ ==================================================
View                         Content
============================ ==================================================
``rmd_top.gds``              layout, merged with the kit's cells and macros
``rmd_top.lef``              abstract, with the supply pins as the M9 straps
``rmd_top.v``                final netlist with scan
``rmd_top_slow.spef``        parasitics of sign-off's extraction, SS
``rmd_top_fast.spef``        the same for FF (the kit has one set of rules, so
                             the two files are equal)
``rmd_top_slow.lib``         timing view at SS, functional mode
``rmd_top_fast.lib``         timing view at FF, functional mode
``rmd_top_func_slow.sdc``    functional constraints with the budgets resolved
                             at SS
``rmd_top_func_fast.sdc``    the same at FF
``rmd_top_shift_slow.sdc``   scan shift constraints with the budgets resolved
                             at SS
``rmd_top_shift_fast.sdc``   the same at FF
============================ ==================================================

The timing views are written without the drivers that the block's
constraints put on its inputs, because the chip adds its own and a driver
on the clock port would be counted into every arc. They hold the
functional mode only, with ``scan_en`` at 0. Scan shift at the chip is
timed from the netlist, the parasitics and the shift constraints.

``make views-check`` reads the views back. The views of the release
database passed (run 011; the run 010 views gave the same figures):

========================================= ======================================
Check                                     Result (run 011 database)
========================================= ======================================
abstract read with the kit's LEF          260.01 x 131.76 um, 1,404 signal pins
                                          for 1,404 ports, supply pins VDD, VSS
both Liberty views read                   no error, 1,415 pins each
worst setup slack, func at SS, netlist,   50.9 ps, against 50.9 ps at sign-off
SPEF and written constraints
========================================= ======================================

The check times the endpoint of sign-off's worst setup path and fails if
its slack differs from sign-off's by more than 2 ps, which covers the
rounding of the written delays, since netlist, parasitics, libraries and
derates are sign-off's own. It also fails if the worst slack of the views
lies further below sign-off's, if any net with a load has no parasitics
(nets without a load have no wire), or if the abstract's signal pins
differ from the netlist's ports. Where the worst path
starts or ends at a port, the tolerance grows by 5% of the mean arrival plus
5 ps. Sign-off places a budget on the late arrival of the register nearest
the mean, which carries the 5% derate, while the written constraints place
it on the mean, 17.0 ps earlier at SS. Sign-off therefore reads input
paths that much tighter and output paths that much looser than the written
constraints do (``scan_in[9]`` 332.1 ps against 349.1 ps, ``rec_data[0]``
261.5 ps against 244.5 ps). In run 010 the worst path lies inside the
block, between two registers of lane 0, so the 2 ps tolerance applied.

Where the views differ from the block
-------------------------------------

The timing views cannot carry the block's exceptions between the clocks
(the set_max_delay of one clk period without clock latency, and the false
path for hold). Only one port arc crosses between the clocks. ``scan_in[9]``
is timed on clk and feeds ``u_rst_apb/meta``, the first of the pclk flops
at the head of chain 9, so the views give it setup and hold arcs on
``pclk``. ``make views-check`` times that arc in the block and through the
slow view, with the view as the only cell of a netlist under the same
constraints (run 010 database, SS):

======================================== ============ ========== ==========
Reading                                  Block        Slow view  Difference
======================================== ============ ========== ==========
setup, the block's exceptions applied    349.1 ps     582.7 ps   +233.6 ps
at the view's pins
setup, no exception between the clocks   349.1 ps     283.5 ps   -65.6 ps
hold, no exception between the clocks    not checked  38.2 ps
======================================== ============ ========== ==========

The view's setup arc has the pclk insertion delay taken off already. A
set_max_delay without clock latency at the chip then leaves that delay out
a second time, and the arc reads 233.6 ps looser than in the block. The
chip must not apply the block's clock-to-clock exceptions to the view's
pins. Timed without them, the arc is 65.6 ps tighter than in the block,
since it carries the 300 ps setup uncertainty of pclk, which the pclk
insertion delay inside the arc only partly offsets. The arc also gets a
hold check that the block does not have. Every other arc of the views
stays within one clock, where the block has no exception.

Limits of the sign-off
======================

Run 010 passed every check of the sign-off command. These parts of it
stand on less than the whole design or on estimates:

* The DRC deck ran on a sample of 76 of the die's 378 windows. A
  further 51,431 markers lie in 14 rules that the kit's stock blocks break
  as well, and were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* The SRAMs have typical-only views, so every path through them carries a
  10% derate at both corners, and their timing, the power and the IR drop
  are estimates.
* The equivalence of the final netlist with the RTL rests 1,702 of 46,284
  compare points on 64 random runs of 20,000 cycles. The formal proof of
  the placed netlist against the synthesized netlist covers the whole
  design.
* No chip-level timing has been run with these views.
