set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
read_db $database
set block [ord::get_db_block]

# Scan data leaves a flop on QN and may pass buffers and inverters placed by repair before it reaches
# the next SI, so each step of the trace follows those cells only and must end on exactly one SI pin
# or scan output.
proc next_links {net} {
    set links {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend links [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master_name] && $pin eq "SI"} {
            lappend links [list flop $inst 0]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name -> kind]} {
            set output_net ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set output_net [$candidate getNet]
                }
            }
            if {$output_net eq "" || $output_net eq "NULL"} {
                continue
            }
            foreach link [next_links $output_net] {
                lassign $link type object inverters
                lappend links [list $type $object [expr {$inverters + ($kind ne "BUF")}]]
            }
        }
    }
    return $links
}

set instance_count [llength [$block getInsts]]
set chains [open $out_dir/scan_chains.txt w]
set faults 0
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end "an unconnected QN after $length flops"
            break
        }
        set links [next_links $net]
        if {[llength $links] != 1} {
            set end "[llength $links] scan sinks on net [$net getName] after $length flops"
            break
        }
        lassign [lindex $links 0] type object step_inverters
        incr inverters $step_inverters
        if {$type eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set end "reaches $object after $length flops"
            } else {
                set end done
            }
            break
        }
        incr length
        if {$length > $instance_count} {
            set end "a loop"
            break
        }
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "done"} {
        puts "scan_netlist: chain $chain broken: $end"
        incr faults
        continue
    }
    puts $chains "$chain $length [expr {($length + $inverters) % 2}]"
    puts "scan_netlist: chain $chain: $length flops, $inverters inverters"
}
close $chains

write_verilog $out_dir/scan_netlist.v
if {$faults} {
    puts "scan_netlist: $faults chains broken"
    exit 1
}
