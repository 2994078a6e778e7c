# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with AV1
overlapped block motion compensation (OBMC), built as one flat ASAP7 hard
macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs on an
AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction. The layout is routed, streamed to GDS and taken through
the full sign-off command, rebuilt from an empty build folder with a timing
ECO after routing; it is not signed off yet (see the table and
signoff/pending).

![Routed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/layout.png)

The picture is the final database of runs/019, drawn by `make picture`.

## RTL freeze

The RTL is frozen as it stands at commit 67e5ab5 (no file under rtl/ has
changed since), with the die at 219.024 x 187.920 um
(core 214.704 x 183.600 um, 2.16 um inset). From here an RTL change needs a
reason from a report, a review or a failing test. `checks/targets.tcl`
fails when the floorplan's outline moves from the frozen one.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | -3.7 ps, 3 of 26,118 endpoints (ref_rsp_valid into ref_fetch's label registers) | sign-off slack, runs/019, b1d3b68 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | met in both modes at every corner | sign-off slack, runs/019, b1d3b68 |
| slew, capacitance, fanout | Liberty and SDC limits | slew 0.322 ns against 0.320 on 5 clock-gate enable pins at SS; TT, FF and capacitance pass; scan_en, test_mode and the tie nets are buffered or split | sign-off electrical, runs/019, b1d3b68 |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | sign-off bench, runs/019, b1d3b68 |
| sustained workload excess over 92 per block and the model's overlap cycles | at most 0 | 0 | sign-off bench, runs/019, b1d3b68 |
| bench runs, RTL and both netlists | all pass | 16 of 16 bench items; 24 of 24 gate-level (synthesized and final, three random starts and all ones) | sign-off bench, gatesim, runs/019, b1d3b68 |
| coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | sign-off coverage, runs/019, b1d3b68 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control | sign-off mutants, runs/019, b1d3b68 |
| SLVT share | at most 35% of cells | 0% (0 of 94,502 cells) | checks/targets.tcl, runs/019, b1d3b68 |
| hold buffers | under 8% of cell area | 3.36% (6,534 buffers, 476.3 um2) | checks/targets.tcl, runs/019, b1d3b68 |
| outline | rectangular, 1:1 to 1.3:1, wider than tall | 219.024 x 187.920 um, 1.166:1 | checks/targets.tcl, runs/019, b1d3b68 |
| starting utilization | 46% | 46.0% | checks/targets.tcl, runs/019, b1d3b68 |
| keep-out (15 x 15 um at 35% W, 30% H) | no cell, no M1 to M5 shape | none | flow/check_floorplan.tcl, runs/019, b1d3b68 |
| clock trees | checks/clock_tree.tcl targets | pass: clk 500.2 ps mean, 82.7 ps skew at SS; axil_clk -9.0 ps (SS) and -10.4 ps (FF) from clk; SRAMs 38.6 to 68.9 ps early at SS, 12.1 to 36.6 at FF | checks/clock_tree.tcl on the sign-off SPEF, runs/019, b1d3b68 |
| port registers against the clock mean | within 44.5 ps on clk (5% of the period) | 37.4 ps at SS | sign-off clocks, runs/019, b1d3b68 |
| scan | 16 chains, shift through each | 16 chains, 12,711 flops, 884 shifts pass on the final netlist | checks/scan_shift, runs/019, b1d3b68 |
| unknown outputs after reset (four-state) | none | none, on RTL and on the final netlist | checks/xcheck, runs/019, b1d3b68 |
| cells | planned 50,000 placed; ceiling 100,000 | 90,884 synthesized (79,278 without buffers and ties); 94,502 placed without taps and fill | sign-off size, runs/019, b1d3b68 |
| DRC, LVS, routing | clean | all pass; no router marker, 462,208 um of signal wire, 895,325 vias | sign-off drc, lvs, routing, runs/019, b1d3b68 |
| power | (no limit) | 66.1 mW on the workload at TT, 36.9 mW of it in the SRAMs | sign-off power, runs/019, b1d3b68 |
| static IR drop | 3% per rail | 1.10% VDD, 1.20% VSS (workload activity, grid fed over its M9 pins) | sign-off ir, runs/019, b1d3b68 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack, electrical and rtl open (signoff/pending); antenna not applicable (no rules in the kit) | runs/signoff.csv, runs/019, b1d3b68 |

Every figure of runs/019 comes from the layout built by the flow of commit
b1d3b68 (RTL of 67e5ab5, the third version of the ECO) from an empty build
folder up to the ECO, and from one full `signoff run` on it with the
configuration of that commit, made by `make signoff SIGNOFF_ARGS=--record`,
which also ran the project's checks.

## Closed and open

Closed: the review fixes (neighbor limit, two-piece chroma jobs,
synchronized resets with clocked port gates), the RTL timing changes, scan
with 16 chains and a buffered scan enable, the split clock gates and SRAM
clock taps, the AXI4-Lite tree balance, hold in both modes at every
corner, buffered test_mode and split tie nets, a clean
detailed route, fill and GDS, DRC, LVS, IR drop, power, coverage, mutants,
gate-level simulation, equivalence, crossings, clock and constraint checks,
a `make signoff` from an empty build folder, the hand-off views, and the RTL
freeze with its outline.

Open (signoff/pending): setup by 3.7 ps on three label registers, slew by
2 ps on five clock-gate enables, the command's RTL comparison, and LANES 3
and 5.

