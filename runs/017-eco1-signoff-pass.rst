===========================================
017: ECO 1, recorded sign-off, SIGNOFF PASS
===========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
305d0d6 with an empty build folder, in 72 minutes. It built release 1.0,
signed it off with its own checks, applied ECO 1 with the script of run 016
(``ECO1_SCAN=repeat``, the default) and signed the ECO off with its own
configuration and checks. The ECO's DEF is the same file as that of the
working build on which run 016's trials, picture and DRC draws were made
(equal SHA-256).

Both configurations passed::

  SIGNOFF PASS rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rmd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's checks that its layout could move::

  PASS  electrical   13 of 13 items passed, 226 s
  PASS  slack        36 of 36 items passed, 233 s
  PASS  frozen       6 of 6 items passed, 259 s
  PASS  equiv        6 of 6 items passed, 442 s
  PASS  bench        16 of 16 items passed, 623 s
  PASS  rtl          7 of 7 items passed, 834 s
  PASS  routing      6 of 6 items passed, 1021 s
  PASS  drc          3 of 3 items passed, 1636 s
  PASS  mutants      2 of 2 items passed, 1804 s
  PASS  gatesim      24 of 24 items passed, 1928 s
  PASS  goals        9 of 9 items passed, 0 s

The goals on the size of the change passed: 58 cells added (at most 120),
6 removed (at most 160), none moved, 109 nets rerouted (at most 250). The
bench measured the clear's STATUS latency at 11 pclk cycles (bound 11),
mutants were caught at 96.7% and 85% (at least 85% and 70%), and coverage
was 100% of lines and 99.8% of branches. The own checks passed on both
layouts; on the ECO layout::

  SCAN SHIFT PASS: 16 chains, 933 to 934 flops, 1932 cycles
  SLVT SHARE PASS: 9.21% against at most 32%
  Final: 16646 um2 in 66432 cells and 4 macros, utilization 50.1% (at most 60%)
  Clock clk  slow insertion  226.3 to  258.0 ps (at most 350), skew  31.7 ps (at most 80)
  Clock pclk slow insertion  236.5 to  258.0 ps (at most 350), skew  21.5 ps (at most 80)
  Clock clk  fast insertion  139.6 to  162.7 ps (at most 250), skew  23.1 ps (at most 80)
  Clock pclk fast insertion  135.7 to  152.0 ps (at most 250), skew  16.2 ps (at most 80)
  Slack  117.9 ps (clock clk, period 1000 ps)          (ranker insert loop)
  Scan enable paths passed

The four-state run of the patched bench passed as well.

Before and after
================

Written by ``eco/eco1_compare.py`` (commit ecbb14e) from the two sign-off
reports of this run:

  ================================ =========== =========== ========
  Figure                           Release 1.0 ECO 1       Change
  ================================ =========== =========== ========
  Setup, func, SS (ps)             50.9        50.5        -0.4
  Setup, func, TT (ps)             192.0       192.4       +0.4
  Setup, func, FF (ps)             246.7       247.7       +1.1
  Setup, shift, SS (ps)            4,650.3     4,650.3     -0.0
  Setup, shift, FF (ps)            4,663.9     4,663.9     +0.0
  Hold, func, SS (ps)              25.7        26.0        +0.3
  Hold, func, TT (ps)              15.6        15.6        +0.0
  Hold, func, FF (ps)              6.83        6.83        +0.00
  Hold, shift, SS (ps)             21.2        20.9        -0.3
  Hold, shift, FF (ps)             6.83        6.83        +0.00
  Placed cells                     66,380      66,432      +52
  Synthesized cells                56,386      56,341      -45
  Cell area (um2)                  10,871.7    10,876.9    +5.2
  Wire (um)                        1,086,321.0 1,087,582.0 +1,260.9
  IR drop, worst rail (%)          2.27        2.27        +0.00
  Power, workload (mW)             58.7        58.7        +0.0
  Clock skew at the registers (ps) 19.8        19.8        +0.0
  Port skew (ps)                   10.8        10.6        -0.1
  ================================ =========== =========== ========

Worst paths of the slacks that changed (slack in the report, ps):

