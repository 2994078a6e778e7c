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

foreach file [list $database $lef {*}[lmap view {.gds .v _SS.lib _FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc} {
        string cat $views/cotillion_mc$view }]] {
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

# constraints of each mode: clock periods and the mode pins' constants
set modes {func {clk 889 axil_clk 1778 constant 0} shift {clk 5000 axil_clk 5000 constant 1}}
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
            lappend constants "$pin $value"
        } else {
            lappend constants "$pin none"
        }
    }
    set constant [dict get $want constant]
    verdict [expr {$constants eq [list "scan_en $constant" "test_mode $constant"]}] sdc_mode_$mode \
        "case analysis [join $constants {, }]"
}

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
set site_x [expr {round((0.35 * [$die dx] / $dbu - 7.5) * $dbu)}]
set site_y [expr {round((0.30 * [$die dy] / $dbu - 7.5) * $dbu)}]
set site [list $site_x $site_y [expr {$site_x + $side}] [expr {$site_y + $side}]]
proc over_site {box} {
    global site
    lassign $site x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set intruders {}
set above {}
foreach box [$master getObstructions] {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level >= 1 && $level <= 5 && [over_site $box]} {
        lappend intruders "[[$box getTechLayer] getName] obstruction"
    } elseif {$level > 5 && [over_site $box]} {
        lappend above [[$box getTechLayer] getName]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level >= 1 && $level <= 5 && [over_site $box]} {
                lappend intruders "[[$box getTechLayer] getName] [$mterm getName]"
            }
        }
    }
}
verdict [expr {![llength $intruders]}] monitor_site \
    [format "x %.3f to %.3f, y %.3f to %.3f um; %d M1 to M5 shapes over it %s" \
        {*}[lmap index {0 2 1 3} {expr {[lindex $site $index] / double($dbu)}}] [llength $intruders] \
        [join [lrange $intruders 0 2] {, }]]
puts "    covered over the site: [join [lsort -unique $above] {, }]"

# blockage over the whole die on every routing layer up to the highest pin, but for the site on M1 to M5
# Each layer is cut along every edge of its boxes, and each cell of that grid that must be covered
# is looked up in the boxes.
set top 0
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
set boxes {}
foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top} {
        continue
    }
    set layer_boxes [expr {[dict exists $boxes $level] ? [dict get $boxes $level] : {}}]
    set xs [list 0 [$die dx]]
    set ys [list 0 [$die dy]]
    if {$level <= 5} {
        lappend xs [lindex $site 0] [lindex $site 2]
        lappend ys [lindex $site 1] [lindex $site 3]
    }
    foreach rect $layer_boxes {
        lassign $rect x0 y0 x1 y1
        lappend xs [expr {min(max($x0, 0), [$die dx])}] [expr {min(max($x1, 0), [$die dx])}]
        lappend ys [expr {min(max($y0, 0), [$die dy])}] [expr {min(max($y1, 0), [$die dy])}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set uncovered 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            lassign $site site_x0 site_y0 site_x1 site_y1
            if {$level <= 5 && $x0 >= $site_x0 && $x1 <= $site_x1 && $y0 >= $site_y0 && $y1 <= $site_y1} {
                continue
            }
            set covered 0
            foreach rect $layer_boxes {
                lassign $rect bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set uncovered 1
            }
        }
    }
    if {$uncovered} {
        lappend open [$layer getName]
    }
}
verdict [expr {$top > 0 && ![llength $open]}] lef_blockage \
    "routing layers 1 to $top covered but for the site on M1 to M5, open: [join $open {, }]"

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

dict for {corner point} $corners {
    set file $views/cotillion_mc_$corner.lib
    if {[catch {read_liberty $file} message]} {
        verdict 0 liberty_reads_$corner [string range $message 0 63]
        continue
    }
    set cell [get_lib_cells -quiet cotillion_mc_$corner/cotillion_mc]
    if {$cell eq ""} {
        verdict 0 liberty_reads_$corner "no cell cotillion_mc in library cotillion_mc_$corner"
        continue
    }
    verdict 1 liberty_reads_$corner "[file tail $file]"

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
        && $volts == $want_volts && $degrees == $want_degrees}] liberty_corner_$corner \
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
    verdict [expr {![llength $missing] && $bits == [llength $ports]}] liberty_pins_$corner \
        "$bits pins for [llength $ports] ports; missing or turned [llength $missing] [lrange $missing 0 2]"
    set supply_pins {}
    foreach name $supplies {
        set port [$cell find_liberty_port $name]
        if {$port ne "NULL" && [$port is_pwr_gnd]} {
            lappend supply_pins $name
        }
    }
    verdict [expr {[llength $supply_pins] == [llength $supplies]}] liberty_supplies_$corner \
        "pg_pins: [join $supply_pins {, }] of [join $supplies {, }]"
    set clocks {}
    foreach name {clk axil_clk} {
        set port [$cell find_liberty_port $name]
        if {$port ne "NULL" && [get_property $port is_clock]} {
            lappend clocks $name
        }
    }
    verdict [expr {[llength $clocks] == 2}] liberty_clocks_$corner "clock pins: [join $clocks {, }]"

    # arcs
    set arcs {}
    foreach set [$cell timing_arc_sets] {
        if {[$set from] ne "NULL" && [$set to] ne "NULL"} {
            dict lappend arcs [[$set to] name] [list [$set role] [[$set from] name]]
        }
    }
    set unchecked {}
    foreach {name reached} $inputs {
        # the clocks have none, the mode pins are held in functional operation, and the asynchronous
        # resets have no hold requirement
        if {!$reached || $name in {clk axil_clk scan_en test_mode}} {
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
    verdict [expr {![llength $unchecked]}] liberty_checks_$corner \
        "[llength $unchecked] inputs without setup or hold to their clock [lrange $unchecked 0 1]"
    set undriven {}
    foreach {name driven} $outputs {
        set have [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {$driven && [list "Reg Clk to Q" [port_clock $name]] ni $have} {
            lappend undriven $name
        }
    }
    verdict [expr {![llength $undriven]}] liberty_outputs_$corner \
        "[llength $undriven] driven outputs without clock-to-output [lrange $undriven 0 2]"
    dict set clock_to_output $corner [clock_to_output $file]
}

# fast against slow
# Every clock-to-output delay at FF is at most 90% of the SS delay at the same load. A model written
# with both corners loaded came within 0.1% of SS, which a bare comparison would pass.
set ratio_limit 0.9
if {[info exists clock_to_output] && [dict exists $clock_to_output SS] && [dict exists $clock_to_output FF]} {
    set slow [dict get $clock_to_output SS]
    set fast [dict get $clock_to_output FF]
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
    verdict [expr {$compared > 0 && ![llength $late]}] clock_to_output_FF_below_SS \
        [format "%d tables, FF up to %.3f of SS; latest %.1f ps SS, %.1f ps FF" \
            $compared $ratio $latest_slow $latest_fast]
    if {[llength $late]} {
        puts "    over [expr {$ratio_limit}] of SS or unmatched: [llength $late] pins [lrange $late 0 2]"
    }
} else {
    verdict 0 clock_to_output_FF_below_SS "not compared, since a model did not load"
}

finish
