============
Verification
============

The RTL is checked against the reference model (``model/rmd_model.py``),
which follows the specification step by step. The model's own unit tests
hold the specification's worked examples, and the generator of the test
cases asserts that each case still exercises what it is for (for example
that the clamp case has a block that costs 0 and ranks first). The
testbench was written from the specification by a designer who did not
write the RTL, and compares every record with the model's.

Release 2.0 runs ``clk`` at 909 ps (1.1 GHz). Its RTL and testbench are
those of release 1.1, with the clear of STATUS.SOF_ERROR (ECO 1) folded
into ``rtl/`` and ``tb/``, and the testbench is locked for the grade. The
sign-off configuration is ``signoff/rmd-1100.toml`` (level ``rmd-1100``),
and the sign-off command runs the bench with the period from the design
description (``+period_ns=0.909``). What the grade does not meet yet is
listed in ``tb/pending``, the one pending list that the command reads. It
may name any item, those of the locked testbench included, and it is empty
from commit 377c6d7 on. Releases 1.0 and 1.1 ran ``clk`` at 1.0 ns, and
each figure below names the run that gave it.

Release 2.1 keeps that configuration and period. Its testbench is no
longer locked, since release 2.0 is released, and it checks the whole ID
register with REVISION 0x21. ECO 2 (release 2.2) is verified on a patched
copy of the sources with its own configuration,
``signoff/rmd-1100-eco2.toml`` ("Release 2.1 and ECO 2").

Release 3.0 has ECO 2 folded into ``rtl/`` and ``tb/`` and reads REVISION
0x30, under the same configuration and period. Its testbench will be
locked for the power recovery that follows ("Release 3.0"). The patch of
ECO 2 and its configuration are no longer on main, and stay in commit
8c766ac and the commits before it.

Release 4.0 is the same design built with four lanes, on level
``rmd4-1100`` at the same period. Its bench is release 3.0's, no longer
locked, and takes the lane count of the build from ID ("The four-lane
part (release 4.0)").

Testbench runs
==============

The 12 runs in the table below are in ``design.json`` and run in Verilator
through the sign-off command and in the four-state simulator. Release 1.0
had the first 11, which took about 15 s of simulation together. Release
2.0 adds ``sof_clear_all`` (see "ECO 1"), and in the CI run of commit
377c6d7 the 12 runs took 18.5 s in Verilator at 909 ps. Release 3.0 adds
the traffic of "Idle memories and registers" to ``backpressure`` and
``reset_core``, and the 12 runs took 18.6 s (12.6 s before that). Two
more runs, described under "Ranker rate and picture width" below, have
make targets of their own.

================ ===========================================================
Run              What it shows
================ ===========================================================
workload         two 256x128 pictures with no gap, every record, the
                 sustained cycles per block and the bus latency
b2b              two pictures of different size (200x72, 136x80), lambda,
                 discount and table, the second committed while the first
                 is in the pipeline, with partial tiles and skipped blocks
edges            3x3 tiles whose edges differ strongly, so a neighbour
                 read from the wrong store changes the list
clamp            a block that a discounted direction predicts exactly
                 (cost 0, first), costs clamped at 1,048,575, flat blocks
                 with no direction
single           a one-block picture with nothing after it, then a 64x64
                 picture, then a one-tile picture sent 120 times at random
                 spacing
backpressure     random ``rec_ready`` with stalls long enough to fill the
                 record buffer and drop ``src_ready``, random source gaps,
                 then long source gaps and records sent one at a time
                 (``idle``, release 3.0)
reset_core       ``rst_n`` alone for 32 cycles in mid-traffic and while idle
                 and gated, discard until ``src_sof``, SOF_ERROR, no
                 unknown control output after reset, access in the first
                 cycle after the reset, then four more resets where a
                 memory waits or sits idle, each followed by a picture
                 (``reset_traffic``, release 3.0)
reset_apb        ``presetn`` alone in mid-traffic, reset values, automatic
                 commit with BUSY, the running pictures undisturbed
reset_sweep      each reset alone and both together in every cycle of a
                 configuration transfer, from a random start state
apb              every register, unmapped and read-only accesses, a commit
                 during a commit
wide             a 4096x72 picture: every line-buffer word and the MPM
                 queue at 64 groups
sof_clear_all    the clear of STATUS.SOF_ERROR against discards, commits
                 and both resets (``sof_clear`` and ``sof_clear_resets``
                 in one run)
================ ===========================================================

Figures from the workload run: 88 cycles per block sustained, bus latency
2 cycles. Release 1.0 gave them at 1.0 ns, and the CI run of commit
377c6d7 gave the same at 909 ps, with the clear taking effect at clk edge
3 and seen in STATUS from 11 pclk cycles after the write.

The sign-off command also takes the activity for its power check from the
workload run. The sign-off configuration names no run for power, so the
command uses the bench run named ``workload`` and runs ``+test=workload`` on
the final netlist over its whole length (92,990 ns at 1.0 ns in run 007).
At 909 ps the run on the RTL lasted 85 us in the CI run of commit 377c6d7.

Ranker rate and picture width
=============================

Two runs of the same testbench stay out of the sign-off bench. The first
needs a signal inside the design, which a bench that also runs on netlists
must not read. The second is long for gate-level simulation, which the
sign-off command repeats on two netlists from four start states. The
``wide`` run took about 350 s each time there in run 007, and this one is
1.7 times as long. Both targets run the four-state simulator (see ``tools/``)
and fail unless the run ends with ``BENCH PASS``. They pass the sign-off
bench's period (909 ps for release 2.0). The figures below are counted in
cycles and come from release 1.0's RTL. Neither target is part of CI or
of the sign-off. On release 2.0's sources at 909 ps ``make sustained``
gave 88.00 cycles per block in both tile rows and from record 32 to the
last, and ``make ranker-rate`` counted 66,560 costs, 44,032 of them in the
cycle after another, with runs of at most 3 cycles.

``make ranker-rate`` runs the workload with ``RANKER_PROBE`` defined. The
testbench then counts the cycles in which a lane result reaches the ranker
(any bit of ``u_mode_ranker.lane_satd_valid``) and the cycles in which one
arrives right after another, so that the insert loop compares and shifts in
consecutive cycles. The run fails with ``$error`` when no cost follows
another, or when fewer do than ``+ranker_least=N`` asks for. At three
lanes, lanes 0 to 2 start a round one cycle apart, so three costs arrive
back to back and the fourth cycle is idle. The last round has two modes, so a block gives 43
costs that follow another.

``make sustained`` sends one 3840x128 picture (the use case's width, two
tile rows of 60 tiles, 7,680 blocks) with no gaps and checks every record.
The reference model writes its case into the build folder, which
takes about 35 s and 1.5 MB, so it is not kept in ``tests/cases``. Cycles
per block are measured from the record times as in the workload run, over
each tile row and from record 32 to the last, and the run fails if the
worst of the three exceeds the block period of the build (88 cycles at
three lanes, 68 at four).

================================= ============ ==========================
Figure                            Result       Run
================================= ============ ==========================
costs into the ranker             66,560       ranker-rate (1,024 blocks)
costs right after another         44,032       ranker-rate (43 a block)
longest run of consecutive costs  3 cycles     ranker-rate
cycles per block, tile row 0      88.00        sustained
cycles per block, tile row 1      88.00        sustained
cycles per block, record 32 on    88.00        sustained
================================= ============ ==========================

At 3840 samples wide the block therefore keeps the specification's 88
cycles per block, against the 128.6 that 4K60 allows at 1.0 GHz and the
141.5 at 1.1 GHz. The sustained run counts the ranker's input too (499,200
costs, 330,240 right after another, longest run 3).

Each check was seen to fail once. The ranker check failed with
``+ranker_least=44033``. The sustained run failed with its limit lowered to
87.5 in a copy of the testbench, with one bit of one expected record
flipped in a copy of the case, and without the case folder.

Mutants and coverage
====================

The sign-off command draws mutants over all modules and in control logic
(bars 85% and 70%) and measures line and branch coverage over all bench
runs (bar 90% each). Release 1.0 was signed off at 1.0 ns with 11 runs,
ECO 1 at 1.0 ns with the 12 runs of release 1.1, and the CI run of commit
377c6d7 ran the same 12 at 909 ps. The recorded sign-off of release 2.0
(run 022) gave the same four figures as that CI run:

=================== ================= ================= =================
Figure              Release 1.0       Release 1.1       CI run of commit
                    (run 010)         (run 017)         377c6d7
=================== ================= ================= =================
Mutants, all        28 of 30 (93.3%)  29 of 30 (96.7%)  29 of 30 (96.7%)
Mutants, control    17 of 20 (85%)    17 of 20 (85%)    17 of 20 (85%)
Lines               100%              100%              100% (1,195)
Branches            99.8%             99.8%             99.8% (461 of 462)
=================== ================= ================= =================

