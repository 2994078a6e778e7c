# Abstract and netlist of the final database for integration.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
set views $::env(VIEWS_DIR)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each layer that holds a shape of the block is covered whole but for the pins, so the SRAMs' pins
# and obstructions stay inside the abstract, and the top needs no SRAM view to place the block.
set lef $views/cotillion_mc.lef
write_abstract_lef -bloat_occupied_layers $lef

# monitor site
# The keep-out's routing obstructions give the site, which the top reaches on M9 from the south edge
# between the block's own M9 straps and then straight down through M8 to M1. The whole-die blockage
# is cut there on every routing layer, but for the block's own shapes on M8 and M9.
set site {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend site [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $site]] ne {M1 M2 M3 M4 M5 M6 M7} || [llength [lsort -unique [dict values $site]]] != 1} {
    error "views_abstract: keep-out obstructions on [lsort [dict keys $site]], not one box on M1 to M7"
}
set site [lindex [dict values $site] 0 0]
lassign $site site_x0 site_y0 site_x1 site_y1

# M8 and M9 shapes of the block
set upper {8 {} 9 {}}
proc add_upper {level box} {
    global upper
    if {$level == 8 || $level == 9} {
        dict lappend upper $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {set via [$shape getBlockVia]}]} {
        set via [$shape getVia]
    }
    return $via
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [via_of $box]
                add_upper [[$via getBottomLayer] getRoutingLevel] $box
                add_upper [[$via getTopLayer] getRoutingLevel] $box
            } else {
                add_upper [[$box getTechLayer] getRoutingLevel] $box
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
            if {[$shape isVia]} {
                set via [via_of $shape]
                add_upper [[$via getBottomLayer] getRoutingLevel] $shape
                add_upper [[$via getTopLayer] getRoutingLevel] $shape
            } else {
                add_upper [[$shape getTechLayer] getRoutingLevel] $shape
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            add_upper [[$box getTechLayer] getRoutingLevel] $box
        }
    }
}

# corridor
# The widest gap across the site's width between the M9 shapes that run south of the site's north
# edge, from the die's south edge up to the site.
set die [$block getDieArea]
set taken {}
foreach rect [dict get $upper 9] {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $site_x0 && $x0 < $site_x1 && $y0 < $site_y1} {
        lappend taken [list [expr {max($x0, $site_x0)}] [expr {min($x1, $site_x1)}]]
    }
}
lappend taken [list $site_x1 $site_x1]
set corridor {}
set width 0
set from $site_x0
foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 - $from > $width} {
        set width [expr {$x0 - $from}]
        set corridor [list $from [$die yMin] $x0 $site_y0]
    }
    set from [expr {max($from, $x1)}]
}
if {$corridor eq ""} {
    error "views_abstract: no gap between the M9 shapes south of the site"
}

# The blockage of one layer, as rectangles: the die less the open rectangles, where the kept shapes
# stay blocked. The die is cut along every edge, and the blocked cells are merged along x and then
# along y.
proc blockage {die open kept} {
    lassign $die die_x0 die_y0 die_x1 die_y1
    set xs [list $die_x0 $die_x1]
    set ys [list $die_y0 $die_y1]
    foreach rect [concat $open $kept] {
        lassign $rect x0 y0 x1 y1
        lappend xs [expr {min(max($x0, $die_x0), $die_x1)}] [expr {min(max($x1, $die_x0), $die_x1)}]
        lappend ys [expr {min(max($y0, $die_y0), $die_y1)}] [expr {min(max($y1, $die_y0), $die_y1)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set rects {}
    set active {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set runs {}
        set run_x0 ""
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            set blocked 1
            foreach rect $open {
                lassign $rect ox0 oy0 ox1 oy1
                if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
                    set blocked 0
                    break
                }
            }
            foreach rect [expr {$blocked ? {} : $kept}] {
                lassign $rect kx0 ky0 kx1 ky1
                if {$kx0 < $x1 && $ky0 < $y1 && $kx1 > $x0 && $ky1 > $y0} {
                    set blocked 1
                    break
                }
            }
            if {$blocked && $run_x0 eq ""} {
                set run_x0 $x0
            } elseif {!$blocked && $run_x0 ne ""} {
                lappend runs [list $run_x0 $x0]
                set run_x0 ""
            }
        }
        if {$run_x0 ne ""} {
            lappend runs [list $run_x0 $die_x1]
        }
        set next {}
        dict for {run start} $active {
            if {$run ni $runs} {
                lappend rects [list [lindex $run 0] $start [lindex $run 1] $y0]
            } else {
                dict set next $run $start
            }
        }
        foreach run $runs {
            if {![dict exists $next $run]} {
                dict set next $run $y0
            }
        }
        set active $next
    }
    dict for {run start} $active {
        lappend rects [list [lindex $run 0] $start [lindex $run 1] $die_y1]
    }
    return $rects
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_microns [lmap value $die_box {format %.3f [expr {$value / double($dbu)}]}]
set channel [open $lef]
set text [read $channel]
close $channel
foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > 9} {
        continue
    }
    set name [$layer getName]
    set open [list $site]
    if {$level == 9} {
        lappend open $corridor
    }
    set kept {}
    foreach shape [expr {$level >= 8 ? [dict get $upper $level] : {}}] {
        lassign $shape x0 y0 x1 y1
        foreach rect $open {
            lassign $rect ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $y0 < $oy1 && $x1 > $ox0 && $y1 > $oy0} {
                lappend kept $shape
                break
            }
        }
    }
    if {![regexp -indices "\n    LAYER $name ;\n     RECT  (\[^;\n\]*) ;\n" $text found rect]
            || [lmap value [string range $text {*}$rect] {format %.3f $value}] ne $die_microns} {
        error "views_abstract: no whole-die blockage on $name in $lef"
    }
    set rects [join [lmap corners [blockage $die_box $open $kept] {
        format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $corners {expr {$value / double($dbu)}}]
    }] \n]
    set text [string replace $text {*}$found "\n    LAYER $name ;\n$rects\n"]
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts [format "views_abstract: site x %.3f to %.3f, y %.3f to %.3f um, open on M1 to M7 and on M8 and M9 off the block's shapes; corridor on M9 x %.3f to %.3f, y %.3f to %.3f um" \
    {*}[lmap value [list $site_x0 $site_x1 $site_y0 $site_y1 {*}[lmap index {0 2 1 3} {lindex $corridor $index}]] {
        expr {$value / double($dbu)}
    }]]

# netlist without the cells that have no signal pin (taps and fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/cotillion_mc.v
