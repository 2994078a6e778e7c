include = "signoff/cotillion_mc.limits.toml"
# about 90,000 cells, flat: every tool gets three times its usual time
patience = 3
# axil_clk is divided from clk by two in the SoC with rising edges aligned, and every path between
# the two is timed
related_clocks = [["axil_clk", "clk"]]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after placement, and scan_out is tied low in the RTL"

# ports whose bits the interface leaves unused
[[allow]]
what = "unread_input"
names = ["s_job_tdata[85]", "s_job_tdata[86]", "s_job_tdata[87]", "s_job_tdata[88]", "s_job_tdata[89]", "s_job_tdata[90]", "s_job_tdata[91]", "s_job_tdata[92]", "s_job_tdata[93]", "s_job_tdata[94]", "s_job_tdata[95]", "s_job_tdata[96]", "s_job_tdata[97]", "s_job_tdata[98]", "s_job_tdata[99]", "s_job_tdata[100]", "s_job_tdata[101]", "s_job_tdata[102]", "s_job_tdata[103]", "s_job_tdata[104]", "s_job_tdata[105]", "s_job_tdata[106]", "s_job_tdata[107]", "s_job_tdata[108]", "s_job_tdata[109]", "s_job_tdata[110]", "s_job_tdata[111]", "s_job_tdata[112]", "s_job_tdata[113]", "s_job_tdata[114]", "s_job_tdata[115]", "s_job_tdata[116]", "s_job_tdata[117]", "s_job_tdata[118]", "s_job_tdata[119]", "s_job_tdata[120]", "s_job_tdata[121]", "s_job_tdata[122]", "s_job_tdata[123]", "s_job_tdata[124]", "s_job_tdata[125]", "s_job_tdata[126]", "s_job_tdata[127]"]
reason = "reserved descriptor bits, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 3, so only the low byte's strobe and four data bits are used"

[[allow]]
what = "unread_input"
names = ["ref_rsp_data[260]", "ref_rsp_data[261]", "ref_rsp_data[262]", "ref_rsp_data[263]", "ref_rsp_data[264]", "ref_rsp_data[265]", "ref_rsp_data[266]", "ref_rsp_data[267]", "ref_rsp_data[268]", "ref_rsp_data[269]", "ref_rsp_data[270]", "ref_rsp_data[271]", "ref_rsp_data[272]", "ref_rsp_data[273]", "ref_rsp_data[274]", "ref_rsp_data[275]", "ref_rsp_data[276]", "ref_rsp_data[277]", "ref_rsp_data[278]", "ref_rsp_data[279]", "ref_rsp_data[280]", "ref_rsp_data[281]", "ref_rsp_data[282]", "ref_rsp_data[283]", "ref_rsp_data[284]", "ref_rsp_data[285]", "ref_rsp_data[286]", "ref_rsp_data[287]", "ref_rsp_data[288]", "ref_rsp_data[289]", "ref_rsp_data[290]", "ref_rsp_data[291]", "ref_rsp_data[292]", "ref_rsp_data[293]", "ref_rsp_data[294]", "ref_rsp_data[295]", "ref_rsp_data[296]", "ref_rsp_data[297]", "ref_rsp_data[298]", "ref_rsp_data[299]", "ref_rsp_data[300]", "ref_rsp_data[301]", "ref_rsp_data[302]", "ref_rsp_data[303]", "ref_rsp_data[304]", "ref_rsp_data[305]", "ref_rsp_data[306]", "ref_rsp_data[307]", "ref_rsp_data[308]", "ref_rsp_data[309]", "ref_rsp_data[310]", "ref_rsp_data[311]", "ref_rsp_data[312]", "ref_rsp_data[313]", "ref_rsp_data[314]", "ref_rsp_data[315]", "ref_rsp_data[316]", "ref_rsp_data[317]", "ref_rsp_data[318]", "ref_rsp_data[319]"]
reason = "samples 26 to 31 of a reference word, which no strip window reaches: a window of 11 samples starts at sample 15 at the latest, so it ends at sample 25"

[[allow]]
what = "constant_output"
names = ["ref_req_addr[31]", "ref_req_addr[32]", "ref_req_addr[33]", "ref_req_addr[34]", "ref_req_addr[35]", "ref_req_addr[36]", "ref_req_addr[37]", "ref_req_addr[38]", "ref_req_addr[39]", "ref_req_addr[40]", "ref_req_addr[41]", "ref_req_addr[42]", "ref_req_addr[43]", "ref_req_addr[44]", "ref_req_addr[45]", "ref_req_addr[46]", "ref_req_addr[47]"]
reason = "bits 47:31 of a reference request are zero in the interface"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_n"]
modes = ["func"]
reason = "the core reset pin, asynchronous, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset_sync.stage1_n"]
modes = ["func"]
reason = "the AXI4-Lite reset pin, asynchronous, into its two-flop synchronizer"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# return directions of the handshakes, on their interface's budget
[[timing.port]]
name = "ref_req_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ref_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "s_job_*"
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
output_ns = [0.0, 0.710]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.710]

[[timing.port]]
name = "m_pred_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# scan ports carry nothing in functional operation, half a period each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4445]

# shift mode, 1 ns in and out at 200 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# power on the workload at TT, the target of release 1.1 (70.17 mW in release 1.0)
[[goal]]
figure = "power_mw"
max = 50.0
