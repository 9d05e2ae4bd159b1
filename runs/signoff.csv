name,figure,value
anadyr_chan,bench_cycles,258435
anadyr_chan,bench_cycles_per_symbol,46
anadyr_chan,bench_products_per_cycle,8
anadyr_chan,bench_workload_from_ns,2203.4
anadyr_chan,bench_workload_to_ns,79486.8
anadyr_chan,cell_area_um2,6798.11
anadyr_chan,core_area_um2,16622.3
anadyr_chan,die_area_um2,17277.8
anadyr_chan,excepted_endpoints,0
anadyr_chan,exceptions,2
anadyr_chan,hold_slack_ns,0.006068
anadyr_chan,period_ns,1
anadyr_chan,power_mw,30.4551
anadyr_chan,setup_slack_ns,0.036161
anadyr_chan,synth_cells,37125
anadyr_chan,timed_endpoints,33818
anadyr_chan,wire_length_um,247423
anadyr_eq,bench_cycles,258435
anadyr_eq,bench_cycles_per_symbol,46
anadyr_eq,bench_products_per_cycle,8
anadyr_eq,bench_workload_from_ns,2203.4
anadyr_eq,bench_workload_to_ns,79486.8
anadyr_eq,cell_area_um2,4087.58
anadyr_eq,core_area_um2,172810
anadyr_eq,die_area_um2,175012
anadyr_eq,error_loop_cycles,14
anadyr_eq,excepted_endpoints,612
anadyr_eq,exceptions,8
anadyr_eq,hold_slack_ns,0.007616
anadyr_eq,max_delays_ns,1
anadyr_eq,period_ns,1
anadyr_eq,power_mw,248.399
anadyr_eq,setup_slack_ns,0.135642
anadyr_eq,symbol_rate_msps,21.7391
anadyr_eq,synth_cells,18021
anadyr_eq,timed_endpoints,27960
anadyr_eq,wire_length_um,277835
