====================================================
029: trial of the SRAM gates and the source register
====================================================

The first trial of the recovery takes measure 1 of the specification
("Release 3.0 and the power recovery") with what it needs: the source beat
registered in ingest, a clock gate on each SRAM enabled by its ``ce``
(now made from registers only), the ingest, fetch and record staging
groups behind gates (324 flops), and the layout of the gates (SLVT ICGx5
beside each macro's clock pin, the tree built through them). The other
register groups still ran free. A clean clone of commit b1a72b7 was built
to GDS with ``make final`` at 8 threads, and the sign-off command ran its
parasitics, slack, power, clocks and electrical checks in a folder of their
own::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  figures: power_mw=53.942 period_ns=0.909 setup_slack_ns=0.080439 hold_slack_ns=0.006022

``make power-baseline`` on the trial's files gave the tables below, with
run 028 (release 3.0's sources before any measure) beside them.

=============================== ========= =========
Figure                          028       029
=============================== ========= =========
power (sign-off, TT)            65.015 mW 53.942 mW
SRAMs (with the fixed 20.9 mW)  33.332 mW 22.478 mW
SRAM clock pins                 11.824 mW 0.971 mW
registers (sequential class)    13.794 mW 13.718 mW
clock class (tree and gates)    5.813 mW  5.688 mW
top-level repair buffers        3.574 mW  3.367 mW
setup, worst (func, SS)         +17.7 ps  +80.4 ps
hold, worst (FF)                +5.4 ps   +6.0 ps
ranker insert loop              +63.1 ps  +112.8 ps
hold buffers                    2,885     2,572
=============================== ========= =========

The SRAM gates saved 10.85 mW against the estimate of 10.5 mW: the
macros' clock pins now draw 0.97 mW, close to the share of cycles with
``ce`` high. The worst setup path left the source port (now
``gen_lane[1]`` into ``column_row``, +80.4 ps), and the worst hold path is
the beat register into tile buffer 0's data pins (+6.0 ps), where the
source port's 0 ps minimum input delay no longer reaches a macro. The
source port's hold buffers fell from 437 into the tile buffers (run 028)
to 234 in front of the beat register, whose clock still arrives some 250
ps after the port's 0 ps minimum input delay. The port budgets are the sign-off's constraints and
passed with the slack check. Detailed routing, DRC, drop and the rest of
the sign-off were not run on this trial.
