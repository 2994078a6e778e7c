set ::clock_tree_built 1
source flow/timing.tcl
