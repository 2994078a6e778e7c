source flow/setup.tcl
source flow/handoff_constraints.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set spef $::env(SPEF)
set derated [expr {[info exists ::env(DERATES)] && $::env(DERATES)}]
set name cotillion_mc_${mode}_$corner
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/$name.lib"}]
set folder $views/model_check
file mkdir $folder
set flat_file $folder/$name[expr {$derated ? "_derated" : ""}].flat.tsv
file delete $flat_file

# loads of the model's clock-to-output tables
set channel [open $model]
set loads {}
foreach {line list} [regexp -all -inline {index_1\("([^"]*)"\)} [read $channel]] {
    lappend loads {*}[lmap load [split $list ,] {string trim $load}]
}
close $channel
set loads [lsort -real -unique $loads]
if {![llength $loads]} {
    puts "timing_models: no load index in $model"
    exit 1
}

set ::clock_tree_built 1
read_db $database
read_spef $spef

# The constraints are read as the model writer sees them, without drivers, loads and port delays.
set left_out {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $left_out {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_handoff_constraints $mode
foreach command $left_out {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]

# no derates and no uncertainty, as in the model
if {!$derated} {
    unset_timing_derate
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set_clock_uncertainty 0 [all_clocks]
foreach from $clocks {
    foreach to $clocks {
        if {$from ne $to} {
            set_clock_uncertainty -setup 0 -from $from -to $to
            set_clock_uncertainty -hold 0 -from $from -to $to
        }
    }
}
puts "timing_models: $database in $mode mode at $corner, [expr {$derated ? "with" : "without"}] derates, loads $loads fF"

set rows {}
proc row {pin clock arc rf load value {driver ""} {detail ""}} {
    global rows
    lappend rows [join [list $pin $clock $arc $rf $load [format %.5f $value] $driver $detail] \t]
}
proc ps {seconds} {
    expr {$seconds * 1e12}
}

# setup and hold of each input
# Each input is launched at 0 ps from the clock of the registers it reaches, with no driver, so
# its slew is ideal. Setup is the capture edge less the setup slack, and hold the negated hold
# slack. An end under a set_max_delay -ignore_clock_latency has no clocked check, so it is
# recorded as a bound and the input is timed again with the bound lifted.
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
# The ends of one search are read before the next, which frees them.
proc input_ends {port clock} {
    set ends {}
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1] {
            if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} {
                continue
            }
            set edge [[$end target_clk_edge] transition]
            lappend ends [dict create rf $rf side [$end min_max] bound [$end is_path_delay] \
                slack [ps [$end slack]] edge [expr {$edge eq "^" ? "rise" : "fall"}] \
                time [ps [[$end target_clk_edge] time]] endpoint [get_full_name [$end pin]] \
                arrival [ps [$end data_arrival_time]] margin [ps [$end margin]]]
        }
    }
    return $ends
}
set bounded {}
foreach clock $clocks {
    set period [ps [[sta::find_clock $clock] period]]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        set pin [get_name $port]
        set ends [input_ends $port $clock]
        set bound 0
        foreach end $ends {
            if {[dict get $end bound]} {
                row $pin $clock setup_bound [dict get $end rf] - \
                    [expr {[dict get $end arrival] + [dict get $end margin]}] "" [dict get $end endpoint]
                set bound 1
            }
        }
        if {$bound} {
            unset_path_exceptions -setup -from $port
            lappend bounded $pin
            set ends [input_ends $port $clock]
        }
        foreach end $ends {
            dict with end {
                if {$side eq "max"} {
                    set capture [expr {$time > 0 ? $time : $time + $period}]
                    row $pin $clock setup_$edge $rf - [expr {$capture - $slack}] "" $endpoint
                } else {
                    row $pin $clock hold_$edge $rf - [expr {-$slack - $time}] "" $endpoint
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs
}
puts "timing_models: [llength $inputs] inputs timed, bounds lifted on [llength $bounded] ([join $bounded {, }])"

# insertion of each clock, over its registers' clock pins
foreach clock $clocks {
    set fall [ps [[sta::find_clock $clock] time fall]]
    foreach side {min max} {
        foreach rf {rise fall} {
            set offset [expr {$rf eq "rise" ? 0 : $fall}]
            set extreme ""
            foreach pin [all_registers -clock_pins -clock $clock] {
                set value [get_property $pin arrival_${side}_$rf]
                if {$value ne "" && ($extreme eq "" || [tcl::mathfunc::$side $value $extreme] != $extreme)} {
                    set extreme $value
                    set at $pin
                }
            }
            row $clock $clock ${side}_clock_tree_path $rf - [expr {$extreme - $offset}] "" [get_full_name $at]
        }
    }
}

# clock to output of each output at every load of the model's table
# Each load is set before the SPEF is read again, because a port net keeps the load it was first
# timed with. An output delay of 0 ps to each clock gives the latest and the earliest arrival from
# that clock's rising edge at the port. Beside the port's latest arrival and slew go the driver
# pin's arrival and the slew that the driver's table gives at the load the delay calculator made of
# the port net. The earliest arrival, which a Liberty model does not hold, is recorded with its
# startpoint as clock_to_output_early.
proc table_slew {from to rf} {
    sta::redirect_string_begin
    report_dcalc -from $from -to $to -digits 5
    set text [sta::redirect_string_end]
    regsub -all {\n\.{8,}\n} $text \x01 text
    foreach block [split $text \x01] {
        if {[regexp {[\^v] -> \S+ ([\^v])} $block -> edge] && $edge eq [expr {$rf eq "rise" ? "^" : "v"}]
                && [regexp {\nSlew = ([-0-9.eE+]+)} $block -> slew]} {
            return $slew
        }
    }
    error "timing_models: no $rf slew in the delay calculation of [get_full_name $from] to [get_full_name $to]"
}
set outputs [all_outputs]
foreach clock $clocks {
    set_output_delay 0 -clock $clock -add_delay $outputs
}
foreach load $loads {
    set_load $load $outputs
    read_spef $spef
    foreach port $outputs {
        set pin [get_name $port]
        foreach clock $clocks {
            foreach rf {rise fall} {
                set latest ""
                set earliest ""
                foreach end [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to $port -path_delay min_max \
                        -group_path_count 2 -endpoint_path_count 2] {
                    if {[get_name [$end target_clk]] ne $clock} {
                        continue
                    }
                    if {[$end min_max] eq "max"} {
                        if {$latest eq "" || [$end data_arrival_time] > [$latest data_arrival_time]} {
                            set latest $end
                        }
                    } elseif {$earliest eq "" || [$end data_arrival_time] < [$earliest data_arrival_time]} {
                        set earliest $end
                    }
                }
                if {$latest eq "" && $earliest eq ""} {
                    continue
                }
                if {$earliest ne ""} {
                    row $pin $clock clock_to_output_early $rf $load [ps [$earliest data_arrival_time]] "" \
                        [get_full_name [get_property $earliest startpoint]]
                }
                if {$latest eq ""} {
                    continue
                }
                set points [get_property $latest points]
                set driver [get_property [lindex $points end-1] pin]
                set driver_input [get_property [lindex $points end-2] pin]
                row $pin $clock clock_to_output $rf $load [ps [$latest data_arrival_time]] \
                    [get_property [lindex $points end-1] arrival] [get_full_name $driver]
                row $pin $clock transition $rf $load [get_property $port slew_max_$rf] \
                    [table_slew $driver_input $driver $rf] [get_full_name $driver]
            }
        }
    }
    puts "timing_models: outputs timed at $load fF"
}

set channel [open $flat_file w]
puts $channel "# $name flat, [expr {$derated ? "derated" : "no derates"}], $database, $spef"
puts $channel [join {pin clock arc rf load flat driver detail} \t]
puts $channel [join $rows \n]
puts $channel "# complete"
close $channel
puts "timing_models: [llength $rows] values in $flat_file"
