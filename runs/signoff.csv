name,figure,value
anadyr_chan-rev_a,bench_cycles,333279
anadyr_chan-rev_a,bench_cycles_per_symbol,46
anadyr_chan-rev_a,bench_products_per_cycle,8
anadyr_chan-rev_a,bench_workload_from_ns,2203.4
anadyr_chan-rev_a,bench_workload_to_ns,79486.8
anadyr_chan-rev_a,cell_area_um2,6798.11
anadyr_chan-rev_a,core_area_um2,16622.3
anadyr_chan-rev_a,die_area_um2,17277.8
anadyr_chan-rev_a,excepted_endpoints,0
anadyr_chan-rev_a,exceptions,2
anadyr_chan-rev_a,hold_slack_ns,0.006068
anadyr_chan-rev_a,period_ns,1
anadyr_chan-rev_a,power_mw,29.8196
anadyr_chan-rev_a,setup_slack_ns,0.036161
anadyr_chan-rev_a,synth_cells,37125
anadyr_chan-rev_a,timed_endpoints,33818
anadyr_chan-rev_a,wire_length_um,247423
anadyr_chan-rev_b,bench_cycles,333279
anadyr_chan-rev_b,bench_cycles_per_symbol,46
anadyr_chan-rev_b,bench_products_per_cycle,8
anadyr_chan-rev_b,bench_workload_from_ns,2203.4
anadyr_chan-rev_b,bench_workload_to_ns,79486.8
anadyr_chan-rev_b,cell_area_um2,6789.12
anadyr_chan-rev_b,core_area_um2,15705.5
anadyr_chan-rev_b,die_area_um2,16333.9
anadyr_chan-rev_b,excepted_endpoints,0
anadyr_chan-rev_b,exceptions,2
anadyr_chan-rev_b,hold_slack_ns,0.007908
anadyr_chan-rev_b,period_ns,1
anadyr_chan-rev_b,power_mw,29.87
anadyr_chan-rev_b,setup_slack_ns,0.030964
anadyr_chan-rev_b,synth_cells,37125
anadyr_chan-rev_b,timed_endpoints,33818
anadyr_chan-rev_b,wire_length_um,247905
anadyr_chan_eco-rev_a,bench_cycles,333711
anadyr_chan_eco-rev_a,bench_cycles_per_symbol,46
anadyr_chan_eco-rev_a,bench_products_per_cycle,8
anadyr_chan_eco-rev_a,bench_workload_from_ns,2235.4
anadyr_chan_eco-rev_a,bench_workload_to_ns,79558.8
anadyr_chan_eco-rev_a,cell_area_um2,6882.42
anadyr_chan_eco-rev_a,core_area_um2,16622.3
anadyr_chan_eco-rev_a,die_area_um2,17277.8
anadyr_chan_eco-rev_a,excepted_endpoints,0
anadyr_chan_eco-rev_a,exceptions,2
anadyr_chan_eco-rev_a,hold_slack_ns,0.006383
anadyr_chan_eco-rev_a,period_ns,1
anadyr_chan_eco-rev_a,power_mw,29.9916
anadyr_chan_eco-rev_a,setup_slack_ns,0.035426
anadyr_chan_eco-rev_a,synth_cells,37841
anadyr_chan_eco-rev_a,timed_endpoints,34258
anadyr_chan_eco-rev_a,wire_length_um,254838
anadyr_chan_eco-rev_b,bench_cycles,333711
anadyr_chan_eco-rev_b,bench_cycles_per_symbol,46
anadyr_chan_eco-rev_b,bench_products_per_cycle,8
anadyr_chan_eco-rev_b,bench_workload_from_ns,2235.4
anadyr_chan_eco-rev_b,bench_workload_to_ns,79558.8
anadyr_chan_eco-rev_b,cell_area_um2,6873.35
anadyr_chan_eco-rev_b,core_area_um2,15705.5
anadyr_chan_eco-rev_b,die_area_um2,16333.9
anadyr_chan_eco-rev_b,excepted_endpoints,0
anadyr_chan_eco-rev_b,exceptions,2
anadyr_chan_eco-rev_b,hold_slack_ns,0.007908
anadyr_chan_eco-rev_b,period_ns,1
anadyr_chan_eco-rev_b,power_mw,30.0404
anadyr_chan_eco-rev_b,setup_slack_ns,0.030714
anadyr_chan_eco-rev_b,synth_cells,37841
anadyr_chan_eco-rev_b,timed_endpoints,34258
anadyr_chan_eco-rev_b,wire_length_um,255317
anadyr_eq-rev_a,bench_cycles,333279
anadyr_eq-rev_a,bench_cycles_per_symbol,46
anadyr_eq-rev_a,bench_products_per_cycle,8
anadyr_eq-rev_a,bench_workload_from_ns,2203.4
anadyr_eq-rev_a,bench_workload_to_ns,79486.8
anadyr_eq-rev_a,cell_area_um2,4087.58
anadyr_eq-rev_a,core_area_um2,172810
anadyr_eq-rev_a,die_area_um2,175012
anadyr_eq-rev_a,error_loop_cycles,14
anadyr_eq-rev_a,excepted_endpoints,612
anadyr_eq-rev_a,exceptions,8
anadyr_eq-rev_a,hold_slack_ns,0.007616
anadyr_eq-rev_a,max_delays_ns,1
anadyr_eq-rev_a,period_ns,1
anadyr_eq-rev_a,power_mw,243.186
anadyr_eq-rev_a,setup_slack_ns,0.135642
anadyr_eq-rev_a,symbol_rate_msps,21.7391
anadyr_eq-rev_a,synth_cells,18021
anadyr_eq-rev_a,timed_endpoints,27960
anadyr_eq-rev_a,wire_length_um,277835
anadyr_eq-rev_b,bench_cycles,333279
anadyr_eq-rev_b,bench_cycles_per_symbol,46
anadyr_eq-rev_b,bench_products_per_cycle,8
anadyr_eq-rev_b,bench_workload_from_ns,2203.4
anadyr_eq-rev_b,bench_workload_to_ns,79486.8
anadyr_eq-rev_b,cell_area_um2,4239.4
anadyr_eq-rev_b,core_area_um2,164318
anadyr_eq-rev_b,die_area_um2,166492
anadyr_eq-rev_b,error_loop_cycles,14
anadyr_eq-rev_b,excepted_endpoints,612
anadyr_eq-rev_b,exceptions,8
anadyr_eq-rev_b,hold_slack_ns,0.008831
anadyr_eq-rev_b,max_delays_ns,1
anadyr_eq-rev_b,period_ns,1
anadyr_eq-rev_b,power_mw,243.571
anadyr_eq-rev_b,setup_slack_ns,0.077362
anadyr_eq-rev_b,symbol_rate_msps,21.7391
anadyr_eq-rev_b,synth_cells,18021
anadyr_eq-rev_b,timed_endpoints,27960
anadyr_eq-rev_b,wire_length_um,278973
anadyr_eq_eco-rev_a,bench_cycles,333711
anadyr_eq_eco-rev_a,bench_cycles_per_symbol,46
anadyr_eq_eco-rev_a,bench_products_per_cycle,8
anadyr_eq_eco-rev_a,bench_workload_from_ns,2235.4
anadyr_eq_eco-rev_a,bench_workload_to_ns,79558.8
anadyr_eq_eco-rev_a,cell_area_um2,4102.83
anadyr_eq_eco-rev_a,core_area_um2,172810
anadyr_eq_eco-rev_a,die_area_um2,175012
anadyr_eq_eco-rev_a,error_loop_cycles,14
anadyr_eq_eco-rev_a,excepted_endpoints,612
anadyr_eq_eco-rev_a,exceptions,8
anadyr_eq_eco-rev_a,hold_slack_ns,0.007608
anadyr_eq_eco-rev_a,max_delays_ns,1
anadyr_eq_eco-rev_a,period_ns,1
anadyr_eq_eco-rev_a,power_mw,244.574
anadyr_eq_eco-rev_a,setup_slack_ns,0.135375
anadyr_eq_eco-rev_a,symbol_rate_msps,21.7391
anadyr_eq_eco-rev_a,synth_cells,18114
anadyr_eq_eco-rev_a,timed_endpoints,27992
anadyr_eq_eco-rev_a,wire_length_um,279598
anadyr_eq_eco-rev_b,bench_cycles,333711
anadyr_eq_eco-rev_b,bench_cycles_per_symbol,46
anadyr_eq_eco-rev_b,bench_products_per_cycle,8
anadyr_eq_eco-rev_b,bench_workload_from_ns,2235.4
anadyr_eq_eco-rev_b,bench_workload_to_ns,79558.8
anadyr_eq_eco-rev_b,cell_area_um2,4254.25
anadyr_eq_eco-rev_b,core_area_um2,164318
anadyr_eq_eco-rev_b,die_area_um2,166492
anadyr_eq_eco-rev_b,error_loop_cycles,14
anadyr_eq_eco-rev_b,excepted_endpoints,612
anadyr_eq_eco-rev_b,exceptions,8
anadyr_eq_eco-rev_b,hold_slack_ns,0.008831
anadyr_eq_eco-rev_b,max_delays_ns,1
anadyr_eq_eco-rev_b,period_ns,1
anadyr_eq_eco-rev_b,power_mw,244.947
anadyr_eq_eco-rev_b,setup_slack_ns,0.07693
anadyr_eq_eco-rev_b,symbol_rate_msps,21.7391
anadyr_eq_eco-rev_b,synth_cells,18114
anadyr_eq_eco-rev_b,timed_endpoints,27992
anadyr_eq_eco-rev_b,wire_length_um,280679
