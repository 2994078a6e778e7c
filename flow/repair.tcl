source flow/setup.tcl
load_stage 3_2_scan_stitch
free_scan_enable

# scan ports
# The chains were stitched after the ports were buffered, so the scan ports get their buffers here.
# A chain's last register also feeds logic, so each scan_out gets a buffer of its own at the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction chain]} continue
    set net [$bterm getNet]
    if {$direction eq "in"} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_in_buffer \
            -net_name scan_in_net
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
}
global_connect

# tie cells
# The resizer leaves constant nets alone, and single tie cells drove up to 253 adder inputs
# (1.9 ns of slew in runs/019). A tie net with more than 8 loads is halved along the longer side
# of its loads until each group has 8 or fewer, and each group gets a tie cell of its own at its
# centre, which the detailed placement then legalizes.
proc split_by_location {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 0]
        lappend ys [lindex $load 1]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index 2 $loads]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

set tie_group 8
set tie_copies 0
set tie_nets 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    # spare ties stay as the spare stage placed them
    if {[$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [$iterm getId] $iterm]
        }
    }
    if {[llength $loads] <= $tie_group} continue
    incr tie_nets
    set groups [split_by_location $loads $tie_group]
    foreach group $groups {
        set x_sum 0
        set y_sum 0
        foreach load $group {
            incr x_sum [lindex $load 0]
            incr y_sum [lindex $load 1]
        }
        set x [expr {$x_sum / [llength $group]}]
        set y [expr {$y_sum / [llength $group]}]
        if {$group eq [lindex $groups 0]} {
            $inst setLocation $x $y
            continue
        }
        incr tie_copies
        set copy [odb::dbInst_create $block [$inst getMaster] tie_split_$tie_copies]
        set net [odb::dbNet_create $block tie_split_net_$tie_copies]
        foreach pin [$copy getITerms] {
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        foreach load $group {
            set iterm [lindex $load 3]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
}
puts "tie cells: $tie_copies added on $tie_nets nets"
global_connect

# design repair
# Both modes hold test_mode at a constant, and the resizer leaves a constant net alone, so it is
# freed here with scan_en for its buffer tree. The margins leave room for the routed wires, which
# put five clock-gate enables 2 ps over the slew limit in runs/019.
free_test_mode
estimate_parasitics -placement
repair_design_fixed_flops -slew_margin 15 -cap_margin 15

# scan_en and test_mode are static in functional mode, so their paths are left out of the timing repair
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ref_rsp_valid is budgeted from the tree's mean arrival, and the ungated registers it reaches in
# ref_fetch sat on a branch 74 ps ahead of that mean after the tree (runs/015). The tree stage now
# brings every early leaf to within half a step of the median, so its paths are repaired here with
# 25 ps less than their budget, about a buffer's delay.
set_input_delay {*}[at_mean_arrival clk] -max [expr {485 + 25}] [get_ports ref_rsp_valid]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $flow_dir/3_3_repair.odb
