=================
Integration notes
=================

``rmd_top`` is one flat hard block of 260.01 x 131.76 um (releases 1.1 to
3.0; the four-lane release 4.0 is 280.368 um wide) with four SRAM macros
inside. It runs on two clocks, ``clk`` at up to 1.1 GHz (909 ps)
and ``pclk`` at 100 MHz, from one supply, and takes power from the chip's
bump lattice through M9 straps. The ports and registers are in the
interface description, "rmd_top interface".

The hand-off is release 3.0, a new set of base layers with release 2.2's
function that draws 49.4 mW on the sustained workload against release
2.1's 64.5 mW ("Release 3.0" below gives what changes for the chip). Its
recorded sign-off is run 033 and its release run run 034. Before it, the
hand-off was release 2.2. That is release 2.1, the base layers with
spare cells and a revision number that a metal change can move, changed by
ECO 2 in metal alone. Both are closed at 1.1 GHz in release 1.1's outline
and pins. The closure of release 2.1 is run 024, the recorded sign-off of
release 2.1 with ECO 2 run 025 and the release run run 026, and both build
from commit 8c766ac. Release 2.0, the same block without spares (runs 022
and 023, specification, "The 1.1 GHz grade (release 2.0)"), was the
hand-off before them. "Releases 2.1 and 2.2" says what they change for
the chip. Release 4.0, the four-lane part for 4K120 cores, has had its first full
pass and is not yet signed off ("Release 4.0, the four-lane part").
Figures that rest on the SRAMs' typical-only views are estimates. Each section below names the release that its figures belong
to, and a note without a release holds for all of them.

Pins
====

Pins sit on the edges that face their partners. The bus pins are on M6,
one a track, at the same heights on both sides, so the motion search's bus
can pass straight over the chip's floorplan. Every other signal pin is on
M5. Places, layers and pin order are those of release 1.1 in releases 2.0,
2.1 and 2.2. The sign-off's frozen check holds releases 2.0 and 2.1 to a
pins view of release 1.1's layout (0 changes in run 022), and release 2.2
to release 2.1's final layout. Positions are pin centres from the block's
origin, read from run 022's final DEF.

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
arrival of clk, so the two trees end at about the same latency. The spare
flops of release 2.1 have their clock pins tied and are no sinks of
either tree. Release 2.1 builds its trees anew, so its arrivals come with
run 025 and its own views. For release 2.0, our clock check measured the
insertion delay from each clock port to the registers and SRAM clock pins
of run 022's final layout, with the port driven by a
BUFx4 and without the OCV derates. The mean is sign-off's clock arrival at
the registers in the same run, and it is the point that the port budgets
count from.

====== ====== ============ ============ ============= ============
Clock  Corner Earliest     Latest       Mean, budgets Limit
====== ====== ============ ============ ============= ============
clk    SS     234.2 ps     258.5 ps     247.7 ps      350 ps
pclk   SS     239.3 ps     260.1 ps     250.1 ps      350 ps
clk    FF     146.8 ps     166.2 ps     157.2 ps      250 ps
pclk   FF     140.6 ps     153.5 ps     147.2 ps      250 ps
====== ====== ============ ============ ============= ============

The skew is 24.3 ps for clk and 20.8 ps for pclk at SS, and 19.4 ps and
13.0 ps at FF, against the specification's 80 ps. Sign-off measured the
same layout with its settings in run 022. The widest spread of register
clock arrivals it found is 21.0 ps (pclk at SS), every register at a port
lies within 8.5 ps of its clock's mean, and the worst slew at a clock pin
is 23.2 ps at TT. The chip should balance the registers that talk to the
block against the mean.

The Liberty views carry the insertion delay as clock tree path arcs,
measured from an ideal edge at the pin. They leave out the BUFx4 that the
table includes, so they read lower than the table. Release 2.0's views
are built from the release run's database (Hand-off views), so their arcs
belong to this layout and not to release 1.1's.

Port budgets
============

