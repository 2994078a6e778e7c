# Constraints of one mode (MODE, func or shift) on the final database for integration, written out by
# the timer with the reference pins resolved, so that they need neither this repository nor the
# sign-off command's SDC procedures.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
source flow/corners.tcl
source flow/handoff_constraints.tcl
set ::clock_tree_built 1
read_db $database

# The SPEF is read before the constraints, so that port delays count from the register nearest the
# mean clock arrival on the extracted wires. Chosen before the SPEF, that register lay 12 ps early.
read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)
read_handoff_constraints $mode
puts "views_sdc: $database in $mode mode"

write_sdc -no_timestamp $views/cotillion_mc_$mode.sdc
