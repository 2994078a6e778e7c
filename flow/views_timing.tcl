# Timing model of the final database in one mode (MODE) at one corner (CORNER). Each corner has a
# session of its own, because with both loaded the fast model takes the slow clock-to-output.
source flow/setup.tcl
source flow/handoff_constraints.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1
read_db $database

# The SPEF is read before the constraints, so that port delays count from the register nearest the
# mean clock arrival on the extracted wires.
if {![info exists ::env(SPEF)]} {
    puts "views_timing: give the extracted SPEF of $database at $corner as SPEF"
    exit 1
}
read_spef $::env(SPEF)

# write_timing_model adds the clock port's driving cell to every arc, so the constraints are read
# without their drivers. The output loads are left out as well, because a port net keeps the load
# it was first timed with when the model writer sets the loads aside, and the constraints' 4 fF
# then stayed in every clock-to-output arc (8 to 11 ps at SS).
set mode $::env(MODE)
foreach command {set_driving_cell set_load} {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_handoff_constraints $mode
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]
puts "views_timing: $database in $mode mode at $corner, parasitics from $::env(SPEF)"

set model $views/cotillion_mc_${mode}_$corner.lib
write_timing_model -library_name cotillion_mc_${mode}_$corner -cell_name cotillion_mc $model

# The model lists the supply ports as plain inputs, which a netlist without supplies would leave
# open. They are rewritten as pg_pins at the corner's voltage.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views_timing: no nom_voltage in $model"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $group text]} {
        error "views_timing: no supply pin $supply in $model"
    }
}
# clock to output at the pin
# write_timing_model takes an output's delay and slew from its driver's table at a lumped load, so the
# wire from the driver to the pin is left out, which made the model up to 100 ps early at SS on
# ref_req_addr (1.5 kOhm of wire) with the table's largest load. Each rising_edge table is rewritten
# with the latest arrival and the slew at the pin, timed with the table's load on the port, without
# derates, as the model writer times. The SPEF is read again after each load, because a port net
# keeps the load it was first timed with.
unset_timing_derate
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
    set_output_delay 0 -clock $clock -add_delay $outputs
}
set loads {}
foreach {line list} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    lappend loads {*}[lmap load [split $list ,] {string trim $load}]
}
set loads [lsort -real -unique $loads]
set at_pin {}
foreach load $loads {
    set_load $load $outputs
    read_spef $::env(SPEF)
    foreach port $outputs {
        foreach clock $clocks {
            foreach rf {rise fall} {
                set latest ""
                foreach end [find_timing_paths -rise_from [get_clocks $clock] -${rf}_to $port -path_delay max \
                        -group_path_count 2 -endpoint_path_count 2] {
                    if {[get_name [$end target_clk]] eq $clock
                            && ($latest eq "" || [$end data_arrival_time] > [$latest data_arrival_time])} {
                        set latest $end
                    }
                }
                if {$latest ne ""} {
                    set key [list [get_name $port] $clock $rf]
                    dict lappend at_pin $key delay [expr {[$latest data_arrival_time] * 1e12}] \
                        slew [get_property $port slew_max_$rf]
                }
            }
        }
    }
}

set lines {}
set pin ""
set rewritten 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
        set clock ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
        set table_loads [lmap load [split $index ,] {string trim $load}]
    } elseif {$type eq "rising_edge" && [regexp {^(\s*)values\("[^"]*"\)(.*)$} $line -> indent tail]} {
        set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set quantity [expr {[string match cell_* $table] ? "delay" : "slew"}]
        set key [list $pin $clock $rf]
        if {![dict exists $at_pin $key]} {
            error "views_timing: no path from $clock to the $rf of $pin for its $table table"
        }
        set values [lmap {name value} [dict get $at_pin $key] {expr {$name eq $quantity ? $value : [continue]}}]
        set timed [lmap load $loads value $values {list $load $value}]
        set row {}
        foreach load $table_loads {
            set index [lsearch -real -index 0 $timed $load]
            if {$index < 0} {
                error "views_timing: load $load of $pin's $table table was not timed"
            }
            lappend row [format %.5f [lindex $timed $index 1]]
        }
        set line "${indent}values(\"[join $row ,]\")$tail"
        incr rewritten
    }
    lappend lines $line
}
set expected [expr {2 * [dict size $at_pin]}]
if {$rewritten != $expected} {
    error "views_timing: $rewritten clock-to-output tables rewritten, $expected expected"
}
puts "views_timing: $rewritten clock-to-output and transition tables timed at the pin over loads $loads fF"

set channel [open $model w]
puts -nonewline $channel [join $lines \n]
close $channel
