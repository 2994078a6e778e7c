# Hold buffers of a database by path class and by mode.
#
# repair_timing -hold names its buffers hold1, hold2 and so on. Each one sits on a chain of buffers
# between a driver and one or more sinks. The chain is followed forward through buffers to the sink
# pins and backward through buffers to the driver, and the buffer is classed by what it meets:
#
#   scan input     every sink is a scan flop's SI pin or the scan_out port; SI is used in shift
#                  mode only, but its hold check is timed in both modes
#   reset          the driver is a reset register or a reset synchronizer stage, or the rst_n or
#                  axil_rst_n port
#   SRAM input     a sink is an SRAM pin
#   clock gate     a sink is a clock gate's enable
#   output port    a sink is an output port other than scan_out
#   functional     every other buffer: data into D pins from flops, SRAM outputs or input ports
#
# Every sink pin's hold slack (in the kit's unit, ps) is read in each mode at the corner loaded (CORNER, FF by default),
# on the SPEF given (SPEF) or on placement estimates, and the buffer's binding mode is the mode in
# which its least sink slack is lower, or both where the two lie within 1 ps. The counts are
# printed by class and mode and by class and driver (flop, logic, SRAM or the input bus), and each
# buffer is written to TSV (a row per buffer).
source flow/setup.tcl
source flow/handoff_constraints.tcl
set database $::env(DATABASE)
set tsv $::env(TSV)
set ::clock_tree_built 1
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    set_flow_rc
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "hold_buffers: $database at $corner, $parasitics"
set started [clock seconds]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUFx* $master] || [string match HB*x* $master]}]
}

# the signal pins of an instance's net, without supplies
proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        return ""
    }
    return $net
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# sinks reached forward through buffers, as {kind name} pairs
proc sinks_of {net} {
    set sinks {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set out [output_iterm $inst]
                if {$out ne "" && [set next [net_of $out]] ne ""} {
                    lappend todo $next
                }
                continue
            }
            lappend sinks [list iterm "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

# the driver reached backward through buffers, as {kind name master}
proc driver_of {net} {
    for {set steps 0} {$steps < 200} {incr steps} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] ""]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none [$net getName] ""]
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list iterm "[$inst getName]/[[$driver getMTerm] getName]" [[$inst getMaster] getName]]
        }
        set in [input_iterm $inst]
        if {$in eq "" || [set net [net_of $in]] eq ""} {
            return [list none [$inst getName] ""]
        }
    }
    return [list none [$net getName] ""]
}

proc is_reset_driver {kind name} {
    if {$kind eq "port"} {
        return [expr {$name in {rst_n axil_rst_n}}]
    }
    set inst [file dirname $name]
    return [regexp {^(core_reset_root|axil_reset_root|reset_[a-z_]+(\[\d+\])?|u_(core|axil)_reset_sync/stage[12]_n)$} \
        [string map {\\ ""} $inst]]
}

proc sink_class {sink masters} {
    lassign $sink kind name
    if {$kind eq "port"} {
        return [expr {[string match scan_out* $name] ? "scan" : "output"}]
    }
    set pin [file tail $name]
    set master [dict get $masters [file dirname $name]]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match SDF* $master] && $pin eq "SI"} {
        return scan
    }
    if {[string match SDF* $master] && $pin eq "SE"} {
        return scan_enable
    }
    return data
}

