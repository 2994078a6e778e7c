# Detailed route. ASAP7's technology LEF has no antenna rules, so no antenna repair follows; this
# OpenROAD's check_antennas also hung after routing this block (runs/015).
source flow/corners.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
read_guides $flow_dir/5_1_global_route.guide

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1

write_db $flow_dir/5_2_route.odb
