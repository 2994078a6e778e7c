set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views/cotillion_mc.lef"}]
# corner, volts and degrees
set corners {SS {0.63 100} FF {0.77 0}}
set failures 0

proc verdict {ok item figure} {
    global failures
    puts [format "%-28s %-64s %s" $item $figure [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures
    puts [expr {$failures ? "views: FAIL ($failures)" : "views: PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# clock of each port, as in the interface
proc port_clock {name} {
    if {[string match s_axil_* $name] || $name in {irq axil_rst_n scan_in[15] scan_out[15]}} {
        return axil_clk
    }
    return clk
}

# ABSTRACT_ONLY=1 checks the LEF against a database that has no other views, such as one of the floorplan
set abstract_only [expr {[info exists ::env(ABSTRACT_ONLY)] && $::env(ABSTRACT_ONLY)}]
set others [expr {$abstract_only ? {} : {.gds .v _func_SS.lib _func_FF.lib _shift_SS.lib _shift_FF.lib _SS.spef _FF.spef
    _func.sdc _shift.sdc}}]
foreach file [list $database $lef {*}[lmap view $others {string cat $views/cotillion_mc$view}]] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "views: no file $file, or an empty one"
        exit 1
    }
}

# whether a tie cell drives the net, through buffers and inverters
proc tied {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match TIE* [[$driver getMaster] getName]]} {
            return 1
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [lindex $inputs 0]
    }
    return 0
}

# design ports
read_db $database
set block [ord::get_db_block]
set inputs {}
set outputs {}
set supplies {}
# An input that reaches no cell has no arc, and a tied output has none either.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        dict set inputs $name [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
        continue
    }
    dict set outputs $name [expr {![tied $net]}]
}
set ports [concat [dict keys $inputs] [dict keys $outputs]]
puts "views: $database, [dict size $inputs] inputs, [dict size $outputs] outputs, [llength $supplies] supplies"

# abstract
set channel [open $lef]
set text [read $channel]
close $channel
verdict [expr {![string match -nocase *fakeram* $text]}] lef_self_contained "no SRAM named in [file tail $lef]"
if {[catch {read_lef $lef} message]} {
    verdict 0 lef_reads $message
    finish
}
set master [[ord::get_db] findMaster cotillion_mc]
if {$master eq "NULL"} {
    verdict 0 lef_reads "no macro cotillion_mc in $lef"
    finish
}
set die [$block getDieArea]
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    lef_outline [format "class %s, %.3f x %.3f um" [$master getType] \
        [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]]

# pins, with the shapes of their ports
set missing {}
set moved {}
set extra {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend missing $name
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$shape ni $shapes} {
                lappend moved $name
            }
        }
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
set moved [lsort -unique $moved]
verdict [expr {![llength $missing] && ![llength $extra]}] lef_pins \
    "[llength [$master getMTerms]] pins; missing [llength $missing] [lrange $missing 0 2], extra [llength $extra] [lrange $extra 0 2]"
verdict [expr {![llength $moved]}] lef_pin_shapes "[llength $moved] pins off their port's shapes [lrange $moved 0 2]"

# monitor site
# The 15 x 15 um keep-out at 35% of the die's width and 30% of its height, in the macro's coordinates.
set dbu [$block getDbUnitsPerMicron]
set side [expr {round(15.0 * $dbu)}]
set site_x0 [expr {round((0.35 * [$die dx] / $dbu - 7.5) * $dbu)}]
set site_y0 [expr {round((0.30 * [$die dy] / $dbu - 7.5) * $dbu)}]
set site_x1 [expr {$site_x0 + $side}]
set site_y1 [expr {$site_y0 + $side}]
set site [list $site_x0 $site_y0 $site_x1 $site_y1]

