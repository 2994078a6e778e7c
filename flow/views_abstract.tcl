# Abstract and netlist of the final database for integration.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
set views $::env(VIEWS_DIR)
read_db $database

# Each layer that holds a shape of the block is covered whole but for the pins, so the SRAMs' pins
# and obstructions stay inside the abstract, and the top needs no SRAM view to place the block.
write_abstract_lef -bloat_occupied_layers $views/cotillion_mc.lef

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
