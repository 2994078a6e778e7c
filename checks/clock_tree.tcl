# clock tree targets on a database after the tree: insertion, skew, AXI4-Lite balance, SRAM clock advance
set database $::env(DATABASE)
set limits [dict create \
    insertion_ps [expr {[info exists ::env(INSERTION_MAX_PS)] ? $::env(INSERTION_MAX_PS) : 350.0}] \
    skew_ps [expr {[info exists ::env(SKEW_MAX_PS)] ? $::env(SKEW_MAX_PS) : 50.0}] \
    balance_ps [expr {[info exists ::env(BALANCE_MAX_PS)] ? $::env(BALANCE_MAX_PS) : 25.0}] \
    early_min_ps [expr {[info exists ::env(SRAM_EARLY_MIN_PS)] ? $::env(SRAM_EARLY_MIN_PS) : 30.0}] \
    early_min_fast_ps [expr {[info exists ::env(SRAM_EARLY_MIN_FAST_PS)] ? $::env(SRAM_EARLY_MIN_FAST_PS) : 0.0}] \
    early_max_ps [expr {[info exists ::env(SRAM_EARLY_MAX_PS)] ? $::env(SRAM_EARLY_MAX_PS) : 90.0}]]
set failures 0

proc verdict {ok target figure limit} {
    global failures
    puts [format "%-22s %-44s %-24s %s" $target $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr failures }
}

if {![file exists $database]} {
    puts "clock_tree: no database $database"
    exit 1
}
set ::env(FLOW_DIR) [file dirname $database]
source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
read_db $database
read_sdc constraints/func.sdc
set_flow_rc
set_propagated_clock [all_clocks]

# parasitics
# Extracted SPEF is read where given, else the global-route or placement estimate. A detail-routed
# database has lost its global routes, and an extraction made in this session once put the core
# tree's mean 145 ps earlier than the sign-off SPEF did (runs/015), so such a database needs the SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
    read_spef -corner SS $::env(SPEF_SS)
    read_spef -corner FF $::env(SPEF_FF)
    set source "SPEF"
} elseif {$routed} {
    puts "clock_tree: $database is routed; give its extracted SPEF as SPEF_SS and SPEF_FF"
    exit 1
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global-route estimate"
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}
puts "clock_tree: $database, parasitics from $source"

set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
foreach clock {clk axil_clk} {
    if {![dict exists $latencies $clock]} {
        puts "clock_tree: no register arrivals for $clock"
        exit 1
    }
}

proc summary {latencies clock corner} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] { lappend times [dict get $corners $corner] }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]
}

# insertion and skew
foreach corner {SS FF} {
    foreach clock {clk axil_clk} {
        lassign [summary $latencies $clock $corner] count low mean high
        set skew [expr {$high - $low}]
        puts [format "%-9s %-3s %6d sinks, min %6.1f mean %6.1f max %6.1f ps" $clock $corner $count $low $mean $high]
        if {$corner eq "SS"} {
            verdict [expr {$mean <= [dict get $limits insertion_ps]}] insertion_${clock} \
                [format "%.1f ps mean register arrival at SS" $mean] [format "at most %.0f ps" [dict get $limits insertion_ps]]
            verdict [expr {$skew <= [dict get $limits skew_ps]}] skew_${clock} \
                [format "%.1f ps at SS" $skew] [format "at most %.0f ps" [dict get $limits skew_ps]]
        }
    }
    lassign [summary $latencies clk $corner] count low core_mean high
    lassign [summary $latencies axil_clk $corner] count low axil_mean high
    set difference [expr {$axil_mean - $core_mean}]
    verdict [expr {abs($difference) <= [dict get $limits balance_ps]}] axil_balance_$corner \
        [format "axil_clk mean %+.1f ps from clk" $difference] [format "within %.0f ps" [dict get $limits balance_ps]]
}

# SRAM clock ahead of the registers that drive it
set flop_latency {}
dict for {pin corners} [dict get $latencies clk] {
    dict set flop_latency [get_full_name [$pin instance]] $corners
}
set srams [lsort -unique [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
if {[llength $srams] != 6} {
    puts "clock_tree: [llength $srams] SRAMs found, 6 expected"
    exit 1
}
foreach inst $srams {
    set name [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_full_name [$start instance]} driver]} continue
        if {[dict exists $flop_latency $driver]} { lappend drivers $driver }
    }
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins [escape_name $name]/clk] vertices] 0] rise]
    foreach corner {SS FF} {
        set times {}
        foreach driver $drivers { lappend times [dict get $flop_latency $driver $corner] }
        if {![llength $times] || ![dict exists $arrival clk $corner]} {
            verdict 0 sram_early "$name $corner: no arrival" ""
            continue
        }
        set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
        set early [expr {($mean - [dict get $arrival clk $corner]) * 1e12}]
        # the read path needs the advance at SS, and the write hold margin bounds it at both corners
        set low [dict get $limits [expr {$corner eq "SS" ? "early_min_ps" : "early_min_fast_ps"}]]
        verdict [expr {$early >= $low && $early <= [dict get $limits early_max_ps]}] \
            sram_early_$corner [format "%s %.1f ps early" [lindex [split $name /] 1] $early] \
            [format "%.0f to %.0f ps early" $low [dict get $limits early_max_ps]]
    }
}

puts [expr {$failures ? "clock_tree: FAIL ($failures)" : "clock_tree: PASS"}]
exit [expr {$failures ? 1 : 0}]
