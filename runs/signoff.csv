name,figure,value
cotillion_mc,bench_block_cycles,92
cotillion_mc,bench_workload_excess_cycles,0
cotillion_mc,cell_area_um2,12528.5
cotillion_mc,core_area_um2,39419.7
cotillion_mc,die_area_um2,41159
cotillion_mc,excepted_endpoints,20
cotillion_mc,exceptions,12
cotillion_mc,hold_slack_ns,0.007973
cotillion_mc,max_delays_ns,7.667
cotillion_mc,period_ns,0.889
cotillion_mc,power_mw,48.2037
cotillion_mc,setup_slack_ns,0.007285
cotillion_mc,synth_cells,77102
cotillion_mc,timed_endpoints,52976
cotillion_mc,wire_length_um,427612