proc box_of {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc microns {values} {
    global dbu
    lmap value $values {format %.3f [expr {$value / double($dbu)}]}
}

# Area of a rectangle that the boxes leave uncovered. The rectangle is cut along every edge of the
# boxes, and each cell of that grid is looked up in the boxes.
proc uncovered {area boxes} {
    lassign $area x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set inside {}
    foreach box $boxes {
        if {[overlaps $box $area]} {
            lassign $box bx0 by0 bx1 by1
            lappend xs [expr {min(max($bx0, $x0), $x1)}] [expr {min(max($bx1, $x0), $x1)}]
            lappend ys [expr {min(max($by0, $y0), $y1)}] [expr {min(max($by1, $y0), $y1)}]
            lappend inside $box
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open 0
    foreach cell_x0 [lrange $xs 0 end-1] cell_x1 [lrange $xs 1 end] {
        foreach cell_y0 [lrange $ys 0 end-1] cell_y1 [lrange $ys 1 end] {
            set covered 0
            foreach box $inside {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $cell_x0 && $by0 <= $cell_y0 && $bx1 >= $cell_x1 && $by1 >= $cell_y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set open [expr {$open + ($cell_x1 - $cell_x0) * double($cell_y1 - $cell_y0)}]
            }
        }
    }
    return $open
}

# shapes of the abstract, by routing level
set lef_shapes {}
foreach box [$master getObstructions] {
    dict lappend lef_shapes [[$box getTechLayer] getRoutingLevel] [list obstruction [box_of $box]]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend lef_shapes [[$box getTechLayer] getRoutingLevel] [list [$mterm getName] [box_of $box]]
        }
    }
}
proc lef_boxes {level} {
    global lef_shapes
    expr {[dict exists $lef_shapes $level] ? [lmap shape [dict get $lef_shapes $level] {lindex $shape 1}] : {}}
}

# shapes of the database
# Supply shapes on M8 and M9 are the block's own straps and their vias. Over the site, every supply
# or signal shape, cell and pin that reaches M1 to M7 is listed. A via counts on both of its metals.
proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {set via [$shape getBlockVia]}]} {
        set via [$shape getVia]
    }
    return $via
}
proc levels {shape} {
    if {[$shape isVia]} {
        set via [via_of $shape]
        return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    }
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
}
set straps {8 {} 9 {}}
set layout {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            lassign [levels $box] bottom top
            foreach level [list $bottom $top] {
                if {$level == 8 || $level == 9} {
                    dict lappend straps $level [box_of $box]
                }
            }
            if {$bottom >= 1 && $bottom <= 7 && [overlaps [box_of $box] $site]} {
                lappend layout "supply [$net getName] M$bottom"
            }
        }
    }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set bottom [lindex [levels $shape] 0]
            if {$bottom >= 1 && $bottom <= 7 && [overlaps [box_of $shape] $site]} {
                lappend layout "signal [$net getName] M$bottom"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $site]} {
        lappend layout "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level >= 1 && $level <= 7 && [overlaps [box_of $box] $site]} {
                lappend layout "pin [$bterm getName]"
            }
        }
    }
}
verdict [expr {![llength $layout]}] site_layout \
    "[llength $layout] shapes of the database on M1 to M7 over the site [join [lrange [lsort -unique $layout] 0 2] {, }]"

# site on M1 to M7
set intruders {}
dict for {level shapes} $lef_shapes {
    foreach shape $shapes {
        lassign $shape name box
        if {$level >= 1 && $level <= 7 && [overlaps $box $site]} {
            lappend intruders "M$level $name"
        }
    }
}
verdict [expr {![llength $intruders]}] monitor_site \
    [format "x %s to %s, y %s to %s um; %d M1 to M7 shapes over it %s" {*}[microns [list $site_x0 $site_x1 \
        $site_y0 $site_y1]] [llength $intruders] [join [lrange $intruders 0 2] {, }]]

