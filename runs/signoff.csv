name,figure,value
asmara_tdc,bench_cycles,12563
asmara_tdc,bench_hits_per_cycle,4
asmara_tdc,bench_workload_end_ns,99365
asmara_tdc,bench_workload_start_ns,6322
asmara_tdc,cell_area_um2,728058
asmara_tdc,core_area_um2,6.33212e+06
asmara_tdc,die_area_um2,6.43635e+06
asmara_tdc,excepted_endpoints,11354
asmara_tdc,exceptions,16
asmara_tdc,hold_slack_ns,0.017454
asmara_tdc,max_delays_ns,111
asmara_tdc,period_ns,10
asmara_tdc,power_mw,151.505
asmara_tdc,setup_slack_ns,0.32108
asmara_tdc,synth_cells,38920
asmara_tdc,timed_endpoints,90215
asmara_tdc,wire_length_um,3.52191e+06
asmara_tdc-eco,bench_cycles,12563
asmara_tdc-eco,bench_hits_per_cycle,4
asmara_tdc-eco,bench_workload_end_ns,99365
asmara_tdc-eco,bench_workload_start_ns,6322
asmara_tdc-eco,cell_area_um2,754668
asmara_tdc-eco,core_area_um2,6.33212e+06
asmara_tdc-eco,die_area_um2,6.43635e+06
asmara_tdc-eco,excepted_endpoints,7553
asmara_tdc-eco,exceptions,14
asmara_tdc-eco,hold_slack_ns,0.035344
asmara_tdc-eco,max_delays_ns,30
asmara_tdc-eco,period_ns,10
asmara_tdc-eco,power_mw,182.994
asmara_tdc-eco,setup_slack_ns,0.176727
asmara_tdc-eco,synth_cells,39777
asmara_tdc-eco,timed_endpoints,58600
asmara_tdc-eco,wire_length_um,3.796e+06
asmara_tdc4,bench_cycles,11147
asmara_tdc4,bench_hits_per_cycle,4
asmara_tdc4,bench_workload_end_ns,88435
asmara_tdc4,bench_workload_start_ns,6322
asmara_tdc4,cell_area_um2,385846
asmara_tdc4,core_area_um2,5.24423e+06
asmara_tdc4,die_area_um2,5.33912e+06
asmara_tdc4,excepted_endpoints,7251
asmara_tdc4,exceptions,16
asmara_tdc4,hold_slack_ns,0.045374
asmara_tdc4,max_delays_ns,111
asmara_tdc4,period_ns,10
asmara_tdc4,power_mw,103.145
asmara_tdc4,setup_slack_ns,0.33581
asmara_tdc4,synth_cells,19805
asmara_tdc4,timed_endpoints,47137
asmara_tdc4,wire_length_um,2.21533e+06
