=========================================================
009: sign-off of the closure layout, stopped at crossings
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b06f0cc with an empty build folder. Synthesis to GDS took 5 minutes on 8
threads. The clone stood beside the development checkout, so the lock
check found the locked limits and compared them (``PASS lock 2 of 2
items passed``). Of the checks that had finished after 21 minutes, 22
passed and one failed::

  FAIL  crossings    6 of 7 items passed, 388 s
          fail reset/u_rst_core.rst_n_out: u_rst_core.rst_n_out to
          u_config_sync.u_sync_core_running.meta: stage 1 of 2
          (u_config_sync.u_sync_core_running.meta) must feed one flip-flop
          of its own clock and nothing else, and feeds scan_lockup_9,
          u_config_sync.u_sync_core_running.q

The first stage of the synchronizer that brings the core's reset state
into the pclk domain was the last pclk flop of chain 9, so it also drove
the lockup latch. The stitch after global placement keeps each
synchronizer's first stage directly ahead of its second, but it
recognized a first stage only by a flop of the other clock within two
gates of its D pin. This first stage takes the core's synchronized reset
through an AND gate, and by the time of the stitch global placement had
buffered that reset's tree, so the reset flop lay further back and the
pair was taken for two single flops. In run 007 the same pair went
unrecognized as well, but the flop did not happen to end the pclk
segment. The order along the tree (``flow/scan_reorder.tcl``) leaves the
pclk segment as stitched, so it did not cause this.

From commit c835aea the stitch passes through buffers and inverters
without counting them, and finds 8 synchronizer pairs instead of 7. A
trial layout of that commit passed crossings, structure, slack,
electrical and routing (``signoff run signoff/rmd.toml --only
crossings,slack,electrical,routing,structure`` with its own ``--out``).

The run was stopped once the failure was known, so drc, mutants, gatesim,
goals and record had not finished and no figures were recorded. The
checks that had passed were lock, placement, size, structure, grid,
design, equiv, lvs, parasitics, electrical, slack, corners, bench, power,
coverage, macros, ir, rtl, exceptions, constrained, clocks and sdc. Run
010 repeated the sign-off from c835aea.
