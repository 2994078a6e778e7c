source flow/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage $mode

if {$mode eq "shift"} {
    free_test_mode
}

estimate_parasitics -placement
set report $flow_dir/reports/${stage}_${mode}_$corner.txt
utl::redirectFileBegin $report
puts "$stage, $mode mode, $corner corner, placement parasitics"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wns -max -digits 1
report_wns -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
utl::redirectFileEnd