Survivors were answered as follows. Two (a dropped queue group in the MPM
store, and line-buffer address bit 4 stuck at 0) showed that no case was
wider than 256 samples, and the ``wide`` run now catches both. The others
change no output that the specification defines:

* The rounding constant 16 raised to 17 in lane 2's interpolation. Every
  angle is even, so the fraction is even and the sum before the shift is
  never 31 modulo 32, and the result is the same.
* The ingest's picture-start flag written on every cycle. Fetch reads a
  buffer's flag only when it takes that buffer, when the flag can no
  longer change.
* Lane 1's valid bits forced high during reset. Lane 1 has a mode in
  every round, and its stages are flushed by the reset itself.
* The status crossing's wait counter reloaded with 4. It makes STATUS
  fresher by up to 4 clk cycles, inside the 10 pclk cycles that the
  interface allows.

The four survivors of the CI run of commit 377c6d7 are of these kinds:
lane 2's rounding constant, the ingest's picture-start flag, and two of
lane 1's valid bits held high during reset. The status crossing's wait
counter was not drawn in that run.

The one uncovered branch is the saturation of a histogram bin, which no
8x8 block reached in a random search (see the specification). It is the
one branch of 462 left uncovered in the CI run of commit 377c6d7
(``gradient_unit.sv`` line 302).

Own checks
==========

The sign-off command makes the checks that the specification names, and
the project writes no copy of them. These short scripts cover the targets
that it does not measure. ``make signoff`` runs the command and then every
script below on the final layout (up to release 2.2 it then did the same
for ECO 2 on its layout). Each runs even if one before it failed, and any
failure fails the target. Each was seen to fail once, on the bad input
named here.

``make scan-sim`` traces the 16 chains of a stitched netlist and shifts a
random sequence through all of them with the cells modelled from their
Liberty functions. On the placed netlist of runs/002 it passed with 16
chains of 933 to 934 flops in 1,932 shift cycles, and it passed on the
final netlists of runs 005 and 006. It failed, as it should, on copies with
one flop's scan enable tied low, an open scan input and two swapped scan
outputs.

``make four-state`` runs the ``reset_core`` run in the four-state
simulator, where the testbench fails on any unknown control output. It
passes on the RTL, and failed on a copy of the record queue with the reset
of ``rec_last`` removed. It runs at the sign-off bench's period, 909 ps
for release 2.0 (from commit d24b0bb; before it, at the testbench's
default of 1.0 ns).

``make slvt-share`` counts cells by threshold voltage against the limit of
32%: 2.28% SLVT on the placed design of runs/002, 3.86% on the final layout
of run 005.

``make utilization`` measures utilization as the specification defines it
(Floorplan): 47% at the floorplan, within half a point, and at most 60% on
the final layout. It failed, as it should, when given the final layout of
run 005 as the floorplan (51.5% against 47%).

``make clocks`` measures the insertion delay and skew of both clock trees
at both corners against the specification (Clocks and resets, Clock trees),
from the final database and the flow's extracted parasitics, without the
OCV derates. On run 005's layout clk read 239 to 305 ps at SS (skew 66 ps)
and 139 to 179 ps at FF. It failed, as it should, with the skew limit
lowered to 30 ps.

``make ranker-exceptions`` lists every exception and case value of each
sign-off mode, as the timer holds them after reading the mode's SDC on the
final netlist, and fails if any of them reaches a pin of the mode ranker.
A path exception reaches the ranker when it names a ranker pin, cell or
net, or when the paths that its own ``-from``, ``-through`` and ``-to`` select
include one through a ranker pin. A disabled arc reaches it when it names
a ranker cell or pin or the library cell of one. A case value reaches it
when it makes a ranker pin constant that the tie cells alone do not. The
one case value allowed there is 0 on a scan enable pin (SE of a scan flop
or clock gate, from ``scan_en`` in ``func``). On a scan flop it selects
the D input through which the insert loop enters the flop, so the loop
keeps its one-cycle setup and hold checks and only the SI checks of the
shift path are dropped. On run 007's layout
``func`` reads the two crossing bounds, the two hold cuts on the crossings
and the case on ``scan_en`` (which puts 0 on the 708 ranker flops' SE
pins), and ``shift`` reads none, and neither reaches the ranker. It
failed, as it should, on copies of ``func.sdc`` with a false path to one
list register, a maximum delay through a repair inverter outside the
ranker that drives its compare, a setup false path from clk to clk, and
``scan_en`` held at 1. It passed on a copy with a multicycle path from
``paddr[2]``, which reaches no ranker pin.

``make ranker-loop`` times the insert loop on the final layout in
``func`` at SS, with the sign-off command's extracted parasitics: the
worst setup path from the list registers (``list_key``) and the insert
selects (``insert_*``) back to them, with its cells and slack, and the
worst path between each pair of the two groups. It fails if the slack is
negative or if no such path is timed. On run 007's layout the worst path
ran from ``list_key[7][0]`` through the 27-bit key compare and the insert
select into ``insert_new[2][7]`` with 69.9 ps of slack, and the list's own
update from the selects had 679.5 ps. It failed, as it should, with the
clk period set to 900 ps (-30.1 ps).

``make scan-enable`` times ``scan_en`` in ``shift`` at SS, with the
sign-off parasitics, to every scan flop's SE pin and every clock gate's
test enable, setup and hold, and fails on a negative slack or a group of
pins that no path reaches. On run 007's layout the scan flops had 6,013 ps
of setup and 82.9 ps of hold slack, and the clock gates 6,095 ps and
194.5 ps (at FF, by hand, 52.0 ps and 113.4 ps of hold). It failed, as it
should, with the earlier shift constraints that held the flops' SE pins at
1, which left those pins untimed.

