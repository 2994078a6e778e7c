source flow/setup.tcl
load_stage 3_2_scan_stitch

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $flow_dir/3_3_repair.odb
