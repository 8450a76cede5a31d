==============================================================
038: release 4.0 with the STATUS fix, from a clean clone
==============================================================

Run 037 was repeated with ``make signoff`` from a clean clone of commit
910db2c, with an empty home folder and an empty build folder, at 8
threads, in 54 minutes on a machine shared with CI. The committed bench,
with the new STATUS checks, ran in every simulation of the sign-off, and
the configuration listed no register under ``[[retimed]]``::

  SIGNOFF OPEN rmd4-1100 (not signed off): 27 passed; open: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: bench_cycles_per_block=68 bench_bus_latency_cycles=2 synth_cells=64138 die_area_um2=36941
           power_mw=55.884 setup_slack_ns=0.046667 hold_slack_ns=0.006751

Both open items stand in ``signoff/pending``::

  OPEN  rtl          5 of 6 items passed, 1494 s
          fail registers: 216 of 16500 registers' next states differ from the RTL: u_mode_ranker.insert_keep[0][2], ... [open: tool: ...]
  OPEN  record       0 of 1 items passed, 0 s

``make signoff`` exited 0, and every own check passed: scan shift (16
chains of 1,017 to 1,018 flops), SLVT share 16.11%, four-state run,
utilization, clock trees and slews, exceptions on the ranker, the ranker
loop, the scan enable paths, the spare groups, and the equivalence of the
final netlist with the RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

The final DEF equals run 037's byte for byte, so every layout figure of
run 037's record holds for the committed files, and so do the DRC draws
made on run 037's layout. With the committed bench the sign-off measured
coverage of 100% of 1,205 lines and 443 of 444 branches, mutants of 96.7%
and 85% (the four known survivors), 24 of 24 gate-level runs, 68 cycles
per block and 21.5 s of simulation for the 12 runs.

The part's pins view, ``signoff/release-4.0-pins.def``, was made again
from this run's final DEF with ``make pins-view``. Against run 035's
layout 297 pins of the north and south edges moved along their edge,
by 0.096 um (APB and source pins), 0.192 um (some scan pins) and 1.632 um
(record pins), since the pins are placed by query over their units. Edge
order, layers and the bus pins are unchanged.

Commit b6930e7, after this clone, changed only the wording of two failure
messages of the bench's STATUS sweeps.

Not run: the record (no ``--record``), DRC beyond run 037's ten draws
(336 of 406 windows), and the hand-off views.
