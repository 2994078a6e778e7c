# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with AV1
overlapped block motion compensation (OBMC), built as one flat ASAP7 hard
macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs on an
AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction. The last layout taken through the full sign-off command
is that of runs/025, built by `make signoff` in a new clone with an empty
build folder (flow of 4910f94). Every check of the command passes on it
but one: the clocks check finds 21 of 13,658 clock pins at up to 67.3 ps
of slew at TT against 60 ps, on leaves that the tree stage's leaf-balance
buffers drive. So the verdict is SIGNOFF FAIL, and the layout is not
signed off (see the table).

![Routed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/layout.png)

The picture is the final database of runs/025 (flow of 4910f94), drawn by flow/picture.py.

## RTL freeze

The RTL is frozen as it stands at commit 67e5ab5 (no file under rtl/ has
changed since), with the die at 219.024 x 187.920 um
(core 214.704 x 183.600 um, 2.16 um inset), which gave 46% starting
utilization with the synthesis of that time. From here an RTL change needs a
reason from a report, a review or a failing test. The floorplan keeps that
outline, and `checks/targets.tcl` fails when it moves. Since synthesis
flattens the arithmetic leaves (runs/020), the starting utilization is 42.5%
against the frozen outline (runs/023).

## Targets and results

The table gives runs/025: the layout built by `make signoff
SIGNOFF_ARGS=--record` from a new clone with build/ linked to an empty
folder, with the flow of 4910f94 (RTL of 67e5ab5), and the full sign-off
command and the project's checks run on it by that make.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | +5.0 ps (g_lane[2] filter lane, v_partial[107]); +114.1 ps at TT, +163.9 ps at FF | sign-off slack, runs/025, 4910f94 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +8.0 ps at FF (park_ctrl write_address_12[7]), +17.7 ps at TT, +27.0 ps at SS, the same in the shift mode | sign-off slack, runs/025, 4910f94 |
| slew, capacitance, fanout | Liberty and SDC limits | pass (13 of 13 items) | sign-off electrical, runs/025, 4910f94 |
| clock slew | at most 60 ps at TT | 67.3 ps, 21 of 13,658 clock pins over (worst u_park_ctrl/left_index_11[0], on two leaves that a leaf-balance BUFx4f drives with 12 and 15 registers); missed | sign-off clocks, runs/025, 4910f94 |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | sign-off bench, runs/025, 4910f94 |
| sustained workload excess over 92 per block and the model's overlap cycles | at most 0 | 0 | sign-off bench, runs/025, 4910f94 |
| bench runs, RTL and both netlists | all pass | 16 of 16 bench items; 24 of 24 gate-level | sign-off bench, gatesim, runs/025, 4910f94 |
| coverage | 90% of lines and branches | pass (3 of 3 items) | sign-off coverage, runs/025, 4910f94 |
| mutants | 26 of 30, 14 of 20 in control | pass, with the two survivors of runs/019, which `make mutant-proofs` proves harmless | sign-off mutants, runs/025, 4910f94 |
| RTL against the final netlist | every output, register and macro input | pass (7 of 7 items) | sign-off rtl, runs/025, 4910f94 |
| clock trees | insertion at most 350 ps, skew at most 50 ps on clk at SS (derived in the specification); axil_clk within 25 ps of clk | clk 430.4 ps mean, 52.1 ps skew at SS (both missed); axil_clk +13.5 ps (SS) and -11.4 ps (FF) from clk; SRAMs 63.7 to 85.4 ps early at SS, 31.9 to 51.2 at FF | checks/clock_tree.tcl on the sign-off SPEF, runs/025, 4910f94 |
| SLVT share | at most 35% of cells | 0% (0 of 87,481 cells) | checks/targets.tcl, runs/025, 4910f94 |
| hold buffers | under 8% of cell area | 2.94% (5,378 buffers, 392.1 um2) | checks/targets.tcl, runs/025, 4910f94 |
| scan | 16 chains, shift through each | 16 chains, 13,654 flops, 947 shifts pass on the final netlist | checks/scan_shift, runs/025, 4910f94 |
| outline | rectangular, 1:1 to 1.3:1, wider than tall | 219.024 x 187.920 um, 1.166:1; 42.5% utilization at the start, 48.1% in the final layout | checks/targets.tcl, runs/025, 4910f94 |
| keep-out (15 x 15 um at 35% W, 30% H) | no cell, no M1 to M5 shape; the flow keeps M6 and M7 free too | no cell, no supply shape and none of 87,386 routed nets on M1 to M7 over it | flow/check_floorplan.tcl (`make check-keepout`), runs/025, 4910f94 |
| unknown outputs after reset (four-state) | none | none on the final netlist | checks/xcheck, runs/025, 4910f94 |
| DRC, LVS, routing | clean | all pass; no router marker, 438,560 um of signal wire | sign-off drc, lvs, routing, runs/025, 4910f94 |
| power | (no limit) | 69.3 mW on the workload at TT | sign-off power, runs/025, 4910f94 |
| cells | planned 50,000 placed; ceiling 100,000 | 79,736 synthesized; 13,335 um2 of standard cells in the final layout | sign-off size and figures, runs/025, 4910f94 |
| static IR drop | 3% per rail | 1.10% VDD (7.70 mV), 1.20% VSS (8.41 mV) of 0.70 V (grid fed over its M9 pins) | sign-off ir, runs/025, 4910f94 |
| hand-off views | `make check-views` | 31 of 31 items pass, including the monitor site, window and corridor | `make views check-views` on runs/025, 4910f94 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, clocks fails on the clock slew above; frozen, antenna (no rules in the kit), rebuilt, levels, faults and record do not apply | runs/signoff.csv, runs/025, 4910f94 |

