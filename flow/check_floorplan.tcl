set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "pass $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc routing_level {layer} {
    return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}

# outline
set ratio [expr {$die_width / $die_height}]
verdict [expr {$ratio >= 1.0 && $ratio <= 1.3}] outline [format "%.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]

# starting utilization, from the synthesized netlist against this core
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $flow_dir/1_synth.odb
set start_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set start_area [expr {$start_area + [area_um2 [$inst getMaster]]}]
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set start_utilization [expr {100 * $start_area / $core_area}]
# The outline was frozen at 46% of the synthesis of that time, so the figure is reported against it.
puts [format "info utilization: %.1f%% at the start, against the outline frozen at 46%%" $start_utilization]
set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area_um2 [$inst getMaster]]}]
}
puts [format "info utilization: %.1f%% in this database" [expr {100 * $placed_area / $core_area}]]

# keep-out
set side [expr {round(15.0 * $dbu)}]
set keepout_x [expr {round((0.35 * $die_width - 7.5) * $dbu)}]
set keepout_y [expr {round((0.30 * $die_height - 7.5) * $dbu)}]
set keepout_end_x [expr {$keepout_x + $side}]
set keepout_end_y [expr {$keepout_y + $side}]
set keepout [list $keepout_x $keepout_y $keepout_end_x $keepout_end_y]

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y
        && [$box xMax] >= $keepout_end_x && [$box yMax] >= $keepout_end_y} {
        set blocked 1
    }
}
verdict $blocked keepout_blockage "hard placement blockage over the keep-out"

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y
        && [$box xMax] >= $keepout_end_x && [$box yMax] >= $keepout_end_y} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
verdict [expr {![llength $missing]}] keepout_obstructions "routing obstructions over the keep-out, missing on: $missing"

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances over it [lrange $intruders 0 4]"

# the lowest metal that a supply or wire shape touches
proc shape_level {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" && [catch {set via [$shape getBlockVia]}]} {
            set via [$shape getVia]
        }
        return [routing_level [$via getBottomLayer]]
    }
    return [routing_level [$shape getTechLayer]]
}

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set level [shape_level $box]
            if {$level >= 1 && $level <= 7 && [overlaps $box {*}$keepout]} {
                incr shapes
            }
        }
    }
}
verdict [expr {$shapes == 0}] keepout_supply "$shapes supply shapes on M1 to M7 over it"

set routed 0
set wired {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set level [shape_level $shape]
            if {$level >= 1 && $level <= 7 && [overlaps $shape {*}$keepout]} {
                lappend wired [$net getName]
            }
        }
    }
}
set wired [lsort -unique $wired]
verdict [expr {![llength $wired]}] keepout_signal \
    "[llength $wired] of $routed routed nets on M1 to M7 over it [lrange $wired 0 4]"

# pin sides
# Each group gets its edge, its stretch of that edge as fractions of the side, and the edge's layers.
set pin_rules {
    {ref_req_*} north 0.0 1.0 {M5 M7}
    {ref_rsp_*} north 0.30 0.75 {M5 M7}
    {s_job_* s_axil_* axil_clk axil_rst_n irq} west 0.0 1.0 {M4 M6}
    {m_pred_*} east 0.0 1.0 {M4 M6}
    {clk rst_n scan_en test_mode scan_in* scan_out*} south 0.05 0.45 {M5 M7}
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set rule ""
    foreach {patterns edge from to layers} $pin_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set rule [list $edge $from $to $layers]
            }
        }
        if {$rule ne ""} {
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign $rule edge from to layers
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set across_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]
            set across_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]
            switch $edge {
                north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along $across_x }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $across_x }
                east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $across_y }
                west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $across_y }
            }
            if {!$on_edge || $along < $from || $along > $to || $layer ni $layers} {
                lappend misplaced [format "%s (%s %.3f on %s)" $name $edge $along $layer]
            }
        }
    }
}
verdict [expr {![llength $misplaced]}] pin_sides \
    "$signal_pins signal pins, [llength $misplaced] off their edge, stretch or layers [lrange $misplaced 0 4]"

