=================
Integration notes
=================

``rmd_top`` is one flat hard block of 260.01 x 131.76 um with four SRAM
macros inside. It runs on two clocks, ``clk`` at 1.0 GHz and ``pclk`` at
100 MHz, from one supply, and takes power from the chip's bump lattice
through M9 straps. This page gives what the chip needs to place, connect,
clock, power and program it. The ports and registers are in the interface
description, "rmd_top interface".

Every figure below comes from run 007, the signed-off layout, and each
table says so. Figures that rest on the SRAMs' typical-only views are estimates.

Pins
====

Pins sit on the edges that face their partners. The bus pins are on M6,
one a track, at the same heights on both sides, so the motion search's bus
can pass straight over the chip's floorplan. Every other signal pin is on
M5. Positions are pin centres from the block's origin (run 007 abstract).

================================ ====== ===== ======================
Pins                             Edge   Layer Position (um)
================================ ====== ===== ======================
``bus_in_side[31:0]``            west   M6    y 89.17 to 91.86
``bus_in_data[511:0]``           west   M6    y 91.92 to 129.74
``bus_out_side[31:0]``           east   M6    y 89.17 to 91.86
``bus_out_data[511:0]``          east   M6    y 91.92 to 129.74
``src_data``, ``src_sof``        north  M5    x 17.92 to 30.20
``src_valid``, ``src_ready``     north  M5    x 46.62 and 46.72
``clk``                          north  M5    x 125.05
``rst_n``                        north  M5    x 134.94
``pclk``, ``presetn``, APB       north  M5    x 173.24 to 183.32
``scan_in``, ``scan_out``        south  M5    x 61.98 to 197.15
``scan_en``                      south  M5    x 63.52
``rec_data``, ``rec_valid``,     south  M5    x 101.44 to 107.77
``rec_ready``, ``rec_last``
================================ ====== ===== ======================

Clocks
======

``clk`` and ``pclk`` are asynchronous to each other in operation. Each has
its own tree from its port. The pclk tree's root is delayed to the mean
arrival of clk, so the two trees end at about the same latency. We measured
the insertion delay from each clock port to the registers on the final
layout, with the port driven by a BUFx4 and without the OCV derates (run
007):

====== ====== ============ ============ ============= ============
Clock  Corner Earliest     Latest       Mean, budgets Limit
====== ====== ============ ============ ============= ============
clk    SS     267.0 ps     327.0 ps     284.5 ps      350 ps
pclk   SS     280.2 ps     304.1 ps     290.8 ps      350 ps
clk    FF     154.4 ps     185.3 ps     165.3 ps      250 ps
pclk   FF     157.0 ps     170.5 ps     163.0 ps      250 ps
====== ====== ============ ============ ============= ============

The chip should balance the registers that talk to the block against the
mean, which is what the port budgets count from. The Liberty views carry the insertion delay as clock tree path
arcs, measured from an ideal edge at the pin, so they read about 25 ps
lower than the table at SS and 9 ps lower at FF (clk 242.3 to 300.1 ps at
SS and 145.7 to 176.3 ps at FF).

Port budgets
============

A port budget is the time the chip may spend outside the block, counted
from the mean clock arrival at the block's registers. The written
constraints carry each budget as a plain delay on the clock edge at the
port. An input delay is the budget plus the mean arrival, and an output
delay is the budget less the mean arrival. Minimum delays are the mean
arrival for inputs and its negative for outputs. For example, ``bus_in_data``
has 450 ps outside, so its maximum input delay is 450 + 284.5 = 734.5 ps at
SS.

============================= ====== ========= ============= ============= =======
Ports                         Clock  Budget    Delay, SS     Delay, FF     Shift
============================= ====== ========= ============= ============= =======
``src_valid``, ``src_sof``,   clk    400 ps    684.5 ps      565.3 ps      3 ns
``src_data`` (in)
``src_ready`` (out)           clk    400 ps    115.5 ps      234.7 ps      3 ns
``rec_ready`` (in)            clk    500 ps    784.5 ps      665.3 ps      3 ns
``rec_valid``, ``rec_last``,  clk    500 ps    215.5 ps      334.7 ps      3 ns
``rec_data`` (out)
``bus_in_*`` (in)             clk    450 ps    734.5 ps      615.3 ps      3 ns
``bus_out_*`` (out)           clk    450 ps    165.5 ps      284.7 ps      3 ns
``rst_n``, ``scan_en``,       clk    300 ps    584.5 ps      465.3 ps      3 ns
``scan_in`` (in)
``scan_out`` (out)            clk    300 ps    15.5 ps       134.7 ps      3 ns
APB inputs                    pclk   4 ns      4290.8 ps     4163.0 ps     3 ns
APB outputs                   pclk   4 ns      3709.2 ps     3837.0 ps     3 ns
``presetn`` (in)              pclk   3 ns      3290.8 ps     3163.0 ps     3 ns
============================= ====== ========= ============= ============= =======