## Closed and open

Closed: the review fixes (neighbor limit, two-piece chroma jobs,
synchronized resets with clocked port gates), the RTL timing changes, scan
with 16 chains and a buffered scan enable, the split clock gates and SRAM
clock taps, the AXI4-Lite tree balance, a clean detailed route, fill and
GDS, DRC, LVS, IR drop, power, coverage, mutants, gate-level simulation,
equivalence, crossings, clock and constraint checks, a `make signoff` from
an empty build folder, the hand-off views, and the RTL freeze with its
outline. Since runs/019 the flow fixes each of its misses at the stage that
caused it: synthesis keeps the RTL's registers (runs/020), the wire RC is
fitted to the sign-off extraction (runs/022), tie nets are split and
test_mode is buffered at placement with slew and capacitance margins, the
tree stage has a pin buffer and balanced leaves (runs/024), and the ECO repairs
on the sign-off extraction in up to two rounds and must meet timing on its
own result (runs/023), without gate cloning and with every signal net routed
again (runs/025). The surviving mutants are proved harmless (runs/021).
In runs/025 the command's slack, electrical and rtl checks, open since
runs/019, pass.

Open: the clocks check of the sign-off command, which fails on 21 clock
pins at up to 67.3 ps of slew at TT against 60 ps (runs/025); the clock
tree's derived targets of 350 ps insertion and 50 ps skew, which three
trees missed (runs/019, 023 and 025, the last at 430.4 ps and 52.1 ps on
the sign-off SPEF); and LANES 3 and 5 (signoff/pending). Release 1.0 is not
made: `signoff run signoff/cotillion_mc.toml --release` on the same build
gave SIGNOFF FAIL, 28 checks passing and clocks failing (doc/release.rst).

## Known weaknesses

- The layout of runs/025 fails the sign-off command's clocks check: 21 of
  13,658 clock pins reach up to 67.3 ps of slew at TT against 60 ps. The
  slowest clock pins are all park_ctrl registers, and each of the three
  leaves traced among them is driven by a leaf-balance BUFx4f with 12 to 15
  registers (runs/025). The
  flow's constraints set no clock slew limit, so neither the tree stage nor
  the ECO's check saw it (doc/design_review.rst, P8). The tree stage now
  gives each leaf-balance buffer the cell of its leaf's driver (62656dc),
  which left 1 clock pin over 60 ps at SS at global route in place of 38
  (runs/026), and flow/eco_check.tcl now fails any clock pin over 80 ps at
  SS, the TT limit scaled by the ratio seen in runs/025; it fails the ECO
  result of runs/025 on 22 pins. That tree was not routed or signed off,
  so the present flow differs from the layout of the table at the tree
  stage and in the ECO's check.
- The clk tree misses its derived targets on the sign-off SPEF of runs/025:
  430.4 ps of mean insertion against 350 ps, and 52.1 ps of skew against
  50 ps. The insertion is set by the trunk from the pin to the root, five
  levels of the clock gates' tree and two levels below each gate. The
  coefficient registers of filter_coeff sit on late leaves (473 to 481 ps
  at SS), 78 to 94 ps after the filter-lane registers that capture from
  them, and those are the three worst paths of the layout (+5.0 to +8.2 ps).
- Synthesis now keeps every register as written, including about 700
  registers whose inputs are constant after flattening (runs/020), and 147
  registers in park_ctrl that hold the local variables of functions called
  inside clocked blocks (bank_address, span_rotate, obmc_mask). Only the scan
  chain reads those 147, and their names carry the path of the checkout, so
  netlists built in two checkouts differ in those names (runs/025).
- The ECO's partial reroute on the routed database stopped twice in runs/025
  with DRT-1231 on pins of untouched nets, one of them with no changed cell
  within 3 um. The ECO therefore routes every signal net again from its
  guides, which costs the time of a full detailed route each round. It
  still keeps a clear site beside new cells and counts the neighbours'
  nets, from the two attempts before; neither was shown to help.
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
  check-abstract` on 2_4_pdn), and no route to the monitor has been made.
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
environment passed 6 of 6 steps in 20.6 minutes (1,237 s) at commit 41e81e2,
with the flow to placement beside the bench steps, on an otherwise idle
machine.

`make signoff` builds everything from the RTL to GDS (synthesis, floorplan,
macros, pins, power grid, scan, placement, clock trees, global and detailed
route, the sign-off command's extraction and the timing ECO, fill, GDS), runs the full sign-off command and then the project's
checks on the final database. Each stage restarts from the last database
whose inputs changed by content. On 8 threads the flow took about three
and a half hours from an empty build folder to the end of the ECO in
runs/025, most of it in detailed routing and the ECO's full reroute, and the
sign-off command about 50 minutes more.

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

The hand-off views of runs/025 were written by `make views` in the
checkout of 4910f94 from the final database of its `make signoff`, and
`make check-views` passes 31 of 31 items on them, the monitor site's
included (doc/integration.rst). The layout is not signed off (clocks
fails), so doc/release.rst records release 1.0 as not made.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform;
KLayout; Yosys with read_slang; Verilator; Icarus Verilog; Python 3.11;
rumur for `make model`; and SymbiYosys with Yices for `make mutant-proofs`. The design is one flat level, so the check of flat
timing across a hierarchy does not apply.