``make spares`` checks the spare groups and the revision ties of a layout
(specification, "Spares and the metal revision"). Every group must hold
the whole content of its threshold, its gates and tie must be dont_touch,
every input of an unused spare must sit on its group's tie, and every
standard cell, taps and fill included, must lie within 15 um of a group's
bounding box. The 16 revision ties must be present, dont_touch and side by
side, with one of each pair driving the read logic, and the check prints
REVISION as the ties give it. It reads the database, because DEF does not
carry dont_touch. CI runs it on the placed layout (in ``check-place``),
and ``make signoff`` on the final layout (up to release 2.2 also on ECO
2's). On release 2.1's final layout it found:

=============================== ===========================================
Figure                          Release 2.1 (runs 024 and 025)
=============================== ===========================================
groups                          110 (67 LVT, 43 SLVT)
spare cells                     1,540, 150.5 um2, 2.25% of 68,481 standard
                                cells
worst distance                  11.78 um (a fill cell), none beyond 15 um
revision ties                   16, REVISION 0x21
=============================== ===========================================

It failed, as it should, with ``SPARES_DROP=g050``, which leaves group
g050 out (worst distance 15.53 um, 14 cells beyond 15 um, run 024), and on
an earlier build with one NAND2xp5 of that group left out, which it
reported as missing from g050.

``make check-sources`` regenerates the grid's feed points from the
floorplan and the bump lattice (specification, Power) and fails if
``signoff/sources.toml`` differs; CI runs it after placement.

The SDC sets no slew limit on clock paths (``set_max_transition
-clock_path``), so there is no clock-pin slew script; the sign-off command
reports the worst clock slew (30 ps in run 005).

Gate-level simulation runs inside the sign-off command (``gatesim``), on
the synthesized and the final netlists.

Equivalence
===========

CI proves the last netlist of its placement flow (the placed and stitched
netlist) equal to the RTL with ``make equiv``, as the last step of
``make ci-place``. The reference is the RTL elaborated without optimization.
Both clocks are listed, ``scan_en`` is held at 0, and the scan outputs are
left out of both designs, because the RTL ties them low (specification,
Scan). The macros are compared at their pins. The check may pair registers
freely, and every power-up state of the netlist must act as some power-up
state of the RTL.

An x in the reference is left free. The netlist must then agree with the
RTL whatever value the x holds, so a pass says that no x of the RTL reaches
a register, a macro pin or an output. The weaker job, in which an x may take
whatever value makes the two agree, is still there as
``make equiv EQUIV_X=dont_care`` for comparison, and is not run in CI.

The reference lists two kinds of x. Both are in logic that the check shows
can never be seen:

* The default of a priority chain in a clocked block with no final
  ``else``, such as the status handshake in the configuration crossing,
  the tile start in block fetch, the period counter of the lane scheduler
  and the occupancy counters and skid register of the record queue. When
  no branch is taken the register holds its value, so the x is never
  loaded.
* Indexed part-selects whose index is wider than its vector, such as the
  MPM store's queue read, the lane scheduler's original-sample feed, the
  lanes' window and edge reads and the gradient unit's column read. Every
  index that the logic can form stays inside the vector. The two reads
  that could leave it (the gradient unit's bin read and the lane's window
  read) are padded with zeros since commit d52eb7d.

Runs on the same placed design of release 1.0's sources at 1.0 ns
(synthesis through placement in 88 s on four threads), each with four
threads:

======================================= ================ ======== =======
Run                                     Result           Time     Memory
======================================= ================ ======== =======
placed netlist, x may take any value    equivalent       26 s     n/a
placed netlist, x left free (CI)        equivalent       16 s     1.4 GB
synthesized netlist, x left free        equivalent       18 s     1.4 GB
placed netlist, one AND2 made an OR2    not equivalent   65 s     1.4 GB
======================================= ================ ======== =======

The times of the first row include writing the reference, and the others
are the check alone. The job that CI runs has a budget of 1,800 s. On the
bad netlist the check exited with a failure and named 1,852 points that
differ, the first at a tile buffer address pin
(``u_tile_buffer0.u_macro.addr_in[1]``).

``make signoff`` runs the same job on the final netlist
(``make equiv-final``). It is the proof of the final netlist against the
RTL, since the sign-off's ``rtl`` check does not pair the ranker's insert
selects. That check reads each of the three copies of ``insert_shift``,
declared ``[7:1]``, as a word numbered 0 to 6, while synthesis and the
final netlist keep 1 to 7, so it pairs them one bit apart and reports 216
registers as different (``insert_shift``, and ``insert_new``,
``insert_keep`` and ``list_key``, which read it). Synthesis merges none of
the copies: all 69 are in the final netlist. With ``insert_shift`` alone
taken out of the pairing in a scratch configuration, the check passed.
The miss stands in ``signoff/pending`` as the command's, and the
configuration lists no register under ``[[retimed]]``. The sign-off's
``equiv`` check proves the final netlist against the synthesized one.

On release 4.0's final layout (run 037) ``make equiv-final`` proved
equivalence in 3 min 44 s with the reference written, four threads,
dropping the 129,363 fill, decap and tap cells. A copy of the job with one
top-level AND2 (into block fetch) made an OR2 ended inconclusive after 10
min 50 s, which fails the target.

Continuous integration
======================

``scripts/ci.sh`` runs on every landing. Every step runs even if one
before it failed, and any failure fails CI:

================ ===========================================================
Step             What it runs
================ ===========================================================
model            the reference model's unit tests
cases            the case generator, failing if a case differs from the
                 committed ``tests/cases``
signoff-function ``signoff run signoff/rmd4-1100.toml --only
                 lock,design,bench,mutants,coverage``
flow-place       ``make ci-place``: synthesis through placement, then
                 ``check-place`` (the flow's rules, the floorplan and scan
                 targets, the spares check from release 2.1, and ``signoff
                 run --early`` on the placed DEF), ``check-sources`` and
                 ``equiv``
four-state       ``make four-state``
ingest-unit      ``make ingest-unit``, ingest alone on one-tile pictures
ranker-rate      ``make ranker-rate``, the workload run with the ranker's
                 block-schedule probes
sustained        ``make sustained``, one 3840x128 picture at full rate with
                 the same probes
scan-sim         ``make scan-sim`` on the placed and stitched netlist
slvt-share       ``make slvt-share`` on the placed design
================ ===========================================================

Releases 2.1 and 2.2 also ran ECO 2's bench on its patched copy and the
crossed runs of "Each bench on the other's RTL". Release 3.0 has no patch,
so CI runs neither.

CI does not route. The utilization of the final layout, the clock trees,
the ranker's checks on the final layout, the scan enable paths and
gate-level simulation are therefore measured only by ``make signoff``.

On release 4.0's sources the CI run of commit 84a9582, from a clean clone
with an empty home folder, passed all ten steps in 10.4 minutes. The
table below is the run of commit 377c6d7 (release 2.0), which passed
every step it then had in 11 minutes:

================ ===========================================================
Step             Result
================ ===========================================================
model            30 tests passed
cases            current
signoff-function lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 3
                 of 3 and mutants 2 of 2 items passed (figures under
                 "Mutants and coverage")
flow-place       flow check passed (constraints, endpoints, macros and
                 supplies), utilization 47.1% with 16 chains of 933 to 934
                 flops, the early sign-off passed (lock, placement,
                 exceptions, constrained, sdc), feed points current, and
                 the placed netlist equivalent to the RTL with x left free
four-state       ``BENCH PASS`` (``reset_core`` at 1.0 ns)
scan-sim         16 chains, 14,940 scan flops, 1,932 shift cycles
slvt-share       8.83% SLVT (5,831 of 66,012 placed cells)
================ ===========================================================

Release 3.0
===========

Release 3.0 has release 2.2's function in new base layers and reads
REVISION 0x30. ECO 2 is folded into ``rtl/apb_regs.sv``, so a write to ID
completes with ``pslverr`` low, its data are ignored and ID reads back
unchanged (interface, "APB"). The testbench of this release will be locked
for the power recovery, which puts clock gates on the four SRAMs and on
groups of free-running registers. A correct gate changes nothing at the
ports, so the bench has no check of the gates themselves. It reaches
nothing inside the design and counts no toggles, and every check below
holds for the design with or without the gates. What the bench adds is
traffic in which every memory and register group sits idle between its
accesses and starts again from there, with every record checked against
the model.

ID checks
---------

``REVISION`` is 0x30 and ``ID_WRITE_ERROR`` is 0 (lines 42 and 43). A read
of ID passes with 0x524d30 in bits 31:8, zero in bits 7:4 and 3 or 4
lanes. A write to ID must complete with ``pslverr`` low and zero read
data, framed by two reads of ID that must be equal. The checks that
changed or are new:

================= =========== ================================================
Run               Line        Check
================= =========== ================================================
``apb``           1716        ID after reset, REVISION 0x30
``reset_apb``     1531        ID after the APB reset
``apb``           1754, 1755  writes of 0 and of all ones, ``pslverr`` low,
                              ID unchanged after each
``apb``           1757 to     new: writes of ID's complement, of ID with
                  1760        REVISION inverted, of ID with release 2.2's
                              REVISION, and of 0 at byte address 0x003, each
                              with ``pslverr`` low and ID unchanged
``apb``           1764        ID after those writes
``apb``           1831 to     new: a boot sequence that writes ID, CTRL and
                  1846        STATUS with zero, then the configuration and a
                              commit, all without error. ID and the
                              registers read back as expected, and the next
                              picture's records match the new configuration.
``sof_clear_all`` 2282, 2294, writes of bit 2 and of all ones to ID,
                  2295        ``pslverr`` low, ID unchanged, SOF_ERROR kept
================= =========== ================================================

Idle memories and registers
---------------------------

The sign-off bench takes at most twelve runs, and it has twelve. The new
traffic therefore runs at the end of ``backpressure`` and ``reset_core``,
the two runs that it extends, and each part also runs alone with
``+test=idle`` or ``+test=reset_traffic``. The four-state run takes
``reset_core``, so it now also looks for unknown control outputs after
each of the new resets. The workload run is unchanged, because the power
goal is measured on it. Its log is the same line for line as before,
ending at 85 us.

``idle`` has two parts:

* The two pictures of ``b2b`` back to back, with gaps in and between their
  tiles. Before every odd tile, before the first tile of the second tile
  row and halfway through every third tile, the bench waits until every
  record of the tiles already sent has left and then 400, 3,000 or 800
  cycles more. Fetch, the lanes, the ranker and the record queue are then
  empty while a tile buffer holds part of a tile or none, and the second
  tile row reads the line buffer after more than 3,000 idle cycles. Gaps
  of 700 cycles after a tile's first beat, 1,500 before its last and 500
  to 2,000 before other tiles, and random gaps of 1 to 8 cycles, come on
  top.
* ``edges`` with ``rec_ready`` low from record 100 until fetch has stopped
  in the middle of a tile. Then 40 records leave one at a time, every
  other one beat by beat, with ``rec_ready`` low for 100 to 900 cycles
  between them (3,500 after every eighth). Each record that leaves frees a
  slot, so fetch reads its next block from a tile buffer that has waited,
  and it enters the second tile row, which reads the line buffer, during
  these stalls.

``reset_traffic`` applies ``rst_n`` for exactly 32 cycles at four points:

============================================== ==============================
State at the reset                             Picture after the reset
============================================== ==============================
``edges`` with 100 beats of its second tile    ``b2b`` picture 1 (136x80)
stored and the source idle for 300 cycles,
after a commit in mid-picture
``edges`` with the record buffer full, fetch   ``b2b`` picture 1
stopped and a record beat waiting
``edges`` at record 191, with one beat of the  ``b2b`` picture 1
next record taken, as the second tile row
starts
``b2b`` picture 0 with its first tile row      ``edges`` (192x192)
done, the pipeline empty for 2,000 cycles
============================================== ==============================

The next picture's first beat is offered in the first cycle after the
release, and STATUS is read at once. Its configuration was committed
before the reset, so the core must ask for it again.

The new checks:

* Every record of both parts and of every picture after a reset matches
  the model, and so do the records that leave before each reset.
* STATUS.PICTURES counts each picture.
* After a drain of the source, every record of the tiles sent so far
  arrives within 30,000 cycles, since none needs a later beat (line 1087).
* With ``rec_ready`` low, ``src_ready`` stays low for at least 6,632
  cycles within 16,896, which is one tile period and 1,000 cycles more, so
  fetch has stopped (line 1151). In normal flow it can stay low for one
  tile period at most.
* ``idle`` takes at least 6 beats in the first cycle of ``src_ready``,
  counted at the pins (line 1244). It takes 7.
* Before the reset with the record buffer full, a record beat waits (line
  1441).
* After each of the four resets, ``src_ready`` stays low for two cycles,
  the first STATUS read gives SOF_ERROR and PICTURES as zero, PICTURES
  reads 1 after the picture and STATUS reads CONFIGURED alone (lines 1380
  to 1394).
* Each case's record count per picture equals what its tiles give (line
  1075), so that the drains wait for the right count.

