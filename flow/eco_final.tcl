# the patched block's final database, DEF and netlist, with the fill and supplies of release 1.2
source flow/setup.tcl
load_stage $::env(FROM) ""

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
