# Fill, supply connections and the final database, with the DEF that the GDS is streamed from.
source flow/setup.tcl
load_stage 5_4_eco

# Decap cells are left out, since cells added after routing can break spacing to its wires. Each
# Vt has its own implant, so the gaps beside LVT cells take LVT fillers.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
check_placement -verbose
global_connect

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
