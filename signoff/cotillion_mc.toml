include = "signoff/cotillion_mc_common.toml"
design = "$design_file"

# the design as signed off runs the locked testbench with tests/tb.patch applied (make bench-sources);
# -D design_file=design.json runs the locked testbench as it stands
# the flow's folder and the layout judged; the flow's ECO stage has the routed database extracted
# with -D layout=5_2_route
[vars]
design_file = "build/bench/design.json"
flow = "build/flow"
layout = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

# planted faults, each with the bench run that catches it
[[fault]]
patch = "tests/faults/piece_row_wrap.patch"
build = "make bench-sources"
fails = "bench:run/test=pieces"

[[fault]]
patch = "tests/faults/write_without_handshake.patch"
build = "make bench-sources"
fails = "bench:run/test=axil_reset"

[[fault]]
patch = "tests/faults/plane_base_reset.patch"
build = "make bench-sources"
fails = "bench:run/test=obmc"