## Known weaknesses

- Setup misses by 3.7 ps at SS on three of ref_fetch's label registers
  behind `ref_rsp_valid` (runs/019). The ECO's useful skew delays such
  registers through buffers whose nets have no extracted parasitics in its
  session, so it misjudges them by a few picoseconds; the earlier layout of
  the same run missed by 0.085 ps on one of them.
- Five clock-gate enables of job_queue's entry 6 see 0.322 ns of slew at SS
  against the 0.320 ns limit (runs/019).
- test_mode is buffered by the ECO after routing rather than at placement,
  where scan_en is buffered, because both modes hold it at a constant.
- The command's comparison of the final netlist with the RTL (rtl) finds
  ref_req_valid and 7,529 register next states different, because it gives
  no partner to registers that synthesis merged or recoded, although its
  help says it handles them. The merged reset tree accounts for all but
  1,699 of them (runs/018). The comparison of the final netlist with the
  synthesized one (equiv) and every gate-level bench run pass, and stand in
  for it.
- Synthesis merges the reset tree's unit registers, which the RTL marks
  keep, into reset_blend[0] and reset_axil_ports. One register therefore
  drives the reset of every unit through the repair's buffers (runs/018).
- Two mutants survive the sign-off command's mutants check: bit 0 of an
  above neighbor offset in job_queue's comparison for the selection start,
  and bit 0 of the decremented reader count of the scoreboard's Cr above
  span 11. `make mutant-proofs` proves by induction that neither changes a
  port (checks/README.rst, runs/021). The command still counts both as
  survivors, within its bars (29 of 30 and 19 of 20).
- The model of the scoreboard's own claim and release rules
  (park_rtl_rules) has two spans of one bank; chroma, span-base rotation and
  luma write pairing are left out (doc/models.rst).
- LANES 3 and 5 elaborate and synthesize but give wrong units.
- Register groups of four bits or fewer hold their value through a
  multiplexer instead of a clock gate. The shuffle's input register, the
  label registers and pred_out's head take their enables late in the cycle,
  so they are ungated or held by multiplexers too.
- The abstract leaves the monitor site open on M1 to M7 and on M8 and M9
  off the block's straps, with an M9 corridor from the south edge, so the
  SoC reaches the monitor from its M9 (doc/integration.rst, Monitor site).
  This was checked on the floorplan and grid database only (`make
  check-abstract` on 2_4_pdn), since no routed layout of the present
  floorplan exists yet, and no route to the monitor has been made.
- The hand-off shift constraints hold test_mode at 1 by case analysis, as
  constraints/shift.sdc does, and OpenSTA then leaves every register behind
  a clock gate untimed in shift mode (18,871 endpoints on the runs/019
  layout). The flow's shift sessions drive test_mode as an input instead,
  and the top must do the same (doc/integration.rst, Constraints).
- The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, protocol models, design review, integration, release draft |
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
`signoff run --early` on that database. A clean clone with an empty
environment passed 6 of 6 steps in 26 minutes at commit 709a96b, sharing the
machine with the ECO's detailed route.

`make signoff` builds everything from the RTL to GDS (synthesis, floorplan,
macros, pins, power grid, scan, placement, clock trees, global and detailed
route, the sign-off command's extraction and the timing ECO, fill, GDS), runs the full sign-off command and then the project's
checks on the final database. Each stage restarts from the last database
whose inputs changed by content. On 8 threads the flow took about two and
a half hours from an empty build folder (runs/019), most of it in detailed
routing and the ECO.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow by stage |
| `make timing`, `make cts-timing`, `make global-route-timing` | timing at SS and FF in both modes, one corner a session |
| `make rc-correlation` | the placement and global-route estimates against a sign-off SPEF of a routed database (`DATABASE=`, `SPEF_SS=`), failing beyond 10 ps of clock arrival or mean slack over the 20 worst endpoints (runs/022) |
| `make model` | the Murphi models (installs Debian's rumur), outside CI |
| `make mutant-proofs` | the proofs that the two surviving mutants change no port, and their runs on bad inputs (SymbiYosys), outside CI |
| `make project-checks` | scan shift, targets, clock tree, keep-out and the netlist X check on the final database (`CHECK_DB=` for another) |
| `make signoff` | the flow to GDS, the sign-off command and the project checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of the func and shift modes) in build/views, and their check (doc/integration.rst) |
| `make check-abstract`, `make check-views-closed` | the abstract's items of the views check alone (`VIEWS_DB=` for a layout without the other views), and the same on copies of the LEF with the site closed on M7 or M8 or the corridor on M9, each of which must fail |
| `make pin-table`, `make site-report`, `make views-readback` | the pin tables of doc/integration.rst from the LEF, every shape of the final database over the monitor site, and each hand-off SDC timed beside its source |

The hand-off views are written from the final database, which is not signed
off yet. On the final layout of runs/019 (flow of b1d3b68) `make
check-views` passes 27 of its 31 items and fails the four of the monitor
site, because that layout and its abstract predate the site's opening on M6
to M9. The abstract of the present floorplan passed `make check-abstract`
on the floorplan and grid database (doc/integration.rst). The release is
drafted in doc/release.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform;
KLayout; Yosys with read_slang; Verilator; Icarus Verilog; Python 3.11;
rumur for `make model`; and SymbiYosys with Yices for `make mutant-proofs`. The design is one flat level, so the check of flat
timing across a hierarchy does not apply.
