=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and the requirements. Each finding below was worked as a
concrete case. The table keeps the case, its severity, the fix now in the
specification, and the test or run that covers it. A covering run that
has not been made yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Block (3, 7) of a tile needs below-left samples that arrive a tile
       row later, and block (7, 3) needs above-right samples from a tile
       that may not have arrived. An 8-bit tile address for row 64 wraps
       to row 0.
     - medium
     - Below-left is unavailable in the bottom block row of every tile,
       and above-right at tile column 7 in block rows 1 to 7. Both are
       substituted like the picture edge. The Sobel window is clamped to
       the block. Fetch reads only the current tile buffer, the line
       buffer and the left column store.
     - testbench run ``edges`` (tiles with strongly different edges)
   * - R2
     - A new lambda applied at ``src_sof`` of picture P+1 would rank the
       last blocks of P, and draining at each picture costs two block
       periods, over the 88-cycle limit.
     - medium
     - Each picture takes a snapshot of the pending configuration on its
       ``src_sof`` beat, and the snapshot travels with its tiles and
       blocks. Pictures follow with no gap.
     - testbench run ``b2b`` (two pictures of different size, lambda,
       discount and table, back to back, with the second configuration
       committed while the first picture is in the pipeline)
   * - R3
     - The unit table added up to 54,600 cells at three lanes, not the
       48,000 stated.
     - medium
     - The total is corrected. ``LANES`` is chosen at the first synthesis.
     - first synthesis at three and four lanes (runs/)
   * - R4
     - Under the 84 um macros the first drawing left a lane row at 83%
       before the tree and repair.
     - medium
     - A 42 um north band carries the bus, and the lanes, ranker and
       records take the south-east part with room for a fourth lane.
       Regions are sized from the synthesis areas at about 65%.
     - first placement (runs/)
   * - R5
     - A clock gate that is off when the synchronous reset arrives keeps
       its registers' old state.
     - medium
     - Every gate's enable includes its domain's synchronized reset, and
       each reset's minimum length covers the synchronizer and the
       gate's latch.
     - testbench runs ``reset_core`` and ``reset_apb`` (idle and gated
       units, then no unknown control output)
   * - R6
     - A block predicted exactly by its strongest direction, with a
       discount above its rate, wraps to a cost near 2^20 and ranks last.
     - medium
     - The cost is computed signed and clamped to 0 and 2^20 - 1.
     - testbench run ``clamp``
   * - R7
     - If stages move only when a block starts, the last block of a
       picture waits for the next picture, and a one-block picture never
       gives its record.
     - medium
     - Each stage advances on its own valid bit, and the final list
       passes to the record stage when the last cost is inserted.
     - testbench run ``single`` (one-block picture with nothing after it)
   * - R8
     - The stated reason for the left column store's second copy was
       wrong.
     - low
     - Block (7, ty) overwrites row 8ty+7, which block (0, ty+1) reads as
       its corner, so that sample is kept in a second copy.
     - testbench run ``edges``
   * - R9
     - With ``scan_en`` held at 1, OpenSTA passes no edge through an ICG
       whose test enable is held, so the flow leaves shift paths behind
       gates without hold repair.
     - medium
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off SDC of
       each mode sets it.
     - shift-mode hold at the fast corner in the first whole sign-off run
       (runs/004: +3.0 ps)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Ingest takes picture P+1 with configuration A. Before fetch reaches
       P+1, software commits B for P+2. If fetch and the ranker reload
       from the pending copy at the picture-start flag, P+1 runs with B.
     - high
     - The snapshot is read once, on the ``src_sof`` beat, and passed with
       the tile to fetch and with each block to the ranker. No later stage
       reads the pending copy.
     - testbench run ``b2b``
   * - S2
     - The shift sign-off SDC holds ``scan_en`` at 1 on the port, so the
       flops behind clock gates have no clock in shift sign-off, and
       their shift paths are timed in neither mode.
     - medium
     - The shift SDC holds the scan enable on the flops' enable pins
       only and leaves the gates' test pins free, so every scan flop is
       clocked. Since the closure review (K4 below) no case is set in
       shift at all: ``scan_en`` is a timed input on the tester clock.
     - shift-mode timing in the first whole sign-off run (runs/004:
       every scan flop timed, hold +3.0 ps at FF)
   * - S3
     - A 2160-row picture ends in tiles of 48 rows. The number of beats
       for such a tile, and the number of records, were undefined.
     - medium
     - Every tile is sent whole as 256 beats, samples outside the picture
       are ignored, and blocks outside the picture give no record.
       Picture sizes are multiples of 8 up to 4096.
     - testbench run ``b2b`` (sizes that are not multiples of 64)
   * - S4
     - A reset of the core alone loses the configuration, and the source
       continues in the middle of a tile.
     - medium
     - After a core reset the core asks for the last committed snapshot
       again and keeps ``src_ready`` low until it has it. Ingest then
       discards beats until ``src_sof`` and flags SOF_ERROR.
     - testbench runs ``reset_core`` and ``reset_sweep``
   * - S5
     - A picture can start between two register writes, with a new
       lambda and an old table. A write during a transfer could be lost.
     - medium
     - A COMMIT register takes one snapshot of all registers. A commit
       during a transfer is remembered and sent afterwards, and
       STATUS.BUSY shows it.
     - testbench run ``apb`` (commit during commit)
   * - S6
     - A flat block has no gradient, yet three arbitrary bins were picked
       and discounted, ranking angular modes ahead of DC. The order of
       equal bins was open.
     - medium
     - Only nonzero bins are picked, equal bins go to the lower mode, and
       an unused position holds 127 and gives no discount.
     - testbench run ``clamp`` (flat blocks)

