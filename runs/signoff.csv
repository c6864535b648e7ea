name,figure,value
asmara_tdc,bench_cycles,12563
asmara_tdc,bench_hits_per_cycle,4
asmara_tdc,bench_workload_end_ns,99365
asmara_tdc,bench_workload_start_ns,6322
asmara_tdc,cell_area_um2,731505
asmara_tdc,core_area_um2,6.33212e+06
asmara_tdc,die_area_um2,6.43635e+06
asmara_tdc,excepted_endpoints,11358
asmara_tdc,exceptions,16
asmara_tdc,hold_slack_ns,0.014645
asmara_tdc,max_delays_ns,111
asmara_tdc,period_ns,10
asmara_tdc,power_mw,151.241
asmara_tdc,setup_slack_ns,0.2382
asmara_tdc,synth_cells,38920
asmara_tdc,timed_endpoints,90217
asmara_tdc,wire_length_um,3.4471e+06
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
