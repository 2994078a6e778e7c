source flow/setup.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
load_stage 5_1_global_route ""

# The global-route estimates are written by that stage, one file a corner, since the routes
# themselves are not kept in the database. They are read before the constraints, whose port
# budgets take their reference register from the arrivals at read time.
read_spef $flow_dir/5_1_global_route_$corner.spef
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
    free_test_mode
}
set report $flow_dir/reports/5_1_global_route_${mode}_$corner.txt
utl::redirectFileBegin $report
puts "5_1_global_route, $mode mode, $corner corner, global-route parasitics"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 40 -slack_max 0 -format end -digits 1
report_checks -path_delay min -group_path_count 40 -slack_max 0 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -max -digits 1
report_wns -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
utl::redirectFileEnd
