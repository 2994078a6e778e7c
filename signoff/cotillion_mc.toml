include = "signoff/cotillion_mc_common.toml"
design = "design.json"

# the flow's folder and the layout judged; the flow's ECO stage has the routed database extracted
# with -D layout=5_2_route
[vars]
flow = "build/flow"
layout = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"
