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
# The keep-out's own routing obstructions (M1 to M5) are cut out of the whole-die blockage on their
# layers, so that the top can place and wire the process and thermal monitor there. Every layer
# above keeps its whole-die blockage, since the grid and signal wires cross the site on M6 to M9.
set site {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set site [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $site]] ne {M1 M2 M3 M4 M5}} {
    error "views_abstract: keep-out obstructions on [lsort [dict keys $site]], not on M1 to M5"
}

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set channel [open $lef]
set text [read $channel]
close $channel
dict for {layer box} $site {
    lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
    if {![regexp -indices "\n    LAYER $layer ;\n     RECT  (\[^;\n\]*) ;\n" $text found rect]
            || [lmap value [string range $text {*}$rect] {format %.3f $value}] ne [lmap value $die_box {format %.3f $value}]} {
        error "views_abstract: no whole-die blockage on $layer in $lef"
    }
    # south, north, west and east of the site
    set frame [list [list $die_x0 $die_y0 $die_x1 $y0] [list $die_x0 $y1 $die_x1 $die_y1] \
        [list $die_x0 $y0 $x0 $y1] [list $x1 $y0 $die_x1 $y1]]
    set rects [join [lmap corners $frame {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$corners}] \n]
    set text [string replace $text {*}$found "\n    LAYER $layer ;\n$rects\n"]
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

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
