# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with
AV1 overlapped block motion compensation (OBMC), built as one flat ASAP7
hard macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs
on an AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction. Its use in a chip is described in Integration of
cotillion_mc, and its releases in Releases of cotillion_mc.

![Routed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/layout.png)

The picture is the final database of release 1.3.1 (runs/043-release-1.3.1),
drawn by flow/picture.py. The small grey marks on a regular grid are the
spare cells, all of them free.

## Targets and results

The figures are those of release 1.3.1, the layout of runs/043-release-1.3.1. Its RTL is that of release 1.3: revision 2 of the register map (ERROR bit 4 and the design revision in ID, which reads 0x434D0204), with two faults of release 1.2.1 mended (piece rows past a 4x4 pieces unit, and an AXI4-Lite write taken without a handshake at the port during an AXI4-Lite reset). Its tree stage raises the reference shuffle's branch and trims the tree builder's delay buffers, and its ECO round keeps the useful skew within the skew target. They were measured by `make signoff` from a new clone of e671ddc with an empty build folder, with the testbench as signed off, which is the locked testbench with tests/tb.patch applied, and the record and release runs followed on the same build folder at df9ce81.
Since then the bench as signed off also times the obmc run against the cycle model, and the faults
check plants a third fault, span bases that never advance; `make signoff` from a new clone of
cfaf2c8 gave SIGNOFF PASS with 30 checks and faults 3 of 3 on a layout built from the same flow
inputs (runs/044-span-base-test), which differs from release 1.3.1's from routing on and is not a
release.

| target | limit | measured | check |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | +10.9 ps | sign-off slack |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +7.3 ps at FF | sign-off slack |
| slew and capacitance | Liberty and SDC limits | pass | sign-off electrical |
| clock slew | at most 60 ps at TT | 47.0 ps | sign-off clocks |
| port register skew | within 5% of the period | clk 22.1 ps | sign-off clocks |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | sign-off bench |
| sustained workload, cycles beyond 92 per block and the model's overlap cycles | 0 | 0 | sign-off bench |
| bench on the RTL and both netlists | all pass | 16 of 16, 24 of 24 gate-level | sign-off bench, gatesim |
| planted faults: the two mended ones, and span bases that never advance | each fails the bench | 2 of 2 in release 1.3.1; 3 of 3 at cfaf2c8 (runs/044-span-base-test) | sign-off faults |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| RTL against the final netlist | every output, register and macro input | pass in the functional mode | sign-off rtl |
| DRC, LVS, routing | clean | pass (DRC on 84 of the 418 windows) | sign-off drc, lvs, routing |
| static IR drop | 3% per rail | 0.94% VDD | sign-off ir |
| power on the workload at TT | at most 50.0 mW | 47.73 mW | sign-off power, goals |
| cells without buffers and ties | at most 150,000 | 71,238 (82,180 placed) | sign-off size |
| clock trees at SS | insertion at most 350 ps, skew at most 50 ps | missed (clk 364.8 ps insertion and 52.5 ps skew, axil_clk 365.9 ps insertion) | checks/clock_tree.tcl |
| SLVT share | at most 35% of cells | 0% | checks/targets.tcl |
| hold buffers | under 8% of cell area | 1.38% (2,353) | checks/targets.tcl |
| spare cells | 87 clusters; every cell within 30 um of a free spare of each kind | 87 clusters, 1,218 spares, none in use, 23.2 um | checks/spares.py |
| outline | 1:1 to 1.3:1, wider than tall | 219.024 x 187.920 um, 1.166:1 | checks/targets.tcl |
| keep-out | no cell, no M1 to M5 shape | none on M1 to M7 | `make check-keepout` |
| scan | 16 chains, shift through each | 16 chains, 12,691 flops, 883 shifts pass | checks/scan_shift |
| unknown outputs after reset | none | none, on the RTL and the final netlist | checks/xcheck |
| hand-off views | every item passes | every item, 6 of 6 readbacks, 4 of 4 models | `make check-views` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the record check alone, whose power lay 2.1% under release 1.3's recorded figure; 29 checks pass with lock and faults, and `--record` then renewed runs/signoff.csv; a second build from a clean checkout of df9ce81 gave SIGNOFF PASS, 30 checks | `make signoff` |
| release | SIGNOFF PASS | SIGNOFF PASS, 30 checks with lock, faults and record | `signoff run signoff/cotillion_mc.toml --release` |

The SRAM views are typical only, so the SRAM timing and the SRAMs' share of
power and IR drop are estimates. The rtl check holds scan_en and test_mode
at 0 and rests 34 of 38,824 compare points on 20,000 random cycles, and LVS
compares connectivity only. Releases of cotillion_mc gives every row in
full, with the worst paths and the figures of earlier releases.