The delays are those of the functional constraints in run 007. In scan
shift every port has 3 ns (30% of the 10 ns tester period) outside, and
the shift constraints resolve it the same way (3284.5 ps for an input on
clk at SS).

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
location.

=============== ==========================================================
Item            Value
=============== ==========================================================
Chains          16, ``scan_in[i]`` to ``scan_out[i]``
Length          933 or 934 flops (run 007)
Lockup latch    ``scan_lockup_14``, a latch on pclk in chain 14, after the
                pclk flops at the head of that chain and before its clk
                flops
Shift mode      ``scan_en`` at 1, one 100 MHz tester clock on both ``clk``
                and ``pclk`` in phase
Clock gates     test enable on ``scan_en``, so they pass the clock in shift
=============== ==========================================================

A chain therefore needs 934 shift cycles to load. The shift simulation of
run 007 passed a pattern through every chain of the final netlist in 1,932
cycles.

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
Figure (run 007)                         Value
======================================== =====================
static drop, VDD                         2.31% (16.2 mV)
static drop, VSS                         1.78%
power at the sustained workload          57.0 mW (estimate)
of which the four SRAMs                  30.4 mW (estimate)
of which the clock network               4.5 mW
of which leakage                         0.6 mW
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

Hand-off views
==============

``make views`` writes the views from the final database into
``build/rmd/views``. It runs after the sign-off run and takes that run's
extracted parasitics, so the views time as sign-off did. Before a
sign-off run, ``VIEW_SPEF_SLOW`` and ``VIEW_SPEF_FAST`` can name the
flow's own extraction instead. Each timing view and each set of
constraints is written in a session that holds only its own corner,
because with both corners loaded the fast view takes the slow corner's
clock-to-output delays.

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

``make views-check`` reads the views back. The views of the run 007
database passed:

========================================= ======================================
Check                                     Result (run 007 database)
========================================= ======================================
abstract read with the kit's LEF          260.01 x 131.76 um, 1,406 pins
both Liberty views read                   no error, 1,415 pins each
worst setup slack, func at SS, netlist,   44.9 ps, against 44.9 ps at sign-off
SPEF and written constraints
========================================= ======================================

The check fails if the worst setup slack differs from sign-off's by more
than 2 ps, which covers the rounding of the written delays, since netlist,
parasitics, libraries and derates are sign-off's own. Where the worst path
starts or ends at a port, the tolerance grows by 5% of the mean arrival plus
5 ps. Sign-off places a budget on the late arrival of the register nearest
the mean, which carries the 5% derate, while the written constraints place
it on the mean, 18.6 ps earlier at SS. Sign-off therefore reads input
paths that much tighter and output paths that much looser than the written
constraints do (``scan_in[14]`` 219.4 ps against 238.1 ps, ``rec_data[0]``
258.5 ps against 239.9 ps).

Where the views differ from the block
-------------------------------------

The timing views cannot carry the block's exceptions between the clocks
(the set_max_delay of one clk period without clock latency, and the false
path for hold). Only one port arc crosses between the clocks. ``scan_in[14]``
is timed on clk and feeds the pclk flops at the head of chain 14, so the
views give it setup and hold arcs on ``pclk``. We timed that arc in the
block and through the slow view, with the view as the only cell of a
netlist under the same constraints (run 007 database, SS):

======================================== ============ ========== ==========
Reading                                  Block        Slow view  Difference
======================================== ============ ========== ==========
setup, the block's exceptions applied    238.1 ps     508.2 ps   +270.1 ps
at the view's pins
setup, no exception between the clocks   238.1 ps     209.2 ps   -28.9 ps
hold, no exception between the clocks    not checked  85.0 ps
======================================== ============ ========== ==========

The view's setup arc has the pclk insertion delay taken off already. A
set_max_delay without clock latency at the chip then leaves that delay out
a second time, and the arc reads 270.1 ps looser than in the block. The
chip must not apply the block's clock-to-clock exceptions to the view's
pins. Timed without them, the arc is 28.9 ps tighter than in the block,
since it carries the 300 ps setup uncertainty of pclk, and it also gets a
hold check that the block does not have. Every other arc of the views
stays within one clock, where the block has no exception.

Limits of the sign-off
======================

Run 007 passed every check of the sign-off command. These parts of it
stand on less than the whole design or on estimates:

* The DRC deck ran on a sample of 76 of the die's 378 windows. A
  further 61,453 markers lie in 15 rules that the kit's stock blocks break
  as well, and were not judged.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* The SRAMs have typical-only views, so every path through them carries a
  10% derate at both corners, and their timing, the power and the IR drop
  are estimates.
* The equivalence of the final netlist with the RTL rests 1,728 of 46,284
  compare points on 20,000 random cycles. The formal proof of the placed
  netlist covers the whole design.
* No chip-level timing has been run with these views.