A port budget is the time the chip may spend outside the block, counted
from the mean clock arrival at the block's registers. Releases 2.0 to 2.2
keep the budgets of release 1.1 in picoseconds, and so does release 3.0,
so the chip's side of every port is unchanged and the block's side gives
up the 91 ps of the shorter period (specification, "Budgets at 909 ps").
The inside share below is the period less the budget and the setup
uncertainty (30 ps on clk, 300 ps on pclk). Up to release 2.2 the source
inputs also lose the tile buffers' 50 ps setup (429 ps inside), because
``src_data`` and ``src_valid`` drive the macros' pins without a register.
Release 3.0 registers the accepted beat, so they end at registers as the
table gives.

============================= ====== ========= ================ =======
Ports                         Clock  Budget    Inside at 909 ps Shift
============================= ====== ========= ================ =======
``src_valid``, ``src_sof``,   clk    400 ps    479 ps           3 ns
``src_data`` (in)
``src_ready`` (out)           clk    400 ps    479 ps           3 ns
``rec_ready`` (in)            clk    500 ps    379 ps           3 ns
``rec_valid``, ``rec_last``,  clk    500 ps    379 ps           3 ns
``rec_data`` (out)
``bus_in_*`` (in)             clk    450 ps    429 ps           3 ns
``bus_out_*`` (out)           clk    450 ps    429 ps           3 ns
``rst_n``, ``scan_en``,       clk    300 ps    579 ps           3 ns
``scan_in`` (in)
``scan_out`` (out)            clk    300 ps    579 ps           3 ns
APB inputs                    pclk   4 ns      5.7 ns           3 ns
APB outputs                   pclk   4 ns      5.7 ns           3 ns
``presetn`` (in)              pclk   3 ns      6.7 ns           3 ns
============================= ====== ========= ================ =======

The written constraints carry each budget as a plain delay on the clock
edge at the port. An input delay is the budget plus the mean arrival, and
an output delay is the budget less the mean arrival. Minimum delays are
the mean arrival for inputs and its negative for outputs. For example,
``bus_in_data`` has 450 ps outside, so with the mean of release 2.0 (run
022), 247.7 ps, its maximum input delay is 697.7 ps at SS. The views of
each release carry its own mean. In scan shift every port has 3 ns
(30% of the 10 ns tester period) outside, and the shift constraints
resolve it the same way.

Resets
======

Both resets are synchronized inside the block and act synchronously, so
both clocks must run while a reset is low. ``rst_n`` must be low for at
least 32 clk cycles, which is 29.1 ns at 909 ps, and ``presetn`` for at
least 4 pclk cycles (40 ns). These are release 1.1's cycle counts. At
909 ps the core reset alone no longer spans three pclk edges, and the
specification shows that the reset and the status holdoff together still
cover the pclk side ("Reset lengths at 909 ps"). Either reset may be
applied alone or with the other, and in either order. The specification
describes what a reset of one domain alone does to the other (Clocks and
resets, "A reset of one domain alone"). After ``rst_n`` alone,
``src_ready`` stays low until the core has fetched the last committed
configuration again.

Scan
====