Faults of the kind a gate causes
--------------------------------

A gate that stays closed when its macro needs it drops the access: no
write, and ``rd_out`` held. We made copies of the SRAM wrappers that drop
an access when it follows an idle spell of a given length (after the first
1,000 accesses, so that start-up is not counted), and ran the 12 runs of
the bench before this change (with the new ID expectations) and the two
new parts on them in the four-state simulator. The copies are not in the
project.

========================= ============= ==================== ===== =============
Access dropped            Idle (cycles) Earlier runs failing idle  reset_traffic
========================= ============= ==================== ===== =============
tile or line buffer read  300 to 2,000  b2b, backpressure,   fails fails
                                        reset_apb, wide
tile or line buffer write 300 to 2,000  none                 fails fails
record buffer read        150 to 2,000  backpressure         fails passes
record buffer write       150 to 2,000  none                 fails fails
tile or line buffer read  over 2,000    7 of 12              fails fails
tile or line buffer write over 2,000    single               fails fails
========================= ============= ==================== ===== =============

Every new check was seen to fail once, in the four-state simulator, on a
bad input. The drain check failed on a copy of ingest that hands a
finished tile to fetch only once a beat of the next tile has come. The
check that fetch stops failed in both parts on a record queue whose slot
count never fills. The count of first-cycle beats failed with its bar
raised to 8. The record beat waiting before the reset failed on a record
queue that drops ``rec_valid`` after 1,000 cycles of ``rec_ready`` low.
The first STATUS read failed on a copy that keeps the status fields while
the core is in reset (PICTURES read 1), and the PICTURES count on one
whose core reset leaves the picture counter.
``src_ready`` within two cycles, and STATUS after the picture, failed on
a copy whose ``src_ready`` ignores the reset and whose configuration
survives it. The record count per picture failed on a copy of the cases
with one record moved from picture 0 to picture 1 of ``b2b``.

Runs
----

All runs are on the sources of release 3.0 at 909 ps. The bench run is
``signoff run signoff/rmd-1100.toml --only lock,design,bench``, and the
function run adds ``mutants,coverage`` to the same command.

========== ================================================= =====
Run        Result                                            Time
========== ================================================= =====
bench      lock 2 of 2, design 14 of 14 and bench 16 of 16   97 s
           items passed. 88 cycles per block, bus latency 2,
           clear at clk edge 3, STATUS cleared from 11 pclk
           cycles, 18.6 s of simulation.
four-state ``make four-state``, ``BENCH PASS`` on            1.7 s
           ``reset_core``
function   the same, and coverage 3 of 3 and mutants 2 of 2  594 s
           items passed
========== ================================================= =====

=================== ==================================
Figure              Release 3.0
=================== ==================================
Mutants, all        29 of 30 (96.7%), 1 set aside
Mutants, control    17 of 20 (85%)
Lines               100% (1,196 of 1,196)
Branches            99.8% (463 of 464)
=================== ==================================

The mutant set aside ties a clock gate's test enable low, which shows only
in scan shift. The four survivors change no output that the specification
defines, and no test can catch them:

* Lane 2's rounding constant 16 raised to 17 (``prediction_lane.sv`` line
  254), as under "Mutants and coverage".
* The ingest's picture-start flag written on every cycle
  (``tile_ingest.sv`` line 135). It overwrites only the flag of the buffer
  being filled, which is written again when its tile completes, or of one
  that fetch has already taken.
* Two of lane 1's valid bits held high outside reset
  (``prediction_lane.sv`` line 139). The lane then stays busy, but the
  sub-block number that it carries returns to 0 at the end of every round
  and in every reset, so no cost leaves it without a mode. Only the lane's
  clock gate sees it, by staying open.

The uncovered branch is still the saturation of a histogram bin
(``gradient_unit.sv`` line 302).

The new bench on release 2.1's RTL
----------------------------------

Release 2.1's ``apb_regs.sv`` (commit 8c766ac) was put in place of
``rtl/apb_regs.sv`` in a copy of the four-state file list, outside the
project, and the three runs that check ID were run with the new bench.
All three failed at ID, as they should:

================= ====== =======================================================
Run               Errors First errors
================= ====== =======================================================
``apb``           17     ``ID reads 0x524d2103``, then ``ID written with zero:
                         write of 0x00000000 to 0x000 gave pslverr 1, expected
                         0``, and the same for every write to ID, the boot
                         sequence's included
``reset_apb``     1      ``ID reads 0x524d2103 after the APB reset``
``sof_clear_all`` 6      ``ID written with bit 2: write of 0x00000004 to 0x000
                         gave pslverr 1, expected 0``
================= ====== =======================================================

Not run
-------

Gate-level simulation, the layout checks and the rest of the sign-off were
not run on release 3.0's sources before the recovery, nor were ``make
sustained`` and ``make ranker-rate``. Release 2.1's RTL ran in the
four-state simulator only. The runs of the fault copies are a record of
how the new traffic was judged, and no target repeats them.

The power recovery
------------------

The recovery changed the RTL (the source beat register, a clock gate on
each SRAM, gates on 24 register groups) and the layout, and the bench was
locked before it, unchanged since. Its twelve runs in ``design.json`` are
the same, and tb/pending is empty. The design adds its own assertions,
which every simulation runs:

============================= =============================================
Assertion                     Holds
============================= =============================================
``enable_covers_ce``, in each the SRAM gate's enable is high in every cycle
SRAM wrapper                  in which the macro's ``ce`` is high
``write0_alone``,             no read of a tile buffer in a cycle in which
``write1_alone``, in ingest   it is written
============================= =============================================

Each was seen to fail once on a bad input, in scratch copies of the
sources that are not kept: with the record buffer's enable delayed by one
register all twelve runs failed (``Assertion failed in
rmd_tb.dut.u_record_buffer.enable_covers_ce``), and with fetch's reads
swapped between the two tile buffers all twelve failed at
``write1_alone``. The bench does not reach a one-tile picture followed at
once by the next ``src_sof``, for which the read side's copy of the
configuration exists (specification, "The recovery as built"): a copy of
ingest that hands fetch ``picture_cfg`` itself passed all twelve runs, a
weakness of the locked bench. ``make ingest-unit`` (tests/ingest, in CI)
runs ingest alone on three one-tile pictures back to back; it passes on
the design and fails on that copy (picture 2 taken with lambda 3).

======================= ==================================================
Check                   Release 3.0 with the recovery (run 033)
======================= ==================================================
sign-off bench          16 of 16 items, 12 runs, 88 cycles per block
mutants                 29 of 30 (96.7%), 1 set aside; 17 of 20 (85%)
coverage                100% of 1,205 lines, 443 of 444 branches (99.8%)
gate-level bench        passed on the synthesized and final netlists
four-state run          ``reset_core`` passed (``make four-state``)
scan shift              16 chains of 950 to 951 flops, 1,966 cycles, with
                        every clock gate open on ``scan_en``
equivalence             final netlist against the synthesized one and the
                        RTL (sign-off), placed netlist against the RTL
                        (``make equiv`` in CI)
power probe             no ``ce`` cycle with its gate closed, no register
                        change with its gate's enable low
======================= ==================================================

