==================================================
027: power baseline of release 2.1 for release 3.0
==================================================

Release 3.0 is to draw less power at the sustained workload
(specification, "Release 3.0 and the power recovery"). This run measures
where release 2.1's power goes, on its signed-off layout and the workload
that the sign-off's figure comes from, so that the recovery's goal and
each measure start from measured figures. No layout or flow setting was
changed.

How it was run
==============

Release 2.1 was built from a clean clone of commit 8c766ac with an empty
build folder at 8 threads (``make final``, 3 minutes), and the sign-off
command ran its power check on it
(``signoff run signoff/rmd-1100.toml --only power``, 7 minutes)::

  PASS  power        power_mw=64.471
        note: activity comes from a run without cell delays, so glitch power is left out
        note: the power of fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The final DEF is byte for byte that of runs 025 and 026, and the power
agrees with run 025's 64.47 mW to the last digit given (the record allows
2%), so the layout and the workload are those of the signed-off release.
Its picture is run 025's (``img/final_025.png``).
A separate ``--only parasitics`` run in its own folder gave the slow
corner's parasitics for the slack estimates. The tables below come from
these commands, on main's scripts::

  make power-baseline POWER_BUILD=<clone>/build POWER_LIMITS=<clone>/signoff/rmd-1100.limits.toml
  make power-probe POWER_PROBE_SOURCES=<clone>
  make sram-gate-slack SRAM_GATE_LAYOUT=<clone>/build/rmd/flow/results/asap7/rmd/base/6_final.odb SRAM_GATE_SPEF=<parasitics>/SS.spef

The last target was retired with release 4.0, since release 3.0's gates
are timed by the sign-off; it runs from commit 3699534.

``power-baseline`` takes the sign-off's per-instance report and a second
power session on the same inputs for the clock pins, and fails unless
every table adds up to the sign-off's figures. ``power-probe`` runs the
workload on release 2.1's RTL with a probe bound into ``rmd_top``. Both
failed as they should on bad inputs: a cut instance report, a limits file
with another macro figure, and every early enable taken one cycle late
(4,028, 4,040, 128 and 1,024 cycles with ``ce`` high and the enable low).

The workload
------------

The workload is the testbench's ``workload`` run at 909 ps, as in run
025: two 256x128 pictures back to back (1,024 blocks, 16 tiles), the
source stream offered in every cycle, records taken in every cycle, and a
bus on which four of the sixteen 32-bit data words and the sideband take
new random values each cycle, so each data bit toggles on 0.125 cycles in
the mean. The power run covers 93,041 clk cycles. The probe counts 90,842
from the core reset's release to the last record.

Power by class
==============

Typical corner, mW. The sign-off's per-instance report holds the SRAMs'
Liberty power only, and the command adds the specification's fixed figure
of 5.5 mW per 256x128 macro and 4.4 mW for the 64x256 macro.

============== ======= ======== ========= ======= ===== ======
Class          Cells   Internal Switching Leakage Fixed Total
============== ======= ======== ========= ======= ===== ======
sequential     15,051  11.801   1.926     0.072         13.799
combinational  164,981 3.875    7.584     0.082         11.541
clock          1,150   2.441    3.315     0.041         5.797
macro          4       11.827   0.091     0.516   20.9  33.334
total          181,186 29.944   12.916    0.710   20.9  64.471
============== ======= ======== ========= ======= ===== ======

Sequential holds every register with its clock pin (14,629 clk flops,
312 pclk sinks and 110 spare flops). Clock holds every cell that drives a
clock net (990 tree buffers and 160 clock gates) with the switching of
the leaf nets. Combinational holds the rest, hold buffers, spares and ties
among them, and fill cells at zero.

Power by unit
=============

============================== ====== ========= ===== =============
Unit                           Cells  Registers mW    Share of 64.5
============================== ====== ========= ===== =============
tile buffers 0 and 1           2      0         17.26 26.8%
line buffer                    48     0         8.59  13.3%
record buffer                  8      0         7.49  11.6%
lanes 0, 1 and 2               24,345 3,455     14.57 22.6%
clock tree                     990    0         5.71  8.9%
top-level repair buffers       6,082  0         3.02  4.7%
bus ranks (u_bus_pipe)         1,381  1,088     2.50  3.9%
gradient unit                  6,927  1,694     1.38  2.1%
ranker                         2,432  708       1.37  2.1%
reference builder              3,480  728       0.42  0.6%
MPM store                      8,287  3,832     0.38  0.6%
lane scheduler                 2,242  1,292     0.31  0.5%
config sync                    946    324       0.26  0.4%
record queue                   705    168       0.24  0.4%
tile ingest                    373    153       0.22  0.3%
block fetch                    1,896  1,338     0.16  0.2%
hold buffers                   2,587  0         0.14  0.2%
other top-level cells          3,851  1         0.45  0.7%
APB, resets, spares            1,903  270       0.02  0.0%
============================== ====== ========= ===== =============

