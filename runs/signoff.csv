name,figure,value
cotillion_mc,bench_block_cycles,92
cotillion_mc,bench_workload_excess_cycles,0
cotillion_mc,cell_area_um2,13359.4
cotillion_mc,core_area_um2,39419.7
cotillion_mc,die_area_um2,41159
cotillion_mc,excepted_endpoints,20
cotillion_mc,exceptions,12
cotillion_mc,hold_slack_ns,0.009399
cotillion_mc,max_delays_ns,7.667
cotillion_mc,period_ns,0.889
cotillion_mc,power_mw,70.1745
cotillion_mc,setup_slack_ns,0.00875
cotillion_mc,synth_cells,79736
cotillion_mc,timed_endpoints,56072
cotillion_mc,wire_length_um,438309
