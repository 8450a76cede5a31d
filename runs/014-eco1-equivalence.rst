====================================================
014: ECO 1, sign-off stopped at a failed equivalence
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
a325424 (the ECO script of run 013). Release 1.0 signed off as in runs 010
to 012, with every own check passing::

  SIGNOFF PASS rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.22% against at most 32%

The sign-off of ECO 1 then failed its equivalence check, and the run was
stopped there::

  FAIL  equiv        5 of 6 items passed, 477 s
          fail registers: 1 of 14940 registers' next states differ from the synthesised netlist: u_config_sync.clear_request_seen

Cause
=====

The next state of ``clear_request_seen`` is the synchronizer's output
gated by the core reset (an AND2 of ``q`` and the inverted output of
``u_rst_core/rst_n_out``). Step 2 of run 013 reconnects a new cell's reset
to the nearest net of the reset tree with the polarity that it needs,
counting the inverters between that net and the synchronizer. It counted
only cells named ``INV*``, but the core reset tree starts with a
``CKINVDCx20``, so the net that ``eco1_cell_1`` took (``net18916``) carried
the opposite value::

  net18916 <- rebuffer19299 INVx2 <- load_slew14416 BUFx3 <- rebuffer19296 INVx1 <- rebuffer19284 CKINVDCx20 <- u_rst_core/rst_n_out

The trial layouts of run 013 were judged by the frozen, routing and slack
checks only, which cannot see a change of function, so the fault first
showed here.

Fix
===

Commit a966c7a counts every inverting cell of the tree (``*INV*``) and
keeps a tap within the tree of its own synchronizer. ``eco1_cell_1`` now
takes ``net18909`` (four inverters from the synchronizer, 73.8 um away),
and the other three taps are unchanged. The ECO stage still reroutes 93
nets and leaves only the macro marker. Its layout passed
``signoff run signoff/rmd_eco1.toml --only equiv,frozen,slack,routing``
(folder ``try_a7``) before run 015 reached the ECO.
