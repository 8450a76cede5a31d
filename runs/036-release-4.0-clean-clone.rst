==================================================
036: the four-lane part's pass from a clean clone
==================================================

Run 035 was repeated with ``make signoff`` from a clean clone of commit
895b9cd, with an empty home folder and an empty build folder, at 8
threads, in 38 minutes. This time the committed bench ran in every
simulation of the sign-off, gate-level runs included, and the record
check's miss stood in ``signoff/pending``::

  SIGNOFF OPEN rmd4-1100 (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_cycles_per_block=68 bench_bus_latency_cycles=2 synth_cells=64171 power_mw=56.169
           setup_slack_ns=0.039254 hold_slack_ns=0.006005

``make signoff`` exited 0, and every own check passed (scan shift,
SLVT share 15.43%, four-state run, utilization, clock trees and slews,
exceptions on the ranker, the ranker loop, the scan enable paths and the
spare groups). The final DEF equals run 035's line for line apart from
its header, so every figure of run 035's record holds for the committed
files. With the committed bench the sign-off measured coverage of 100%
of 1,205 lines and 443 of 444 branches, mutants of 96.7% and 85%, 24 of
24 gate-level runs and 68 cycles per block.

Not run: the record (no ``--record``), DRC beyond the draw's 82 windows
(run 035 has three draws on the same layout), and the hand-off views.
