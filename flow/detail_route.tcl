# Detailed route, then antenna repair by diodes with a reroute of the touched nets.
source flow/corners.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
read_guides $flow_dir/5_1_global_route.guide

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
set drt_args [list -output_drc $flow_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1]
detailed_route {*}$drt_args

# antennas
set iteration 0
while {[check_antennas] && $iteration < 3} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$drt_args
    incr iteration
}
check_antennas -report_file $flow_dir/reports/5_2_antennas.txt
write_db $flow_dir/5_2_route.odb
