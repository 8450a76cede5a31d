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
