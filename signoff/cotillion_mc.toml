include = "signoff/cotillion_mc.limits.toml"
design = "design.json"
# about 90,000 cells, flat: every tool gets three times its usual time
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after placement, and scan_out is tied low in the RTL"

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