## Closed and open

Closed: the design review's fixes (neighbor limit, two-piece chroma jobs,
synchronized resets with clocked port gates), the RTL timing changes, scan
with 16 chains ordered by clock leaf and a buffered scan enable, the split
clock gates and SRAM clock taps, the AXI4-Lite tree balance, spare cells for
metal-only fixes, a clean detailed route, fill and GDS, DRC, LVS, IR drop,
power, coverage, mutants, gate-level simulation, equivalence, crossings,
clock and constraint checks, a `make signoff` from an empty build folder,
the hand-off views, the RTL freeze with its outline, revision 2 of the
register map, and the two faults of release 1.2.1 named above, each with a
test that fails without its mend, and a timing check of the obmc run against
the cycle model, which fails when the park span bases never advance.

Release 1.2.1 made revision 2 in metal alone on release 1.2's layout. Its
scripts and patches (eco/, flow/eco_revision.tcl, flow/eco_metal.tcl,
flow/eco_hold.tcl, flow/eco_final.tcl and signoff/cotillion_mc_eco.toml)
stay in the tree outside the build and CI, and run at commit 5e5cbff
(eco/README.rst, runs/041-release-1.2.1).

Open, each a row of signoff/pending with its figure: the clock trees'
derived targets of 350 ps insertion and 50 ps skew at SS, which the trees
still miss, and LANES 3 and 5, which elaborate and synthesize but give wrong
units. `make project-checks` therefore fails on checks/clock_tree.tcl. The
locked testbench as it stands fails all twelve of its runs at its first
read of ID, which revision 2 changed (`make bench-locked`, a listed miss),
so the sign-off runs it with tests/tb.patch applied. The known weaknesses,
each with its run, are listed in Releases of cotillion_mc (section Known
weaknesses).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, protocol models, design review, integration and release notes |
| rtl/ | Verilog, one module per file, top `cotillion_mc` |
| tb/ | self-checking testbench `cotillion_mc_tb`, locked |
| model/ | Python reference model, vector generator, Murphi models |
| tests/ | vectors generated by model/gen_cases.py (cases/), the testbench patch tb.patch, and the planted faults (faults/) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the OpenROAD stages |
| checks/ | the project's own checks (reset X check, scan shift, targets, clock tree, spare cells, hand-off views) |
| signoff/ | sign-off configuration, locked limits, pending list |
| eco/ | release 1.2.1's metal-only change, outside the build |
| runs/ | run table, run records and the sign-off record (signoff.csv) |

## Building and testing

The test command is `make check`, which `.ci/run` calls on a clean checkout.
It runs the model's unit tests, regenerates and compares the vectors, runs
`signoff run signoff/cotillion_mc.toml --only lock,design,bench,coverage,mutants,faults`
on the testbench as signed off (the locked testbench with tests/tb.patch
applied under build/bench by `make bench-sources`), and the four-state reset
check, takes the flow through global placement and scan stitching with its
constraint and floorplan checks, and runs `signoff run --early` on that
database. A clean clone of 0f78b2b with an empty environment passed 6 of 6 steps in 1,072 s (17.9 minutes) with no other run on the machine, and one of cfaf2c8 in 922 s beside a flow on 12 threads (runs/044-span-base-test; 571 s at 3b8f3a2 on an idle machine). The sign-off command's lock check
does not apply in such a clone, since no locked copy lies beside it, and it
passed in runs/043-release-1.3.1 and runs/044-span-base-test.

| target | does |
|---|---|
| `make check` | the test command |
| `make bench-sources` | the testbench as signed off, in build/bench |
| `make bench`, `make bench-locked` | the bench as signed off; the locked testbench as it stands (fails at the ID read, a listed miss) |
| `make synth` to `make gds` | the flow by stage |
| `make signoff` | the flow to GDS, the full sign-off command and the project's checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make project-checks` | scan shift, targets, clock tree, spare cells, keep-out, the netlist X check and the mutant proofs on the final database |
| `make views check-views` | the hand-off views in build/views and their check |
| `make model`, `make mutant-proofs` | the Murphi models and the proofs of the two surviving mutants, outside CI |

Releases of cotillion_mc (section Rebuilding) gives the build times, every
other target and the rules for sharing a build folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform,
KLayout, Yosys with read_slang, Verilator, Icarus Verilog, GNU patch and
Python 3.11.
`make model` needs rumur, and `make mutant-proofs` needs SymbiYosys with
Yices. The design is one flat level, so the check of flat timing across a
hierarchy does not apply.
