# Scan chain order by clock leaf, after the tree (sourced by flow/cts.tcl when SCAN_REORDER is 1).
#
# flow/scan_stitch.tcl orders each chain by location before the tree exists, so that neighbours on
# a chain hang on different leaves and clock gates. Where the capturing flop's clock arrives later
# than the launching flop's, the hop from QN to SI needs hold buffers: 2,502 of the 4,369 hold
# buffers of the tree stage of record 033 sat on such hops (flow/hold_buffer_report.tcl). Here each
# half of each chain, the north and the south run, is ordered again by leaf net: the leaves of a
# half are taken in the order of their mean position along the run, and each leaf's flops
# in order of position, so that most hops join two flops on one leaf. The first and last flop of
# each chain stay where they are, so that the chains keep their ends and their lengths.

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

proc scan_reorder_run {flops direction} {
    # leaf groups with their mean y, each flop with its y
    set groups [dict create]
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend groups $leaf [list $inst $y $x]
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members { incr sum [lindex $member 1] }
        lappend keyed [list $leaf [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real $direction -index 1 $keyed] {
        foreach member [lsort -integer $direction -index 1 [lindex $group 2]] {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

proc scan_reorder {block} {
    set ::scan_reorder_left {}
    set chains 0
    set hops_before 0
    set hops_after 0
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
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set middle [lrange $flops 1 end-1]
        set half [expr {[llength $middle] / 2}]
        set order [concat [list $first] \
            [scan_reorder_run [lrange $middle 0 [expr {$half - 1}]] -increasing] \
            [scan_reorder_run [lrange $middle $half end] -decreasing] [list $last]]
        if {[llength [lsort -unique $order]] != $count} {
            utl::error FLW 74 "scan reorder: chain $chain lost flops"
        }
        foreach pair_list [list $flops $order] counter {before after} {
            set changes 0
            for {set i 1} {$i < $count} {incr i} {
                if {[[[[lindex $pair_list $i] findITerm CLK] getNet] getName]
                        ne [[[[lindex $pair_list [expr {$i - 1}]] findITerm CLK] getNet] getName]} {
                    incr changes
                }
            }
            incr hops_$counter $changes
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
    utl::info FLW 77 "scan reorder: $chains chains, $total flops, hops between two leaves $hops_before before and $hops_after after, $removed buffers left without a load removed"
}

scan_reorder [ord::get_db_block]
