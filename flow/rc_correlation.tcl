# One source of parasitics on a routed database: the sign-off SPEF, the placement estimate or the
# global-route estimate. flow/rc_correlation.py compares what the sessions write.
set database $::env(DATABASE)
set ::env(FLOW_DIR) [file dirname $database]
set parasitics $::env(PARASITICS)
set out $::env(OUT)
file mkdir $out

source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
load_stage [file rootname [file tail $database]] ""
set block [ord::get_db_block]

# flow RC
# The estimator keeps SI units (ohm/m and F/m).
set rc [open $out/${parasitics}_layer_rc.txt w]
set tech [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lassign [est::dblayer_wire_rc [$tech findLayer $name]] r c
    puts $rc [format "%s %.6g %.6g" $name [expr {$r * 1e-6}] [expr {$c * 1e9}]]
}
set scene [lindex [sta::scenes] 0]
puts $rc [format "signal %.6g %.6g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
puts $rc [format "clock %.6g %.6g" [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
close $rc

# parasitics
switch $parasitics {
    spef {
        read_spef -corner SS $::env(SPEF_SS)
        read_spef -corner FF $::env(SPEF_FF)
    }
    placement {
        estimate_parasitics -placement -spef_file $out/placement.spef
    }
    global_route {
        # On the routed database the global router printed nothing and left the estimate without
        # routes to the pins, so the detailed wires are removed first.
        foreach net [$block getNets] {
            if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.35
        set_global_routing_layer_adjustment M4 0.2
        set_global_routing_layer_adjustment M5-M7 0.15
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing -spef_file $out/global_route.spef
    }
    default {
        error "PARASITICS is spef, placement or global_route, not $parasitics"
    }
}

# The constraints are read after the parasitics, as in flow/eco.tcl, since the port budgets take
# their reference register from the arrivals at read time.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1

# clock arrivals
set arrivals [open $out/${parasitics}_arrivals.txt w]
dict for {clock pins} [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}] {
    dict for {pin corners} $pins {
        if {![dict exists $corners SS]} continue
        puts $arrivals [format "%s %s %.2f" $clock [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]]
    }
}
close $arrivals

# setup slack at every endpoint
set slacks [open $out/${parasitics}_slacks.txt w]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $slacks [format "%s %.2f" [get_full_name $pin] $slack]
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    puts $slacks [format "%s %.2f" [get_full_name $port] $slack]
}
close $slacks

# nets and routed lengths
# Only the SPEF session writes these, since they come from the routed wires.
if {$parasitics eq "spef"} {
    set nets [open $out/nets.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        puts $nets "[$net getName] [$net getSigType]"
    }
    close $nets
    write_def $out/routed.def
}
puts "rc_correlation $parasitics done"