The survivors are the four known ones (lane 2's rounding constant, the
ingest's picture-start flag, two of lane 1's valid bits held high), so no
new survivor needed a test. Two branches that the gates made unreachable
(an ``else if`` whose condition the gate already implies, in fetch's walk
and in the record staging) were written as plain ``else``, and the one
uncovered branch is still the histogram saturation. The gated groups
were also compared unit by unit against the ungated RTL with the
equivalence checker, a gate taken as an enable: the scheduler, the MPM
store, the configuration crossing and every group that does not load in
each cycle of its enable were proved equal. The groups that load in every
cycle of their enable (the builder's sums, the gradient pipeline) differ
by nature in such a comparison, and the bench with the gates in place is
their test. In that comparison the gradient unit also differs after a
core reset shorter than 4 cycles, which leaves the vote bits behind the
closed pipeline gate; the specified minimum is 32 cycles. The ranker's
unit comparison was inconclusive on the new ``winner_valid`` register
alone, and a random co-simulation of 20,000 blocks against the ungated
ranker found no difference. These unit comparisons and the co-simulation
were scratch runs and are not repeated by a target.

``make power-probe`` binds a counter into every ``clock_gate`` and reads
each SRAM wrapper's gate enable. On the workload every SRAM gate opens
exactly on its ``ce`` (tile buffers 15.59%, line buffer 0.20%, record
buffer 2.25%), and the 191 gates' duties and the share of their open
cycles in which their registers change are printed. With
``POWER_PROBE_ARGS=+power_probe_late`` it checks against the enables of
the cycle before and fails.

The four-lane part (release 4.0)
================================

Release 4.0 is release 3.0 built with four lanes, and its bench is
release 3.0's (commit 3699534) with the changes below. Release 3.0 is
released, so the bench is no longer locked, and every check of it stays.
A block takes 68 cycles at four lanes, and a cost reaches the ranker in
65 of them.

Lanes and the block period
--------------------------

The bench takes the lane count from the lanes field of ID and derives the
block period from it, 4 ceil(65 / LANES) cycles, so it follows the build.
Every run but ``workload`` reads ID once after the first reset and checks
the whole register there. ``workload`` reads it only after its traffic,
because the power goal is measured on that run and its traffic keeps
release 3.0's timing. A read of ID now passes only with 0x524d40 in bits
31:8, zero in bits 7:4 and exactly that lane count in bits 3:0.

A count taken from ID alone would let a wrong field pass, so the field is
held to the build in two ways. The workload and sustained runs fail if
the measured rate is above the period, or a cycle or more below it, since
no block can run faster than its lanes. With ``RANKER_PROBE`` the bench
also compares the field with the design's ``LANES`` parameter. The other
runs accept any nonzero field that matches their first read of ID.

Every figure that was derived from 88 cycles per block now comes from the
period:

=============================== =========== ========== ======================
Figure (cycles)                 Three lanes Four lanes Used by
=============================== =========== ========== ======================
rate limit per block            88          68         workload, sustained
record stall before the burst   12,448      10,528     backpressure
``src_ready`` low for a stop    6,632       5,352      the idle part of
                                                       backpressure and the
                                                       reset_traffic part of
                                                       reset_core
time allowed for the stop       16,896      13,056     the same
mode 64 to the next mode 0      3           4          workload, sustained
                                                       (with the probe)
=============================== =========== ========== ======================

The stall is one and a half tile periods and 4,000 cycles, the stopped
fetch one tile period and 1,000 cycles, and the time allowed three tile
periods, as before. The record time-outs (400 cycles a record) and the
watchdogs were not derived from the period and are unchanged.

Block schedule at the ranker
----------------------------

Three checks watch the ranker from inside the design. The sign-off bench
also runs on netlists and must not reach inside, so they are compiled only
with ``RANKER_PROBE``, like the count of ranker inputs, and ``make
ranker-rate`` and ``make sustained`` run them. They sample on the falling
edge of ``clk`` and start again after every core reset.

======================= ========================================= ==============================
Check                   Rule                                      Signals of ``u_mode_ranker``
======================= ========================================= ==============================
one cost a cycle        no cycle with more than one lane's cost   ``lane_satd_valid``
costs back to back      mode m = LANES r + i comes from lane i in ``lane_satd_valid``,
                        cycle 4r + i after the block's first      ``lane_satd_mode``,
                        cost, with first on mode 0 and last on    ``lane_satd_first``,
                        mode 64. At four lanes that is cycle m,   ``lane_satd_last``
                        so the 65 costs take 65 consecutive
                        cycles, and a cycle without a cost inside
                        a block fails.
spacing between blocks  at least 3 cycles from a block's last     the same
                        cost to the next block's first, and in
                        ``workload`` and ``sustained`` every
                        boundary at the specified spacing (4 at
                        four lanes)
left winner read        the next block's first cost reaches the   ``rate_valid``, ``rate_first``,
                        rate stage no earlier than the last       ``insert_valid``,
                        insert of the block before, counted block ``insert_last``
                        by block
======================= ========================================= ==============================

The insert stage is three stages behind the rate stage, and the left
winner is read in the cycle of the last insert. A spacing of four at the
ranker's input therefore brings the next block into the rate stage one
cycle after the last insert, where three lanes brought it in the same
cycle. The runs print the spacing and this margin as figures
(``ranker_block_spacing_cycles`` 4, ``left_winner_lead_cycles`` 1).
Whether the winner read there is the right one is shown by the records,
which are compared with the model as before. ``+block_spacing=N`` and
``+left_winner_lead=N`` set other expectations, to see the checks fail.

At four lanes every cost but the first of a block follows another, so
``make ranker-rate`` counts 64 costs a block in the cycle after another
and runs of 65 cycles, where three lanes gave 43 and 3.

Back-to-back pictures and backpressure
--------------------------------------

The ``b2b`` and ``backpressure`` runs pass at 68 cycles per block, and
two checks now make sure that they still exercise their cases. In ``b2b``
each picture's ``src_sof`` beat must be taken before the last record of
the picture before it leaves, and each picture must run at the period
from its first record to its last. Picture 1 starts 201 cycles before
picture 0's last record, and both pictures run at 68.00 cycles per block.
The 190 cycles between the two pictures' records are the 256 beats of
picture 1's first tile, which follows a last tile of one block. In
``backpressure``, ``src_ready`` must stay low for longer than one tile
period during the record stall, which shows that the record buffer filled
and fetch stopped. It stays low for 5,240 cycles against 4,352.

Pictures against the record stream
----------------------------------

At three lanes the one-tile pictures of ``single``, sent at random
spacing, met fetch at many phases, because the column picture (one block
wide, three tall) keeps three lanes busy for 264 cycles, about as long as
its 256 beats take. Four lanes finish it in 204 cycles, so every tile now
completes after the lanes have gone idle, and each picture starts from
the same state. The first coverage run showed it: the read sequence's
branch for a first read that waits behind a gradient row read
(``block_fetch.sv`` line 315) was no longer reached.

``single`` therefore ends with a new part (``test_phase``). With
``rec_ready`` low, 22 column pictures fill the record buffer's 64 slots,
so that the last block of a picture waits for a slot while the next tile
is held short of its last beat. Each of 32 trials then lets three records
out, which starts that block and the next picture's first two, and sends
the held beat d cycles after the first of those records has left, for d
= 0 to 31. The next picture's first block is then ready at every cycle
around the end of the period, and the first read of its second block
meets each of the gradient unit's row reads, which have the tile buffer
first. All 165 records are compared with the model. A scratch count in
the four-state simulator found the waiting first read 5 times at four
lanes and 12 times on a three-lane build, and none in the 12 runs without
this part. It adds 17 us to ``single``.

Seen to fail
------------

Each new check was seen to fail once on a bad input, in the four-state
simulator, with copies of the RTL or bench outside the project:

============================= ================================= =========================================
Check                         Bad input                         First error
============================= ================================= =========================================
lanes field, by the rate      ID reporting 3 lanes on the       ``workload: 68.00 cycles per block,
                              four-lane build, without the      faster than 3 lanes can run (88
                              probe                             cycles)``
lanes field, by the design    the same, with the probe          ``ID gives 3 lanes, the design is built
                                                                with 4``
rate limit                    a three-lane build whose ID       ``workload: 88.00 cycles per block,
                              reports 4 lanes                   over the limit of 68 for 4 lanes``
one cost a cycle              lane 1 started with lane 0 in the ``2 costs reach the ranker in one
                              scheduler                         cycle (lane_satd_valid 0011)``
costs back to back            lane 2's cost held one round      ``no cost in cycle 2 of a block``
                              before the ranker
spacing between blocks        ``+block_spacing=5``              ``0 of 1023 block boundaries at the
                                                                specified spacing of 5 cycles``
left winner read              two more stages between the       ``first cost of block 1 in the rate
                              ranker's clamp and compare stages stage before the last insert of the
                                                                block before``, then wrong records
left winner margin            ``+left_winner_lead=2``           ``next block in the rate stage 1
                                                                cycles after the last insert, at
                                                                least 2 wanted``
pictures overlap in ``b2b``   a bench that drains each picture  ``picture 1 started 2 cycles after
                              of ``b2b``                        the last record of picture 0``
fetch stops in backpressure   a stall of half a tile period and ``src_ready stayed low for at most
                              4,000 cycles                      3906 cycles during the stall``
============================= ================================= =========================================

The ID check itself failed in ``apb``, ``reset_apb`` and
``sof_clear_all`` with release 3.0's bench on these sources (``ID reads
0x524d4004``). A build of the whole part at three lanes, with REVISION
0x40, passed the workload run with the probe (88 cycles per block,
spacing 3, the next block in the rate stage in the cycle of the last
insert), so the bench follows the lanes of the build.

