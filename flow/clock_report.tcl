proc escape_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# register latency per clock and corner, SRAMs left out
proc report_clock_arrivals {file} {
    set macros {fakeram_256x128 fakeram_256x64}
    set all [::clock_arrival::latencies $macros]
    set report [open $file w]
    puts $report [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
    set flop_latency {}
    dict for {clock pins} $all {
        set by_corner {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend by_corner $corner $time
                dict set flop_latency [get_full_name [$pin instance]] $clock $corner $time
            }
        }
        dict for {corner times} $by_corner {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $times] \
                [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
        }
    }

    # SRAM clock against the registers that drive its inputs
    puts $report ""
    puts $report [format "%-36s %-6s %8s %10s %10s %10s" SRAM corner drivers "clk ps" "drivers ps" "early ps"]
    foreach inst [lsort -unique [get_cells -hierarchical -filter "ref_name =~ fakeram*"]] {
        set name [get_full_name $inst]
        set clock_pin [get_pins [escape_name $name]/clk]
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set drivers {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[catch {get_full_name [$start instance]} driver]} continue
            if {[dict exists $flop_latency $driver clk]} { dict set drivers $driver [dict get $flop_latency $driver clk] }
        }
        set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        foreach corner {SS FF} {
            set times {}
            dict for {driver corners} $drivers {
                if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
            }
            if {![llength $times] || ![dict exists $arrival clk $corner]} {
                puts $report [format "%-36s %-6s %8d %10s" $name $corner [llength $times] "no arrival"]
                continue
            }
            set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
            set clock_time [dict get $arrival clk $corner]
            puts $report [format "%-36s %-6s %8d %10.1f %10.1f %10.1f" $name $corner [llength $times] \
                [expr {$clock_time * 1e12}] [expr {$mean * 1e12}] [expr {($mean - $clock_time) * 1e12}]]
        }
    }
    close $report
    puts [exec cat $file]
}