The SRAMs' rows hold the fixed figures. Of the top-level repair buffers,
1,609 (1.57 mW) are driven by the bus ranks and 442 (0.21 mW) by the bus
input ports, so the pass-through bus costs about 4.3 mW in all, which no
measure of the plan touches.

SRAM accesses
=============

From the probe on the workload, over the 90,842 cycles from the core
reset's release to the last record:

================ ========= ====== ====== ======= ================
SRAM             ce cycles Writes Reads  ce duty ce per block
================ ========= ====== ====== ======= ================
u_tile_buffer0   14,160    2,048  12,112 15.59%  13.83
u_tile_buffer1   14,160    2,048  12,112 15.59%  13.83
u_line_buffer    182       64     118    0.20%   0.18
u_record_buffer  2,048     1,024  1,024  2.25%   2.00
================ ========= ====== ====== ======= ================

The counts are exactly those of the sign-off's activity for the same
pins (over its longer window, 15.22%, 0.20% and 2.20%). Each SRAM's clock
pin draws 2.956 mW of Liberty power whatever ``ce`` does, 11.824 mW for
the four, which is 1.345 pJ at each edge at 1.1 GHz.

Early enables and their slack
-----------------------------

Each early enable is logic of registers only. ``src_ready`` is
``core_rst_n & cfg_valid & ~buffer_full[write_buffer]``, all registers,
and the probe found it equal to the port in every cycle.

================ ==================================================== ====== ============ ========== =========
SRAM             Early enable                                         Duty   On, ce low   Violations Slack (ps)
================ ==================================================== ====== ============ ========== =========
u_tile_buffer0   ``src_ready & ~write_buffer | (read_running |        23.69% 8.11%        0          +312.0
                 grad_row_request) & ~read_buffer``
u_tile_buffer1   the same for buffer 1                                16.91% 1.32%        0          +321.8
u_line_buffer    ``read_running & ty == 0 & read_step <= 1 |          0.35%  0.15%        0          +403.8
                 return_issued & return_step == 17 & ty == 7 &
                 ~tx[0]``
u_record_buffer  ``rq_valid | word_ready & ~skid_valid & beat == 3 |  3.38%  1.13%        0          +398.8
                 ~word_ready & stored != 0``
================ ==================================================== ====== ============ ========== =========

Together the enables clock the macros on 39.3 of every 352 macro-cycles,
the plan's "about 40". Tile buffer 0's enable is on in 8% of the cycles
with ``ce`` low, because ``write_buffer`` rests at 0 and the fill enable
follows ``src_ready`` while no beat arrives, before the first tile and
through the tail of the run.

The slack is an estimate at the slow corner on release 2.1's layout. The
gate's clock arrives one ICGx2 delay (82.5 ps into the macro's clock pin)
before the macro pin's early arrival, and the required time is that
arrival plus 909 ps, less the ICG's setup (51 ps) and 30 ps uncertainty.
The arrival is the latest of the enable's source registers from the
timer, plus a chain of three or four LVT gates from Liberty and a
buffered wire over the Manhattan distance to the macro's clock pin. For
tile buffer 0::

  required           981.0 ps = 153.3 + 909 period - 51.3 setup - 30 uncertainty
  latest source      u_config_sync/cfg_valid$_DFFE_PP_/QN at 383.9 ps, of 17 registers
  wire               144.6 ps for 170.2 um to the clock pin
  logic              140.4 ps (AOI21x1 35.7, NOR2x1 26.6, AO21x1 36.3, AO22x1 40.2)
  arrival            669.0 ps = 383.9 + 144.6 + 140.4
  slack              312.0 ps
  ce today           939.9 ps at the macro pin from u_block_fetch/tx[2]$_DFFE_PP_/QN, 41.1 ps against the gate

