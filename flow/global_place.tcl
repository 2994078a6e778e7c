source flow/setup.tcl
load_stage 2_5_scan_replace

# synthesis buffers
# The resizer buffers again after placement, from real distances.
remove_buffers

# port buffers
# buffer_ports skips inputs under case analysis, so the test controls get theirs by name.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_input \
        -net_name ${port}_buffered
}

# spare cells
source flow/spare_cells.tcl

# placement
global_placement -timing_driven -routability_driven -density 0.60

# Cells near the keep-out's edges straddle it after global placement, so the stage ends legalized
# for the scan stitching and the floorplan checks.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $flow_dir/3_1_global_place.odb
