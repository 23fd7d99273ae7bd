name,figure,value
xtc_lane,bench_cycles,6207
xtc_lane,bench_throughput_gsps,425.1
xtc_lane,cell_area_um2,4803.76
xtc_lane,core_area_um2,7701.04
xtc_lane,die_area_um2,7984.71
xtc_lane,excepted_endpoints,990
xtc_lane,exceptions,13
xtc_lane,hold_slack_ns,0.004513
xtc_lane,max_delays_ns,2.1533
xtc_lane,period_ns,0.9033
xtc_lane,power_mw,21.3127
xtc_lane,setup_slack_ns,0.00287
xtc_lane,synth_cells,20490
xtc_lane,timed_endpoints,29504
xtc_lane,wire_length_um,214052
xtc_top,bench_cycles,6207
xtc_top,bench_throughput_gsps,425.1
xtc_top,cell_area_um2,5639.85
xtc_top,core_area_um2,102656
xtc_top,die_area_um2,106570
xtc_top,excepted_endpoints,316
xtc_top,exceptions,10
xtc_top,hold_slack_ns,0.007247
xtc_top,max_delays_ns,3.1599
xtc_top,period_ns,0.9033
xtc_top,power_mw,316.965
xtc_top,setup_slack_ns,0.026108
xtc_top,synth_cells,15726
xtc_top,timed_endpoints,31176
xtc_top,wire_length_um,1.4233e+06