Every flop of the block is a scan flop on one of 16 chains, stitched by
location. Once the clock tree is built, each chain is ordered again along
the tree's leaves, so the order of the flops in a chain follows the clock
tree and not the placement alone. A chain keeps its ports, flops and
length (specification, Scan). Release 2.0's layout was built anew, so the
order of the flops in each chain differs from release 1.1's. Test patterns
must be generated from release 2.0's final netlist, ``rmd_top.v`` of its
views, and patterns of release 1.1 cannot be reused. The chains of
releases 2.1 and 2.2 keep the count and lengths below ("Releases 2.1 and
2.2" gives what changes).

=============== ==========================================================
Item            Release 2.0 (run 022)
=============== ==========================================================
Chains          16, ``scan_in[i]`` to ``scan_out[i]``
Length          934 flops in chains 0 to 11, 933 in chains 12 to 15,
                14,940 in all
Lockup latch    ``scan_lockup_9``, a latch on pclk in chain 9, after the
                311 pclk flops at the head of that chain and before its
                clk flops
Shift mode      ``scan_en`` at 1, one 100 MHz tester clock on both ``clk``
                and ``pclk`` in phase
Clock gates     test enable on ``scan_en``, so they pass the clock in shift
=============== ==========================================================

A chain therefore needs 934 shift cycles to load. The shift simulation of
run 022 passed a pattern through every chain of the final netlist in 1,932
cycles.

The shift constraints set no case on ``scan_en``. It is timed as an input
on the tester clock with its 3 ns shift budget, and its paths to the
14,940 scan flop SE pins and the 160 clock gates' test enables get setup
and hold checks. In run 022 the worst of them had 6,192.3 ps of setup
slack (a clock gate of the MPM store) and 96.9 ps of hold slack at SS. The
chip's shift timing should treat ``scan_en`` the same way and not hold it
at 1 by a case value. With such a case OpenSTA passes no clock edge
through the clock gates, and every register behind a gate drops out of the
analysis.

Power
=====

The supply pins are VDD and VSS as vertical M9 straps 1.6 um wide, VSS at
x = 5 + 10k um and VDD at x = 10 + 10k um, as in release 1.1. The block's
grid is designed for a bump lattice of 50 um per rail, with VSS bumps at
(5 + 50i, 3 + 50j) um and VDD bumps at (30 + 50i, 28 + 50j) um in the
block's coordinates. Each bump sits on a 16 um pad that joins the straps
of its rail under it. The chip must place the block on that lattice, or
else feed the straps at least as closely.

The IR-drop limit of 3% per rail (21 mV) is the block's share, from the
pads down. The drop in the bumps, the pads and the chip's grid adds to it,
so the chip's budget must leave room for both.

======================================== ===============================
Figure, release 2.0 (run 022)            Value
======================================== ===============================
static drop, VDD                         2.49% (17.4 mV), worst at tile
                                         buffer 0 (``u_tile_buffer0``)
static drop, VSS                         1.81% (12.7 mV)
power at the sustained workload, TT      64.7 mW (estimate)
of which the four SRAMs                  33.3 mW (estimate)
of which the registers                   13.7 mW
of which the combinational logic         11.8 mW
of which the clock network               5.8 mW
leakage, included in the above           0.7 mW
======================================== ===============================

The SRAMs' power is their Liberty figure (12.4 mW) plus the
specification's 5.5 mW for each 256x128 macro and 4.4 mW for the 64x256
macro, which are the 1.0 GHz figures scaled to the clock. The power and
the drop are therefore estimates. The spare cells of release 2.1 have
every input tied and draw leakage alone, which run 025's power figure
(64.5 mW, leakage 0.71 mW) includes.

Programming sequence
====================

1. Write PIC_SIZE, LAMBDA, DISCOUNT and FILTER0 to FILTER2.
2. Write 1 to CTRL.COMMIT.
3. Poll STATUS until BUSY reads 0.
4. Send the picture, with ``src_sof`` on its first beat.

For a sequence of pictures, steps 1 to 3 for picture P+1 can run while
P is still streaming. Settings committed after P's ``src_sof`` never reach
P. A write of 0x4 to STATUS before step 4 makes SOF_ERROR report that
picture alone.

Status and its clear
====================

STATUS.SOF_ERROR is write-1-to-clear (interface, "Registers"). ECO 1
brought this into release 1.1, and releases 2.0 to 2.2 have it in their
RTL. Every
write to STATUS completes with ``pslverr`` low. Writing 1 to bit 2 clears
SOF_ERROR, and a STATUS read whose access phase is 11 pclk cycles or more
after the write returns it as cleared, unless a new discard has set it
again. The testbench measured 11 pclk cycles in run 022, so the bound
has no cycle to spare. Release 1.0 answered a write to STATUS with
``pslverr`` high, and software that relied on that error must change.

The clear crosses into clk through a two-flop synchronizer and is bounded
like the other crossings, by one clk period (909 ps), so the chip's
constraints need nothing new for it.

Changes from release 1.1
========================

Release 1.1 was release 1.0 with ECO 1, the write-1-to-clear of
STATUS.SOF_ERROR, signed off at 1.0 GHz in its release run (run 018).
Chips that carry it keep its views and the integration notes of commit
9e1e139, from which it builds. For the chip, release 2.0 differs from it
as follows:

* ``clk`` runs at up to 1.1 GHz (909 ps) in operation. ``pclk`` and scan
  shift stay at 100 MHz.
* The port budgets keep their picoseconds, so the chip's timing at the
  ports is unchanged. The clk mean arrival at SS is 247.7 ps (run 022)
  against 243.1 ps (run 018), and the chip balances its port registers
  against the new mean.
* The bound on the paths between the clocks is one clk period, now 909 ps.
* Outline, pins and pin order are unchanged.
* Power at the workload is 64.7 mW (run 022) against 58.7 mW (run 018),
  and the static drop on VDD is 2.49% against 2.27%. The bumps and
  straps are unchanged.
* The minimum reset lengths are unchanged in cycles.
* The chains keep their ports and lengths, but their order differs, so
  test patterns must come from release 2.0's netlist.
* STATUS behaves as in release 1.1.
* The views are new, built from release 2.0's release run. Release 1.1's
  views do not describe this layout.

Releases 2.1 and 2.2
====================

Release 2.1 adds spare cells and a revision number to release 2.0, and
release 2.2 is release 2.1 with ECO 2, made in metal alone (specification,
"Spares and the metal revision (releases 2.1 and 2.2)"). Both keep the
clocks, port budgets, reset lengths and register map of release 2.0, with
the exceptions below.

Telling the releases apart
--------------------------

Software reads ID (address 0x000) and looks at REVISION in bits 15:8.
Bits 31:16 still read 0x524d and bits 3:0 the lane count.

======== ================= ==============================================
REVISION Release           A write to ID
======== ================= ==============================================
0x00     2.0 and earlier   completes with ``pslverr`` high, no effect
0x21     2.1               completes with ``pslverr`` high, no effect
0x22     2.2               completes with ``pslverr`` low, data ignored,
                           ID unchanged
======== ================= ==============================================

ECO 2 exists for the chip's boot code, which writes the block's whole
register table, ID included, while the chip's interconnect reports
``pslverr`` as a bus error. On release 2.1 that write still gives the
error. Every other register behaves as in release 2.0. ``pslverr`` is
still driven by a pclk register, so the APB port timing does not change.

Release 2.1
-----------

* Outline, pins and pin order are release 1.1's, held by the frozen check
  against the pins view of release 1.1's layout.
* Spare groups cover the core (below). Their inputs are tied, so they draw
  leakage alone. Release 2.1 has 1,540 spare cells in 110 groups and
  ends at 51.0% utilization, 0.45 points of it in spares.
* The scan chains keep their count and lengths (16 chains of 933 and 934
  flops, 14,940 in all). The spare flops are on no chain. The layout is
  built anew, so the order within a chain may differ from release 2.0's,
  and test patterns must come from release 2.1's netlist.
* The clock trees are built anew, and the views of release 2.1 carry its
  own clock arrivals.
* Inside the block, the line buffer stands one site further from tile
  buffer 1 than in release 2.0 (74 nm apart), and the router's spacing
  marker between them is gone. Nothing at the ports
  changes.

Release 2.2
-----------

* The base layers are release 2.1's. Every cell, fill included, stays
  where it was, with the same master. The sign-off's frozen check holds
  the base layers, pins, pin order and outline, and the M8 and M9 wires,
  to release 2.1's final layout.
* Only the changed metal and via masks are made again. The changed
  wires lie on M1 to M4 and V1 to V3, so M5 to M9, V4 to V9 and every
  layer below M1 keep release 2.1's masks (run 025 measured them on the
  recorded layouts).
