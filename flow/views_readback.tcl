# Slack of the final database at one corner (CORNER) under one constraint file (SDC), so that a
# hand-off SDC can be set beside the file it was written from. FREE_TEST_MODE=1 drives test_mode
# from the tester in place of its case analysis, as the flow's shift sessions do, but with its
# 1,000 ps counted from the clock pin, since a written SDC does not load the sign-off's procedures.
source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
set ::clock_tree_built 1
read_db $database
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {[info exists ::env(FREE_TEST_MODE)] && $::env(FREE_TEST_MODE)} {
    unset_case_analysis [get_ports test_mode]
    set_input_delay -clock clk 1000 [get_ports test_mode]
}
set_propagated_clock [all_clocks]
puts "readback: $::env(SDC) on $database at $corner"

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2

# endpoints without a constraint, by pin
set report $::env(REPORT)
utl::redirectFileBegin $report
check_setup -unconstrained_endpoints -verbose
utl::redirectFileEnd
set channel [open $report]
set pins {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+\S+/([A-Za-z_]\w*)(\[\d+\])?$} $line -> pin]} {
        dict incr pins $pin
    }
}
close $channel
set total [tcl::mathop::+ 0 {*}[dict values $pins]]
puts "unconstrained endpoints: $total cell pins ([join [lmap {pin count} $pins {string cat "$count $pin"}] {, }])"
