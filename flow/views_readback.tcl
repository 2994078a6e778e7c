# Slack and unconstrained endpoints of the final database at one corner (CORNER) under one constraint
# file (SDC), read with the kit's Liberty as installed, as a chip's timer would read it.
# FREE_TEST_MODE=1 times the file as the flow's shift sessions do, with test_mode driven from the
# tester. STRICT=1 fails on any unconstrained endpoint outside the list below.
source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
set strict [expr {[info exists ::env(STRICT)] && $::env(STRICT)}]
set ::clock_tree_built 1
read_db $database
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {[info exists ::env(FREE_TEST_MODE)] && $::env(FREE_TEST_MODE)} {
    free_test_mode
}
set_propagated_clock [all_clocks]
puts "readback: $::env(SDC) on $database at $corner"

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2
foreach limit {max min} {
    set path [lindex [find_timing_paths -path_delay $limit -group_path_count 1 -sort_by_slack] 0]
    puts "worst $limit path: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# The first stage of each reset synchronizer samples the asynchronous reset pin, which has no clock.
set allowed {
    u_core_reset_sync/stage1_n$_DFF_P_/D
    u_axil_reset_sync/stage1_n$_DFF_P_/D
}

# endpoints without a constraint
set report $::env(REPORT)
utl::redirectFileBegin $report
check_setup -unconstrained_endpoints -verbose
utl::redirectFileEnd
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set endpoints {}
set declared ""
foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> declared]} {
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend endpoints $endpoint
    } elseif {[string trim $line] ne ""} {
        puts "readback: unparsed line in $report: $line"
        exit 1
    }
}
if {$declared eq "" && [llength $endpoints]} {
    puts "readback: $report lists endpoints without their count"
    exit 1
}
if {$declared ne "" && $declared != [llength $endpoints]} {
    puts "readback: $report declares $declared endpoints and lists [llength $endpoints]"
    exit 1
}

set pins {}
foreach endpoint $endpoints {
    if {![regexp {/([A-Za-z_]\w*)(\[\d+\])?$} $endpoint -> pin]} {
        set pin port
    }
    dict incr pins $pin
}
set others [lmap endpoint $endpoints {expr {$endpoint in $allowed ? [continue] : $endpoint}}]
set summary [join [lmap {pin count} $pins {string cat "$count $pin"}] {, }]
puts "unconstrained endpoints: [llength $endpoints] ($summary), [llength $others] outside the allowed list"
if {$strict} {
    if {[llength $others]} {
        puts "readback: FAIL, [llength $others] unconstrained endpoints outside the reset synchronizers' first stages, first [lrange $others 0 4]"
        exit 1
    }
    puts "readback: PASS"
}
