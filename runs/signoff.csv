name,figure,value
asmara_tdc,bench_cycles,12563
asmara_tdc,bench_hits_per_cycle,4
asmara_tdc,bench_workload_end_ns,99365
asmara_tdc,bench_workload_start_ns,6322
asmara_tdc,cell_area_um2,730858
asmara_tdc,core_area_um2,7.10891e+06
asmara_tdc,die_area_um2,7.21933e+06
asmara_tdc,excepted_endpoints,8464
asmara_tdc,exceptions,16
asmara_tdc,hold_slack_ns,0.02254
asmara_tdc,max_delays_ns,30
asmara_tdc,period_ns,10
asmara_tdc,power_mw,179.849
asmara_tdc,setup_slack_ns,0.798587
asmara_tdc,synth_cells,40047
asmara_tdc,timed_endpoints,58593
asmara_tdc,wire_length_um,3.7126e+06