The last line times the register-launched part of today's ``ce`` to the
same gate: +41.1, +22.3, +62.6 and +257.7 ps for the four. The port-launched
part (``src_valid``) is the one that P1 keeps off the gates.

Free-running registers
======================

Of clk's 14,633 sinks, 11,100 registers are behind a clock gate and 3,529
registers and the four SRAM clock pins run free. The 110 spare flops have
a tied clock and draw leakage only.

===================== ========== ====== ============ ====== =============
Unit                  Free flops mW     Clock pin mW Gated  Gated mW
===================== ========== ====== ============ ====== =============
bus ranks             1,088      2.373  1.624        0      0
ranker                708        1.113  0.943        0      0
gradient unit         510        0.840  0.666        1,184  0.076
reference builder     272        0.350  0.346        456    0.019
MPM store             248        0.329  0.328        3,584  0.012
lane scheduler        153        0.254  0.201        1,139  0.035
config sync           171        0.238  0.238        0      0
record queue          168        0.229  0.225        0      0
tile ingest           153        0.215  0.214        0      0
block fetch           56         0.081  0.076        1,282  0.067
lanes                 0          0      0            3,455  7.537
reset synchronizer    2          0.004  0.004        0      0
total                 3,529      6.026  4.865        11,100 7.746
===================== ========== ====== ============ ====== =============

The free registers, grouped by the register or block that they come from,
with an enable from registers outside the ranker's insert loop and its
duty on the workload (the probe checks that no register of a group loads
in a cycle with the enable low, where the group does not load every
cycle):

================================ ===== ============================================== ======
Group                            Flops Enable                                         Duty
================================ ===== ============================================== ======
ingest position                  22    ``src_ready``                                  11.30%
ingest picture snapshot          123   ``src_ready & ~in_picture``                    6.79%
fetch walk                       20    ``tile_start | publish``                       1.14%
fetch read sequence              15    ``read_running | return_issued | ref_final``   21.43%
fetch corners                    16    ``read_begin | return_needed``                 18.91%
builder below and corner         72    ``read_begin | return_needed | ref_final``     18.91%
builder partial sums             121   ``sum_stage``                                  1.13%
builder totals                   48    ``total_stage``                                1.13%
builder slopes                   24    ``scale_stage``                                1.13%
gradient stage 1                 76    ``pair_active``                                36.07%
gradient stages 2 to 5           336   ``active``                                     47.34%
gradient strongest               69    ``update_valid | grad_start``                  37.20%
gradient directions              21    ``result_load``                                1.13%
scheduler plane                  38    ``start``                                      1.13%
scheduler filter                 65    ``start | sequence_valid & sub-block 3``       24.80%
ranker and MPM next block        111   ``blk_start``                                  1.13%
ranker block context             130   first lane's SATD valid                        1.13%
ranker record context            40    ``input_valid & input_last``                   1.13%
MPM current block                34    ``mpm_advance``                                1.13%
MPM winners                      119   ``winner_valid``                               1.13%
MPM queue                        64    push, pop, clear or a move                     1.00%
record staging                   128   ``word_ready | skid_valid``                    4.51%
config pending                   123   ``config_request_sync & ~config_acknowledge``  0.00%
config status snapshot           17    ``status_start``                               1.51%
================================ ===== ============================================== ======

