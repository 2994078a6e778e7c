source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# layer adjustments
# The lower layers carry pin access and the rails' vias, so they lose more of their tracks than the
# upper ones, and the placer never sees these values.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15

global_route -guide_file $flow_dir/5_1_global_route.guide -congestion_iterations 50 \
    -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -allow_congestion -verbose

# timing on global-route estimates
estimate_parasitics -global_routing -spef_file $flow_dir/5_1_global_route.spef
set report $flow_dir/reports/5_1_global_route_func.txt
utl::redirectFileBegin $report
puts "5_1_global_route, func mode, SS and FF corners, global-route parasitics"
foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
utl::redirectFileEnd
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_arrivals $flow_dir/reports/5_1_clock_tree.txt

write_db $flow_dir/5_1_global_route.odb
