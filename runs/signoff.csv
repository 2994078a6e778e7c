name,figure,value
cotillion_mc,bench_block_cycles,92
cotillion_mc,bench_workload_excess_cycles,0
cotillion_mc,cell_area_um2,12473.6
cotillion_mc,core_area_um2,39419.7
cotillion_mc,die_area_um2,41159
cotillion_mc,excepted_endpoints,20
cotillion_mc,exceptions,12
cotillion_mc,hold_slack_ns,0.007345
cotillion_mc,max_delays_ns,7.667
cotillion_mc,period_ns,0.889
cotillion_mc,power_mw,47.7254
cotillion_mc,setup_slack_ns,0.010864
cotillion_mc,synth_cells,76770
cotillion_mc,timed_endpoints,52980
cotillion_mc,wire_length_um,429257
cotillion_mc-eco,bench_block_cycles,92
cotillion_mc-eco,bench_workload_excess_cycles,0
cotillion_mc-eco,cell_area_um2,12528.5
cotillion_mc-eco,core_area_um2,39419.7
cotillion_mc-eco,die_area_um2,41159
cotillion_mc-eco,excepted_endpoints,20
cotillion_mc-eco,exceptions,12
cotillion_mc-eco,hold_slack_ns,0.007459
cotillion_mc-eco,max_delays_ns,7.667
cotillion_mc-eco,period_ns,0.889
cotillion_mc-eco,power_mw,48.2035
cotillion_mc-eco,setup_slack_ns,0.009269
cotillion_mc-eco,synth_cells,77111
cotillion_mc-eco,timed_endpoints,52978
cotillion_mc-eco,wire_length_um,428028
