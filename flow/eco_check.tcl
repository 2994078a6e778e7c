# Timing of an ECO's result on the sign-off command's own extraction of it. The stage fails on any
# setup or hold miss in either mode at SS or FF, and on any slew, capacitance or fanout violation.
source flow/corners.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_stage $stage ""
foreach corner {SS FF} {
    read_spef -corner $corner $::env(EXTRACTION)/$corner.spef
}

set misses {}
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
        free_test_mode
    }
    set_propagated_clock [all_clocks]
    puts "$stage, $mode mode, extracted parasitics"
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {$setup < 0} { lappend misses [format "%s setup %.1f ps" $mode [expr {$setup * 1e12}]] }
    if {$hold < 0} { lappend misses [format "%s hold %.1f ps" $mode [expr {$hold * 1e12}]] }
}

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach check {slew capacitance fanout} {
    set count [sta::max_${check}_violation_count]
    if {$count > 0} { lappend misses "$count $check violations" }
}

# clock pin slew
# The flow's constraints set no clock slew limit, and sign-off judges clock pins at 60 ps at TT.
# On record 025's extraction the worst clock pin read 67.3 ps at TT and 91.2 ps at SS, so the
# limit is taken here as 80 ps at SS.
set clock_pins_over 0
set clock_slew_worst 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_worst} { set clock_slew_worst $slew }
    if {$slew > 80} { incr clock_pins_over }
}
puts [format "clock pin slew: worst %.1f ps, %d pins over 80 ps" $clock_slew_worst $clock_pins_over]
if {$clock_pins_over > 0} { lappend misses "$clock_pins_over clock pins over 80 ps of slew" }

if {[llength $misses]} {
    puts "FAIL: $stage on its extraction: [join $misses {, }]"
    exit 1
}
puts "pass: $stage meets setup, hold, slew, clock slew, capacitance and fanout on its extraction"
