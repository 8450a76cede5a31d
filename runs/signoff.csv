name,figure,value
rmd,bench_bus_latency_cycles,2
rmd,bench_cycles_per_block,88
rmd,cell_area_um2,10871.7
rmd,core_area_um2,33208.4
rmd,die_area_um2,34258.9
rmd,excepted_endpoints,296
rmd,exceptions,5
rmd,hold_slack_ns,0.00683
rmd,max_delays_ns,1
rmd,period_ns,1
rmd,power_mw,58.6513
rmd,setup_slack_ns,0.050933
rmd,synth_cells,56386
rmd,timed_endpoints,77804
rmd,wire_length_um,1.08632e+06
rmd-eco1,bench_bus_latency_cycles,2
rmd-eco1,bench_clear_latency_clk_edges,3
rmd-eco1,bench_clear_status_pclk_cycles,11
rmd-eco1,bench_cycles_per_block,88
rmd-eco1,cell_area_um2,10876.9
rmd-eco1,core_area_um2,33208.4
rmd-eco1,die_area_um2,34258.9
rmd-eco1,excepted_endpoints,298
rmd-eco1,exceptions,5
rmd-eco1,hold_slack_ns,0.00683
rmd-eco1,max_delays_ns,1
rmd-eco1,period_ns,1
rmd-eco1,power_mw,58.6604
rmd-eco1,setup_slack_ns,0.050495
rmd-eco1,synth_cells,56341
rmd-eco1,timed_endpoints,77824
rmd-eco1,wire_length_um,1.08758e+06
