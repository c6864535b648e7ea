name,figure,value
asmara_tdc,bench_cycles,12563
asmara_tdc,bench_hits_per_cycle,4
asmara_tdc,bench_workload_end_ns,99365
asmara_tdc,bench_workload_start_ns,6322
asmara_tdc,cell_area_um2,740617
asmara_tdc,core_area_um2,6.33212e+06
asmara_tdc,die_area_um2,6.43635e+06
asmara_tdc,excepted_endpoints,7533
asmara_tdc,exceptions,14
asmara_tdc,hold_slack_ns,0.062719
asmara_tdc,max_delays_ns,30
asmara_tdc,period_ns,10
asmara_tdc,power_mw,181.596
asmara_tdc,setup_slack_ns,0.443266
asmara_tdc,synth_cells,40047
asmara_tdc,timed_endpoints,58585
asmara_tdc,wire_length_um,3.77887e+06
