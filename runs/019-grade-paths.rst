==============================================
019: Release 1.0's endpoints against 909 ps
==============================================

The grade closes the block at 909 ps, and every path with less than
+91 ps at 1,000 ps fails there. Before any change we timed release 1.0's
routed layout from run 018 (commit a76c80e, ``make signoff --release``)
at SS with the sign-off's SS parasitics, and listed every setup endpoint
under +120 ps, grouped by cone (specification, "The 1.1 GHz grade
(release 2.0)", Closing the grade). The same layout and parasitics were
then timed with the grade's constraints, which change only the clk period
and the crossings' maximum delay to 909 ps. That gives the true slack of
release 1.0's layout at 909 ps, beside the projection.

``scripts/grade_paths.tcl`` reads the platform's tech and cell LEFs, the
two SRAM abstracts, the LVT and SLVT libraries of the corner (the layout
holds no RVT cell) and the SRAM views, the DEF and the SPEF. It sources
the SDC from its checkout with propagated clocks and on-chip-variation
analysis, and reads the SPEF again after the SDC, as sign-off's own
script does. It writes one line per endpoint under the threshold with its
worst path, and fails when the worst setup slack is more than 2 ps off
the figure it is given. ``scripts/grade_paths.py`` groups the endpoints
into cones and joins the run at 909 ps. ``$RUN018`` is run 018's build
folder and ``$R10`` holds release 1.0's ``constraints/`` from
``git show a76c80e:constraints/...``::

  export FLOW_HOME=/opt/orfs/flow
  export GRADE_DEF=$RUN018/rmd/flow/results/asap7/rmd/base/6_final.def
  export GRADE_SPEF=$RUN018/signoff/rmd/parasitics/SS.spef
  export GRADE_WATCH="u_mode_ranker/insert_* u_mode_ranker/list_key*"
  GRADE_SDC=$R10/constraints/func.sdc GRADE_OUT=func_1000.tsv GRADE_EXPECTED=50.9 \
    openroad -no_splash -no_init -threads 2 -exit scripts/grade_paths.tcl
  GRADE_SDC=constraints/func.sdc GRADE_OUT=func_909.tsv GRADE_EXPECTED=-40.1 \
    openroad -no_splash -no_init -threads 2 -exit scripts/grade_paths.tcl
  GRADE_SDC=$R10/constraints/shift.sdc GRADE_OUT=shift_1000.tsv GRADE_EXPECTED=4650.3 \
    openroad -no_splash -no_init -threads 2 -exit scripts/grade_paths.tcl
  GRADE_CORNER=FF GRADE_SPEF=$RUN018/signoff/rmd/parasitics/FF.spef GRADE_SDC=$R10/constraints/func.sdc \
    GRADE_OUT=func_1000_ff.tsv GRADE_EXPECTED=246.7 openroad -no_splash -no_init -threads 2 -exit scripts/grade_paths.tcl
  python3 scripts/grade_paths.py func_1000.tsv --retimed func_909.tsv --csv runs/019-grade-paths-endpoints.csv

The constraints at 909 ps are those of commit 55cb485, which differ from
release 1.0's only in the clk period and the crossings' maximum delay.
Each run took under 2 minutes.

Match with sign-off
===================

Every figure that sign-off reported for these corners and modes came out
again within 0.1 ps:

=========================== ============= ===============
Figure                      Sign-off      This run
=========================== ============= ===============
setup, func, SS             +50.933 ps    +50.93 ps
hold, func, SS              +25.677 ps    +25.7 ps
setup, shift, SS            +4,650.301 ps +4,650.30 ps
hold, shift, SS             +21.220 ps    +21.2 ps
setup, func, FF             +246.677 ps   +246.68 ps
hold, func, FF              +6.830 ps     +6.8 ps
=========================== ============= ===============

Given 60.0 ps as the expected figure, the script wrote its list and then
stopped with exit status 1::

  Period of clk 1000.0 ps, worst setup slack 50.93 ps (expected 60.00 ps)
  grade_paths FAILED: worst setup slack 50.93 ps, expected 60.00 ps within 2 ps

Endpoints and cones
===================

In func at SS, 252 endpoints are under +120 ps at 1,000 ps and 40 of them
under +91 ps. At 909 ps exactly those 40 fail, with a worst slack of
-40.1 ps and a total of -389.7 ps. Each of the 252 lost exactly 91.0 ps,
so on this layout the projection (slack minus 91 ps) and the timing at
909 ps agree. We apply the 91 ps to port paths too, because their budgets
keep their picoseconds and count from the mean clock arrival, which the
period does not move. Only a path from pclk to pclk would keep its slack,
and none is under +120 ps. In shift mode the worst setup slack is
+4,650.3 ps (a pclk flop into the lockup latch ``scan_lockup_9`` on the
falling edge), with no endpoint under +120 ps. The shift clock stays at
10 ns in the grade, so shift is not affected.

Cones are named by unit and by the kind of path, with the lanes apart.
The depth counts the cells after the start. The start is the
clock-to-output of the launching register or macro, or for a port its
arrival (budget plus the clock arrival of the reference register). Failing means failing at
909 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 9 30 30

   * - Cone
     - Ends (failing)
     - At 1,000 ps
     - At 909 ps
     - Worst path
     - Depth and main delays
   * - Lane 0, residual and row transform
     - 26 (11)
     - +50.9
     - -40.1
     - ``residual_pred[0]`` to ``column_row[42]``
     - 16 cells (11 FAx1) for 759 ps, wire 7 ps, clock-to-Q 114 ps, largest FAx1 111 ps
   * - Lane 2, residual and row transform
     - 29 (13)
     - +65.0
     - -26.0
     - ``residual_pred[96]`` to ``column_row[141]``
     - 13 cells for 745 ps, wire 7 ps, clock-to-Q 107 ps, largest FAx1 133 ps
   * - Gradient, ``divisor`` to ``above_threshold``
     - 8 (1)
     - +72.2
     - -18.8
     - ``divisor[1][0]`` to ``above_threshold[1][13]``
     - 18 cells for 757 ps, wire 4 ps, largest FAx1 106 ps
   * - Lane 1, residual and row transform
     - 18 (4)
     - +75.6
     - -15.4
     - ``residual_pred[80]`` to ``column_row[130]``
     - 15 cells for 762 ps, wire 4 ps, largest FAx1 127 ps
   * - Reference builder, DC sum
     - 2 (1)
     - +79.6
     - -11.4
     - ``left_group[10]`` to ``dc_quarter_sum[0][8]``
     - 19 cells for 715 ps, wire 34 ps, largest a BUFx2 slew repair buffer at 75 ps
   * - Lane 0, interpolation into the residual
     - 15 (3)
     - +79.8
     - -11.2
     - ``interp_fraction[10]`` to ``residual_pred[87]``
     - 18 cells for 768 ps, wire 18 ps, largest FAx1 74 ps
   * - Lane 2, interpolation into the residual
     - 25 (3)
     - +86.0
     - -5.0
     - ``gen_bilinear.interp_row_step[3][0]`` to ``residual_pred[127]``
     - 18 cells for 786 ps, wire 2 ps, largest FAx1 (SLVT) 92 ps
   * - Ranker cost stage
     - 5 (2)
     - +88.1
     - -2.9
     - ``next_lambda[0]`` to ``block_rate7_less[21]``
     - 27 cells for 749 ps, wire 4 ps, largest 39 ps
   * - Scheduler context into lane 2
     - 6 (1)
     - +89.2
     - -1.8
     - ``u_lane_scheduler/ref_smooth[112]`` to ``gen_bilinear.interp_row_base[20]``
     - 21 cells for 746 ps, wire 17 ps, largest AO32x1 71 ps
   * - Lane 1, interpolation into the residual
     - 34 (1)
     - +89.8
     - -1.2
     - ``interp_samples[12]`` to ``residual_pred[38]``
     - 18 cells for 747 ps, wire 4 ps, largest FAx1 82 ps
   * - ``rec_ready`` into the record queue
     - 24
     - +91.3
     - +0.3
     - ``rec_ready`` to ``rec_data[20]``
     - 11 cells for 299 ps, wire 26 ps, largest BUFx3 35 ps
   * - Source port into the tile buffers
     - 13
     - +91.4
     - +0.4
     - ``src_data[81]`` to tile buffer 1 ``wd_in[81]``
     - 11 cells for 366 ps, wire 39 ps, largest a hold buffer (BUFx4) at 49 ps
   * - Lane 1, plane base
     - 7
     - +92.9
     - +1.9
     - ``gen_plane.plane_x_step[1]`` to ``gen_plane.interp_row_base[1][15]``
     - 24 cells for 758 ps, wire 5 ps
   * - Lanes, column transform and SATD sum
     - 18
     - +93.1
     - +2.1
     - lane 1 ``magnitude_coefficient[38]`` to ``total_row_sum[12]``
     - 15 cells for 726 ps, wire 8 ps (lanes 0 and 2 at +7.0 and +14.3 at 909 ps)
   * - Bus, west pins to rank 1
     - 3
     - +107.6
     - +16.6
     - ``bus_in_side[0]`` to ``rank1_side[0]``
     - 6 cells for 294 ps, wire 53 ps, largest BUFx2 65 ps
   * - Source port into ``tile_ingest``
     - 14
     - +109.4
     - +18.4
     - ``src_valid`` to ``buffer_full[0]``
     - 13 cells for 305 ps, wire 99 ps
   * - SRAM read to first register
     - 2
     - +114.6
     - +23.6
     - tile buffer 0 ``rd_out[124]`` to ``u_reference_builder/below_group[60]``
     - 8 cells for 368 ps, wire 198 ps (147 ps on one net), SRAM clock-to-output 240 ps
   * - Lane 2, bilinear base
     - 1
     - +116.4
     - +25.4
     - ``window_smooth`` to ``gen_bilinear.interp_row_base[43]``
     - 17 cells for 747 ps, wire 18 ps
   * - ``src_ready`` output
     - 1
     - +117.2
     - +26.2
     - ``u_tile_ingest/write_buffer`` to ``src_ready``
     - 7 cells for 283 ps, wire 59 ps
   * - Fetch into the tile buffers
     - 1
     - +119.3
     - +28.3
     - ``u_block_fetch/tile_x[1]`` to tile buffer 1 ``ce_in``
     - 17 cells for 627 ps, wire 50 ps

Names inside a lane are relative to ``gen_lane[n].u_lane``. The full list
of the 252 endpoints is ``019-grade-paths-endpoints.csv``. No record
output, bus output, APB or crossing path is under +120 ps, and the ranker
insert loop (``list_key*`` into ``insert_*``) has +129.3 ps at 1,000 ps and
+38.3 ps at 909 ps.

The worst path at 909 ps (lane 0, excerpt)::

                        0.0    0.0   clock clk (rise edge)
                      269.6  269.6   clock network delay (propagated)
     3    9.4  126.4  114.2  383.8 ^ gen_lane[0].u_lane/residual_pred[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.1   54.7   36.8  420.6 v gen_lane[0].u_lane/_09552_/Y (NOR2x1_ASAP7_75t_SL)
     1    1.9   79.3   48.6  469.2 ^ gen_lane[0].u_lane/_09553_/CON (FAx1_ASAP7_75t_L)
     2    2.6   99.1  104.3  573.5 v gen_lane[0].u_lane/_09555_/SN (FAx1_ASAP7_75t_L)
   ...
     1    0.6   45.0   59.9 1133.8 v gen_lane[0].u_lane/_14712_/SN (FAx1_ASAP7_75t_L)
     1    0.6   20.0   15.7 1149.5 ^ gen_lane[0].u_lane/_14713_/Y (INVx1_ASAP7_75t_L)
                      909.0  909.0   clock clk (rise edge)
                      230.5 1139.5   clock network delay (propagated)
                      -30.0 1109.5   clock uncertainty
                       23.9 1133.3   clock reconvergence pessimism
                      -23.9 1109.5   library setup time
                             -40.1   slack (VIOLATED)

The lane paths are chains of full adders with almost no wire. Note that
the launch clock arrives at 269.6 ps and the capture clock at 230.5 ps
(late and early arrivals), and clock reconvergence gives back 23.9 ps of
the difference.

Steps planned for each cone
===========================

The cones are taken in the order of the specification's closing steps,
each judged on the placed layout at SS before the next:

#. SLVT cells, within the 32% share (9.2% now): the residual and row
   transform of all three lanes, the lanes' interpolation into the
   residual, the gradient's ``above_threshold`` cone, the reference builder's DC
   sum, the ranker's cost stage and the scheduler context into lane 2.
   These are cell-bound, with 715 to 786 ps in cells and under 35 ps of
   wire. The worst needs 5.3% off its cell delay.
#. Sizing and buffering: the reference builder's repair buffer, the SRAM
   read of tile buffer 0 into the reference builder (one net of 147 ps),
   ``rec_ready`` into the record queue, the source port into the tile
   buffers and into ``tile_ingest``, the bus inputs and ``src_ready``.
   The port cones meet at 909 ps with under 1 ps to spare, so they are
   watched at every step.
#. The lanes' regions and the reference broadcast: the scheduler context
   into lane 2, and the lane cones that still fail after steps 1 and 2.
#. An RTL change only when the design review's trigger (Review of the
   1.1 GHz grade, G1 and G3) is met, that is when a cone's placed slack at
   SS stays below the margin that routing took from placed slack in
   release 1.0. For the lanes the residual is registered before the row
   transform. For the source port the accepted beat is registered in
   ``tile_ingest``.

The plane and bilinear bases, the SATD sum, the fetch enable into the
tile buffers and the ranker insert loop meet at 909 ps on this layout and
get no step of their own. They are read again on each placed layout.

Hold
====

Hold does not depend on the period, so it does not change at 909 ps. At
SS nothing comes near (func +25.7 ps, shift +21.2 ps). In func at FF, 75
endpoints are under +10 ps:

=============================================== ===== =========
Hold endpoints at FF                            Ends  Worst
=============================================== ===== =========
``u_mpm_store`` group data, D and scan input    56    +6.8 ps
``src_data`` into the tile buffers' ``wd_in``   4     +7.2 ps
``u_bus_pipe`` rank 2, scan input               4     +9.2 ps
Lanes, gradient, APB, reference builder         11    +9.6 ps
=============================================== ===== =========

The source port is tight on both sides. Its worst setup path at 909 ps
(+0.4 ps) runs through a hold buffer (``hold20300``), and the same
macro pins are among the tightest hold ends at FF. SLVT cells on the
failing cones will also cut hold margin at FF.

Not timed
=========

We did not time TT, setup lists at FF, or shift at FF, and hold in shift
at FF was not listed again (sign-off gave +6.8 ps). The SRAM figures rest
on the typical-only views with their 10% derate, so they are estimates.
Sign-off times with its own copies of the sequential libraries, in which
the clock gates' check conditions are removed. We used the platform's
libraries, and every figure above still matched. No layout of the grade
exists yet, so nothing here is a placed or routed figure of the grade.
The ranker loop check gave +117.8 ps in run 010 (+117.9 ps in run 018,
on the ECO's layout) from the same start, ``list_key[2][9]``, where this
script gives +129.3 ps into ``insert_*``. That check reads the SPEF once
before the SDC and does not set the analysis type. We did not look for
the cause of the 11.5 ps.
