name,figure,value
ite,bench_cycles_per_line,16
ite,bench_workload_end_ns,25054.1
ite,bench_workload_start_ns,3679.1
ite,cell_area_um2,8358.12
ite,core_area_um2,158273
ite,die_area_um2,160352
ite,excepted_endpoints,1392
ite,exceptions,9
ite,hold_slack_ns,-0.087671
ite,max_delays_ns,1.176
ite,period_ns,1.176
ite,power_mw,239.815
ite,setup_slack_ns,-0.099287
ite,synth_cells,51206
ite,timed_endpoints,43976
ite,wire_length_um,1.38455e+06
ite_slice,bench_cycles_per_line,16
ite_slice,bench_workload_end_ns,25054.1
ite_slice,bench_workload_start_ns,3679.1
ite_slice,cell_area_um2,5457.73
ite_slice,core_area_um2,20046.6
ite_slice,die_area_um2,20675.9
ite_slice,excepted_endpoints,656
ite_slice,exceptions,5
ite_slice,hold_slack_ns,0.001465
ite_slice,max_delays_ns,0.8
ite_slice,period_ns,1.176
ite_slice,power_mw,50.3907
ite_slice,setup_slack_ns,0.017936
ite_slice,synth_cells,29268
ite_slice,timed_endpoints,29428
ite_slice,wire_length_um,357970
