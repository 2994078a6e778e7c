source flow/setup.tcl
load_stage 3_2_scan_stitch
free_scan_enable

# scan ports
# The chains were stitched after the ports were buffered, so the scan ports get their buffers here.
# A chain's last register also feeds logic, so each scan_out gets a buffer of its own at the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction chain]} continue
    set net [$bterm getNet]
    if {$direction eq "in"} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_in_buffer \
            -net_name scan_in_net
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
}
global_connect

estimate_parasitics -placement
repair_design

# scan_en is static in functional mode, so its paths are left out of the timing repair
set_case_analysis 0 [get_ports scan_en]

# ref_rsp_valid is budgeted from the tree's mean arrival, and the ungated registers it reaches in
# ref_fetch sat on a branch 74 ps ahead of that mean after the tree (runs/015), so its paths are
# repaired here with 75 ps less than their budget.
set_input_delay {*}[at_mean_arrival clk] -max [expr {485 + 75}] [get_ports ref_rsp_valid]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $flow_dir/3_3_repair.odb
