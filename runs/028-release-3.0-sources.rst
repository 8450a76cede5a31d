==========================================
028: release 3.0's sources on level rmd-1100
==========================================

Main now holds release 3.0's sources and testbench (ECO 2 in the RTL,
REVISION 0x30) with release 2.1's flow, spares and revision ties. This run
checks that the flow still closes them on level ``rmd-1100`` before the
power recovery changes anything, and gives the figures that the recovery
will be compared with on its own layout. ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of commit 2df5639 with an
empty build folder at 8 threads, in 37 minutes::

  SIGNOFF PASS rmd-1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not compared, because ``--record`` wrote the run's
figures into ``runs/signoff.csv``, which now holds release 3.0's rows for
``rmd-1100``. Release 2.1's rows stay at commit 8c766ac, and ECO 2's rows
left main with its configuration. Every own check passed.

.. image:: img/final_028.png

Results
=======

============================== ================== ==================
Figure                         Release 3.0 (028)  Release 2.1 (025)
============================== ================== ==================
setup, worst (func, SS)        +17.7 ps           +46.4 ps
hold, worst (FF)               +5.4 ps            +4.9 ps
ranker insert loop             +63.1 ps           +61.8 ps
synthesized cells              57,190             57,057
placed cells                   69,912             68,481
utilization                    51.3%              51.0%
SLVT share                     12.76%             11.52%
spare groups, worst distance   109, 11.21 um      110, 11.78 um
hold buffers                   2,885              2,587
clk insertion, skew (SS)       208 to 254, 45.6   222 to 256, 34
static IR drop (worst rail)    2.50%              2.48%
power, workload (estimate)     65.01 mW           64.47 mW
mutants, coverage              96.7/85%, 100/99.8% 96.7/85%, 100/99.8%
DRC on the record's draw       0                  0
============================== ================== ==================

The worst setup path runs from ``src_data[62]`` to tile buffer 1's write
data through eight hold buffers and four inverters, and the worst hold
path is ``src_data[114]`` into tile buffer 0, so the source port into the
tile buffers now holds both ends of the window. The one-gate change in the
APB registers moved synthesis by 133 cells and the whole placement with
it, which is why setup moved by 29 ps. Spare groups are placed by coverage
on each layout, and this one needed 109.

Power rose by 0.54 mW. ``make power-baseline`` on this run's files puts
all of it in the top-level repair buffers (7,522 cells and 3.57 mW,
against 6,082 and 3.02 mW in release 2.1), while the SRAMs, registers and
clock tree stay within 0.02 mW. A new set of base layers can therefore
move the power by half a milliwatt before any measure, which the goal's
margin in run 027 has to cover.

Not run
=======

The DRC deck ran on the record's draw of 76 windows only. No further
seeds were drawn, no hand-off views were built from this layout, and
``make sustained`` and ``make ranker-rate`` were not run.
