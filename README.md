# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with AV1
overlapped block motion compensation (OBMC), built as one flat ASAP7 hard
macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs on an
AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction. The first full pass is routed and streamed to GDS, and a
full sign-off run has been made on it; it is not signed off (see the table
and signoff/pending).

![Routed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/layout.png)

The picture is the final database of runs/015, drawn by `make picture`.

## RTL freeze

The RTL is frozen as it stands at commit 67e5ab5 (no file under rtl/ has
changed since), with the die at 219.024 x 187.920 um
(core 214.704 x 183.600 um, 2.16 um inset). From here an RTL change needs a
reason from a report, a review or a failing test. `checks/targets.tcl`
fails when the floorplan's outline moves from the frozen one.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | -19.0 ps, 37 endpoints (ref_fetch's label registers behind ref_rsp_valid) | sign-off, runs/015, f6b1b93 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | -12.6 ps, 28 endpoints (scan inputs into SI pins, clk to axil_clk in csr) | sign-off, runs/015, f6b1b93 |
| slew, capacitance, fanout | Liberty and SDC limits | fails: scan_en drives 12,711 SE pins from one buffer (398 ns slew); 13 scan ports have no port buffer | sign-off electrical, runs/015, f6b1b93 |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | sign-off bench, runs/015, f6b1b93 |
| sustained workload excess over 92 per block and the model's overlap cycles | at most 0 | 0 | sign-off bench, runs/015, f6b1b93 |
| bench runs, RTL and both netlists | all pass | 12 of 12 on RTL; 24 of 24 gate-level (synthesized and final, three random starts and all ones) | sign-off bench, gatesim, runs/015, f6b1b93 |
| coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | sign-off coverage, runs/015, f6b1b93 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | sign-off mutants, runs/015, f6b1b93 |
| SLVT share | at most 35% of cells | 0% (0 of 93,013 cells) | checks/targets.tcl, runs/015, f6b1b93 |
| hold buffers | under 8% of cell area | 3.10% (5,949 buffers, 433.7 um2) | checks/targets.tcl, runs/015, f6b1b93 |
| outline | rectangular, 1:1 to 1.3:1, wider than tall | 219.024 x 187.920 um, 1.166:1 | checks/targets.tcl, runs/015, f6b1b93 |
| starting utilization | 46% | 46.0% | checks/targets.tcl, runs/015, f6b1b93 |
| keep-out (15 x 15 um at 35% W, 30% H) | no cell, no M1 to M5 shape | none | make check-keepout, runs/015, f6b1b93 |
| clock trees | checks/clock_tree.tcl targets | clk 498 ps mean, 74 ps skew at SS; SRAMs 49 to 64 ps early; axil_clk 43.8 ps late at SS (target 25) | checks/clock_tree.tcl on the sign-off SPEF, runs/015, layout of f6b1b93, check of 03d57cc |
| scan | 16 chains, shift through each | 16 chains, 12,711 flops, shift passes on the final netlist | checks/scan_shift, runs/015, f6b1b93 |
| unknown outputs after reset (four-state) | none | none, on RTL and on the final netlist | checks/xcheck, runs/015, f6b1b93 |
| cells | planned 50,000 placed; ceiling 100,000 | 90,890 synthesized; 93,013 placed without taps and fill | sign-off size, runs/015, f6b1b93 |
| DRC, LVS, routing | clean | all pass; no router marker, 456,507 um of signal wire | sign-off drc, lvs, routing, runs/015, f6b1b93 |
| power | (no limit) | 66.1 mW on the workload at TT, 36.9 mW of it in the SRAMs | sign-off power, runs/015, f6b1b93 |
| static IR drop | 3% per rail | 1.10% VDD, 1.20% VSS (workload activity, grid fed over its M9 pins) | sign-off ir, runs/015, f6b1b93 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; electrical fails; slack and rtl open (signoff/pending); antenna not applicable (no rules in the kit) | runs/signoff.csv, runs/015, f6b1b93 |

Every figure of runs/015 comes from the layout built by the flow of commit
f6b1b93 (RTL of 67e5ab5) and from one full `signoff run` on it with the
configuration of that commit, made by `make signoff SIGNOFF_ARGS=--record`.

## Closed and open

Closed by the first full pass: the review fixes (neighbor limit, two-piece
chroma jobs, synchronized resets with clocked port gates), the RTL timing
changes, scan with 16 chains, the split clock gates and SRAM clock taps, a
clean detailed route, fill and GDS, DRC, LVS, IR drop, power, coverage,
mutants, gate-level simulation, equivalence, crossings, clock and constraint
checks, and the RTL freeze with its outline.

