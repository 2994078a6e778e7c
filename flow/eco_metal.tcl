# procedures of the metal-only ECO stages: rewiring spare cells and routing only what changed

# master, place and orientation of every cell
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc check_cells {before} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
    }
    if {$changed || [llength [$block getInsts]] != [dict size $before]} {
        utl::error FLW 216 "$changed cells added, moved or resized, [dict size $before] before and [llength [$block getInsts]] after"
    }
    utl::info FLW 217 "every cell keeps its master, place and orientation"
}

# The global router follows the changes from here, so that only the nets they touch get new guides.
proc start_changes {} {
    global touched
    set touched {}
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.2
    set_global_routing_layer_adjustment M5-M7 0.15
    global_route -start_incremental
}

# The spare gates, the ties and the tie nets are dont_touch, and odb refuses to rewire those, so
# each one is released for its own connection and held again after it.
proc join_pin {inst pin net} {
    global touched
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched [$net getName] $net
    puts "[$inst getName]/$pin -> [$net getName]"
}

# a spare gate's output on a new net, its inputs on the given nets
proc gate {inst name args} {
    global touched
    foreach {pin net} $args { join_pin $inst $pin $net }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch $held
    dict set touched $name $net
    puts "[$inst getName]/Y -> $name"
    return $net
}

# Nets that an earlier attempt of the stage found unroutable where they were, one name a line in
# OUT.reroute, lose their wires with the changed nets, so that the incremental global route gives
# them new guides too.
proc route_changed {out} {
    global touched flow_dir
    set block [ord::get_db_block]
    set reroute $flow_dir/$out.reroute
    if {[file exists $reroute]} {
        set handle [open $reroute]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 219 "$reroute names $name, which is no net"
            }
            puts "$name routed again as well, as an earlier attempt asked"
            dict set touched $name $net
        }
        close $handle
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "[dict size $touched] nets to route again: [lsort [dict keys $touched]]"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/${out}_congestion.rpt

    # The incremental route can stop on a pin of an unchanged net whose access points all lie outside
    # the router's work box (DRT-1231). A second detailed route in the same session, with that net's
    # wires destroyed after the global route, left 33 shorts that no iteration removed (record 041),
    # so the stage instead names the net in OUT.reroute and exits with status 3, and make starts it
    # again from the base.
    set_thread_count $::env(FLOW_THREADS)
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/reports/${out}_drc.rpt -drc_report_iter_step 5 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
            utl::error FLW 213 "detailed route failed: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 214 "detailed route failed on $pin, which is no instance pin"
        }
        set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
        set handle [open $reroute a]
        puts $handle $name
        close $handle
        puts "$name added to $reroute, for $pin; the stage starts again"
        exit 3
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 215 "$violations routing violations after detailed route"
    }
}

# free spare cells by cluster
# A gate is free while its output has no net, and a flip-flop while its D pin is on a tie net.
proc free_spares {} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(eco_spare_[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> prefix kind]} continue
        if {$kind eq "tielo"} continue
        if {$kind eq "dff"} {
            set free [string match *_tie_* [[[$inst findITerm D] getNet] getName]]
        } else {
            set free 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
            }
        }
        if {$free} { dict lappend clusters $prefix [list $kind $inst] }
    }
    return $clusters
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cluster nearest to the mean place of the given pins' cells that still has every kind needed;
# distance is the largest of its chosen cells' distances from that place. Of two clusters at the same
# distance the one of lower column, then lower row, is taken, so that a rebuilt base gets the same.
proc take_spares {name needs pins} {
    global clusters
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [center [$iterm getInst]] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best ""
    dict for {prefix spares} $clusters {
        set taken {}
        set complete 1
        foreach {kind count} $needs {
            set found {}
            foreach spare $spares {
                if {[lindex $spare 0] eq $kind && [llength $found] < $count} { lappend found [lindex $spare 1] }
            }
            if {[llength $found] < $count} {
                set complete 0
                break
            }
            dict set taken $kind $found
        }
        if {!$complete} continue
        set distance 0
        dict for {kind cells} $taken {
            foreach inst $cells {
                lassign [center $inst] cx cy
                set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
            }
        }
        utl::info FLW 218 [format "%s: %s at %.1f um" $name $prefix [expr {$distance / double($dbu)}]]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $prefix < $best)} {
            set best $prefix
            set best_distance $distance
            set best_taken $taken
        }
    }
    if {$best eq ""} {
        utl::error FLW 210 "no spare cluster has the cells of $name: $needs"
    }
    set used {}
    dict for {kind cells} $best_taken { lappend used {*}$cells }
    set left {}
    foreach spare [dict get $clusters $best] {
        if {[lindex $spare 1] ni $used} { lappend left $spare }
    }
    dict set clusters $best $left
    utl::info FLW 211 [format "%s takes %s, %.1f um from its pins at most" $name $best \
        [expr {$best_distance / double($dbu)}]]
    return $best_taken
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 203 "[$net getName] has no driving cell"
}