Runs
----

All runs are on release 4.0's sources as committed in ce3b08f, with this
bench, at 909 ps. Coverage and mutants ran in a copy of the checkout with
the same sources, bench, cases and configuration, made while the checkout
still held both ``tb/pending`` and ``signoff/pending``, which the command
refuses.

The sign-off runs are ``signoff run signoff/rmd4-1100.toml --only GROUP``
with ``-j 4``. From release 4.0 the sign-off's open items stand in
``signoff/pending``, and ``tb/pending`` is gone.

========================== =====================================================
Run                        Result
========================== =====================================================
sign-off, ``bench``        bench 16 of 16 items passed, the 12 runs in 19 s of
                           simulation. ``bench_cycles_per_block`` 68,
                           ``bench_bus_latency_cycles`` 2, clear at clk edge 3,
                           STATUS cleared from 11 pclk cycles.
sign-off, ``coverage``     coverage 3 of 3 items passed. 100% of 1,205 lines,
                           443 of 444 branches (99.8%).
sign-off, ``mutants``      mutants 2 of 2 items passed. 29 of 30 over all
                           modules (96.7%, 1 set aside), 17 of 20 in control
                           logic (85%).
``make four-state``        ``BENCH PASS`` on ``reset_core``
``make ranker-rate``       ``BENCH PASS``. 66,560 costs, 65,536 right after
                           another, runs of 65, 1,024 blocks, no cycle with two
                           costs, all 1,023 boundaries at 4 cycles, the next
                           block in the rate stage 1 cycle after the last insert
``make sustained``         ``BENCH PASS``. 68.00 cycles per block in both tile
                           rows and from record 32 on, 7,680 blocks, all 7,679
                           boundaries at 4 cycles, margin 1 cycle
``make ingest-unit``       ``UNIT PASS``
``make power-probe``       ``BENCH PASS``, every ``ce`` cycle covered by its
                           gate's enable and no register change with its gate's
                           enable low
========================== =====================================================

The 12 runs also passed in the four-state simulator with and without
``RANKER_PROBE``, and in Verilator with it, so the block schedule held in
every run, resets and stalls included.

The uncovered branch is still the saturation of a histogram bin
(``gradient_unit.sv`` line 323). The mutant set aside ties a clock gate's
test enable low, and the four survivors are the known ones of release 3.0
("Release 3.0"): lane 2's rounding constant (``prediction_lane.sv`` line
254), the ingest's picture-start flag written on every cycle
(``tile_ingest.sv`` line 196), and two of lane 1's valid bits held high
outside reset (``prediction_lane.sv`` line 139). No new mutant survived,
so no test was added for one.

Not run
-------

The rest of the sign-off, gate-level simulation included, ran with this
bench in run 036 (24 of 24 gate-level runs, the same coverage and
mutants). The probe's checks run in ``make ranker-rate`` and ``make
sustained`` and in the scratch runs above, not in the sign-off bench. The
bad inputs were run in the four-state simulator only, and no target
repeats them.

STATUS after a core reset
=========================

A STATUS read whose setup phase ends at the third pclk edge after the
core's synchronized reset falls, or later, must return SOF_ERROR and
PICTURES as zero (interface, "Clear during a core reset"). The bench has
no view of the synchronizers, so it times the fall from its own drive of
``rst_n``: the core's synchronizer takes ``rst_n`` low at clk edge 0 and
its output falls at edge 1. It also records the pclk edge that ends each
read's setup phase. Before each reset a one-block picture and one
discarded beat set STATUS to 0x00010006, and every read set up before
``rst_n`` falls must return that value, so a design that always reads zero
fails.

* ``reset_sweep`` reads STATUS back to back across 64 resets of 32 clk
  cycles at 909 ps, two at each of 32 phases of pclk against clk, one with
  the reads starting at the pclk edge before the reset and one at the next
  edge. Every phase must get a read set up exactly at the third edge.
* ``reset_core`` makes one STATUS read whose setup phase ends at the first
  pclk edge after ``rst_n`` rises, once at each of the 32 phases, with the
  reset at its minimum of 32 cycles.

On main's RTL the two runs gave these counts (reads with SOF_ERROR or
PICTURES set, of all reads, by the pclk edge after the synchronized reset
fell that ended the setup phase):

=================== ==========================================================
Run                 Reads
=================== ==========================================================
``reset_sweep``     538 reads over 64 resets, 190 set up before ``rst_n`` fell.
                    Edge 0: 5 of 5 set, edges 1 and 2: 32 of 32 set, edges 3
                    to 10: 0 of 32 each, edge 11: 0 of 23
``reset_core``      32 reads over 32 resets, set up at edge 3 (8) or 4 (24),
                    none set
=================== ==========================================================

On the RTL before the change to the configuration crossing (commit
76bfbaf), both runs fail, for example ``STATUS read set up at pclk edge 3
after the synchronized core reset fell gives 0x00010004, expected SOF_ERROR
and PICTURES zero``. Each check was also seen to fail on a scratch copy of
the bench or RTL, run in the sign-off's simulator outside the project:

=============================================== ===========================
Bad input                                       Run that failed
=============================================== ===========================
zero expected from pclk edge 2                  ``reset_sweep``
PICTURES output taken from the held register    ``reset_sweep`` and
alone (cleared one edge late)                   ``reset_core``
PICTURES reading zero (gated with BUSY)         ``reset_sweep``, on the
                                                reads before the reset
the first read after ``rst_n`` set up one pclk  ``reset_core``
edge early
the sweep's reads always from the same pclk     ``reset_sweep``, no read at
edge                                            edge 3 at 14 phases
=============================================== ===========================

With the new checks the 12 runs took 21.5 s of simulation in run 038
(18.3 s in run 037 without them), and up to 26.4 s on a loaded machine. Bench 16 of 16, coverage 3 of 3 and
mutants 2 of 2 passed with the same four survivors, each in its own
sign-off run on main's RTL with ``--only``, and again in run 038.

Weaknesses: each phase is paired with one clk edge of the reset's start
(phase mod 11), so the start covers the pclk period at 32 points, not 32
x 11. The sweep expects zero past the first status transfer after the
release only because no beat is sent after the reset. The single read of
``reset_core`` ends its setup phase at the first pclk edge after ``rst_n``
rises, and a read one edge later is covered by the sweep alone. The
simulator has no metastability, so the runs check edge counts.

Release 2.1 and ECO 2
=====================

This section describes releases 2.1 and 2.2 as commit 8c766ac builds them.
On main ``tb/`` holds release 3.0's expectations and ``eco/`` is gone
("Release 3.0").

Release 2.1 puts REVISION, 0x21, into ID bits 15:8 from the tie cells of
eight ``revision_bit`` wrappers, and a write to ID is still an error.
ECO 2 (release 2.2) answers a write to ID with ``pslverr`` low and reads
REVISION 0x22. A testbench that expects either fails on the other, so
``tb/`` holds release 2.1's expectations, and ``eco/eco2.patch`` changes
them along with its hunks in ``rtl/apb_regs.sv``.

The four-state simulator has no models of the kit's cells, so
``tb/rmd_tb.f`` lists ``tb/tie_cells.sv`` beside ``tb/icg_cell.sv``. The
sign-off bench writes its own models of the kit cells that the RTL
instantiates, the tie cells included, and needs no file for them.

ID checks
---------

Every check of ID now reads the whole register. The testbench constants
``REVISION`` and ``ID_WRITE_ERROR`` (lines 42 and 43) give the expected
REVISION and the expected answer to a write to ID, and ``MASK_ID`` is
0xffff_ff0f. A read of ID passes only with 0x524d in bits 31:16, REVISION
in bits 15:8, zero in bits 7:4 and 3 or 4 lanes in bits 3:0. Every write
to ID must return zero read data and is framed by two reads of ID, which
must be equal. In release 2.0's bench the reads after the APB reset and
after the writes to ID checked bits 31:16 alone.