# the buffers and their chains
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    puts "hold_buffers: no hold buffer in $database"
    exit 1
}
set rows {}
foreach inst $buffers {
    set in [input_iterm $inst]
    set out [output_iterm $inst]
    if {$in eq "" || $out eq "" || [net_of $in] eq "" || [net_of $out] eq ""} {
        puts "hold_buffers: [$inst getName] is not connected as a buffer"
        exit 1
    }
    set sinks [sinks_of [net_of $out]]
    if {![llength $sinks]} {
        puts "hold_buffers: [$inst getName] reaches no sink"
        exit 1
    }
    lassign [driver_of [net_of $in]] driver_kind driver driver_master
    if {$driver_kind eq "none"} {
        puts "hold_buffers: [$inst getName] has no driver ($driver)"
        exit 1
    }
    set kinds [lsort -unique [lmap sink $sinks {sink_class $sink $masters}]]
    if {[is_reset_driver $driver_kind $driver]} {
        set class reset
    } elseif {$kinds eq "scan"} {
        set class "scan input"
    } elseif {"sram" in $kinds} {
        set class "SRAM input"
    } elseif {"gate" in $kinds} {
        set class "clock gate"
    } elseif {"output" in $kinds} {
        set class "output port"
    } elseif {"scan_enable" in $kinds} {
        set class "scan enable"
    } else {
        set class functional
    }
    if {$driver_kind eq "port"} {
        regsub {\[\d+\]$} $driver "" bus
        set driver_type "port $bus"
    } elseif {[string match SDF* $driver_master] || [string match DFF* $driver_master]} {
        set driver_type flop
    } elseif {[string match fakeram* $driver_master]} {
        set driver_type SRAM
    } else {
        set driver_type logic
    }
    lappend rows [dict create name [$inst getName] master [[$inst getMaster] getName] class $class \
        driver $driver driver_type $driver_type sinks $sinks]
}

puts "hold_buffers: [llength $rows] chains traced, [expr {[clock seconds] - $started}] s"

# hold slack at each sink in each mode
set modes {func shift}
set sink_slack [dict create]
foreach mode $modes {
    read_handoff_constraints $mode
    set_propagated_clock [all_clocks]
    foreach row $rows {
        foreach sink [dict get $row sinks] {
            lassign $sink kind name
            if {[dict exists $sink_slack $mode $name]} {
                continue
            }
            if {$kind eq "port"} {
                set object [get_ports -quiet $name]
            } else {
                set object [sta::find_pin $name]
            }
            if {$object eq "NULL" || $object eq ""} {
                puts "hold_buffers: the timer has no $kind $name"
                exit 1
            }
            set slack [get_property $object slack_min]
            dict set sink_slack $mode $name $slack
        }
    }
    puts "hold_buffers: $mode mode timed, [expr {[clock seconds] - $started}] s"
}

# binding mode and tables
set by_class [dict create]
set by_driver [dict create]
set channel [open $tsv w]
puts $channel "buffer\tcell\tclass\tmode\tdriver\tdriver_type\tsinks\tfunc_slack_ps\tshift_slack_ps\tfirst_sink"
foreach row $rows {
    set least [dict create]
    foreach mode $modes {
        set worst ""
        foreach sink [dict get $row sinks] {
            set slack [dict get $sink_slack $mode [lindex $sink 1]]
            if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
        dict set least $mode $worst
    }
    set func [dict get $least func]
    set shift [dict get $least shift]
    if {$func eq "" && $shift eq ""} {
        set mode untimed
    } elseif {$func ne "" && $shift ne "" && abs($func - $shift) < 1.0} {
        set mode both
    } elseif {$shift eq "" || ($func ne "" && $func < $shift)} {
        set mode func
    } else {
        set mode shift
    }
    set class [dict get $row class]
    dict incr by_class [list $class $mode]
    dict incr by_driver [list $class [dict get $row driver_type]]
    set format_ps {apply {{value} {expr {$value eq "" ? "-" : [format %.1f $value]}}}}
    puts $channel [join [list [dict get $row name] [dict get $row master] $class $mode [dict get $row driver] \
        [dict get $row driver_type] [llength [dict get $row sinks]] [{*}$format_ps $func] [{*}$format_ps $shift] \
        [lindex [dict get $row sinks] 0 1]] \t]
}
close $channel

set total [llength $rows]
puts [format "hold_buffers: %d buffers in %s" $total $database]
puts [format "%-14s %8s %8s %8s %8s %8s %7s" class func shift both untimed total share]
set classes {functional "scan input" reset "SRAM input" "clock gate" "output port" "scan enable"}
foreach class $classes {
    set counts [lmap mode {func shift both untimed} {
        expr {[dict exists $by_class [list $class $mode]] ? [dict get $by_class [list $class $mode]] : 0}
    }]
    set sum [tcl::mathop::+ {*}$counts]
    puts [format "%-14s %8d %8d %8d %8d %8d %6.1f%%" $class {*}$counts $sum [expr {100.0 * $sum / $total}]]
}
puts "drivers by class:"
foreach key [lsort [dict keys $by_driver]] {
    puts [format "  %-14s %-20s %6d" {*}$key [dict get $by_driver $key]]
}