# window on M8 and M9
# Over the site the abstract may block only what the block's own straps and their vias occupy.
set foreign {}
set free {}
foreach level {8 9} {
    foreach shape [expr {[dict exists $lef_shapes $level] ? [dict get $lef_shapes $level] : {}}] {
        lassign $shape name box
        if {![overlaps $box $site]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set part [list [expr {max($x0, $site_x0)}] [expr {max($y0, $site_y0)}] [expr {min($x1, $site_x1)}] \
            [expr {min($y1, $site_y1)}]]
        if {[uncovered $part [dict get $straps $level]] > 0} {
            lappend foreign "M$level $name"
        }
    }
    lappend free [format "M%d %.1f um2" $level [expr {[uncovered $site [lef_boxes $level]] / double($dbu * $dbu)}]]
}
verdict [expr {![llength $foreign]}] monitor_window \
    "[llength $foreign] M8 and M9 shapes over the site off the block's straps [join [lrange $foreign 0 2] {, }]"
puts "    open over the site of [expr {$side * $side / double($dbu * $dbu)}] um2: [join $free {, }]"

# corridor on M9
# The widest gap across the site's width between the block's M9 straps that run south of the site's
# north edge, from the die's south edge up to the site.
set taken [list [list $site_x1 $site_x1]]
foreach box [dict get $straps 9] {
    lassign $box x0 y0 x1 y1
    if {$x1 > $site_x0 && $x0 < $site_x1 && $y0 < $site_y1} {
        lappend taken [list [expr {max($x0, $site_x0)}] [expr {min($x1, $site_x1)}]]
    }
}
set corridor [list $site_x0 0 $site_x0 $site_y0]
set from $site_x0
foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 - $from > [lindex $corridor 2] - [lindex $corridor 0]} {
        set corridor [list $from 0 $x0 $site_y0]
    }
    set from [expr {max($from, $x1)}]
}
set blocking {}
foreach shape [expr {[dict exists $lef_shapes 9] ? [dict get $lef_shapes 9] : {}}] {
    lassign $shape name box
    if {[overlaps $box $corridor]} {
        lappend blocking "M9 $name"
    }
}
verdict [expr {[lindex $corridor 2] > [lindex $corridor 0] && ![llength $blocking]}] monitor_corridor \
    [format "M9 x %s to %s, y %s to %s um; %d shapes in it %s" {*}[microns [list [lindex $corridor 0] \
        [lindex $corridor 2] [lindex $corridor 1] [lindex $corridor 3]]] [llength $blocking] \
        [join [lrange $blocking 0 2] {, }]]

# blockage over the whole die on every routing layer up to the highest pin, but for the site and,
# on M9, the corridor
set top 0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set open {}
for {set level 1} {$level <= $top} {incr level} {
    set boxes [lef_boxes $level]
    set missed 0
    foreach part [list [list 0 0 [$die dx] $site_y0] [list 0 $site_y1 [$die dx] [$die dy]] \
            [list 0 $site_y0 $site_x0 $site_y1] [list $site_x1 $site_y0 [$die dx] $site_y1]] {
        if {$level == 9 && [overlaps $part $corridor]} {
            lassign $part x0 y0 x1 y1
            set parts [list [list $x0 $y0 [lindex $corridor 0] $y1] [list [lindex $corridor 2] $y0 $x1 $y1]]
        } else {
            set parts [list $part]
        }
        foreach piece $parts {
            set missed [expr {$missed + [uncovered $piece $boxes]}]
        }
    }
    if {$missed > 0} {
        lappend open [format "M%d %.1f um2" $level [expr {$missed / double($dbu * $dbu)}]]
    }
}
verdict [expr {$top > 0 && ![llength $open]}] lef_blockage \
    "routing layers 1 to $top covered but for the site and the M9 corridor, open: [join $open {, }]"

if {$abstract_only} {
    puts "views: abstract only, so the netlist, SPEF, SDC and Liberty views were not checked"
    finish
}

# heads of the netlist, the parasitics and the constraints
proc head {file lines} {
    set channel [open $file]
    set text {}
    for {set line 0} {$line < $lines && [gets $channel row] >= 0} {incr line} {
        append text $row \n
    }
    close $channel
    return $text
}
verdict [regexp -line {^module cotillion_mc\M} [head $views/cotillion_mc.v 20]] netlist_module "module cotillion_mc in cotillion_mc.v"
foreach corner [dict keys $corners] {
    verdict [regexp -line {^\*DESIGN "cotillion_mc"} [head $views/cotillion_mc_$corner.spef 20]] spef_design_$corner \
        "*DESIGN cotillion_mc in cotillion_mc_$corner.spef"
}