* ECO 2 uses two spare gates and no spare flop, and no scan net is among
  the eight nets that it routes again. The chains therefore keep their
  count, lengths and order. The capture logic of the ``pslverr`` flop has
  changed, though, so test patterns must come from release 2.2's netlist.
* The views of release 2.2 are built from the ECO's database and its own
  sign-off parasitics (``make eco2-views`` at commit 8c766ac).

Spares and metal fixes
----------------------

Every cell of release 2.1 lies within 15 um of a spare group (11.78 um at
worst), so a later fix can be made in metal alone.
A group holds two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21, an XOR2, an AND2, an OR2, a scan flop and a tie cell. The groups
beside the ranker and in the lanes are SLVT, the others LVT.

========================== ==================================================
Units                      Groups near them
========================== ==================================================
``apb_regs``,              one at the centre of each unit, and the grid
``config_sync``            groups of the north band round them
``tile_ingest``            a column of groups in the ingest channel between
                           the tile buffers (5 groups)
SRAM macros                a column along every macro face (16 groups)
mode ranker, record queue  one at the centre of each unit, SLVT beside the
                           ranker
prediction lanes           the grid groups inside each lane's region, SLVT
everything else            a grid of at most 18 um
========================== ==================================================

A request for a metal fix must give:

* the logic to change, as a change to release 2.1's RTL or as equations
  over the block's named registers and ports,
