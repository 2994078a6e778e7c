# Revision 2 of the register map, made in metal on release 1.2's layout. The block's settings and the
# specification's limits are those of cotillion_mc.toml, which holds only its design, folder and
# files beside them, since an including file may not give a second value to a key.
include = "signoff/cotillion_mc_common.toml"
name = "cotillion_mc-eco"
design = "build/eco/design.json"

# the ECO's flow variant, and release 1.2's folder that it starts from
[vars]
flow = "build/eco/flow"
base = "build/flow"
layout = "6_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision 2 is made in signal wiring up to M7 on release 1.2's cells, with its grid above M7 held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change alters the pins of 41 nets: 18 new, 15 functional nets that gain or lose a pin and the
# 8 tie nets of its three clusters. Each net that the router finds with a pin without access point
# is routed again too (one in the release build), and a spare buffer of the hold stage alters at most
# three more (its output, its cluster's tie net and the old net of the pin it drives). Nine are
# allowed for beyond the 41.
[[goal]]
figure = "nets_rerouted"
max = 50