Review of the specification
===========================

The specification settles parts of the plan and changes a few (the
unfolded reference line, the Sobel window clamped to the block, the
commit register, the reset outcomes), so it was reviewed in the same way
before the RTL was integrated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A ring of 64 groups that turns once per tile finds the group that
       the tile above wrote only when the picture is 64 tiles wide. At
       3840 samples (60 tiles) tile (0, 1) reads what tile -4 wrote, so
       the above winner is wrong for 15,840 blocks of every picture.
     - high
     - The store is a queue of 64 groups, one per tile column, pushed at
       the tail as each tile ends and popped at the head after the tile
       below has read it, so it lines up at any width.
     - testbench runs ``workload`` and ``edges`` (several tile rows;
       every record against the model)
   * - C2
     - A 4-cycle ``rst_n`` can end between two pclk edges, so the pclk
       side never sees the core's handshake signals fall.
     - medium
     - The minimum ``rst_n`` is 32 clk cycles, and status latency is
       given as at most 10 pclk cycles.
     - testbench runs ``reset_core`` and ``reset_sweep``
   * - C3
     - "``rec_valid`` falls at once" needs a path from ``rst_n`` to an
       output, and beats still pass at the first edges of the reset.
     - medium
     - The reset's effect at the ports is given edge by edge from the
       first edge that samples the reset.
     - testbench run ``reset_core``
   * - C4
     - Whether a commit reaches a picture whose ``src_sof`` comes close to
       it depended on an internal cycle that no port shows.
     - medium
     - The outcome is defined by port events, with either whole snapshot
       allowed in between.
     - testbench run ``b2b``
   * - C5
     - After ``presetn``, BUSY read 0 while the automatic commit of the
       reset values was still waiting, so a picture sent then ran with the
       old lambda.
     - medium
     - BUSY reads 1 from the reset until the automatic snapshot has
       arrived.
     - testbench run ``reset_apb``
   * - C6
     - Once the chains are stitched, ``scan_out`` follows the last flop of
       each chain, while the RTL ties it low, so equivalence fails there.
     - medium
     - Equivalence and netlist simulation hold ``scan_en`` at 0 and leave
       ``scan_out`` uncompared. A shift simulation tests the chains.
     - the equivalence check in CI, and the scan shift simulation of the
       placed and final netlists (``make scan-sim``)
   * - C7
     - The stated SATD range (17 bits) was 64 times the histogram weight,
       not the transform's bound, so the upper clamp test could not reach
       the clamp through SATD.
     - low
     - SATD lies in 0..32,640. The clamp needs lambda of at least 149,797
       for any non-MPM mode.
     - testbench run ``clamp``
   * - C8
     - ``src_sof`` on the first beat of a later tile of the same picture
       was not covered by either rule.
     - low
     - It is ignored and the beat is stored, like any other beat.
     - not covered by a testbench run yet

Review of the closure plans
===========================

