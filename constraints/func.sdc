source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name axil_clk -period 1778 [get_ports axil_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may lie 50 ps apart either way at integration, so that skew is added to the
# uncertainty of every path between the clocks.
set pin_skew 50
set_clock_uncertainty -setup [expr {25 + $pin_skew}] -from clk -to axil_clk
set_clock_uncertainty -setup [expr {25 + $pin_skew}] -from axil_clk -to clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from clk -to axil_clk
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from axil_clk -to clk

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The park SRAMs have only a typical view, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# scan shift is off in functional operation, which holds every scan mux on D
set_case_analysis 0 [get_ports scan_en]
# test mode is off too, which leaves the clock gates to their enables and the resets to reset_sync
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# resets
set core_period [get_property [get_clocks clk] period]
set axil_period [get_property [get_clocks axil_clk] period]
# rst_n is asynchronous at the pin and passes a two-flop synchronizer on both edges, so it is
# bounded to one clk period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n likewise, bounded to one axil_clk period
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports axil_rst_n]

# reference cache
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 445 [get_ports ref_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ref_req_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {ref_req_valid ref_req_addr*}]
set_output_delay {*}$core_outside -min 0 [get_ports {ref_req_valid ref_req_addr*}]
set_input_delay {*}$core_outside -max 485 [get_ports {ref_rsp_valid ref_rsp_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ref_rsp_valid ref_rsp_data*}]
set_output_delay {*}$core_outside -max 485 [get_ports ref_rsp_credit]
set_output_delay {*}$core_outside -min 0 [get_ports ref_rsp_credit]

# job descriptors
set_input_delay {*}$core_outside -max 355 [get_ports {s_job_tvalid s_job_tdata* s_job_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_job_tvalid s_job_tdata* s_job_tlast}]
set_output_delay {*}$core_outside -max 355 [get_ports s_job_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_job_tready]

# predictions
set_output_delay {*}$core_outside -max 400 [get_ports {m_pred_tvalid m_pred_tdata* m_pred_tuser* m_pred_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_pred_tvalid m_pred_tdata* m_pred_tuser* m_pred_tlast}]
set_input_delay {*}$core_outside -max 400 [get_ports m_pred_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_pred_tready]

# registers
set axil_outside [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready
    s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid
    s_axil_rdata* s_axil_rresp* irq}]
set_input_delay {*}$axil_outside -max 710 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 710 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# scan ports
# Chains 0 to 14 shift on clk and chain 15 on axil_clk. In functional operation nothing samples
# them, and the test controller is given half a period.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axil_outside -max [expr {$axil_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axil_outside -max [expr {$axil_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[15]}]
