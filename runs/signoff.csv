name,figure,value
rmd-1100,bench_bus_latency_cycles,2
rmd-1100,bench_clear_latency_clk_edges,3
rmd-1100,bench_clear_status_pclk_cycles,11
rmd-1100,bench_cycles_per_block,88
rmd-1100,cell_area_um2,11263
rmd-1100,core_area_um2,33208.4
rmd-1100,die_area_um2,34258.9
rmd-1100,excepted_endpoints,298
rmd-1100,exceptions,5
rmd-1100,hold_slack_ns,0.005418
rmd-1100,max_delays_ns,0.909
rmd-1100,period_ns,0.909
rmd-1100,power_mw,65.0147
rmd-1100,setup_slack_ns,0.017698
rmd-1100,synth_cells,57190
rmd-1100,timed_endpoints,77824
rmd-1100,wire_length_um,1.07736e+06
rmd-1100-lp,bench_bus_latency_cycles,2
rmd-1100-lp,bench_clear_latency_clk_edges,3
rmd-1100-lp,bench_clear_status_pclk_cycles,11
rmd-1100-lp,bench_cycles_per_block,88
rmd-1100-lp,cell_area_um2,11046.9
rmd-1100-lp,core_area_um2,33208.4
rmd-1100-lp,die_area_um2,34258.9
rmd-1100-lp,excepted_endpoints,298
rmd-1100-lp,exceptions,5
rmd-1100-lp,hold_slack_ns,0.005343
rmd-1100-lp,max_delays_ns,0.909
rmd-1100-lp,period_ns,0.909
rmd-1100-lp,power_mw,49.3855
rmd-1100-lp,setup_slack_ns,0.029335
rmd-1100-lp,synth_cells,56838
rmd-1100-lp,timed_endpoints,79225
rmd-1100-lp,wire_length_um,967248
