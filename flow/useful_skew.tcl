# useful skew
# A register that still misses setup after repair, while every path it launches has room, takes its
# clock later through a buffer on its leaf net, one buffer per net and round.
proc add_useful_skew {rounds launch_margin} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        # names first, since a later path search frees these path ends
        set failing {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
            lappend failing [get_full_name [$end pin]]
        }
        set groups {}
        foreach data_pin $failing {
            if {![regsub {/D$} $data_pin {} register]} continue
            set inst [$block findInst $register]
            if {$inst eq "NULL"} continue
            set clock_iterm [$inst findITerm CLK]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
            set launches [find_timing_paths -from [get_pins [escape_name $register]/CLK] -path_delay max]
            if {![llength $launches] || [[lindex $launches 0] slack] < $launch_margin} continue
            dict lappend groups [[$clock_iterm getNet] getName] [get_pins [escape_name $register]/CLK]
        }
        if {![dict size $groups]} break
        dict for {net pins} $groups {
            set x_sum 0
            set y_sum 0
            foreach pin $pins {
                lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
            set dbu [$block getDbUnitsPerMicron]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
                -location [list [expr {$x_sum / [llength $pins] / double($dbu)}] [expr {$y_sum / [llength $pins] / double($dbu)}]] \
                -buffer_name skew_buffer -net_name skew_clk
            incr added
            puts [format "useful skew, round %d: %d registers on %s" $round [llength $pins] $net]
        }
    }
    estimate_parasitics -placement
    return $added
}
