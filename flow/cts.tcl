source flow/corners.tcl
source flow/clock_report.tcl
load_stage 3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc standard_cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
    }
    return $area
}

# clock gate split
# A gate that feeds hundreds of registers sits at the top of its own subtree, so its clock pin arrives
# 250 ps or more ahead of its registers and its enable loses that time. Each wide gate is copied
# once for every group of at most gate_group registers, split by halving along the longer side,
# and each copy is placed at its group's centre, so that the subtree below it stays one or two
# levels deep.
set gate_group 32
proc split_sinks {iterms limit} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] [$iterm getId] $iterm]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend sorted [lindex $entry 2] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $gate_group} continue
    set groups [split_sinks $sinks $gate_group]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name [$gate getName]_part$index
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $net
        set x_sum 0
        set y_sum 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        $copy setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    set x_sum 0
    set y_sum 0
    foreach iterm [lindex $groups 0] {
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $gate setLocation [expr {$x_sum / [llength [lindex $groups 0]]}] [expr {$y_sum / [llength [lindex $groups 0]]}]
}
puts "clock gate split: [llength $gates] gates, $copies copies added"
detailed_placement
global_connect

# reference shuffle branch
# The input register and both rotation stages take their clock from one buffer, so that their
# paths, short in logic and long in wire, share one branch of the tree. The buffer is not one of the tree's own
# masters, since the tree builder skips a net that already drives one of those (CTS-0105).
set shuffle_pins {}
set x_sum 0
set y_sum 0
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {![string match u_ref_shuffle/* [$inst getName]]} continue
    lappend shuffle_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set count [llength $shuffle_pins]
puts "reference shuffle branch: $count clock pins"
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -load_pins $shuffle_pins \
    -location [list [expr {$x_sum / $count / double($dbu)}] [expr {$y_sum / $count / double($dbu)}]] \
    -buffer_name shuffle_clock_buffer -net_name shuffle_clk

# SRAM clock gates
# Each SRAM is clocked through a gate of its own. The tree builder would put the SRAMs on a macro
# tree of their own, clocked far ahead of their registers, so each SRAM gate's clock pin leaves the
# clock before the tree and is hung on it afterwards. sram_clock_pins holds those gate pins, and
# sram_of the SRAM behind each.
set sram_clock_pins {}
set sram_of {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]: clock pin not driven by a clock gate"
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    lappend sram_clock_pins $iterm
    dict set sram_of $iterm [$inst getName]
    $iterm disconnect
}

# clock gate strength
# The RTL's gates are the smallest RVT cell, which drives the leaf buffers below it slowly. The
# LVT x4 gate has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} { $gate swapMaster $gate_master }
}

# root buffer at the clock pin
# Without it the pin's driving cell drives the 100 um trunk to the tree's root, which put that root
# 120 ps after the pin at SS (runs/019).
set clock_port [$block findBTerm clk]
set box [$clock_port getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name clk_root_buffer -net_name clk_root

# clock tree
# The root nets get no non-default rule, since repair after the tree can stop on them (ODB-0445).
# Clock gates are clustered two at a time within 30 um. The default of four within 168 um gave the
# gated branches long leaf wires, and the tighter clusters took the latest register from 535 to
# 491 ps in a trial on the placement of runs/019.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
    -macro_clustering_size 2 -macro_clustering_max_diameter 30 -apply_ndr none

# gated branch drive
# Below a clock gate every buffer serves one group of at most 32 registers, and a BUFx8 there keeps
# the register clock pins within about 51 ps of slew at TT. On the layout of runs/029 this drew an
# estimated 1.8 mW less on the workload than the tree's BUFx12 (runs/031). The ungated tree keeps its
# BUFx12, because it drives the clock gates' pins, whose slew the ECO's check holds to 80 ps at SS.
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branch_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
            $inst swapMaster $branch_master
            incr branch_buffers
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
}
puts "gated branch drive: $branch_buffers buffers made BUFx8"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated tree nets, down from the port through buffers only
proc ungated_nets {block} {
    set ungated {}
    set queue [list [$block findNet clk]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend ungated $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $ungated
}

proc ungated_nets_below {net} {
    set names {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend names [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $names
}

proc net_arrival {net} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { return 0.0 }
    set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
}

proc net_distance {net x y} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} { return 1e9 }
    lassign [[$source getInst] getLocation] source_x source_y
    return [expr {abs($source_x - $x) + abs($source_y - $y)}]
}

proc pin_arrival {inst pin} {
    set sta_pin [get_pins [escape_name [$inst getName]]/$pin]
    return [dict get [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise] clk SS]
}

proc register_arrivals {} {
    set arrivals {}
    set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
    dict for {pin corners} [dict get $latencies clk] {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners SS]
    }
    return $arrivals
}

# The walk records, for each register, the delay of the builder's delay buffers above it
# (tree_padding), and for each delay buffer its own delay, the delay buffers above it and the
# registers below it.
proc walk_clock {net padding above} {
    global tree_padding delay_buffers
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            set padding_below $padding
            set above_below $above
            set delay_buffer [string match delaybuf_* $name]
            if {$delay_buffer} {
                set delay [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
                set padding_below [expr {$padding + $delay}]
                lappend above_below $name
            }
            set below {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below {*}[walk_clock [$output getNet] $padding_below $above_below]
                }
            }
            if {$delay_buffer} { dict set delay_buffers $name [list $delay $above $below] }
            lappend found {*}$below
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set tree_padding $name $padding
            lappend found $name
        }
    }
    return $found
}

proc walk_tree {block} {
    global tree_padding delay_buffers
    set tree_padding {}
    set delay_buffers {}
    sta::worst_slack_cmd max
    walk_clock [$block findNet clk] 0.0 {}
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# unpadded register arrivals
# An arrival less the builder's delay buffers above it is the earliest that its branch can give.
walk_tree $block
set arrivals [register_arrivals]
set unpadded {}
dict for {name padding} $tree_padding {
    dict set unpadded $name [expr {[dict get $arrivals $name] - $padding}]
}

# reference shuffle branch height
# The builder hangs the shuffle buffer on a leaf of the main tree and builds a tree of three
# levels below it, so the shuffle registers arrive about 80 ps after any other branch could, and
# the builder pads every other branch with delay buffers to meet them. The shuffle buffer is moved
# up to the ungated net whose arrival brings the shuffle registers' mean to the median unpadded
# arrival of the other registers. The search widens from 40 um, as for the SRAM taps below.
set shuffle_buffer [sta::sta_to_db_inst [lindex [get_cells shuffle_clock_buffer*] 0]]
set shuffle_input [$shuffle_buffer findITerm A]
set shuffle_nets [ungated_nets_below [[$shuffle_buffer findITerm Y] getNet]]
set shuffle_registers {}
set other_unpadded {}
dict for {name time} $unpadded {
    if {[string match u_ref_shuffle/* $name] && [[[[$block findInst $name] findITerm CLK] getNet] getName] in $shuffle_nets} {
        lappend shuffle_registers $name
    } else {
        lappend other_unpadded $time
    }
}
proc mean_of {names values} {
    set sum 0.0
    foreach name $names { set sum [expr {$sum + [dict get $values $name]}] }
    return [expr {$sum / [llength $names]}]
}
set shuffle_target [median $other_unpadded]
lassign [$shuffle_buffer getLocation] shuffle_x shuffle_y
set shuffle_reach [expr {40 * $dbu}]
set shuffle_best ""
foreach pass {1 2 3} {
    set shuffle_mean [mean_of $shuffle_registers $arrivals]
    set shuffle_error [expr {$shuffle_mean - $shuffle_target}]
    set net [$shuffle_input getNet]
    puts [format "shuffle pass %d: %d registers at %.1f ps against %.1f ps, hung on %s" $pass \
        [llength $shuffle_registers] [expr {$shuffle_mean * 1e12}] [expr {$shuffle_target * 1e12}] [$net getName]]
    if {$shuffle_best eq "" || abs($shuffle_error) < abs([lindex $shuffle_best 0])} { set shuffle_best [list $shuffle_error $net] }
    if {abs($shuffle_error) <= 10e-12 || $pass == 3} break
    set wire [expr {[pin_arrival $shuffle_buffer A] - [net_arrival $net]}]
    set wanted [expr {[pin_arrival $shuffle_buffer A] - $shuffle_error}]
    set best ""
    foreach limit [list $shuffle_reach [expr {2 * $shuffle_reach}] [expr {4 * $shuffle_reach}] 1e9] {
        foreach candidate [ungated_nets $block] {
            if {[$candidate getName] in $shuffle_nets} continue
            if {[net_distance $candidate $shuffle_x $shuffle_y] > $limit} continue
            set miss [expr {abs([net_arrival $candidate] + $wire - $wanted)}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $candidate $miss] }
        }
        if {$best ne "" && [lindex $best 1] <= 10e-12} break
    }
    $shuffle_input disconnect
    $shuffle_input connect [lindex $best 0]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [register_arrivals]
}
if {[lindex $shuffle_best 1] ne [$shuffle_input getNet]} {
    $shuffle_input disconnect
    $shuffle_input connect [lindex $shuffle_best 1]
    estimate_parasitics -placement
}
puts [format "reference shuffle branch: on %s, %.1f ps from its target" [[lindex $shuffle_best 1] getName] \
    [expr {[lindex $shuffle_best 0] * 1e12}]]

# delay buffer trim
# With the shuffle branch raised, most of the builder's delay buffers pad branches that no longer
# need them. Delay buffers are removed from the top down, in rounds, wherever every register below
# stays at or after the median unpadded arrival, and the leaf balance below lifts any group that
# remains early.
walk_tree $block
set arrivals [register_arrivals]
set unpadded {}
dict for {name padding} $tree_padding {
    dict set unpadded $name [expr {[dict get $arrivals $name] - $padding}]
}
set trim_floor [median [dict values $unpadded]]
set trimmed 0
foreach round {1 2 3 4 5 6 7 8 9 10} {
    set removed {}
    set by_depth [lsort -integer -index 1 [lmap {name entry} $delay_buffers { list $name [llength [lindex $entry 1]] }]]
    foreach pair $by_depth {
        set name [lindex $pair 0]
        lassign [dict get $delay_buffers $name] delay above below
        if {![llength $below]} continue
        set skip 0
        foreach ancestor $above {
            if {$ancestor in $removed} { set skip 1 }
        }
        if {$skip} continue
        set earliest [tcl::mathfunc::min {*}[lmap register $below { dict get $arrivals $register }]]
        if {$earliest - $delay < $trim_floor} continue
        lappend removed $name
    }
    if {![llength $removed]} break
    # remove_buffers strips every buffer of the design when given no instance, so the count is checked.
    set before_removal [llength [$block getInsts]]
    remove_buffers {*}$removed
    if {$before_removal - [llength [$block getInsts]] != [llength $removed]} {
        error "delay buffer trim: [llength $removed] buffers named, [expr {$before_removal - [llength [$block getInsts]]}] removed"
    }
    incr trimmed [llength $removed]
    estimate_parasitics -placement
    walk_tree $block
    set arrivals [register_arrivals]
}
set times [dict values $arrivals]
puts [format "delay buffer trim: %d of the builder's delay buffers removed, floor %.1f ps, registers from %.1f to %.1f ps" \
    $trimmed [expr {$trim_floor * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
set ungated [ungated_nets $block]

# SRAM clock taps
# Each SRAM gate is hung on the ungated tree net, driven from within 40 um of the gate, whose arrival
# lies closest to 60 ps before the mean of the registers that drive the SRAM. The SRAM has its own
# gate, so nets below another clock gate do not qualify.
set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
set flop_latency {}
dict for {pin corners} [dict get $latencies clk] {
    dict set flop_latency [get_full_name [$pin instance]] [dict get $corners SS]
}
set sram_advance 60e-12
# The first choice aims the tap net's driver ahead of the SRAM pin by the gate's delay and a short
# wire, about 70 ps at SS for the LVT x4 gate.
set gate_delay 70e-12
# The search widens from 40 um while no net comes within 20 ps of the target. Near the Cr SRAMs
# only register leaf nets lie within 40 um, and the nearest arrived 67 ps after the target.
set reach [expr {40 * $dbu}]
set tap_tolerance 20e-12
set sram_targets {}
set arrivals {}
foreach net $ungated { dict set arrivals $net [net_arrival $net] }
foreach iterm $sram_clock_pins {
    set name [dict get $sram_of $iterm]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[catch {get_full_name [$start instance]} driver]} continue
        if {[dict exists $flop_latency $driver]} { lappend times [dict get $flop_latency $driver] }
    }
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    set target [expr {$mean - $sram_advance}]
    set tap_target [expr {$target - $gate_delay}]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach limit [list $reach [expr {2 * $reach}] [expr {4 * $reach}] 1e9] {
        foreach net $ungated {
            if {[net_distance $net $x $y] > $limit} continue
            set arrival [dict get $arrivals $net]
            if {$best eq "" || abs($arrival - $tap_target) < abs([lindex $best 1] - $tap_target)} { set best [list $net $arrival] }
        }
        if {$best ne "" && abs([lindex $best 1] - $tap_target) <= $tap_tolerance} break
    }
    lassign $best net arrival
    $iterm connect $net
    dict set sram_targets $name [list $target $x $y]
    puts [format "%s: %d drivers, mean %.1f ps, hung on %s at %.1f ps, %.1f um away" $name [llength $times] \
        [expr {$mean * 1e12}] [$net getName] [expr {$arrival * 1e12}] [expr {[net_distance $net $x $y] / double($dbu)}]]
}

# second choice
# The first choice sees only the arrival at the tap net's driver, and the wire, the gate and the
# SRAM pin behind it add 20 to 60 ps. Each pin is therefore timed with all six hung, and a pin more than 10 ps off
# its target moves to the net whose driver arrival plus that same wire delay comes closest. A
# move can land further off than the net it left, so each pin ends on the best net that it was
# timed on.
set best_tap {}
foreach pass {1 2 3 4} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moves {}
    foreach iterm $sram_clock_pins {
        set name [dict get $sram_of $iterm]
        lassign [dict get $sram_targets $name] target x y
        set net [$iterm getNet]
        set pin [get_pins [escape_name $name]/clk]
        set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
        set wire [expr {$pin_arrival - [net_arrival $net]}]
        puts [format "pass %d: %s at %.1f ps against %.1f ps on %s" $pass $name [expr {$pin_arrival * 1e12}] \
            [expr {$target * 1e12}] [$net getName]]
        set error [expr {abs($pin_arrival - $target)}]
        if {![dict exists $best_tap $name] || $error < [lindex [dict get $best_tap $name] 0]} {
            dict set best_tap $name [list $error $net]
        }
        if {$error <= 10e-12 || $pass == 4} continue
        set best ""
        foreach limit [list $reach [expr {2 * $reach}] [expr {4 * $reach}]] {
            foreach candidate $ungated {
                if {[net_distance $candidate $x $y] > $limit} continue
                set predicted [expr {[net_arrival $candidate] + $wire}]
                if {$best eq "" || abs($predicted - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $candidate $predicted]
                }
            }
            if {$best ne "" && abs([lindex $best 1] - $target) <= $tap_tolerance} break
        }
        if {$best ne "" && [lindex $best 0] ne $net} { lappend moves $iterm [lindex $best 0] }
    }
    foreach {iterm net} $moves {
        $iterm disconnect
        $iterm connect $net
    }
    if {![llength $moves]} break
}
foreach iterm $sram_clock_pins {
    set name [dict get $sram_of $iterm]
    lassign [dict get $best_tap $name] error net
    if {$net ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "%s: on %s, %.1f ps off its target" $name [$net getName] [expr {$error * 1e12}]]
}

# leaf balance
# The builder balances the clock gates' subtrees coarsely, and one leaf group's mean arrival lay
# anywhere from 390 to 463 ps at SS (runs/023). Each leaf net whose registers' mean lies more
# than half a step ahead of the median gets a buffer at its driver, in rounds, so that the early
# groups meet the median and the latest groups alone set the skew. It follows the SRAM taps,
# whose pins load some leaf nets.
proc leaf_means {block} {
    set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram_256x64}]
    set all {}
    set groups {}
    dict for {pin corners} [dict get $latencies clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set time [dict get $corners SS]
        lappend all $time
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $time
    }
    set sorted [lsort -real $all]
    set means {}
    dict for {net times} $groups {
        dict set means $net [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return [list [lindex $sorted [expr {[llength $sorted] / 2}]] $means]
}

set step 20e-12
set leaf_buffers 0
foreach round {1 2 3 4} {
    sta::worst_slack_cmd max
    lassign [leaf_means $block] median means
    if {$round == 1} { set leaf_target $median }
    set lengthened 0
    dict for {net mean} $means {
        if {$leaf_target - $mean < $step / 2} continue
        set driver [[$block findNet $net] getFirstOutput]
        lassign [[$driver getInst] getLocation] x y
        # The new buffer drives the whole leaf, so it takes the cell of the buffer that drove the
        # leaf before it. A BUFx4f on leaves of 12 to 15 registers gave 67.3 ps of clock slew at
        # TT against 60 ps in the sign-off of record 025.
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $cell]} { set cell BUFx4f_ASAP7_75t_L }
        incr leaf_buffers
        insert_buffer -buffer_cell $cell -net $net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name leaf_delay_$leaf_buffers -net_name leaf_delayed_$leaf_buffers
        incr lengthened
    }
    estimate_parasitics -placement
    if {!$lengthened} break
}
puts [format "leaf balance: %d buffers, median %.1f ps" $leaf_buffers [expr {$leaf_target * 1e12}]]

# AXI4-Lite tree latency
# The tree builder balances each clock on its own, so the AXI4-Lite tree is lengthened at its root
# until its registers' mean arrival meets the core tree's. The buffers are LVT like the tree's, so
# that the two trees keep their balance at FF.
proc mean_latency {latencies clock corner} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] { lappend times [dict get $corners $corner] }
    return [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
}
set axil_mean [mean_latency $latencies axil_clk SS]
set probe ""
dict for {pin corners} [dict get $latencies axil_clk] {
    if {$probe eq "" || abs([dict get $corners SS] - $axil_mean) < abs([dict get $latencies axil_clk $probe SS] - $axil_mean)} {
        set probe $pin
    }
}
foreach corner {SS FF} {
    set root_offset($corner) [expr {[mean_latency $latencies axil_clk $corner] - [dict get $latencies axil_clk $probe $corner]}]
    set root_target($corner) [mean_latency $latencies clk $corner]
}
estimate_parasitics -placement
set delay_buffers 0
set root_location ""
foreach iterm [[$block findNet axil_clk] getITerms] {
    if {[$iterm isInputSignal]} { set root_location [[$iterm getInst] getLocation] }
}

# With the wire RC fitted to extraction, the estimate's gap between the two trees' means came
# within 1.6 ps of the sign-off SPEF's (runs/022), so the root aims at the core mean itself. The
# trees scale apart from SS to FF, and a count that met SS within half a step missed FF by 31.6 ps
# on the first layout with spare cells, so a buffer is added while it shrinks the larger of the
# two corners' gaps.
set root_step(SS) 25e-12
set root_step(FF) 12e-12
array unset root_arrival
while {$delay_buffers < 60} {
    sta::worst_slack_cmd max
    set gap 0
    set next_gap 0
    foreach corner {SS FF} {
        set time [expr {[dict get [::clock_arrival::at_vertex [lindex [$probe vertices] 0] rise] axil_clk $corner] + $root_offset($corner)}]
        if {[info exists root_arrival($corner)]} { set root_step($corner) [expr {$time - $root_arrival($corner)}] }
        set root_arrival($corner) $time
        set gap [expr {max($gap, abs($root_target($corner) - $time))}]
        set next_gap [expr {max($next_gap, abs($root_target($corner) - $time - $root_step($corner)))}]
    }
    if {$next_gap >= $gap} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net axil_clk \
        -location [list [expr {[lindex $root_location 0] / double($dbu)}] [expr {[lindex $root_location 1] / double($dbu)}]] \
        -buffer_name axil_clk_delay -net_name axil_clk_delayed
    incr delay_buffers
}
puts [format "AXI4-Lite root: %d delay buffers, mean arrival %.1f ps at SS and %.1f ps at FF against the core mean's %.1f and %.1f ps" \
    $delay_buffers [expr {$root_arrival(SS) * 1e12}] [expr {$root_arrival(FF) * 1e12}] [expr {$root_target(SS) * 1e12}] [expr {$root_target(FF) * 1e12}]]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
report_clock_arrivals $flow_dir/reports/4_cts_clock_tree.txt

# scan chains by clock leaf, ahead of the hold repair
# It is on by default. Any value of SCAN_REORDER but 1 turns it off, as in flow/flow.mk, which
# records the step among the stage's inputs only when it is on.
if {![info exists ::env(SCAN_REORDER)] || $::env(SCAN_REORDER) eq "1"} {
    source flow/scan_reorder.tcl
}

# design repair after the gate split
# The gate copies share their original's enable and test_mode nets, which the placement repair had
# buffered for one gate each, and those nets reached 0.76 ns of slew on the routed layout of
# runs/023. They are repaired again here, with test_mode freed as at placement.
free_test_mode
estimate_parasitics -placement
repair_design_fixed_flops -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports test_mode]

# post-tree constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 2 -digits 1
report_checks -path_delay min -scenes FF -group_path_count 2 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair
repair_timing -setup -setup_margin 10 -repair_tns 100
estimate_parasitics -placement
set before_hold [standard_cell_area $block]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# shift-mode hold
# The shift mode times the scan inputs into SI pins and the paths that test_mode opens, and its
# ports are referred to a mean arrival without the gated registers, so it is repaired on its own.
# Its 5 ns period leaves setup no say, so the functional setup is repaired again afterwards.
read_sdc constraints/shift.sdc
free_test_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
set after_hold [standard_cell_area $block]
puts [format "hold repair added %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [expr {($after_hold - $before_hold) / double($dbu * $dbu)}] \
    [expr {100.0 * ($after_hold - $before_hold) / $after_hold}] [expr {$after_hold / double($dbu * $dbu)}]]

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_arrivals $flow_dir/reports/4_cts_clock_tree_repaired.txt

write_db $flow_dir/4_cts.odb
