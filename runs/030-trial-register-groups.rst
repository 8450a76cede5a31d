=============================================
030: trial of the gates on the free registers
=============================================

The second trial adds measure 2: the remaining groups of run 027 in the
builder, gradient unit, scheduler, ranker, MPM store and configuration
crossing behind 23 gates (1,508 flops), with the MPM winners' enable taken
from a register of its own. The layout flow is that of run 029. A clean
clone of commit 32ea07b was built with ``make final`` at 7 threads, and
the sign-off command ran its parasitics, slack and power checks::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=51.106 period_ns=0.909 setup_slack_ns=0.033882 hold_slack_ns=0.006755

=============================== ========= ========= =========
Figure                          028       029       030
=============================== ========= ========= =========
power (sign-off, TT)            65.015 mW 53.942 mW 51.106 mW
registers (sequential class)    13.794 mW 13.718 mW 11.966 mW
register clock pins             9.255 mW  8.976 mW  7.284 mW
clock class (tree and gates)    5.813 mW  5.688 mW  5.163 mW
combinational class             12.076 mW 12.059 mW 11.497 mW
free clk registers              3,529     3,208     1,701
top-level repair buffers        3.574 mW  3.367 mW  3.035 mW
setup, worst (func, SS)         +17.7 ps  +80.4 ps  +33.9 ps
hold, worst (FF)                +5.4 ps   +6.0 ps   +6.8 ps
ranker insert loop              +63.1 ps  +112.8 ps +73.0 ps
hold buffers                    2,885     2,572     2,937
=============================== ========= ========= =========

The gates on the free registers saved 2.84 mW from run 029 (1.75 mW in
the registers, 0.53 mW in the tree, 0.56 mW in logic that no longer sees
their outputs toggle) against the estimate of 2.3 mW for all 24 groups,
of which the 324 flops of run 029 were already gated. The ranker keeps 459
free flops (its list, insert and cost stages) and the bus ranks 1,088.
The worst setup path is ``src_valid`` into ingest's picture-start flags
through the accept's fanout (+33.9 ps) and the worst hold path
``bus_in_data[458]`` into rank 1 (+6.8 ps). The loop lost 40 ps against
run 029 with a different placement of the ranker and no change to its
registers. The configuration crossing's hold buffers rose from 273 to 475,
on scan links into its gated registers, and draw nothing on the workload.
Like run 029, this trial was not taken through DRC, drop or the rest of
the sign-off, and 7 threads give a layout of their own, so its figures do
not carry over to a run at 8 threads.
