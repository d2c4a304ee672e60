name,figure,value
ite_slice,bench_cycles_per_line,16
ite_slice,bench_workload_end_ns,25054.1
ite_slice,bench_workload_start_ns,3679.1
ite_slice,cell_area_um2,5451.24
ite_slice,core_area_um2,20046.6
ite_slice,die_area_um2,20675.9
ite_slice,excepted_endpoints,8
ite_slice,exceptions,4
ite_slice,hold_slack_ns,0.001461
ite_slice,max_delays_ns,1.176
ite_slice,period_ns,1.176
ite_slice,power_mw,50.3832
ite_slice,setup_slack_ns,0.014931
ite_slice,synth_cells,29275
ite_slice,timed_endpoints,29428
ite_slice,wire_length_um,359334