# park banks
# Two pair columns in the south-east corner, each pair facing a channel of about 15 um: the above
# bank mirrored (MY) to the west of it and the left bank (R0) to the east, Cb above Cr.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_park_(y|cb|cr)_(above|left)} [$inst getName] -> plane side]} {
        dict set banks $plane,$side $inst
    }
}
verdict [expr {[dict size $banks] == 6}] macro_count "[dict size $banks] park banks found"
set macro_faults {}
set macro_boxes {}
dict for {key inst} $banks {
    set box [$inst getBBox]
    set expected [expr {[string match *above $key] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend macro_faults "$key is [$inst getOrient], not $expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$key is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$key leaves the core"
    }
    lassign [$inst getLocation] x y
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend macro_faults "$key off the manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            lappend macro_faults "$key overlaps $other"
        }
    }
    lappend macro_boxes $key $box
    if {[overlaps $box {*}$keepout]} {
        lappend macro_faults "$key over the keep-out"
    }
}
if {[dict size $banks] == 6} {
    foreach plane {y cb cr} {
        set above [[dict get $banks $plane,above] getBBox]
        set left [[dict get $banks $plane,left] getBBox]
        set channel [expr {([$left xMin] - [$above xMax]) / double($dbu)}]
        if {$channel < 12.0 || $channel > 18.0 || [$left yMin] != [$above yMin]} {
            lappend macro_faults [format "%s pair: channel %.2f um" $plane $channel]
        }
    }
    set luma [[dict get $banks y,above] getBBox]
    set cb [[dict get $banks cb,above] getBBox]
    set cr [[dict get $banks cr,above] getBBox]
    if {[$cb yMin] < [$cr yMax] || [$cb xMin] != [$cr xMin] || [$cr xMin] < [$luma xMax]} {
        lappend macro_faults "the Cb pair does not stand on the Cr pair east of the luma pair"
    }
    set east [[dict get $banks cb,left] getBBox]
    if {[$core xMax] - [$east xMax] > $dbu || [$cr yMin] - [$core yMin] > $dbu || [$luma yMin] - [$core yMin] > $dbu} {
        lappend macro_faults "the banks are not in the south-east corner"
    }
    puts [format "info luma pair height %.2f um" [expr {[$luma getDY] / double($dbu)}]]
}
verdict [expr {![llength $macro_faults]}] macros "orientation, grid, overlap and arrangement [join $macro_faults {; }]"

# scan chains
# A chain is followed from its scan_in pin through buffers to one SI pin at a time, and from that
# flop's QN to the next, until it reaches its scan_out pin.
proc driven_inputs {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        set chain_of([$inst getName]) ""
    }
}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain == 15 ? "axil_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain breaks after $length flops"
            break
        }
        set inputs [driven_inputs $net]
        set next {}
        set reached_out 0
        foreach term $inputs {
            if {[string match *dbBTerm* $term]} {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    set reached_out 1
                }
            } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
                lappend next [$term getInst]
            }
        }
        if {$reached_out} {
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain has [llength $next] next flops after $length"
            break
        }
        set flop [lindex $next 0]
        set name [$flop getName]
        if {![info exists chain_of($name)] || $chain_of($name) ne ""} {
            lappend chain_faults "chain $chain meets $name twice or off the scan flops"
            break
        }
        set chain_of($name) $chain
        if {[clock_port $flop] ne $domain} {
            lappend chain_faults "chain $chain holds $name of [clock_port $flop]"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$last ne "" && [string match *reset_sync* [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr chained $length
    puts "info chain $chain: $length flops on $domain"
}
if {$chained != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach term [driven_inputs $scan_enable] {
    if {![string match *dbBTerm* $term] && [[$term getMTerm] getName] eq "SE"} {
        incr enabled
    }
}
if {$enabled != $scan_flops} {
    lappend chain_faults "scan_en reaches $enabled of $scan_flops SE pins"
}
verdict [expr {![llength $chain_faults]}] scan_chains \
    "$chained flops on 16 chains [lrange $chain_faults 0 4]"

# routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
set top_level [routing_level [[[ord::get_db] getTech] findLayer $top_layer]]
set layer_faults {}
if {$top_layer ne "M7"} {
    lappend layer_faults "the flow routes signals up to $top_layer"
}
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [routing_level [$box getTechLayer]]
            if {$supply ? [[$box getTechLayer] getName] ne "M9" : $level > $top_level} {
                lappend layer_faults "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            if {[routing_level [$path_shape cget -layer]] > $top_level} {
                lappend layer_faults "[$net getName] above $top_layer"
            }
        }
    }
}
verdict [expr {![llength $layer_faults]}] routing_layers \
    "signals up to $top_layer, supply pins on M9 [lrange [lsort -unique $layer_faults] 0 4]"

if {$failures} {
    utl::error FLW 90 "$failures floorplan checks failed"
}
