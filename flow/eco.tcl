# Timing ECO on the routed database, on the sign-off command's own extraction of it.
source flow/corners.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
load_stage $eco_from ""
set block [ord::get_db_block]

# The constraints are read after the parasitics, because the port budgets' reference register is
# chosen from the arrivals at read time. Read before them, it sat 12 ps early and setup read about
# 7 ps better than sign-off did (runs/019).
set extraction $::env(ECO_EXTRACTION)
foreach corner {SS FF} {
    read_spef -corner $corner $extraction/$corner.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# repair_design and the useful-skew buffers estimate the nets that they change from wire-load
# models (EST-0027). Setting the parasitics source to detailed_routing here, as repair_timing does
# for itself on a routed database, stopped repair_design with RSZ-0074 on a net that its global
# route did not reach (trial on the first round of runs/023), so it is left as it is.

proc report_slack {label} {
    puts "$label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# cells before the ECO
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

report_slack "func, $eco_from, before the ECO"
report_checks -path_delay max -scenes SS -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes FF -group_path_count 5 -format end -digits 1

# The global router follows the changes from here, so that only the nets they touch get new guides.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# slew and capacitance, with the margins of the placement repair
repair_design_fixed_flops -slew_margin 15 -cap_margin 15

# useful skew
# A register that captures a failing path and launches only paths with room is clocked later
# through a buffer on its leaf net. The ungated registers sit on branches up to 80 ps ahead of the
# tree's mean, while the port budgets count from that mean (runs/019).
set delay_cell BUFx2_ASAP7_75t_R
set launch_room 60.0
set skewed 0

# The register skew of each clock at SS is held to 50 ps, so a register is delayed only where it
# stays within 45 ps of its clock's earliest register, taking the delay cell as 35 ps at SS.
set skew_limit 45e-12
set delay_estimate 35e-12
proc register_clock_arrivals {} {
    set arrivals {}
    set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock [dict get $corners SS]]
        }
    }
    return $arrivals
}
set earliest {}
dict for {name entry} [register_clock_arrivals] {
    lassign $entry clock time
    if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} { dict set earliest $clock $time }
}
set held {}
foreach round {1 2 3} {
    set clock_arrivals [register_clock_arrivals]
    set registers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        set inst [[get_property $path_end endpoint] instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {![regexp {^S?DF} [get_property $inst ref_name]]} continue
        lappend registers [[sta::sta_to_db_inst $inst] getName]
    }
    set by_net {}
    foreach name [lsort -unique $registers] {
        set inst [$block findInst $name]
        set clock_pin [get_pins $name/CLK]
        set launch [find_timing_paths -from $clock_pin -path_delay max]
        if {[llength $launch] && [get_property [lindex $launch 0] slack] < $launch_room} continue
        if {![dict exists $clock_arrivals $name]} continue
        lassign [dict get $clock_arrivals $name] clock time
        if {$time + $delay_estimate > [dict get $earliest $clock] + $skew_limit} {
            dict set held $name 1
            continue
        }
        dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $name
    }
    if {![dict size $by_net]} break
    dict for {net names} $by_net {
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach name $names {
            lappend pins [get_pins $name/CLK]
            lassign [[$block findInst $name] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set count [llength $names]
        incr skewed
        insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins \
            -location [list [expr {$x_sum / $count / double($dbu)}] [expr {$y_sum / $count / double($dbu)}]] \
            -buffer_name eco_clock_delay_$skewed -net_name eco_clock_delayed_$skewed
    }
    puts "useful skew, round $round: [dict size $by_net] leaf nets, [llength [concat {*}[dict values $by_net]]] registers delayed, [dict size $held] held back by the skew limit so far"
    report_worst_slack -max -digits 1
}

# functional setup and hold
# No gate cloning here: a clone adds a load to a net that keeps its routed wire and gets only an
# estimate for the new branch. In the first round of runs/023 one clone of a coefficient inverter
# took the x1 scan register's QN from 3.0 to 5.5 fF on the routed result, 17 ps slower, and that
# path became the worst one (-13.9 ps).
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# shift-mode hold
read_sdc constraints/shift.sdc
free_test_mode
set_propagated_clock [all_clocks]
report_slack "shift, routed, before its hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
report_slack "func, after repair, routed parasitics where the nets kept their wires"

# placement of new and resized cells
# Cells that the repair left alone are locked, so that only new and resized cells move and the
# wires of every other net stay valid.
set locked {}
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend moving $inst
    }
}

# A pin without an access point stopped the route of the first round in record 025 (DRT-1231 on
# u_compound/_11766_/A). New and resized cells keep one clear site on each side, so that they
# cannot close the access to a neighbour's pins.
foreach inst $moving { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $moving { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets to route again
# Every net on a pin of a new, resized or moved cell loses its wires.
set changed 0
set changed_cells {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set removed 0
dict for {name values} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set own_nets [dict size $touched]

# neighbours
# A new or moved cell can take the access points of its neighbours' pins, and the router then
# stopped on such a pin of an unchanged net (DRT-1231, twice in the first round of runs/023). The
# nets of every cell within 1 um of a changed one in its row, or within 0.5 um in the rows above
# and below, are routed again as well.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set neighbours {}
foreach inst $changed_cells {
    set box [$inst getBBox]
    foreach {y reach} [list [$box yMin] $margin [expr {[$box yMin] - $row_height}] [expr {$margin / 2}] \
            [expr {[$box yMin] + $row_height}] [expr {$margin / 2}]] {
        if {![dict exists $rows $y]} continue
        foreach entry [dict get $rows $y] {
            lassign $entry low high other
            if {$high < [$box xMin] - $reach || $low > [$box xMax] + $reach} continue
            dict set neighbours [$other getName] $other
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "ECO: $changed cells new, resized or moved, $removed removed, $own_nets nets on them and\
    [expr {[dict size $touched] - $own_nets}] more on [dict size $neighbours] neighbouring cells to route again"

global_connect
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/${eco_to}_congestion.rpt

# every signal net routed again
# The first round of record 025 stopped on u_compound/_11766_/A (DRT-1231), a pin of an untouched
# net with no changed cell within 3 um, once the router ripped that net up. Signal nets lose their
# wires and keep their guides, so the route starts as the first detailed route did. Clock nets
# keep their wires unless a change touched them.
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
}
puts "ECO: $signal_nets signal nets to route again from their guides"
if {[dict size $touched]} {
    set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
    set_thread_count $threads
    detailed_route -output_drc $flow_dir/reports/${eco_to}_drc.rpt -drc_report_iter_step 5 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1

    # A route that ends with violations is no result.
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        error "ECO: $violations routing violations after detailed route"
    }
}

write_db $flow_dir/$eco_to.odb