# constraints of each mode: clock periods, the mode pins' constants, and test_mode driven in shift
set modes {
    func {clk 889 axil_clk 1778 constants {scan_en 0 test_mode 0} driven {}}
    shift {clk 5000 axil_clk 5000 constants {scan_en 1 test_mode none} driven {test_mode}}
}
dict for {mode want} $modes {
    set file $views/cotillion_mc_$mode.sdc
    set channel [open $file]
    set text [read $channel]
    close $channel
    set clocks {}
    foreach {line name period} [regexp -all -inline -line {^create_clock -name (\w+) -period ([0-9.]+)} $text] {
        dict set clocks $name $period
    }
    set periods [lmap name {clk axil_clk} {
        expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "none"}
    }]
    verdict [expr {[dict size $clocks] == 2 && [lindex $periods 0] == [dict get $want clk]
        && [lindex $periods 1] == [dict get $want axil_clk]}] sdc_clocks_$mode \
        "clk [lindex $periods 0], axil_clk [lindex $periods 1] ps in [file tail $file]"
    set constants {}
    foreach pin {scan_en test_mode} {
        if {[regexp -line "^set_case_analysis (\\d) \\\[get_ports \\{?$pin\\}?\\\]" $text -> value]} {
            dict set constants $pin $value
        } else {
            dict set constants $pin none
        }
    }
    set delays {}
    foreach pin {scan_en test_mode} {
        set limits {}
        foreach line [regexp -all -inline -line "^set_input_delay .*\\\[get_ports \\{?$pin\\}?\\\]\$" $text] {
            set found [lmap limit {max min} {expr {[string match "* -$limit *" $line] ? $limit : [continue]}}]
            lappend limits {*}[expr {[llength $found] ? $found : {max min}}]
        }
        foreach limit {max min} {
            if {$limit in $limits} {
                lappend delays "$pin -$limit"
            }
        }
    }
    set driven [concat {*}[lmap pin [dict get $want driven] {list "$pin -max" "$pin -min"}]]
    set cases [join [lmap {pin value} $constants {string cat $pin " " $value}] {, }]
    verdict [expr {$constants eq [dict get $want constants] && $delays eq $driven}] sdc_mode_$mode \
        "case analysis $cases; input delays on [expr {[llength $delays] ? [join $delays {, }] : {neither}}]"
}

# Liberty
# Only the groups between pins and values are read here: {pin {clock {table {loads values}}}} for
# each clock-to-output arc.
proc clock_to_output {file} {
    set found {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> loads]} {
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $type eq "rising_edge"
                  && $table in {cell_rise cell_fall}} {
            dict set found $pin $clock $table [list [split [string map {" " ""} $loads] ,] \
                [split [string map {" " ""} $values] ,]]
        }
    }
    close $channel
    return $found
}