* for every new state bit, its clock and clock gate (those of the logic it
  joins), its reset and reset value, and whether it must be scanned, since
  a spare flop stays off the chains unless the fix stitches it,
* the units that the change touches, so that we take the groups near
  them. A change in the ranker's insert loop must also fit the loop's
  margin for a spare stage (specification, "Timing of a spare stage").

We answer with the spares used, the nets routed again and the layers whose
wires changed, read from the two routed layouts. A fix in metal alone
keeps the base layers, so the chip remakes only the masks of those layers.
A fix that needs more cells than the groups near its logic hold cannot be
made in metal alone.

Release 3.0
===========

Release 3.0 keeps release 2.2's pins, pin order, outline, register map,
port budgets, reset lengths and function, and REVISION reads 0x30
(specification, "Release 3.0 and the power recovery"). The rest of this
section gives what changed for the chip, from run 033.

Clocks. Each SRAM is clocked through a clock gate of its own, and the
trees are built anew. The mean clock arrival at the registers that the
port budgets count from is now 256.1 ps at SS and 160.8 ps at FF for
clk, and the chip balances its own registers against that mean as
before. Every register at a port lies within 11.6 ps of the mean.

================ ================== ================= =========
Clock, corner    Insertion          Skew              Limit
================ ================== ================= =========
clk, SS          241.6 to 268.9 ps  27.3 ps           350 ps
clk, FF          149.6 to 170.8 ps  21.2 ps           250 ps
pclk, SS         243.8 to 264.6 ps  20.9 ps           350 ps
pclk, FF         142.2 to 154.6 ps  12.3 ps           250 ps
================ ================== ================= =========

Source port. The accepted beat is registered before the tile buffers, so
the source inputs end at registers (479 ps inside at 909 ps, Port
budgets). A beat reaches its tile buffer one cycle later than before,
which the port does not show: ``src_ready`` keeps its definition.

