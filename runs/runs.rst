====
Runs
====

Each row is a run that decided something, with its record. Timing is at
the slow corner with derates and uncertainty in. Hold is at the fast
corner. Area is cells and macros.

=== ======= ============== ========= ======== ========= ======== ======= ========== ============================
Run Commit  Stage reached  WNS (ps)  TNS (ps) Hold (ps) Overflow DRC     Area (um2) Record
=== ======= ============== ========= ======== ========= ======== ======= ========== ============================
001 af8dc21 synthesis      -126 (a)  -11,360  not run   not run  not run 14,393 (a) 001-first-synthesis.rst
002 f97acdd detailed place +23.8     0        -3.2 (b)  none (c) not run 16,277     002-first-placement.rst
003 scratch GDS            +59.5     0        +3.0      none     1 (d)   17,094     003-route-trial.rst
004 b489590 sign-off       +59.5     0        +3.0      none     111     16,988     004-first-signoff.rst
005 c5a69a8 sign-off       +47.0     0        -8.2      none     0       17,108     005-signoff-recorded.rst
006 37b90f1 GDS (e)        +30.8 (f) 0        +9.9 (f)  none     not run 17,171     006-grid-and-hold-trials.rst
007 210b480 sign-off       +44.9     0        +9.7      none     0       17,197     007-signoff-bump-feed.rst
008 b06f0cc GDS (g)        +57.1     0        +5.4      3,371    not run 16,736     008-closure-trials.rst
009 b06f0cc sign-off (h)   passed    passed   passed    none     not run not run    009-signoff-crossings.rst
010 c835aea sign-off       +50.9     0        +6.8      none     0       16,641     010-signoff-closure.rst
011 be4d5b6 release        +50.9     0        +6.8      none     0       16,641     011-release-1.0.rst
012 430b592 sign-off (i)   +38.2     0        +4.6      none     0       16,646     012-eco1-signoff.rst
013 0c33b47 ECO GDS (j)    +50.9     0        +6.8      none     not run 16,646     013-eco1-closure.rst
014 a325424 sign-off (k)   failed    failed   failed    none     not run not run    014-eco1-equivalence.rst
015 a966c7a sign-off (l)   +50.5     0        +6.8      none     0       16,646     015-eco1-signoff.rst
016 7bc6846 ECO GDS (m)    +50.5     0        +6.8      none     not run 16,646     016-eco1-scan-links.rst
017 305d0d6 sign-off (n)   +50.5     0        +6.8      none     0       16,646     017-eco1-signoff-pass.rst
018 a76c80e release (n)    +50.5     0        +6.8      none     0       16,646     018-release-1.1.rst
019 a76c80e timed (o)      -40.1     -389.7   +6.8      not run  not run 16,641     019-grade-paths.rst
020 3504e46 GDS (p)        +33.1     0        +7.3      none (c) not run 16,811     020-grade-closure.rst
021 377c6d7 sign-off (q)   passed    passed   passed    none     0       not run    022-grade-signoff.rst
022 2d74db3 sign-off (r)   +33.1     0        +7.3      none     0       16,811     022-grade-signoff.rst
023 4ca8732 release (s)    +33.1     0        +7.3      none     0       16,811     023-release-2.0.rst
024 910c6c4 GDS (t)        +38.9 (f) 0        not run   none (c) 0 (d)   16,925     024-release-2.1-closure.rst
025 dbccd08 sign-off (u)   +46.4     0        +4.9      none     0       16,925     025-release-2.1-eco2-signoff.rst
026 a5f30d0 release (v)    +46.4     0        +4.9      none     0       16,925     026-release-2.2.rst
027 8c766ac power (w)      +46.4     0        +4.9      none     0       16,925     027-power-baseline.rst
028 2df5639 sign-off (x)   +17.7     0        +5.4      none (c) 0       17,033     028-release-3.0-sources.rst
029 b1a72b7 GDS (y)        +80.4     0        +6.0      none (c) 0 (z)   17,276     029-trial-sram-gates.rst
030 32ea07b GDS (y)        +33.9     0        +6.8      none (c) 0 (z)   17,158     030-trial-register-groups.rst
031 32ea07b GDS (y)        +8.4      0        +5.3      none (c) 0 (z)   17,118     031-trial-bus-repeaters.rst
032 9dfcf0a GDS (y)        +29.3     0        +5.3      none (c) 0 (z)   16,923     032-trial-delay-cells.rst
033 1c75f7e sign-off (aa)  +29.3     0        +5.3      none (c) 0       16,816     033-release-3.0-signoff.rst
034 fd228eb release (ab)   +29.3     0        +5.3      none (c) 0       16,816     034-release-3.0.rst
035 b19a13d sign-off (ac)  +39.3     0        +6.0      none (c) 0       18,102     035-release-4.0-first-pass.rst
036 895b9cd sign-off (ad)  +39.3     0        +6.0      none (c) 0       18,102     036-release-4.0-clean-clone.rst
037 3b5e30b sign-off (ae)  +46.7     0        +6.8      none (c) 0       18,144     037-release-4.0-status-fix.rst
038 910db2c sign-off (af)  +46.7     0        +6.8      none (c) 0       18,144     038-release-4.0-status-fix-clean-clone.rst
=== ======= ============== ========= ======== ========= ======== ======= ========== ============================

Notes:

