# Scan chain order by clock leaf, after the tree (sourced by flow/cts.tcl when SCAN_REORDER is 1).
#
# flow/scan_stitch.tcl orders each chain by location before the tree exists, so that neighbours on
# a chain hang on different leaves and clock gates, and a hop from QN to SI whose capturing clock
# arrives later than its launching clock needs hold buffers. Here each chain keeps its flops and
# its first and last flop, and the flops between are taken one leaf net at a time: the leaves run
# north through the west half of the chain and back south through the east half, and each leaf is
# walked from the flop nearest the one before. Leaves overlap in height, so sorting each leaf's
# flops by height alone walks the same rows again for every leaf, which added 2.9% of routed wire
# in runs/035. The order is therefore shortened afterwards by reversing runs of flops that keep
# every leaf together.

# The scan flop whose SI a net reaches, through buffers, or "" where it reaches none.
proc scan_reorder_next {net} {
    set found ""
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                if {$found ne ""} {
                    utl::error FLW 71 "scan reorder: net [$net getName] reaches two SI pins"
                }
                set found $inst
            } elseif {[string match BUF* $master]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# whether a net reaches a port through buffers
proc scan_reorder_reaches {net bterm} {
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq [$bterm getNet]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend todo [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc scan_reorder_chain {block chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 70 "scan reorder: no scan_in or scan_out port for chain $chain"
    }
    set flops {}
    set next [scan_reorder_next [$input getNet]]
    while {$next ne ""} {
        lappend flops $next
        if {[llength $flops] > 100000} {
            utl::error FLW 73 "scan reorder: chain $chain does not end"
        }
        set next [scan_reorder_next [[$next findITerm QN] getNet]]
    }
    if {![llength $flops] || ![scan_reorder_reaches [[[lindex $flops end] findITerm QN] getNet] $output]} {
        utl::error FLW 72 "scan reorder: chain $chain does not reach scan_out"
    }
    return $flops
}

# each flop as {inst x y leaf}, x and y at the centre of the cell
proc scan_reorder_flop {inst} {
    set box [$inst getBBox]
    return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[[$inst findITerm CLK] getNet] getName]]
}

proc scan_reorder_length {order} {
    set length 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        lassign [lindex $order [expr {$i - 1}]] - x0 y0
        lassign [lindex $order $i] - x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc scan_reorder_leaves {first flops} {
    # leaves by their centre, west of the chain's median x north, the rest south
    set groups [dict create]
    set xs {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
        lappend xs [lindex $flop 1]
    }
    set median [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set north {}
    set south {}
    dict for {leaf members} $groups {
        set x_sum 0
        set y_sum 0
        foreach flop $members {
            incr x_sum [lindex $flop 1]
            incr y_sum [lindex $flop 2]
        }
        set x [expr {double($x_sum) / [llength $members]}]
        set y [expr {double($y_sum) / [llength $members]}]
        if {$x < $median} {
            lappend north [list $y $members]
        } else {
            lappend south [list $y $members]
        }
    }

    # each leaf by nearest neighbour from the flop before it
    set order [list $first]
    lassign $first - x y
    foreach group [concat [lsort -real -increasing -index 0 $north] [lsort -real -decreasing -index 0 $south]] {
        set left [lindex $group 1]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            lassign $flop - x y
        }
    }
    return $order
}

# Two-opt with the first and last flop held. A run is reversed only within one leaf or between two
# leaf boundaries, so that every leaf's flops stay together.
proc scan_reorder_shorten {order} {
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            lassign [lindex $order [expr {$i - 1}]] - x0 y0 leaf0
            lassign [lindex $order $i] - x1 y1 leaf1
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                lassign [lindex $order $j] - x2 y2 leaf2
                if {$leaf2 ne $leaf1 && $leaf0 eq $leaf1} continue
                lassign [lindex $order [expr {$j + 1}]] - x3 y3 leaf3
                if {$leaf2 ne $leaf1 && $leaf2 eq $leaf3} continue
                set gain [expr {abs($x1 - $x0) + abs($y1 - $y0) + abs($x3 - $x2) + abs($y3 - $y2)
                    - abs($x2 - $x0) - abs($y2 - $y0) - abs($x3 - $x1) - abs($y3 - $y1)}]
                if {$gain > 0} {
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    lassign [lindex $order $i] - x1 y1 leaf1
                    set improved 1
                }
            }
        }
    }
    return $order
}

proc scan_reorder {block} {
    set ::scan_reorder_left {}
    set chains 0
    set hops_before 0
    set hops_after 0
    set length_before 0
    set length_after 0
    set total 0
    while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        incr chains
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [scan_reorder_chain $block $chain]
        set count [llength $flops]
        incr total $count
        if {$count < 4} {
            continue
        }
        set records {}
        foreach inst $flops {
            lappend records [scan_reorder_flop $inst]
        }
        set middle [scan_reorder_leaves [lindex $records 0] [lrange $records 1 end-1]]
        set ordered [scan_reorder_shorten [concat $middle [list [lindex $records end]]]]
        if {[llength [lsort -unique $ordered]] != $count} {
            utl::error FLW 74 "scan reorder: chain $chain lost flops"
        }
        foreach pair_list [list $records $ordered] counter {before after} {
            for {set i 1} {$i < $count} {incr i} {
                if {[lindex $pair_list $i 3] ne [lindex $pair_list [expr {$i - 1}] 3]} {
                    incr hops_$counter
                }
            }
            incr length_$counter [scan_reorder_length $pair_list]
        }
        set order {}
        foreach record $ordered {
            lappend order [lindex $record 0]
        }

        # rewire: each SI from its new predecessor's QN, the first flop's SI stays on scan_in
        for {set i 1} {$i < $count} {incr i} {
            set si [[lindex $order $i] findITerm SI]
            set source [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
            if {[$si getNet] ne $source} {
                lappend ::scan_reorder_left [$si getNet]
                $si disconnect
                $si connect $source
            }
        }
    }
    # buffers that served SI alone and now drive nothing
    set removed 0
    set todo $::scan_reorder_left
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        lappend todo $upstream
    }
    # every chain traced again after the rewiring, with its length unchanged
    set traced 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        incr traced [llength [scan_reorder_chain $block $chain]]
    }
    if {$traced != $total} {
        utl::error FLW 76 "scan reorder: $traced flops on the chains after the reorder, $total before"
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 77 [format "scan reorder: %d chains, %d flops, hops between two leaves %d before and %d after,\
        hop length %.0f um before and %.0f um after, %d buffers left without a load removed" $chains $total \
        $hops_before $hops_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $removed]
}

scan_reorder [ord::get_db_block]
