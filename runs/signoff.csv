name,figure,value
anadyr_chan,bench_cycles,256163
anadyr_chan,bench_cycles_per_symbol,46
anadyr_chan,bench_products_per_cycle,8
anadyr_chan,bench_workload_from_ns,30631.8
anadyr_chan,bench_workload_to_ns,101023
anadyr_chan,cell_area_um2,6868.01
anadyr_chan,core_area_um2,16781.8
anadyr_chan,die_area_um2,17442
anadyr_chan,excepted_endpoints,0
anadyr_chan,exceptions,2
anadyr_chan,hold_slack_ns,0.007085
anadyr_chan,period_ns,1
anadyr_chan,power_mw,30.3193
anadyr_chan,setup_slack_ns,0.031415
anadyr_chan,synth_cells,35710
anadyr_chan,timed_endpoints,31956
anadyr_chan,wire_length_um,241649
anadyr_eq,bench_cycles,243695
anadyr_eq,bench_cycles_per_symbol,46
anadyr_eq,bench_products_per_cycle,8
anadyr_eq,bench_workload_from_ns,30631.8
anadyr_eq,bench_workload_to_ns,101023
anadyr_eq,cell_area_um2,4601.42
anadyr_eq,core_area_um2,174287
anadyr_eq,die_area_um2,176494
anadyr_eq,error_loop_cycles,14
anadyr_eq,excepted_endpoints,612
anadyr_eq,exceptions,8
anadyr_eq,hold_slack_ns,0.008475
anadyr_eq,max_delays_ns,1
anadyr_eq,period_ns,1
anadyr_eq,power_mw,248.334
anadyr_eq,setup_slack_ns,0.103387
anadyr_eq,symbol_rate_msps,21.7391
anadyr_eq,synth_cells,18009
anadyr_eq,timed_endpoints,27960
anadyr_eq,wire_length_um,293183