* Setup, func, SS (ps), release 1.0: ``gen_lane[0].u_lane/residual_pred[0]$_DFF_P_`` to ``gen_lane[0].u_lane/column_row[42]$_DFF_P_``, 50.9
* Setup, func, SS (ps), ECO 1: ``gen_lane[0].u_lane/residual_pred[0]$_DFF_P_`` to ``gen_lane[0].u_lane/column_row[42]$_DFF_P_``, 50.5
* Setup, func, TT (ps), release 1.0: ``rec_ready`` to ``u_record_queue/rec_data[20]$_DFFE_PP_``, 192.0
* Setup, func, TT (ps), ECO 1: ``rec_ready`` to ``u_record_queue/rec_data[20]$_DFFE_PP_``, 192.4
* Setup, func, FF (ps), release 1.0: ``rec_ready`` to ``u_record_queue/rec_data[20]$_DFFE_PP_``, 246.7
* Setup, func, FF (ps), ECO 1: ``rec_ready`` to ``u_record_queue/rec_data[20]$_DFFE_PP_``, 247.7
* Hold, func, SS (ps), release 1.0: ``u_apb_regs/prdata[17]$_SDFF_PP0_`` to ``u_apb_regs/lambda[0]$_DFF_P_``, 25.7
* Hold, func, SS (ps), ECO 1: ``u_apb_regs/prdata[17]$_SDFF_PP0_`` to ``u_apb_regs/lambda[0]$_DFF_P_``, 26.0
* Hold, shift, SS (ps), release 1.0: ``scan_in[9]`` to ``u_rst_apb/meta$_DFF_P_``, 21.2
* Hold, shift, SS (ps), ECO 1: ``scan_in[9]`` to ``u_rst_apb/meta$_DFF_P_``, 20.9

Every changed slack keeps release 1.0's worst path; the changes are at
most 1.1 ps.

Scan nets of the ECO
====================

``make eco-scan-links`` on the ECO layout with this run's parasitics
(the figures equal run 016's for ``r18c``, since layout and parasitics are
the same)::

  scan links shift SS: 26 nets, worst slew 196.4 ps, worst capacitance 40.18 fF, worst hold slack 41.9 ps
  scan links shift FF: 26 nets, worst slew 119.5 ps, worst capacitance 42.29 fF, worst hold slack 14.8 ps
  scan links func SS: 26 nets, worst slew 196.4 ps, worst capacitance 40.18 fF, worst setup slack 92.1 ps
  scan links func FF: 26 nets, worst slew 119.5 ps, worst capacitance 42.29 fF, worst setup slack 500.2 ps

The worst slew, 196.4 ps at SS against the limit of 320 ps, lies on
``eco1_0_qn``, the output of the new pclk flop with its own logic and a
local link; the four long links, each driven through its buffers, stay at
or below 88.0 ps. The largest capacitance, 40.2 fF at SS, is on ``net18909``, a net of
release 1.0 that drives a scan input and four gates from the repair
inverter ``rebuffer19292`` (``INVx3``); its connections are as before and
only its wire was routed again. Sign-off's capacitance check, which
judges each driver against its own limit, passed (worst 12.51 of 23.04 fF
at ``u_block_fetch/_1263_/Y``). Shift hold on these nets is at least 41.9 ps at SS and 14.8 ps at
FF, and the func setup at their drivers at least 92.1 ps at SS.

Worst paths through the ECO's cells (``make eco-paths``, this run's
parasitics): setup 154.9 ps at SS from ``src_valid`` to
``u_tile_ingest/sof_error``, hold 7.3 ps at FF from ``pwdata[2]`` to
``u_config_sync/clear_request``, both as in run 015.

Layout
======

The picture of run 016 (``runs/img/eco1_016.png``) is of this DEF. The
ECO's clock nets: the two leaves that the new flops joined and the three
clock nets that were routed again for their spacing; the router's
spacing warning did not come after that (``ECO 1: 0 places where a clock
net's non-default spacing is not kept``).

The run's own DRC draw passed. The DRC draws over the ECO's windows are
counted in the README and in runs/018.