================= =========== ================================================
Run               Line        Check
================= =========== ================================================
``apb``           1383        ID after reset
``reset_apb``     1198        ID after the APB reset
``apb``           1421, 1422  writes of 0 and of all ones, ``pslverr`` as
                              ``ID_WRITE_ERROR``, ID unchanged after each
``apb``           1426        ID after those writes
``sof_clear_all`` 1926        write of bit 2, ``pslverr`` as
                              ``ID_WRITE_ERROR``, ID unchanged
``sof_clear_all`` 1938, 1939  writes of bit 2 and of all ones among the
                              writes that must not clear, with SOF_ERROR
                              still set 10 pclk cycles later
================= =========== ================================================

The last row is new. The write at line 1926 is followed by a real clear,
so an ID write that cleared SOF_ERROR would go unseen there. ECO 2's
testbench hunk changes lines 42 and 43 alone (REVISION 0x22,
``ID_WRITE_ERROR`` 0), and every other check and the 12 runs of the
sign-off bench stay as they are.

Each bench on the other's RTL
-----------------------------

``make eco2-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to
``build/eco2/src``, applies the patch, and writes the design description
and file list that the ECO's sign-off bench reads. ``make eco2-four-state``
runs ``reset_core`` on that copy. ``make eco2-cross`` runs ``apb``,
``reset_apb`` and ``sof_clear_all`` in the four-state simulator with each
testbench on its own RTL and on the other's. It fails unless both benches
pass on their own RTL and every crossed run fails with a first error that
names ID. It passed in 7 s:

============= ======== ================= =============================================
Testbench     RTL      Run               Result
============= ======== ================= =============================================
release 2.1   2.1      all three         ``BENCH PASS``
release 2.1   ECO 2    ``apb``           ``ID reads 0x524d2203``
release 2.1   ECO 2    ``reset_apb``     ``ID reads 0x524d2203 after the APB reset``
release 2.1   ECO 2    ``sof_clear_all`` write of bit 2 to ID gave ``pslverr`` 0,
                                         expected 1
ECO 2         2.1      ``apb``           ``ID reads 0x524d2103``
ECO 2         2.1      ``reset_apb``     ``ID reads 0x524d2103 after the APB reset``
ECO 2         2.1      ``sof_clear_all`` write of bit 2 to ID gave ``pslverr`` 1,
                                         expected 0
ECO 2         ECO 2    all three         ``BENCH PASS``
============= ======== ================= =============================================

The target failed, as it should, with the patch's testbench hunk applied
and its RTL hunks left out (six wrong results), and with
``rtl/apb_regs.sv`` missing from the ECO's copy (a crossed run failed
without an error that names ID). A copy of ECO 2's RTL in which a write of
bit 2 to ID also clears SOF_ERROR passed ``apb`` and failed
``sof_clear_all`` on the new check alone (STATUS 0x00000006 before the
writes, 0x00000002 after). All 12 runs of each bench passed on its own RTL
in the four-state simulator at 909 ps.

Sign-off bench, mutants and coverage
------------------------------------

In Verilator through the sign-off command, release 2.0's bench failed on
release 2.1's RTL in ``apb`` (``ID reads 0x524d2103``), as it should.
Release 2.1 passed lock 2 of 2, design 14 of 14 and bench 16 of 16 items.
ECO 2's patched copy passed design 14 of 14 and bench 16 of 16, through a
configuration that held the bench alone, before the ECO's own
configuration was written. Both gave release 2.0's figures: 88 cycles per
block, a bus latency of 2 cycles, the clear at clk edge 3 and STATUS
cleared from 11 pclk cycles on.

The function checks with mutants and coverage
(``signoff run signoff/rmd-1100.toml --only
lock,design,bench,mutants,coverage``) passed on release 2.1's sources:

=================== =============================
Figure              Release 2.1
=================== =============================
Mutants, all        29 of 30 (96.7%), 1 set aside
Mutants, control    17 of 20 (85%)
Lines               100% (1,196 of 1,196)
Branches            99.8% (463 of 464)
=================== =============================

Two mutants fell in ``apb_regs`` (``pslverr`` inverted, and the APB reset
inverted in the reset of LAMBDA), and ``clamp`` caught both. None was
drawn in ``revision_bit``. The four survivors are of the kinds explained
under "Mutants and coverage", and the uncovered branch is still the
saturation of a histogram bin.

Layout of ECO 2
---------------

ECO 2 is a script on release 2.1's routed database (specification, "ECO 2
(release 2.2)"). ``eco/eco2_nets.py`` finds the nets that the new term
reads, ``eco/eco2_layout.tcl`` makes the change and routes the touched
nets again, and ``eco/eco2_rerouted.py`` compares the two routed DEFs and
lists every net whose wires changed, with the touched net that explains
any other, and the layers of the changed wires and vias. That list is a
measurement for the record. The ECO's sign-off holds the base layers,
pins, pin order, outline and M8 and M9 wires to release 2.1's final
layout, allows no cell added, removed, moved or resized and at most eight
nets rerouted, and compares the final netlist with the synthesis of the
patched RTL (``make eco2-synth``, with release 2.1's script and
constraints). Our own checks then run on the ECO's layout
(``eco2-own-checks``), the spares check among them, which lists the
spares in use.

On release 2.1 the ECO takes an OR2x2 and an AND2x2 of group g058, 3.3 um
from the ``pslverr`` flop, touches eight nets and moves no other net. The
changed wires lie on M1 to M4 and V1 to V3 (run 024). Run 025 records the
full sign-off of release 2.1 and of ECO 2 on it.

Not run
-------

Run 025 ran the whole sign-off of both configurations, mutants, coverage
and gate-level simulation of the synthesized netlists among them, on
release 2.1's sources and on ECO 2's patched copy. The crossed runs ran in
the four-state simulator only. ``make sustained`` and ``make ranker-rate``
were not run on release 2.1.

ECO 1
=====

