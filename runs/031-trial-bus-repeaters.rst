=======================================
031: trial of the planned bus repeaters
=======================================

``make repair-buffers`` on run 028 counted the top-level buffers by the
step that added them: 7,522 at the end (3.57 mW), 3,223 of them on the
pass-through bus, and 548 of the bus's 553 own inverters placed beside
the record buffer, up to 80 um off the bus, because global placement keeps
every cell out of the regions it does not belong to and the band is
covered by them. Bit 0 ran about 300 um against 177 um direct, and the
repair buffered the detours. The third trial rebuilds every bus bit after
the placement's repair (``flow/bus_repeaters.tcl``): nothing between the
input port and rank 1, an inverter in rank 1's fence and one repeater at
mid-span, and an inverter in rank 2's fence before the output port where
the polarity asks for it. The bus keeps its two ranks. A clean clone of
commit 32ea07b with the plan switched on was built at 7 threads and
checked as run 030 (a first attempt failed in the sign-off's netlist
reader, because each new net took its cell's name; the nets now end in
``_out``)::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=50.028 period_ns=0.909 setup_slack_ns=0.008369 hold_slack_ns=0.005291

=============================== ========= =========
Figure                          030       031
=============================== ========= =========
power (sign-off, TT)            51.106 mW 50.028 mW
top-level repair buffers        5,983     4,001
repair buffers' power           3.035 mW  1.294 mW
planned bus repeaters           0         1,542 (1.232 mW)
bus ranks (registers)           2.539 mW  2.300 mW
clock class (tree and gates)    5.163 mW  4.900 mW
hold buffers                    2,937     3,409 (0.311 mW)
setup, worst (func, SS)         +33.9 ps  +8.4 ps (``src_ready``)
hold, worst (FF)                +6.8 ps   +5.3 ps
ranker insert loop              +73.0 ps  +56.4 ps
=============================== ========= =========

The plan saved 1.08 mW. The bus's repair buffers went and the ranks'
flops drive shorter wires, while the hold buffers rose by 472, mostly
from rank 2 to the output ports (576) and on the ranks' scan links (340),
whose paths lost the delay of the detours. Every bus path met setup and
hold at SS and FF. The worst setup path is now ``cfg_valid`` to the
``src_ready`` output (+8.4 ps against its 400 ps budget), which the plan
does not touch: ingest's logic moved in a placement that changed around
the band. The router takes one layer range for every net, so the bus's
wires were not held to M5 to M7. Twelve output bits whose path also
drives a scan input keep the repair's buffers. The plan went into the
flow for the recorded sign-off (commit 607aece).
