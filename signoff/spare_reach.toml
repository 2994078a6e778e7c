include = "signoff/cotillion_mc.toml"

# the trial's folder, its routed start and the patched result, by -D flow=... -D start=... -D layout=...
[vars]
start = "5_2_route"

[frozen]
start = "$flow/$start.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a trial of metal-only reach to the spare cells: only signal wiring up to M7 may change"
