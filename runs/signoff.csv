name,figure,value
rf_cluster,bench_operand_reads_per_cycle,2
rf_cluster,bench_push_beats_per_bus_cycle,1
rf_cluster,bench_read_latency_cycles,4
rf_cluster,bench_writebacks_per_cycle,1
rf_cluster,cell_area_um2,5119.59
rf_cluster,core_area_um2,105750
rf_cluster,die_area_um2,107274
rf_cluster,excepted_endpoints,546
rf_cluster,exceptions,14
rf_cluster,hold_slack_ns,0.010199
rf_cluster,max_delays_ns,1
rf_cluster,period_ns,1
rf_cluster,power_mw,324.034
rf_cluster,setup_slack_ns,0.117462
rf_cluster,synth_cells,30542
rf_cluster,timed_endpoints,47227
rf_cluster,wire_length_um,329422
rf_part,bench_cycles,3000
rf_part,bench_operand_reads_per_cycle,2
rf_part,bench_read_latency_cycles,4
rf_part,bench_writebacks_per_cycle,1
rf_part,cell_area_um2,3821.61
rf_part,core_area_um2,9472.86
rf_part,die_area_um2,9898.25
rf_part,excepted_endpoints,1488
rf_part,exceptions,6
rf_part,hold_slack_ns,0.007235
rf_part,max_delays_ns,1
rf_part,period_ns,1
rf_part,power_mw,38.9747
rf_part,setup_slack_ns,0.021687
rf_part,synth_cells,24237
rf_part,timed_endpoints,27243
rf_part,wire_length_um,215991
