# Shapes of the final database over the monitor site, by layer, for the integration notes.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the site as the specification places it, 15 x 15 um at 35% of the width and 30% of the height
set side [expr {round(15.0 * $dbu)}]
set site_x [expr {round((0.35 * [$die dx] / $dbu - 7.5) * $dbu)}]
set site_y [expr {round((0.30 * [$die dy] / $dbu - 7.5) * $dbu)}]
set site [list $site_x $site_y [expr {$site_x + $side}] [expr {$site_y + $side}]]

proc over_site {box} {
    global site
    lassign $site x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc microns {box} {
    global dbu
    format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

proc via_layers {via} {
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

puts [format "site: x %.3f to %.3f, y %.3f to %.3f um" {*}[lmap index {0 2 1 3} {
    expr {[lindex $site $index] / double($dbu)}
}]]

# supply straps and their vias
set supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![over_site $box]} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                dict incr supply "via [via_layers $via] [$net getName]"
            } else {
                puts "supply [[$box getTechLayer] getName] [$net getName] [microns $box]"
            }
        }
    }
}
dict for {key count} $supply {
    puts "supply $key: $count"
}

# signal wires and vias
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_nets {}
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
            if {![over_site $shape]} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer "via [via_layers $via]"
            } else {
                set layer [[$shape getTechLayer] getName]
                puts "signal $layer [$net getName] [microns $shape]"
            }
            dict lappend signal_nets $layer [$net getName]
        }
    }
}
dict for {layer nets} $signal_nets {
    puts "signal $layer: [llength $nets] shapes of [llength [lsort -unique $nets]] nets"
}

# cells and the block's own obstructions
foreach inst [$block getInsts] {
    if {[over_site [$inst getBBox]]} {
        puts "cell [$inst getName]"
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[over_site $box]} {
        puts "obstruction [[$box getTechLayer] getName] [microns $box]"
    }
}
