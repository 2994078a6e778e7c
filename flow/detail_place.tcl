source flow/setup.tcl
load_stage 3_3_repair

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/3_place.odb