Scan. The chains hold 15,204 flops, 950 or 951 each (the source beat
register and the read side's configuration copy came in), and the
lockup latch is still ``scan_lockup_9``. Patterns must come from release
3.0's final netlist. Every clock gate, the SRAM gates among them, passes
the clock while ``scan_en`` is high, and the shift simulation of run 033
passed a pattern through every chain in 1,966 cycles.

Power. The block draws 49.4 mW on the sustained workload (estimate, SRAM
views typical only): 22.5 mW in the SRAMs, of which 20.9 mW is the fixed
figure, 11.5 mW in registers, 10.3 mW in logic and 5.1 mW in the clock
trees. The static drop is 1.76% on VDD and 1.20% on VSS.

Release 4.0, the four-lane part
===============================

Release 4.0 is release 3.0 with four prediction lanes, for cores that
must take a 4K120 stream (68 cycles per block at 909 ps against the
stream's 70.7). It is not yet signed off: its latest pass (run 038, from
a clean clone) passed every check of the sign-off but two, both listed as
open, and every own check. The record check needs a recorded run, and the
``rtl`` check pairs the ranker's insert selects one bit apart, so the
project's own equivalence proof of the final netlist stands in for it.
Release 3.0 stays the hand-off for 4K60 cores. The register map, port
budgets, reset lengths, clocks and function are release 3.0's, and ID
reads 0x524d4004 (REVISION 0x40, LANES 4). What changes for the chip,
from run 038:

Status after a core reset. A STATUS read whose setup phase ends at the
third pclk edge after the core's synchronized reset falls returns
SOF_ERROR and PICTURES as zero (interface, "Clear during a core reset").
In release 3.0 that read still returns the values from before the reset,
and zeros come from the next read on.

Outline. The die is 280.368 x 131.76 um (core 277.668 x 129.06 um from
(1.35, 1.35)), 20.358 um wider than release 3.0 and as tall. Neighbours
east of the block move east by that much.

Pins. Each interface keeps its edge, its layer and its pin order. The
west bus pins keep their places, and the east bus pins stand on the new
east edge at the same heights, so every bus bit still runs straight
across on release 1.1's M6 track. The north and south pins have new x
positions: the source pins stay over the tile buffers (x 18.1 to 30.6
um), ``clk`` and ``rst_n`` move to the new centre (x 135.3 and 135.2 um),
the APB pins stand over the APB registers (x 155.1 to 163.0 um), and the
record pins (x 101.3 to 107.7 um) and scan pins (x 72.1 to 117.0 um) stay
around the ranker. The part's pins view, ``signoff/release-4.0-pins.def``,
holds every position.

Clocks. The mean clock arrival at the registers is 282.4 ps at SS and
179.7 ps at FF for ``clk`` (release 3.0: 256.1 and 160.8 ps), with
insertion from 264.5 to 303.7 ps at SS and skew 39.1 ps. The chip
balances its own registers against the new mean.

Scan. The 16 chains hold 16,280 flops, 1,017 or 1,018 each. Patterns must
come from release 4.0's final netlist.

Power. The block draws 55.9 mW on the sustained workload (estimate, SRAM
views typical only): 22.8 mW in the SRAMs with the fixed 20.9 mW, 14.2 mW
in registers, 13.1 mW in logic and 5.8 mW in the clock trees. The static
drop is 2.53% on VDD, at the east end of the lane row, and 1.24% on VSS.
The chip's VDD bump column at x 280 um lies over the die's east margin, so
the block takes no feed from it; a lattice that put a VDD bump over the
east 25 um of the core would lower the drop there.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/rmd/views``. It runs after the sign-off run and takes that run's
extracted parasitics, so the views time as sign-off did. Before a
sign-off run, ``VIEW_SPEF_SLOW`` and ``VIEW_SPEF_FAST`` can name the
flow's own extraction instead. Each timing view and each set of
constraints is written in a session that holds only its own corner,
because with both corners loaded the fast view takes the slow corner's
clock-to-output delays. Release 2.0's views are built by ``make views``
from the database of the release run (run 023) and its sign-off
parasitics, and ``make views-check`` reads them back. The final DEF of
run 023 is byte for byte that of run 022. The views of release 2.2, the
hand-off, come from the release run (run 026) in the same way, through
``make eco2-views`` and ``make eco2-views-check`` at commit 8c766ac, which
write them into ``build/eco2/views`` with the ECO's own sign-off
parasitics. The views of release 3.0, the hand-off now, are built by
``make views`` from the database of its release run (run 034, commit
fd228eb) and its sign-off parasitics, and ``make views-check`` read them
back: 29.3 ps at sign-off's worst endpoint through the views, as at
sign-off, 1,404 signal pins in the abstract, 1,415 pins in each Liberty
view.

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

``make views-check`` reads the abstract with the kit's LEF and both
Liberty views, and times the netlist, the parasitics and the written
constraints at SS. It fails if the abstract's signal pins differ from the
netlist's ports (1,404 in run 022), or if any net with a load has no
parasitics (nets without a load have no wire). It also fails if the slack
at the endpoint of sign-off's worst setup path differs from sign-off's by
more than 2 ps, or if the worst slack of the views lies further below
sign-off's. The 2 ps cover the rounding of the written delays, since
netlist, parasitics, libraries and derates are sign-off's own.

Where the worst path starts or ends at a port, the tolerance grows by 5%
of the mean arrival plus 5 ps. Sign-off places a budget on the late
arrival of the register nearest the mean, which carries the 5% derate,
while the written constraints place it on the mean. Sign-off therefore
reads input paths tighter and output paths looser than the written
constraints do. In run 022 the worst setup path at SS lies inside the
block, in lane 1, so the 2 ps tolerance applies.

On the views of run 023 the read-back passed::

  Worst setup slack, func at SS: 33.1 ps at sign-off's worst endpoint here, 33.1 ps at sign-off, difference -0.0 ps (tolerance 2.0); worst here 33.1 ps
  LEF: rmd_top 260.01 x 131.76 um, 1404 signal pins against 1404 ports of the netlist, supply pins VDD, VSS
  Liberty: rmd_top_slow/rmd_top, 1415 pins
  Liberty: rmd_top_fast/rmd_top, 1415 pins
  VIEWS READ-BACK PASS

Every net with a load carries parasitics. The 75 drivers without
parasitics drive no load.

Where the views differ from the block
-------------------------------------

The timing views cannot carry the block's exceptions between the clocks
(the set_max_delay of one clk period without clock latency, and the false
path for hold). Only one port arc crosses between the clocks.
``scan_in[9]`` is timed on clk and feeds ``u_rst_apb/meta``, the first of
the pclk flops at the head of chain 9 (run 022's netlist), so the views
give it setup and hold arcs on ``pclk``. ``make views-check`` times that
arc in the block and through the slow view, with the view as the only
cell of a netlist under the same constraints.

The view's setup arc has the pclk insertion delay taken off already. A
set_max_delay without clock latency at the chip then leaves that delay out
a second time, and the arc reads looser than in the block. The chip must
not apply the block's clock-to-clock exceptions to the view's pins. Timed
without them, the arc is tighter than in the block, since it carries the
300 ps setup uncertainty of pclk, which the pclk insertion delay inside
the arc only partly offsets. The arc also gets a hold check that the block
does not have. On run 034's views of release 3.0 the same arc reads +263.9
ps in the block, +497.3 ps through the slow view as written, -709.8 ps
without the exceptions and +34.4 ps of hold. On run 023's views it read
as follows:

==================================== ============ ============
``scan_in[9]`` at SS                 In the block Through the
                                                  slow view
==================================== ============ ============
setup, constraints as written        +246.6 ps    +476.6 ps
setup, without the clock-to-clock    +246.6 ps    -730.5 ps
exceptions
hold, without those exceptions       none         +51.1 ps
==================================== ============ ============

Without the exceptions the setup reading is far below release 1.0's
(+283.5 ps on run 010's views). That is the period, not the layout. The
timer takes the tightest pair of edges of two clocks that it treats as
related, and at 909 ps and 10 ns a clk edge (11 x 909 = 9,999 ps) comes
1 ps before a pclk edge, where at 1,000 ps the edges met. In operation the
clocks are asynchronous and ``scan_in`` is idle, so that reading has no
meaning. The arc matters in scan shift alone, where both clocks carry the
tester's clock in one phase, and the chip times it there with the shift
constraints. Every other arc of the views stays within one clock, where
the block has no exception.

Limits of the sign-off
======================

Run 022 passed every check of the sign-off command for release 2.0. These
parts of it stand on less than the whole design or on estimates:

* The DRC deck ran on a sample of 76 of the die's 378 windows. A further
  49,747 markers lie in 14 rules that the kit's stock blocks break as
  well, and were not judged. With the further draws of the release run
  (run 023), 347 of the 378 windows were checked clean, and its record
  names the 31 left out. On the base of release 2.1, the layout that ECO 2 was made on,
  29 draws checked 367 of the 378 windows clean (run 026). The 11 left
  lie over the tile, line and record buffers, and none of 40 seeds draws
  them; run 026 names them. ECO 2 drew in 8 windows, and all 8 were
  checked clean on its layout. Release 3.0's layout was checked clean on 372 of the 378
  windows over 25 draws (run 034), and the six left, over the tile, line
  and record buffers, are drawn by none of 60 seeds.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* The SRAMs have typical-only views, so every path through them carries a
  10% derate at both corners, and their timing, the power and the IR drop
  are estimates.
* The comparison of the netlist with the RTL rests 1,707 of 46,296
  compare points on 64 random runs of 20,000 cycles. The formal proof of
  the final netlist against the synthesized netlist covers the whole
  design.
* The router leaves one spacing marker on M4 between the abstracts of the
  line buffer and tile buffer 1, which the sign-off's routing check does
  not count (run 020, the layout that run 022 rebuilt). From release 2.1
  the two stand 74 nm apart, and the router leaves no marker there
  (run 024).
* No chip-level timing has been run with these views. Their read-back
  times the netlist with the written constraints and parasitics alone.