Open: the electrical failure from the unbuffered scan enable (fixed in the
flow by runs/016, not yet routed), setup on the label registers, hold at FF
on scan inputs and csr's crossings, shift-mode hold, the AXI4-Lite tree
balance, the command's RTL comparison, a `make signoff` from a clean
checkout, the hand-off views, and LANES 3 and 5 (signoff/pending).

## Known weaknesses

- In the signed-off layout (runs/015) the scan enable reaches all 12,711
  scan flops from one buffer, because the flow's sessions held scan_en at a
  constant and the repair never buffered it, and the scan ports had no
  buffers of their own. Scan shift at 200 MHz would fail on that slew. The
  flow now buffers both (runs/016), taken through the clock tree and global
  route; the layout has not been routed and signed off from there.
- Setup misses by 19 ps at SS on ref_fetch's label registers, which take
  the next strip's label when `ref_rsp_valid` ends a strip. Their tree
  branch is early and the path from the port fans out to about 45 registers.
- The AXI4-Lite root was balanced on the tree stage's wire estimate, which
  puts the core tree about 80 ps later than the extracted layout does, so
  axil_clk comes 43.8 ps after clk at SS.
- The command's comparison of the final netlist with the RTL (rtl) finds
  ref_req_valid and 7,532 register next states different, because it gives
  no partner to registers that synthesis merged or recoded, although its
  help says it handles them. The merged reset tree accounts for all but
  1,699 of them (runs/018). The comparison of the final netlist with the
  synthesized one (equiv) and every gate-level bench run pass, and stand in
  for it.
- Synthesis merges the reset tree's unit registers, which the RTL marks
  keep, into reset_blend[0] and reset_axil_ports. One register therefore
  drives the reset of every unit through the repair's buffers (runs/018).
- Two mutants survive and by reasoning neither changes a port: bit 0 of a
  neighbor offset in job_queue is used only for offsets that the descriptor
  checks have already passed (a multiple of 8 or 4), and the scoreboard's
  Cr above span 11 reader count is always 1, so the span is freed either
  way.
- The model of the scoreboard's own claim and release rules
  (park_rtl_rules) has two spans of one bank; chroma, span-base rotation and
  luma write pairing are left out (doc/models.rst).
- LANES 3 and 5 elaborate and synthesize but give wrong units.
- Register groups of four bits or fewer hold their value through a
  multiplexer instead of a clock gate. The shuffle's input register, the
  label registers and pred_out's head take their enables late in the cycle,
  so they are ungated or held by multiplexers too.
- The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.
- `make signoff` was run on the build of this session (every stage made by
  the same make targets), not from a clean checkout; a clean build takes
  about three hours before the sign-off run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, protocol models, design review, integration |
| rtl/ | Verilog, one module per file, top `cotillion_mc` |
| tb/ | self-checking testbench `cotillion_mc_tb` |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | generated vectors (model/gen_cases.py) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the OpenROAD stages |
| checks/ | the project's own checks (reset X check, scan shift, targets, clock tree, hand-off views) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, records and the sign-off record (signoff.csv) |

## Building and testing

The test command is `make check`, which `.ci/run` calls on a clean checkout.
It runs the model's unit tests, regenerates the vectors and compares them,
runs `signoff run signoff/cotillion_mc.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the flow through global placement and scan
stitching with its constraint and floorplan checks, and
`signoff run --early` on that database. A clean clone passed 6 of 6 steps
in 23 minutes at commit 71e086e, sharing the machine with a clock-tree run.

`make signoff` builds everything from the RTL to GDS (synthesis, floorplan,
macros, pins, power grid, scan, placement, clock trees, global and detailed
route, fill, GDS), runs the full sign-off command and then the project's
checks on the final database. Each stage restarts from the last database
whose inputs changed by content. On 8 threads the flow took about three
hours (runs/015), most of it in detailed routing.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final`, `make gds` | the flow by stage |
| `make timing`, `make cts-timing`, `make global-route-timing` | timing at SS and FF in both modes, one corner a session |
| `make model` | the Murphi models (installs Debian's rumur), outside CI |
| `make project-checks` | scan shift, targets, clock tree, keep-out and the netlist X check on the final database (`CHECK_DB=` for another) |
| `make signoff` | the flow to GDS, the sign-off command and the project checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in build/views, and their check (doc/integration.rst) |

The hand-off views are written from the final database, which is not signed
off yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform;
KLayout; Yosys with read_slang; Verilator; Icarus Verilog; Python 3.11; and
rumur for `make model`. The design is one flat level, so the check of flat
timing across a hierarchy does not apply.