* (a) the synthesizer's own estimate of the layout, with ideal clocks.
* (b) before the clock tree and hold repair.
* (c) the global router's estimate after placement: edges over the
  adjusted capacity, all with free tracks left.
* (d) one router marker, which the sign-off routing check does not count.
  Run 003 used scratch copies of the scripts that were committed
  afterwards.
* (e) trial layouts in scratch folders, judged by parts of the sign-off
  command (ir, slack, electrical, routing, placement); the last trial used
  the scripts committed at 37b90f1, save for comments.
* (f) the flow's own figures on its extraction, after the ECO stage.
* (g) trial layouts in a scratch worktree with the scripts committed at
  b06f0cc, judged by the sign-off checks slack, electrical and routing;
  the overflow is the global router's, in tracks, before detailed routing
  (run 007: 8,739).
* (h) stopped after the crossings check failed; slack and electrical had
  passed, and no figures were recorded.
* (i) release 1.0 (SIGNOFF PASS, figures as run 010) and ECO 1 (SIGNOFF
  OPEN, one goal open); the figures are the ECO's.
* (j) ECO layouts built by ``make eco-final`` in the working build (the
  first with 93 rerouted nets and release 1.0's slacks), judged by the
  sign-off checks frozen, routing and slack; a reset tap of that layout had
  the wrong polarity, found by run 014.
* (k) release 1.0 passed as before; the ECO's equivalence check failed and
  the run was stopped, so no ECO figures were recorded.
* (l) release 1.0 (SIGNOFF PASS, figures as run 010) and ECO 1 (SIGNOFF
  FAIL on the slew of its scan links, every other check passing); the
  figures are the ECO's.
* (m) ECO layouts built in the working build with two ways of joining the
  new flops to the scan chains, judged by the sign-off checks electrical
  and slack and by ``make eco-scan-links``; the kept layout then by
  ``make eco-trial-check`` (every check that a layout change moves).
* (n) release 1.0 (SIGNOFF PASS, figures as run 010) and ECO 1 (SIGNOFF
  PASS, under the release bars in run 018); the figures are the ECO's.
* (o) release 1.0's routed layout of run 018 timed at 909 ps with its
  sign-off parasitics (``scripts/grade_paths.tcl``); the figures are
  release 1.0's at the grade's period, not a layout of the grade.
* (p) trial layouts of the grade in the working build (trials a to e),
  judged at placement and, for trials b and e, by the sign-off checks
  slack and electrical; the figures are trial e's, whose final DEF equals
  run 022's.
* (q) rehearsal of the record run on trial c's layout: SIGNOFF PASS and
  every own check passing; that layout was replaced, so no figure was
  recorded.
* (r) release 2.0 (level ``rmd-1100``, 909 ps), SIGNOFF PASS with every
  own check passing; the figures are recorded in ``signoff.csv``.
* (s) release 2.0 under the release bars with the record compared, on the
  layout of run 022 (same final DEF); the DRC count covers further draws
  on that layout.
* (t) release 2.1 in the working build (spares, revision ties, line
  buffer one site further from tile buffer 1), judged at placement and by
  the own checks on its final layout, and ECO 2 on it; the router left no
  marker.
* (u) release 2.1 (SIGNOFF PASS) and ECO 2 on its routed database
  (SIGNOFF PASS), every own check passing on both; the figures are both
  configurations', which agree but for the ECO's eight rerouted nets.
* (v) releases 2.1 and 2.2 under the release bars with the record
  compared, on the layouts of run 025 (same final DEFs); the DRC count
  covers further draws on that layout.
* (w) power baseline of release 2.1: its layout rebuilt from a clean clone
  of 8c766ac (final DEF byte for byte that of run 025) and the sign-off's
  power check, 64.47 mW; the timing, DRC and area figures are run 025's.
* (x) release 3.0's sources on main's flow, level rmd-1100 (SIGNOFF PASS,
  every own check passing); the figures were recorded.
* (y) trials of the power recovery on level rmd-1100-lp: a clean clone
  built to GDS and the sign-off's parasitics, slack and power checks
  (029 also its clocks and electrical checks); area is the flow's cells,
  taps and macros; run 031 had the bus plan switched on over 32ea07b,
  and run 032 the bus plan and the delay cells over 9dfcf0a.
* (z) the router's count; the sign-off's DRC did not run.
* (aa) release 3.0 on level rmd-1100-lp (SIGNOFF PASS, every own check
  passing, 49.39 mW against the goal of 54.0 mW); the figures were
  recorded.
* (ab) release 3.0 under the release bars with the record compared (same
  final DEF as run 033), every own check passing, the hand-off views built
  and read back; the DRC count covers further draws on that layout.
* (ac) the four-lane part's first full pass on level ``rmd4-1100`` in the
  working build: every check passing but the record check, which had no
  recorded figures; the bench simulated a working copy of the testbench.
* (ad) run 035 repeated from a clean clone with the committed bench:
  SIGNOFF OPEN with the record check's miss listed, every own check
  passing, the same final DEF.
* (ae) release 4.0 laid out again from synthesis for the STATUS fix, in
  the working build with the bench before its new checks: every check
  passing but the record check; the DRC count covers ten draws on that
  layout.
* (af) run 037 repeated from a clean clone with the committed bench and
  configuration: SIGNOFF OPEN with the record and ``rtl`` checks' misses
  listed, every own check passing, the same final DEF.
