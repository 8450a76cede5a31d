==================================
032: trial of delay cells for hold
==================================

Runs 029 to 031 counted the hold buffers by path class with ``make
power-baseline``. Most classes come from a 0 ps minimum input delay or a
gated branch against a clock that arrives some 250 ps into the cycle: the
bus inputs into rank 1, the source port into the beat register, the MPM
store's groups and the configuration crossing's gated registers in scan
shift. With the bus plan of run 031, rank 2 to the output ports and the
ranks' scan links lost the delay of the detours and joined them. The
repair filled each of these paths with BUFx2 and BUFx4 chains, because the
platform's bar on the kit's xp cells also keeps its delay cells
(HB1xp67 to HB4xp67) out. This trial lets the delay cells through for the
repair and changes nothing else. A clean clone of commit 9dfcf0a with the
bus plan and the new cell list was built at 6 threads and checked as run
030, with the sign-off's electrical check as well::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=49.385 period_ns=0.909 setup_slack_ns=0.029335 hold_slack_ns=0.005343

=============================== ========= ========= =========
Figure                          030       031       032
=============================== ========= ========= =========
power (sign-off, TT)            51.106 mW 50.028 mW 49.385 mW
hold cells                      2,937     3,409     2,462
hold cells' area                238 um2   271 um2   161 um2
hold cells' power               0.144 mW  0.311 mW  0.138 mW
bus, port to rank 1             705       720       420
bus, rank 2 to port             4         576       293
MPM store                       774       628       455
configuration crossing          475       272       187
source port (beat register)     242       144       186
setup, worst (func, SS)         +33.9 ps  +8.4 ps   +29.3 ps
hold, worst (FF)                +6.8 ps   +5.3 ps   +5.3 ps
=============================== ========= ========= =========

A delay cell takes the place of a chain of two to four buffers, so the
cells fell by 947 and their area by 40%. The power fell by 0.64 mW, of
which 0.17 mW in the hold cells and the rest in logic and repair buffers
of a placement that changed with them. The worst setup path is now the
ranker's rate stage (``next_lambda`` into ``block_rate7_less``), and the
worst hold path the ranker's list into the record buffer's data pins.
Every slew and capacitance limit held in both modes at every corner. The
classes themselves remain: each is a path whose launch clock arrives
before its capture clock by more than its own delay, and the 0 ps minimum
input delays are the specification's. The new cell list went into the
flow for the recorded sign-off (commit 1c75f7e). DRC and the rest of the
sign-off did not run on this trial.