The rest stay free: the bus ranks (1,088), the ranker's list and insert
stage (315) and its cost stage (143, whose stage valids are high on 99.2%
of the cycles and ``input_valid`` alone on 73.3%, the plan's 65 of 88),
the scheduler's sequence (50, 99.2%), and 101 flops of small control.
Where a group loads in every cycle of its enable (partial sums and the
gradient stages), only a run with the gate in place can show that the
enable is right, and the probe marks them unchecked.

Two groups need a decision in the recovery. ``winner_valid`` is
``insert_valid & insert_last``, registers of the ranker's insert stage
that sit outside the compare but match the insert-loop pattern of the
project's loop check, and the three ranker context groups (181 flops)
are ranker registers outside the list and cost stage.

Hold buffers
============

======================================== ======= ========== ====== ==============
Path class                               Buffers Area (um2) mW     Toggles/cycle
======================================== ======= ========== ====== ==============
bus, port to rank 1                      671     57.8       0.095  0.125
bus, scan links                          142     10.6       0.011
source port into tile buffer 0 and 1     371     31.0       0.010  0.02
other ports (pwdata, scan_in, psel,      90      7.7        0.000
rec_ready)
internal, MPM store                      696     52.1       0.001  0.000
internal, record buffer                  297     25.6       0.016  0.032
internal, config sync                    170     13.8       0.001  0.003
internal, other units                    150     11.5       0.012
total                                    2,587   210.1      0.144  0.049
======================================== ======= ========== ====== ==============

The hold buffers draw 0.144 mW in all. The source port's data toggle on
about 2% of the cycles (each beat carries new samples, but a tile's rows
are smooth), and the bus's on 12.5%, so the plan's premise that they
toggle every cycle does not hold on this workload.

Clock tree
==========

================================ ======= ===== =========
clk part                         Level   Cells mW
================================ ======= ===== =========
root buffer                      1       1     0.025
tree buffers                     2 to 6  138   1.316
leaf buffers                     6 to 7  796   1.813
clock gates                      4 to 6  154   0.085
leaf nets (switching)                          2.524
tree and leaf nets                             5.762
register clock pins                            9.253
SRAM clock pins                                11.824
clock network with sink pins                   26.839
================================ ======= ===== =========

pclk's tree adds 0.035 mW, so both trees come to the sign-off's 5.797
mW. The sink pins' figures are the internal power that remains when every
other pin of the sink keeps its duty and stops toggling, in a second
power session on the same inputs that reproduces the report to within
0.001 uW per cell. The lanes' gated registers still draw 1.32 to 1.52 mW
each at their clock pins, because their gates are open on most cycles.

Leakage is 0.710 mW: 0.516 mW in the SRAMs, 0.117 mW in 7,891 SLVT cells
and 0.077 mW in 60,590 LVT cells.

Measures and the goal
=====================

================================ ======== =================================================
Measure                          Saving   Basis
================================ ======== =================================================
1. SRAM clock gates              10.5 mW  11.824 mW of SRAM clock pins, kept on 40,277 of
                                          4 x 93,041 macro-cycles by the early enables
                                          (10.8%), less about 0.01 mW for four gates and
                                          their enable logic
2. gates on free registers       2.3 mW   1,832 flops in the groups above, 1,558 of them
                                          off in the mean, at 1.33 uW of clock pin (the
                                          units' mean) and 0.17 uW of leaf net each;
                                          0.6 mW of it is in the ranker context and MPM
                                          winner groups
3. hold buffers                  0.1 mW   at most their 0.144 mW
4. clock tree rebuilt            0.2 mW   about 100 leaf buffers behind the new gates at
                                          2.3 uW each, off 85% of the cycles
5. leakage                       0        0.194 mW in standard cells, thresholds chosen
                                          for timing
total                            13.1 mW  from 64.47 to about 51.4 mW
================================ ======== =================================================

The proposed goal is ``power_mw`` at most 54.0 mW on the same workload,
16% below the baseline. It keeps about a fifth of the estimated saving as
margin, because the estimate leaves out the new gates' placement, the
repair buffers that a new layout brings, and the way a new set of base
layers moves every path: the same flow on release 3.0's sources, with one
gate changed in the APB registers, placed the die anew and moved the worst
setup slack by 29 ps (below). All savings are estimates, because the SRAM
views are typical only.

Release 3.0's sources on main's flow
====================================

Main's flow built release 3.0's sources to GDS (``make final``, 3
minutes), and the sign-off command's timing and clock checks ran on the
result in their own folder
(``signoff run signoff/rmd-1100.toml --only slack,clocks``). Run 028 then
ran the whole sign-off on the same sources from a clean clone, with the
same final DEF::

  PASS  slack        36 of 36 items passed, 344 s
  PASS  clocks       16 of 16 items passed, 1065 s
  figures: period_ns=0.909 setup_slack_ns=0.017698 hold_slack_ns=0.005418

Setup keeps +17.7 ps, against release 2.1's +46.4 ps. The worst path
runs from ``src_data[62]`` to tile buffer 1's write data through eight
hold buffers and four inverters, which the hold repair put on the source
port's path into the macro. The source port's budget, which P1 protects,
is therefore the tightest on this layout.

Not run
=======

No gate was added and nothing was simulated with one, so every saving
above is an estimate from release 2.1's own figures. The power of the
SRAMs rests on their typical-only views. Glitch power is not in the
sign-off's figure. Fill and decap cells have no Liberty view and count
zero.
