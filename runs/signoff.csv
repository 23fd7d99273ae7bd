name,figure,value
xtc_lane,bench_cycles,6207
xtc_lane,bench_throughput_gsps,425.1
xtc_lane,cell_area_um2,4806.57
xtc_lane,core_area_um2,7701.04
xtc_lane,die_area_um2,7984.71
xtc_lane,excepted_endpoints,990
xtc_lane,exceptions,13
xtc_lane,hold_slack_ns,0.003472
xtc_lane,max_delays_ns,2.1533
xtc_lane,period_ns,0.9033
xtc_lane,power_mw,21.2537
xtc_lane,setup_slack_ns,0.002713
xtc_lane,synth_cells,20490
xtc_lane,timed_endpoints,29496
xtc_lane,wire_length_um,212339
xtc_top,bench_cycles,6207
xtc_top,bench_throughput_gsps,425.1
xtc_top,cell_area_um2,5765.09
xtc_top,core_area_um2,102656
xtc_top,die_area_um2,106570
xtc_top,excepted_endpoints,316
xtc_top,exceptions,10
xtc_top,hold_slack_ns,0.009317
xtc_top,max_delays_ns,3.1599
xtc_top,period_ns,0.9033
xtc_top,power_mw,316.237
xtc_top,setup_slack_ns,0.033209
xtc_top,synth_cells,15746
xtc_top,timed_endpoints,31176
xtc_top,wire_length_um,1.41557e+06