# Inputs without arcs in each mode: the clocks, and the mode pins that the mode holds. In shift
# mode test_mode is driven from the tester, so it has arcs.
set held {func {clk axil_clk scan_en test_mode} shift {clk axil_clk scan_en}}
foreach mode {func shift} {
    dict for {corner point} $corners {
        set view ${mode}_$corner
        set file $views/cotillion_mc_$view.lib
        if {[catch {read_liberty $file} message]} {
            verdict 0 liberty_reads_$view [string range $message 0 63]
            continue
        }
        set cell [get_lib_cells -quiet cotillion_mc_$view/cotillion_mc]
        if {$cell eq ""} {
            verdict 0 liberty_reads_$view "no cell cotillion_mc in library cotillion_mc_$view"
            continue
        }
        verdict 1 liberty_reads_$view "[file tail $file]"

        # operating point
        set channel [open $file]
        set text [read $channel]
        close $channel
        set volts ""
        set degrees ""
        regexp {nom_voltage\s*:\s*([-0-9.]+);} $text -> volts
        regexp {nom_temperature\s*:\s*([-0-9.]+);} $text -> degrees
        lassign $point want_volts want_degrees
        verdict [expr {[string is double -strict $volts] && [string is double -strict $degrees]
            && $volts == $want_volts && $degrees == $want_degrees}] liberty_corner_$view \
            "$volts V, $degrees C; the kit's $corner is $want_volts V, $want_degrees C"

        # pins
        set missing {}
        foreach name $ports {
            set port [$cell find_liberty_port $name]
            set direction [expr {[dict exists $inputs $name] ? "input" : "output"}]
            if {$port eq "NULL" || [get_property $port direction] ne $direction} {
                lappend missing $name
            }
        }
        set bits 0
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {[$port is_pwr_gnd]} {
                continue
            } elseif {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    $members next
                    incr bits
                }
                $members finish
            } else {
                incr bits
            }
        }
        $iterator finish
        verdict [expr {![llength $missing] && $bits == [llength $ports]}] liberty_pins_$view \
            "$bits pins for [llength $ports] ports; missing or turned [llength $missing] [lrange $missing 0 2]"
        set supply_pins {}
        foreach name $supplies {
            set port [$cell find_liberty_port $name]
            if {$port ne "NULL" && [$port is_pwr_gnd]} {
                lappend supply_pins $name
            }
        }
        verdict [expr {[llength $supply_pins] == [llength $supplies]}] liberty_supplies_$view \
            "pg_pins: [join $supply_pins {, }] of [join $supplies {, }]"
        set clocks {}
        foreach name {clk axil_clk} {
            set port [$cell find_liberty_port $name]
            if {$port ne "NULL" && [get_property $port is_clock]} {
                lappend clocks $name
            }
        }
        verdict [expr {[llength $clocks] == 2}] liberty_clocks_$view "clock pins: [join $clocks {, }]"

        # arcs
        set arcs {}
        foreach set [$cell timing_arc_sets] {
            if {[$set from] ne "NULL" && [$set to] ne "NULL"} {
                dict lappend arcs [[$set to] name] [list [$set role] [[$set from] name]]
            }
        }
        set unchecked {}
        foreach {name reached} $inputs {
            # the asynchronous resets have no hold requirement
            if {!$reached || $name in [dict get $held $mode]} {
                continue
            }
            set roles [expr {$name in {rst_n axil_rst_n} ? {setup} : {setup hold}}]
            set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            foreach role $roles {
                if {[list $role [port_clock $name]] ni $have} {
                    lappend unchecked "$name $role"
                }
            }
        }
        verdict [expr {![llength $unchecked]}] liberty_checks_$view \
            "[llength $unchecked] inputs without setup or hold to their clock [lrange $unchecked 0 1]"
        set undriven {}
        foreach {name driven} $outputs {
            set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            if {$driven && [list "Reg Clk to Q" [port_clock $name]] ni $have} {
                lappend undriven $name
            }
        }
        verdict [expr {![llength $undriven]}] liberty_outputs_$view \
            "[llength $undriven] driven outputs without clock-to-output [lrange $undriven 0 2]"
        dict set clock_to_output $mode $corner [clock_to_output $file]
    }
}

# fast against slow
# Every clock-to-output delay at FF is at most 90% of the SS delay at the same load. A model written
# with both corners loaded came within 0.1% of SS, which a bare comparison would pass.
set ratio_limit 0.9
foreach mode {func shift} {
    if {![info exists clock_to_output] || ![dict exists $clock_to_output $mode SS]
            || ![dict exists $clock_to_output $mode FF]} {
        verdict 0 clock_to_output_FF_below_SS_$mode "not compared, since a model did not load"
        continue
    }
    set slow [dict get $clock_to_output $mode SS]
    set fast [dict get $clock_to_output $mode FF]
    set compared 0
    set ratio 0.0
    set late {}
    set latest_slow 0.0
    set latest_fast 0.0
    dict for {pin clocks} $slow {
        dict for {clock tables} $clocks {
            dict for {table slow_table} $tables {
                lassign $slow_table loads slow_values
                if {![dict exists $fast $pin $clock $table]} {
                    lappend late $pin
                    continue
                }
                lassign [dict get $fast $pin $clock $table] fast_loads fast_values
                if {$fast_loads ne $loads || [llength $fast_values] != [llength $slow_values]} {
                    lappend late $pin
                    continue
                }
                incr compared
                set latest_slow [expr {max($latest_slow, [lindex $slow_values 0])}]
                set latest_fast [expr {max($latest_fast, [lindex $fast_values 0])}]
                foreach a $slow_values b $fast_values {
                    set ratio [expr {max($ratio, $b / $a)}]
                    if {$b > $ratio_limit * $a} {
                        lappend late $pin
                    }
                }
            }
        }
    }
    set late [lsort -unique $late]
    verdict [expr {$compared > 0 && ![llength $late]}] clock_to_output_FF_below_SS_$mode \
        [format "%d tables, FF up to %.3f of SS; latest %.1f ps SS, %.1f ps FF" \
            $compared $ratio $latest_slow $latest_fast]
    if {[llength $late]} {
        puts "    over [expr {$ratio_limit}] of SS or unmatched: [llength $late] pins [lrange $late 0 2]"
    }
}

finish