ECO 1 makes STATUS.SOF_ERROR write-1-to-clear (specification, "Status and
its clear"). In release 1.1 the sources of release 1.0 in ``rtl/``, ``tb/``
and ``model/`` stayed unchanged. ``eco/eco1.patch`` held the RTL and
testbench change, and ``make eco-sources`` applied it to a copy in
``build/eco1/src`` and wrote the design description that the ECO's
sign-off configuration (``signoff/rmd_eco1.toml``) read. The model needed
no change, since the bench keeps the status registers' expectations
itself.

For release 2.0 the patch is folded into ``rtl/`` and ``tb/``, and the
testbench is the locked one of release 1.1. None of ECO 1's files is on
main, whose ``eco/`` holds ECO 2 from release 2.1 on. The patch, its
broken copies, ``make eco-broken`` and the ECO's sign-off configuration
stay in release 1.1's commit 9e1e139 and the commits before
it (for example ``git show 9e1e139:eco/eco1.mk``).

This section keeps the record of how the clear was verified in release
1.1, where each run below was made. On main the clear is covered by the
bench run ``sof_clear_all``, which runs in every CI and every sign-off at
909 ps. The broken copies, the probe of the clear path and the ECO's scan
checks were run on release 1.1's sources and layout only, and are not run
on main.

The bench of release 1.1 changed the APB test (a write to STATUS
completes without error and reads zero) and added two directed runs,
which the sign-off bench runs together as ``+test=sof_clear_all``:

==================== ==========================================================
Run                  Cases
==================== ==========================================================
``sof_clear``        writes that must not clear (bit 2 written 0, other bits,
                     ID, CTRL); a clear against one discarded beat at clk edge
                     2, 3, 4 or 5 after the access phase, six rounds at random
                     clock phases; STATUS after a clear at every pclk cycle
                     from 2 to 14, 48 trials; two clears 2 pclk cycles apart
                     and a second clear while STATUS still reads 1; a clear
                     after uncommitted register writes, a commit during a
                     clear and a clear during a commit's transfer, checked
                     against the records; clears during a picture's beats and
                     records
``sof_clear_resets`` a clear inside a long ``rst_n``; ``rst_n`` released 1 to 12
                     clk edges after a clear, with and without a discard; a
                     clear from two cycles before to four after ``presetn``
                     falls; the flag kept over ``presetn`` alone; both resets
                     at their minimum lengths with a clear in flight; the
                     first access after each reset
==================== ==========================================================

In release 1.1 both runs passed in Verilator and in the four-state
simulator, and ``signoff run signoff/rmd_eco1.toml --only design,bench``
passed on the patched sources (bench 16 of 16 items). The clear acted at
clk edge 3 after the access phase in every trial
(``bench_clear_latency_clk_edges`` 3). At 1.0 ns ``sof_clear_all``
simulated 66 us, against 57 us before the STATUS case below was extended,
and took 1.1 to 1.4 s in Verilator.

On main at 909 ps, ``signoff run signoff/rmd-1100.toml --only
design,bench`` passed 14 of 14 design items and 16 of 16 bench items on
the sources of commit 377c6d7 and the commits before it. In the CI run of
commit 377c6d7 ``sof_clear_all`` simulated 64 us in 0.8 s and gave the
same figures as release 1.1 (``bench_clear_latency_clk_edges`` 3,
``bench_clear_status_pclk_cycles`` 11).

STATUS latency
--------------

An APB read takes two pclk cycles, so one trial can read STATUS only at
every second cycle after the clear. Even trials therefore read from 2 pclk
cycles after the write's access phase and odd trials from 3, and the 48
trials read each offset from 2 to 14 exactly 24 times. A random wait of 0
to 7 pclk cycles before each clear moves it against the status handshake,
and pclk drifts against clk from one trial to the next (a whole clk period
every 38 pclk cycles at 1.0 ns, and about every 34 at 909 ps). The figure
``bench_clear_status_pclk_cycles`` is the first offset from which every
read returned SOF_ERROR as cleared. A read at 11 cycles or later that
still returns the flag from before the clear fails the run, and so does a
read that returns it again after a cleared one.

============================= == == == == == == == == == == == == ==
Offset (pclk cycles)          2  3  4  5  6  7  8  9  10 11 12 13 14
============================= == == == == == == == == == == == == ==
Reads still showing the flag  24 24 24 24 22 18 13 5  7  0  0  0  0
============================= == == == == == == == == == == == == ==

The table is from release 1.1 at 1.0 ns. The figure is 11 at one pclk
cycle of resolution, which is the specification's bound with no cycle to
spare: a read 10 cycles after the write still showed the flag in 7 of 24
trials, as the 10-cycle status age allows. Both simulators gave the same
counts, and the CI run of commit 377c6d7 gave the same counts again in
Verilator at 909 ps. In a longer trial of 400 clears (200 reads at each
offset), 13 to 17% of the reads at 10 cycles and none at 11 or later
showed the flag, so 24 reads at 10 cycles miss the worst case with a
chance of about 2%. The bench before this change read every two cycles
over 8 trials and reported 12 at that resolution.

Broken copies
-------------

These runs were made on release 1.1's sources, and none of them is run
on main, where ``eco/`` no longer holds ECO 1. ``make eco-broken``
applied each patch in ``eco/broken/`` to a fresh copy of the patched sources and ran
the run that the patch names in the four-state simulator and in
Verilator, with the build, compile and run options of the sign-off bench.
It failed unless every broken copy failed in both simulators and the
unbroken sources passed in both. It passed on the committed patch and
broken copies, in about 12 minutes.

Two of the broken copies cannot be seen at the ports. The core reset
clears SOF_ERROR itself, and no beat is accepted after it until the
configuration has been delivered again, long after a clear still in
flight has acted, so a synchronizer that keeps its state through the core
reset changes nothing that a port shows. Likewise ``clear_request`` held
through the APB reset gives the same single rising edge as the correct
pulse. The bench therefore has a check of the four clear flops inside
``config_sync``, compiled only with ``CLEAR_PROBE`` because the sign-off
bench must not reach inside the design (it also runs on the netlists).
The check is still in the locked testbench, but no target on main builds
it, so the sign-off bench prints that the clear path was not checked.
With the probe, ``clear_request`` must be low after every pclk edge of the
APB reset and high for one pclk cycle at most, and the synchronizer's
output, ``clear_request_seen`` and the clear into ingest must be low after
every clk edge of the core reset. ``make eco-broken`` built the bench
with the probe and required the unbroken runs to print that it checked
the clear path.

=========================================== ==================== ========== ========== ============
Broken copy                                 Run                  Four-state Verilator  Without the
                                                                                       probe
=========================================== ==================== ========== ========== ============
none (the patched sources)                  both                 pass       pass       pass
a clear wins over a discard in its cycle    ``sof_clear``        fails      fails      fails
a clear that never fires                    ``sof_clear``        fails      fails      fails
``pslverr`` high on STATUS writes           ``sof_clear``        fails      fails      fails
a clear one clk edge late                   ``sof_clear``        fails      fails      fails
the synchronizer kept through its reset     ``sof_clear_resets`` fails      fails      passes
``clear_request`` held through ``presetn``  ``sof_clear_resets`` fails      fails      passes
the clk flops of the clear reset by         ``sof_clear_resets`` fails      fails      fails
``presetn``, so a clear is taken while
``rst_n`` is low
=========================================== ==================== ========== ========== ============

The first error of each failing run was:

* A clear that wins, and a clear one edge late: a discard at clk edge 3
  after the clear reads SOF_ERROR as 0 (expected 1, since setting wins).
* A clear that never fires: STATUS still reads 0x00000006 after writes
  without a clear and then one clear.
* ``pslverr`` high: a write of 0x00000004 to STATUS gave ``pslverr`` 1.
* Synchronizer kept, and the clk flops on the APB reset: the probe finds
  the clear path unknown in the core reset at cycle 3 in the four-state
  simulator, and high after a clk edge of the core reset (the clear inside
  a long ``rst_n``) at cycle 382 in Verilator. Without the probe, the
  second copy still fails, because a clear whose access completes as the
  APB reset takes effect is lost and STATUS reads 0x00000006 afterwards.
* ``clear_request`` held: the probe finds it high after a pclk edge of the
  APB reset, at cycle 7618 in both simulators.

The "without the probe" column comes from the four-state simulator with
the current bench and from Verilator with the bench before this change,
whose checks of the resets are the same.

Mutants in the new logic
------------------------

The last full sign-off of the ECO in release 1.1 drew 31 mutants over
all modules (one set aside) and 20 in control logic, with the bench before
the STATUS case was extended. Two of them lay in the patch's hunks, and
both were caught:

====== ============================ ===================================== ======== ==================
Mutant Place                        Change                                Verdict  Run
====== ============================ ===================================== ======== ==================
8      ``config_sync.sv`` line 153, APB reset held asserted in the reset  caught   ``sof_clear_all``
       added by the patch           branch of ``clear_request``, so no
                                    clear is ever sent
7      ``apb_regs.sv`` line 258,    ``pslverr`` inverted, in the process  caught   ``reset_core``
       a context line of the hunk   whose line 261 the patch changes
       that changes line 261
====== ============================ ===================================== ======== ==================

No other mutant lay in a line that the patch adds or changes, and none
of the new logic survived, so no test was added for a mutant. The CI run
of commit 377c6d7 drew the same two mutants on release 2.0's sources
(``config_sync.sv`` line 154, one line lower there, and ``apb_regs.sv``
line 258) and caught them with ``sof_clear_all`` and ``clamp``.

Scan chains of the ECO
----------------------

This describes release 1.1's layout. Release 2.0 builds its layout from
the RTL, and the flow stitches the four flops of the clear with every
other flop (specification, "Scan"), so ``make scan-sim`` covers them in
CI and in the sign-off. The ECO's own scan checks below are not run on
main.

The ECO put its four new flops into chains 8 to 10 (the pclk flop into
chain 9, beside the pclk flops) and handed one flop of chain 8 to chain 11,
so that the chains stayed at 933 and 934 flops. Four of the new links run
108.6 to 137.2 um along the row at y = 95 um, and each was driven
through a buffer beside its driving cell and repeaters on the way (run
016). The own check ``make eco-scan-sim`` shifted a pattern through all
16 chains of the ECO's routed netlist, buffers included, with the kit's
cell models (runs 017 and 018: 933 to 934 flops, 1,932 cycles).
``make eco-scan-links`` reported every scan net that the ECO drew or
changed, with sign-off's parasitics (its worst slew and capacitance at SS
and FF, the shift hold at its scan inputs and the func setup at its
driver). It was a report, not a check, since the slew, capacitance and
slack limits are judged by the sign-off command.

Not run
-------

In release 1.1 the recorded sign-off of run 017 and the release run 018
ran the changed bench on the patched RTL and on the ECO's netlists (bench
16 of 16 items, gatesim 24 of 24), with coverage of 100% of lines and
99.8% of branches and 96.7% and 85% of the mutants caught (run 017), and
the shift simulation passed through all 16 chains of the ECO's netlist in
both. The probe ran only in ``make eco-broken``, not in the sign-off
bench, and its check that each reset was seen at least once has not been
seen to fail.

On main, CI runs ``sof_clear_all`` in the sign-off bench at 909 ps on
every landing, in place of release 1.1's ``signoff run
signoff/rmd_eco1.toml --only lock,design,bench``. The broken copies, the
probe, ``make eco-scan-sim`` and ``make eco-scan-links`` are not run on
main. The recorded sign-off of release 2.0 (run 022) and its release run
(run 023) ran the whole bench, ``sof_clear_all`` included, on the RTL and,
in the gate-level check, on the synthesized and final netlists from four
start states each, and all 24 gate-level items passed.