The region plan (specification, Regions) and the clock tree plan
(specification, Clock trees) were reviewed before they were built, by a
reviewer who had only the requirements and the specification, with the
figures of the signed-off run 007. Each case was worked with numbers from
run 007's layout and a static timing run of its final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the scheduler west of three lanes shared out at equal fill,
       lane 2 starts at x 208.6 um while the scheduler's context
       registers stand at x 122 or less. The worst context-to-lane-2 path
       had +36 ps in run 007 over 53.7 um (15 adder stages follow), and
       86.6 um costs about 33 ps more.
     - high
     - The scheduler stands between lane 0 and lane 1, so lane 2 begins
       next to lane 1, about 41 um from the scheduler's region.
     - runs/008 (the group's worst setup path after routing) and runs/010
   * - P2
     - The plan kept back 18 ps for routing, as the tree builder
       estimated, but routing widened run 007's tree from 14.9 to 60 ps
       of spread. A 30 ps bound could then end near the 80 ps limit.
     - medium
     - The builder's bound is 20 ps. Each run record gives the spread as
       built and at sign-off.
     - ``make clocks`` in runs/008 and runs/010
   * - P3
     - The MPM store's region is 61.5% full at the floorplan and ended at
       77% with 4,211 hold buffers (3,589 on scan links), and the new leaf
       limit adds leaf buffers there.
     - medium
     - The scan chains are ordered along the tree's leaves before hold
       repair, which removes most of the MPM store's scan hold buffers.
       The floorplan check bounds every region's fill at placement.
     - ``make hold-buffers`` in runs/008 and runs/010
   * - P4
     - The rank 1 fence went from 46% at the floorplan to 82% at the end,
       with 1,061 hold and 21 leaf buffers, since the bus inputs have 0 ps
       of minimum input delay.
     - medium
     - The fences are sized at 40% (rank 1 is 14.6 um wide, against
       10.2 um). The input budget is the specification's and stays.
     - runs/008 (placement legal, fill of the fence)
   * - P5
     - Moving a large gate does not cure its early clock: a lane's gate
       drives 45 to 52 leaves through levels of its own, and the clock
       reached lane 0's gate at 155.7 ps against 260 to 299 ps at lane 2's
       registers.
     - low
     - The specification now says that the move serves the small gates.
       Copying the large gates was not taken, because the copies would
       need their own proof in equivalence.
     - no run needed
   * - P6
     - The line buffer's read pins lie below the band (y 46 to 83 um) and
       face the ranker's region, so the read bus crosses the ranker's
       corner.
     - low
     - Fetch takes a 10 um strip in front of those pins, and the ranker's
       region starts east of it.
     - runs/008 (congestion map)
   * - P7
     - The APB pins were placed over the old apb region, and the record
       pins stand under the ranker's column beside the record buffer.
     - low
     - Both are found from the regions by query, so they follow the new
       regions. The specification now gives every pin group's place.
     - the floorplan check in CI (pin sides and layers)

Closure of the signed-off layout
================================

A reading of run 007's layout as a production block, before hand-off,
found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The regions kept a fourth lane's room although LANES is 3: about
       65 x 90 um at the east end held only filler, the regions were
       packed near 58%, and global routing overflowed by 8,739 tracks
       along the macro pin edges and over fetch and the gradient unit.
     - medium
     - Regions for three lanes over the whole core (specification,
       Regions), and a placement density of 0.52. The floorplan check
       requires 95% of the core covered and no region over 65%.
     - runs/008 and runs/010
   * - K2
     - 10,586 hold buffers, 14% of the placed cells. 6,727 sat on scan
       links, 89% of them between flops behind different clock gates, and
       the ECO padded 1,050 ends that already met its margin.
     - medium
     - Each chain is ordered along the tree after it is built, every hold
       repair stops at its margin, and the ECO's margin (6 ps) is the
       largest difference measured between the flow's extraction and
       sign-off's.
     - ``make hold-buffers`` in runs/008 and runs/010
   * - K3
     - The clk tree was the builder's default: 327 ps of insertion at SS
       against the 350 ps limit.
     - medium
     - A planned tree (specification, Clock trees).
     - ``make clocks`` in runs/008 and runs/010
   * - K4
     - Func sign-off holds ``scan_en`` at 0 and shift sign-off held every
       SE pin at 1, so the ``scan_en`` network had no setup or hold check
       in either mode.
     - medium
     - The shift SDC sets no case. ``scan_en`` is timed on the tester
       clock into every SE pin and every clock gate's test enable.
     - shift-mode timing and ``make scan-enable`` in runs/010
   * - K5
     - The gradient unit's bin read and the lane's window read could pass
       the end of their arrays from an index that no path from reset
       gives, so equivalence took the x there as don't-care.
     - low
     - Both arrays are padded with zeros (RTL change d52eb7d).
       Equivalence with x in the reference left free then passed on the
       synthesized netlist, where it was inconclusive before.
     - the equivalence check in CI, and the bench
   * - K6
     - The locked limit on cells read as a planned size of 100,000.
     - low
     - The limits now call it a ceiling on the synthesized netlist, and
       the specification gives the planned size. The pending row is
       removed.
     - the lock check of runs/010

Review of the ECO 1 plan
========================

The plan for ECO 1 (STATUS.SOF_ERROR write-1-to-clear) was written into the
specification ("Status and its clear") and the interface ("Where requests
meet") before any RTL, and reviewed by a reviewer with no part in it, who
had only those two documents. Every case was worked edge by edge. The
specification and interface as committed hold the fixes. The directed runs
are ``+test=sof_clear`` and ``+test=sof_clear_resets`` of the patched
testbench (run together in the sign-off bench as ``+test=sof_clear_all``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - During and just after a core reset, the plan did not say what STATUS
       shows, so a read could be taken to return the snapshot from before
       the reset (SOF_ERROR 1).
     - high
     - The specification states that SOF_ERROR and PICTURES read zero while
       the core is seen in reset and until its first status transfer after
       the release (the design forces them to zero from the synchronized
       core reset, as in release 1.0).
     - ``sof_clear_resets``: STATUS read during a long ``rst_n``, and the
       first read after each release.
   * - E2
     - The first status transfer after an APB reset can carry a snapshot
       taken before the reset and before a clear written just ahead of it,
       so a read 11 pclk cycles after the clear could return 1.
     - high
     - The 11 pclk cycles count from edge 2 of the APB reset's release when
       the reset falls between (specification and interface).
     - ``sof_clear_resets``: clear from two cycles before to four after
       ``presetn`` falls, flag read after the release.
   * - E3
     - The edges at which an access still completes around an APB reset
       were not pinned down, so a clear at reset edge 1 might be lost.
     - medium
     - The interface states that a write completing at the edge at which
       the reset takes effect still sends its clear, whose pulse is set at
       that edge.
     - ``sof_clear_resets``: accesses at edge 1 of ``presetn`` complete
       and clear, later ones wait.
   * - E4
     - The clear-against-discard boundary was given inside ingest, not at
       the ports.
     - medium
     - Given at the ports: a beat transferred at the third clk edge after
       the write's access phase or later sets the flag, one before it is
       cleared (the fourth edge decides with a late synchronizer).
     - ``sof_clear``: one discard at edge 2, 3, 4 or 5, six rounds at
       random clock phases; edge 2 cleared, edges 3 to 5 set.
   * - E5
     - The edge count of a clear that spans the core reset's release was
       off by one, and the first accepted beat was understated.
     - medium
     - The clear acts at edge 4 or 5 of the release; the first beat comes
       only after the configuration round trip.
     - ``sof_clear_resets``: ``rst_n`` released 1 to 12 clk edges after a
       clear, with and without a discard held from the release. The edge
       itself cannot be seen at the ports.
   * - E6
     - A clear also erases a discard that software has not yet seen, for
       example between its read and its clear, or between two clears.
     - medium
     - Stated as the usual hazard of a write-1-to-clear flag, with the
       advice to clear between pictures.
     - Documented; ``sof_clear`` checks the second clear.
   * - E7
     - The 10 and 11 pclk figures had no derivation.
     - medium
     - The reviewer's count gives 9.6 pclk of age and a need of 10.5, so
       11 pclk stands; the specification ties it to the status age.
     - ``sof_clear``: reads every 2 pclk cycles after a clear; none at 11
       or more cycles showed the flag (measured first clear at 12, with
       reads at 10 and 12).
   * - E8
     - The stated clock ratio (two pclk cycles over four clk cycles) was
       weaker than the latency figures need, and the clear in scan shift
       was undefined.
     - medium
     - The specification asks for a pclk cycle of at least five clk cycles
       for the figures (the block has ten) and says the clear has no
       function in scan shift.
     - Not a run: the bench runs the specified clocks only.
   * - E9
     - The plan did not say where the four new flops join the scan chains.
     - medium
     - Stated: the pclk flop joins the pclk flops ahead of the lockup
       latch, the clk flops three short chains, so the chains stay within
       one flop.
     - The layout ECO's chain report and the scan shift check on the ECO
       layout.
   * - E10
     - Reset, clock and gating of the clear's flops were not stated; a
       gated pulse register could stay high and lose a later clear.
     - medium
     - Stated: ``clear_request`` is ungated and reset by the APB reset,
       the synchronizer and edge detector ungated and reset by the core
       reset.
     - ``sof_clear``: back-to-back clears two pclk cycles apart both act.
   * - E11
     - The two documents word the source of CONFIGURED differently.
     - low
     - Left as it is: both describe the same synchronized level.
     - Not a run.
   * - E12
     - In a phase corner the crossing can put the clear on the fifth clk
       edge.
     - low
     - The specification notes that a late phase can add one edge, still
       well inside one pclk cycle.
     - Not a run: simulation has no metastability.
   * - E13
     - "The flag reads zero after both resets" fails when beats are
       discarded after them.
     - low
     - Reworded: zero until ingest discards a beat again.
     - ``sof_clear_resets``: both resets at their minimum lengths with a
       clear at offsets -2 to +1.

Review of the 1.1 GHz grade
===========================

The plan for release 2.0 was reviewed before work on the grade began, by
a reviewer who had the requirements and the whole plan and recomputed its
budgets at 909 ps. Each case was checked against the run records and the
RTL. The fixes are in the specification ("The 1.1 GHz grade (release
2.0)") and in the grade's locked limits.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan changed a lane's RTL only if its placed slack stayed more
       than 5% of the period (45.5 ps) short. The worst lane path is at
       -40.1 ps at 909 ps before any fix, so the rule could never fire,
       and the grade could end routed at -1 to -45 ps. The plan also split
       the column transform, while all five failing paths end at
       ``column_row``, where the residual and the row transform share one
       cycle.
     - high
     - A cone gets its RTL change when its placed slack at SS stays below
       the margin that routing took from placed slack in release 1.0. In a
       lane the change registers the residual before the row transform,
       after ``residual_original``, and the new stage's valid joins the
       lane's busy signal.
     - the placed cones against release 1.0's margins (runs/020: every
       lane cone at +20 ps or more, so no RTL change), the routed lanes at
       SS (runs/022, worst +33.1 ps), and testbench run ``workload`` (88
       cycles per block, one cost per cycle into the ranker)
   * - G2
     - Only the lanes' worst five endpoints were listed, yet every path
       under +91 ps at 1,000 ps fails at 909 ps. Release 1.0's records
       hold others that a lane fix does not touch: the scheduler context
       into lane 2 (+85.2 ps, run 008), the tile-buffer write enable and
       ``src_valid`` (+87.3 and +90.1 ps at placement, run 002), and
       ``rec_ready`` into the record queue (+192.0 ps at TT, near zero at
       SS by the ratio of the corners).
     - high
     - The first step lists every endpoint under +120 ps in release 1.0's
       reports at SS, grouped by cone, with the step planned for each.
     - runs/019 (252 endpoints in 20 cones, 40 failing at 909 ps), and
       setup at SS on the grade's routed layout (runs/022)
   * - G3
     - The source ports were budgeted to a register, but ``src_data``
       drives the tile buffers' data pins and ``src_valid`` their enable,
       write enable and address mux. With 400 ps outside, 30 ps of
       uncertainty and the macro's 50 ps setup, 429 ps remain inside, not
       479 ps. The same nets need hold buffers for the macro's 50 ps hold
       at FF, with 0 ps of minimum input delay.
     - medium
     - The specification budgets these paths at 429 ps. If they stay
       short, the accepted beat is registered in ``tile_ingest``, one more
       cycle of write latency that the port does not show.
     - the source-to-SRAM paths placed at +31.3 ps (runs/020) and meeting
       setup at SS and hold at FF (+7.4 ps) on the routed layout
       (runs/022), and testbench runs ``backpressure`` and ``edges``
   * - G4
     - The minimum ``rst_n`` of 32 clk cycles rested on 32 ns spanning
       three pclk edges. At 909 ps the reset lasts 29.1 ns, and a level
       from 0.5 to 29.6 ns after a pclk edge meets only two. The status
       holdoff of 31 cycles (28.2 ns) no longer covers by itself the
       30 ns in which the APB side may still take the old snapshot.
     - low
     - The 32 cycles and the holdoff stay, with a reason that holds at
       909 ps. The status request is low from edge 2 of the reset to the
       end of the holdoff, 63 cycles (57.3 ns), and at least one pclk edge
       samples the 29.1 ns reset cleanly. The specification counts it edge
       by edge.
     - testbench runs ``reset_core``, ``reset_apb``, ``reset_sweep`` and
       ``sof_clear_resets`` at 909 ps (runs/022)
   * - G5
     - The grade's locked limits gave ``rst_n`` and the scan ports 30% of
       the period in func (272.7 ps) instead of release 1.0's 300 ps,
       although they stated that every bar but the period and the macros'
       power was release 1.0's. The die-area goal alone would pass a
       262 x 130.8 um die with moved pins.
     - low
     - The locked limits give those ports 300 ps in func. The outline,
       pins and pin order are held by the sign-off's frozen check against
       a pins view of release 1.1's layout, and the flow places the pins
       from that view.
     - the sdc and frozen checks of the grade's sign-off (runs/021 and
       runs/022; trial b of runs/020 failed the frozen check before the
       outline and pins were fixed)

Spares, the metal revision and ECO 2
====================================

The plan for releases 2.1 and 2.2 was reviewed once, before the work, by a
reviewer who had only the requirements and the plan and looked for faults
of every kind. Each case was checked against the floorplan and the
requirements, and the plan was fixed. No requirement was eased. Row M1 is
a fault of the plan that came up later, when the router's marker between
two macros was traced for the new floorplan. Run 024 is the closure of
release 2.1, run 025 the recorded sign-off of release 2.1 with ECO 2 and
run 026 the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On an open 20 um grid of spare groups the farthest cell is 14.1 um
       from a group, so every grid point lost to a macro or halo leaves
       cells beyond 15 um. With the grid at (10, 10) the columns at x = 10,
       30 and 50 fall in the three north macros, and a ``tile_ingest`` cell
       at (19, 129) in the ingest channel is 52 um from a group. With the
       grid at (0, 0) the column at x = 60 falls in the line buffer's halo,
       and a cell at (64.2, 100) is 15.8 um from a group. No offset of an
       exact 20 um grid passes.
     - high
     - Groups are placed by coverage: one beside each of four units, a
       column along each macro face and in the ingest channel, a grid of
       at most 18 um, and a group wherever a cell is still out of reach.
       The count is restated (specification, "Spares and the metal
       revision").
     - ``make spares`` in CI on the placed layout and in ``make signoff``
       on the final one (run 025). It failed, as it should, with group
       g050 left out (worst distance 15.53 um, 14 cells beyond 15 um, run
       024) and with one of its NAND2xp5 left out.
   * - S2
     - An ECO that adds a state bit to ``apb_regs`` takes the flop of the
       group beside it. On the nearest clk leaf it samples pclk data at
       909 ps without a synchronizer and feeds ``prdata`` back across the
       domains, and on a gated leaf it clocks only while that gate is
       open. A plain flop has no reset, so the bit is unknown after
       ``presetn``, and it is on no chain.
     - medium
     - The spare flop is the flow's scan flop with every input tied. An ECO
       that uses one connects it to the clock and gate of the logic it
       joins (the APB bank's gated pclk for ``apb_regs``), builds its reset
       from spare gates, and reports it as unscanned unless it stitches it.
     - the specification's rule for spare flops. ECO 2 uses none, as run
       025's record says.
   * - S3
     - Release 2.1 reads REVISION 0x21 and answers a write to ID with
       ``pslverr`` high, and ECO 2 reads 0x22 and answers it with
       ``pslverr`` low, so one testbench cannot pass both. The plan also
       said that a write to ID acts as a write to STATUS, which since
       release 1.1 clears SOF_ERROR.
     - medium
     - ``tb/`` holds release 2.1's expectations, and ECO 2's patch changes
       them to 0x22 and ``pslverr`` low. The ID write is specified on its
       own terms: ``pslverr`` low, data ignored, ID read-only.
     - ``make eco2-cross`` (each bench fails on the other's RTL, at ID) and
       the ``eco2-bench`` step in CI, then the bench of each configuration
       in ``make signoff`` (run 025). The ``sof_clear_all`` run
       checks that a write to ID leaves SOF_ERROR set.
   * - S4
     - An XOR of the base layers written by the project, tested on a bad
       GDS, would copy the sign-off's frozen check, which already holds the
       same cells in the same places.
     - low
     - The frozen check keeps base_layers, pins, pin_order and outline, and
       its layers entry keeps the M8 and M9 wires. The ECO's record lists
       the layers whose wires changed, read from the two routed layouts,
       as a measurement and not a check.
     - the frozen check of ECO 2's sign-off, and the list of changed layers
       in run 025
   * - S5
     - The insert loop keeps tens of picoseconds at 909 ps. A metal fix
       inside it adds an LVT NAND2xp5 or NOR2xp33 stage at SS and 0.63 V
       and up to 30 um of detour, on the order of the whole margin, and no
       upsizing or threshold swap can recover it once the base is fixed.
     - medium
     - The groups beside the ranker and in the lanes use SLVT cells of x1
       and x2 drive within the 32% share, and the specification states the
       loop's margin for a spare stage.
     - the SLVT share of release 2.1 (``make slvt-share``), and the loop's
       slack with one spare stage added, estimated on release 2.1's final
       layout and recorded with the closure of release 2.1 (run 024)
   * - M1
     - The plan read the router's marker between the line buffer and tile
       buffer 1 as a 20 nm gap left by moving each macro onto M4 tracks,
       below a 24 nm M4 spacing, and asked for the two to abut or stand
       that spacing apart. The 20 nm is right, but the macros move onto
       tracks in y only. The gap comes from the 54 nm site grid, since
       16.72 um is not a whole number of sites, so the two cannot abut. The
       technology spaces an obstruction by its own width (``USEMINSPACING
       OBS OFF``), so the two M4 obstructions need the 72 nm wide-metal
       spacing, and 24 nm would still fail.
     - medium
     - The floorplan reads the spacing from the technology and places the
       line buffer on the first site that clears it, one site past flush
       and 74 nm from tile buffer 1 (x = 46.872 um). The marker and 438
       uncounted ones along that edge are gone (run 024).
     - the router's report and the sign-off's routing and DRC checks on
       release 2.1's final layout (runs 024 and 025)

Power recovery at 1.1 GHz (release 3.0)
=======================================

The plan for release 3.0 (specification, "Release 3.0 and the power
recovery") was reviewed before the work by a reviewer who had only the
requirements and the plan. The figures of the plan were worked again from
the SRAM views and the 88-cycle schedule. The four SRAM clock pins take
2 x 1.345 pJ x 1.1 GHz x 4 = 11.8 mW of the macros' 12.4 mW from Liberty,
and the macros are clocked on about 40 of every 352 macro-cycles, so
gating them saves about 10.5 mW. Three faults were shown and fixed in the
plan. No requirement was eased. Run 027 is the power baseline of release
2.1 that the recovery starts from, runs 029 to 032 are its trials, and
run 033 is release 3.0's recorded sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate whose enable is the macro's exact ``ce`` fails the source
       port's budget. The tile buffer being filled is written in the cycle
       that ``src_valid`` arrives, 400 ps into the 909 ps cycle, and the
       path from the pin to ``ce`` has 909 - 400 - 30 - 50 = 429 ps, which
       closed by a few picoseconds. A gate before the macro sees its clock
       one gate delay earlier, so the same ``ce`` at its enable fails by
       about that delay. Registering ``ce`` writes a cycle late, and
       holding the gate on while a tile fills loses about 2.8 mW.
       ``rec_ready`` on the record queue is exposed in the same way.
     - high
     - Each gate's enable is an early enable from registers that is high
       in every cycle in which ``ce`` is high: the fill state that drives
       ``src_ready`` for the buffer being filled, the read sequence's and
       the gradient unit's requests before their arbitration for the buffer
       being read, and the line and record buffers' own request registers.
       The exact ``ce`` stays on the macro pin, and no enable of a new gate
       contains ``src_valid`` or ``rec_ready``.
     - run 027 (each early enable's duty and its slack at a gate beside
       the macro on release 2.1's layout); the port budgets, setup and the
       gates' own timing at 909 ps in runs 029 to 033; the assertion
       ``enable_covers_ce`` in each SRAM wrapper, active in every run of
       the locked bench and seen to fail with an enable one cycle late;
       ``make power-probe`` (no ``ce`` cycle with its gate closed)
   * - P2
     - A fixed chain length of 933 to 934 flops breaks as soon as a flop is
       added. Registering one late ``ce`` with its address adds 9 flops, and
       at least one of the 16 chains then holds 935.
     - low
     - The scan target is 16 chains whose lengths differ by at most one
       flop, counted from release 3.0's netlist. The floorplan check
       already counts this way, and the specification states the rule.
     - the chain check (``make check-place``) and the scan shift
       simulation (``make scan-sim``) on release 3.0's final layout: 16
       chains of 950 to 951 flops (run 033)
   * - P3
     - Gating the ranker's list saves little or hangs a gate on the insert
       loop. Its cost-valid enable is high on 65 of 88 cycles. The enable
       that is mostly low (a cost enters the list, about 24 of 88 cycles
       for a random order) comes from the compare against entry 7 inside
       the loop, which must stay a true one-cycle path with no exception.
     - low
     - The ranker's list and cost stage stay ungated. New gates go only on
       groups whose enable comes from registers outside the insert loop.
     - run 027 (free-running registers by unit with the duty of such an
       enable); the ranker loop's own check (``make ranker-loop``, +56.3
       ps) and setup at 909 ps in run 033, with the list, insert and cost
       stages free (459 flops)

The recovery's second step
--------------------------

Two findings, P4 and P5, came from reading the baseline (run 027) and
release 3.0's sources on the grade's flow (run 028). The plan's
subsection on the recovery's second step was then reviewed against the
requirements and the whole plan, and three faults (P6 to P8) were found
and fixed in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P4
     - The source port held both ends of its window on the tile buffers'
       pins. Run 028's worst setup path is ``src_data[62]`` into tile
       buffer 1's data pins through eight hold buffers (+17.7 ps) and its
       worst hold path ``src_data[114]`` into tile buffer 0 (+5.4 ps),
       since the port drives the macro against its 50 ps of setup and of
       hold with a 0 ps minimum input delay. The SRAM gate then moves the
       macro's clock.
     - medium
     - The accepted beat is registered in ``tile_ingest`` with its buffer
       select and word address, and the tile buffers are written from that
       register (specification, "The recovery as built").
     - setup and hold on the source port at SS and FF and the hold cells
       by class in release 3.0's trials and sign-off (runs 029 to 033; the
       worst paths left the port in run 029); the locked bench
   * - P5
     - The MPM winners' enable ``insert_valid & insert_last`` is made from
       the ranker's insert-stage registers, which match the insert loop's
       pattern, so a gate enable there adds a load to a loop register.
     - low
     - ``winner_valid`` is a register of its own, loaded from the compare
       stage in the cycle in which the insert stage loads, and the list
       head reaches the winners through one kept net. ``insert_valid`` and
       ``insert_last`` keep one load each, and no bit of ``list_key[0]``
       gains one.
     - the ranker loop's own check (``make ranker-loop``) and setup at
       909 ps on release 3.0's final layout (run 033); equivalence of the
       MPM store with and without its gates
   * - P6
     - The registered last beat of a tile lands after the fill state has
       moved on. Beat 255 of buffer 0 is accepted at edge k, the fill
       state marks buffer 0 full and turns to buffer 1 (``src_ready``
       unchanged), and word 255 is written at k+1. A write enable taken
       from "the buffer being filled" loses word 255 of every tile, and a
       read granted for k+1 meets the write on the single port.
     - medium
     - The registered beat carries its buffer select and word address, and
       each buffer's gate enable is that buffer's ``ce``, which comes from
       the registered write and the read requests. The read side counts a
       tile full from the registered write of word 255 and takes the
       tile's configuration from a copy made at that write, so a one-tile
       picture followed at once by the next ``src_sof`` keeps its own
       settings. No read is granted while a buffer is written.
     - the SRAM wrappers' enable assertion and ingest's no-read-while-written
       assertion in every run of the locked bench (both seen to fail on a
       bad input: an enable one cycle late, reads swapped between the
       buffers); the locked bench's idle and back-to-back runs
   * - P7
     - The plan held that the record buffer's ``ce`` contains
       ``rec_ready`` (909 - 500 - 30 - 50 = 329 ps inside) and that the
       SRAM gate would move that path.
     - medium
     - The case does not arise in this design, and nothing was changed.
       Beats leave through a two-entry skid buffer since release 1.0, and
       the buffer's read is decided from ``word_ready`` and
       ``skid_valid``, so ``rec_ready`` reaches only the output and skid
       registers (379 ps inside, integration notes, Port budgets). Records
       still leave back to back and hold while stalled.
     - the record port's budgets at SS and FF in release 3.0's sign-off;
       the locked bench's backpressure run
   * - P8
     - The goal's margin was misstated. 65.01 - 13.1 = 51.9 mW against
       54.0 mW leaves 2.1 mW, 16% of the estimate, and it must also absorb
       a new layout's 0.5 mW (run 028), the source register and the new
       gates' clock pins. The plan's breakdown counted the SRAMs' 0.52 mW
       of leakage twice.
     - low
     - The plan states the margin and what it must absorb, and the source
       register is gated from ``src_ready``. The goal stays at 54.0 mW.
     - release 3.0's sign-off power, 49.39 mW, with each measure's
       measured saving against its estimate (runs 029 to 033)

The four-lane part (release 4.0)
================================

The plan for release 4.0 (specification, "The four-lane part (release
4.0)") went to one reviewer with the requirements and the whole plan. The
review recomputed the 4K120 bound, the cost arrivals, the left-winner
read, the tile and record ports, the power estimate and the drop, and
found no high-severity fault. Two medium and three low ones were fixed in
the plan before the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 47% rule at 2:1 grows the core to about 266 x 133 um, so the
       die would grow about 4 um in height, and each of the 1,088 bus pins
       would move about 4 um up from the block's origin (about 62 M6
       tracks). Placed at release 3.0's origin, every pin would miss the
       motion search's bus.
     - medium
     - The die keeps release 1.1's height (131.76 um) and rows, and the
       growth is taken in width alone (core 277.668 x 129.06 um, 2.15:1).
       Each bus bit stays on release 1.1's M6 track, and rank 2's fence
       moves with the east edge.
     - the floorplan check of the rows, every edge's pin order, the pin
       layers and the bus heights against release 1.1's pins view (seen
       to fail on a bus pin moved by 0.576 um and on a source pin moved
       out of order); run 035
   * - F2
     - A register at a lane's output, 130 to 170 um from the ranker, would
       launch into the same wire, select and arithmetic, so a
       lane-to-ranker path that failed at placement would still fail.
     - medium
     - The fallback is a per-lane register at the ranker's input. It was
       not needed: the ranker already registers the selected cost
       (``input_satd``) behind a 27-bit AND-OR select, and the rate and
       cost arithmetic come after that register, so the path from a lane
       is wire and one select.
     - the lane-to-ranker paths at placement (lane 3 +273.3 ps at SS) and
       at sign-off (run 035)
   * - F3
     - "One cost (12 nets)" cannot carry the SATD. A 4x4 Hadamard SATD
       of a residual of up to 255 per sample reaches 16,320 per sub-block
       and 65,280 over the block, so 12 bits would clamp every mode of a
       high-contrast block.
     - low
     - The lane's cost port carries a 17-bit SATD, a 7-bit mode, valid,
       first and last, 27 nets a lane, as the RTL has had since release
       1.0.
     - the lane-to-ranker paths at placement and sign-off (run 035)
   * - F4
     - The placed-cell estimate of 72,000 was too low: release 3.0's
       sources placed about 69,900 cells (run 028), and the fourth lane
       adds 7,235 synthesized cells and its share of scan, repair, hold
       cells, spares and tree.
     - low
     - The plan gives about 64,000 synthesized and about 78,000 placed
       cells.
     - the part's first synthesis (64,171 cells) and first full pass (run
       035, cells by class)
   * - F5
     - The section gave the record buffer "one write and four reads" per
       block against one 256-bit read per record. Four reads per record
       would keep the single port busy in every cycle while a full ring
       drains, and the write would have no free cycle.
     - low
     - One 256-bit write and one 256-bit read per block; the four 64-bit
       beats leave from the output stage.
     - the bench's back-to-back and backpressure runs at four lanes
