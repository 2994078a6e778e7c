# Timing model of the final database in one mode (MODE) at one corner (CORNER). Each corner has a
# session of its own, because with both loaded the fast model takes the slow clock-to-output.
source flow/setup.tcl
source flow/handoff_constraints.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/6_final.odb"}]
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1
read_db $database

# The SPEF is read before the constraints, so that port delays count from the register nearest the
# mean clock arrival on the extracted wires.
if {![info exists ::env(SPEF)]} {
    puts "views_timing: give the extracted SPEF of $database at $corner as SPEF"
    exit 1
}
read_spef $::env(SPEF)

# write_timing_model adds the clock port's driving cell to every arc, so the constraints are read
# without their drivers. The output loads are left out as well, because a port net keeps the load
# it was first timed with when the model writer sets the loads aside, and the constraints' 4 fF
# then stayed in every clock-to-output arc (8 to 11 ps at SS).
set mode $::env(MODE)
foreach command {set_driving_cell set_load} {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_handoff_constraints $mode
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]
puts "views_timing: $database in $mode mode at $corner, parasitics from $::env(SPEF)"

set model $views/cotillion_mc_${mode}_$corner.lib
write_timing_model -library_name cotillion_mc_${mode}_$corner -cell_name cotillion_mc $model

# The model lists the supply ports as plain inputs, which a netlist without supplies would leave
# open. They are rewritten as pg_pins at the corner's voltage.
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "views_timing: no nom_voltage in $model"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set group "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text $group text]} {
        error "views_timing: no supply pin $supply in $model"
    }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
