# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with AV1
overlapped block motion compensation (OBMC), built as one flat ASAP7 hard
macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs on an
AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction.

Release 1.1 is the layout of runs/033, built by `make signoff` in a new clone
of commit c3c5140 (the flow inputs of 0c9d08e) with an empty build folder. The
sign-off command gives SIGNOFF PASS on it (28 checks pass, the other six do not
apply), with 48.72 mW on the workload at TT against 70.17 mW in release 1.0
(runs/027): each SRAM is now clocked only in cycles that access it, the
constant register bits are gone, and the buffers below the clock gates are
smaller. Every figure of the command equals that of runs/032, the first build
of the same commit on another machine. The command's release run
(`signoff run --release`) on the same build folder gives SIGNOFF PASS, 29
checks with the record's 17 figures, and the hand-off views are those of
`make views` on that folder (runs/033, doc/release.rst). Of the project's own
checks, checks/clock_tree.tcl misses three derived targets at SS: 409.1 ps of
mean insertion on clk and 412.5 ps on axil_clk against at most 350 ps, and
60.4 ps of skew on clk against at most 50 ps. The target table gives runs/033.

![Routed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/layout.png)

The picture is the final database of release 1.1 (runs/033, commit c3c5140), drawn by flow/picture.py; drawing the final database of runs/032 gave the same file byte for byte.

## RTL freeze

The RTL was frozen at commit 67e5ab5, with the die at 219.024 x 187.920 um
(core 214.704 x 183.600 um, 2.16 um inset), which gave 46% starting
utilization with the synthesis of that time. From here an RTL change needs a
reason from a report, a review or a failing test. The floorplan keeps that
outline, and `checks/targets.tcl` fails when it moves. Release 1.1 changed
the RTL under that rule, each change with its reason from the power
measurements of runs/027 to 031: the SRAM clock gates and the function calls
moved out of clocked blocks (0a05572), the constant register bits (50d8f54,
fa6e6ad) and the compound unit's held first-pass read (fa6e6ad); rtl/ is
unchanged since fa6e6ad. Since synthesis
flattens the arithmetic leaves (runs/020), the starting utilization is 42.5%
against the frozen outline (runs/023).

## Targets and results

The table gives runs/033: the layout built by `make signoff
SIGNOFF_ARGS=--record` from a new clone of c3c5140 (RTL of fa6e6ad) with
build/ linked to an empty folder, the full sign-off command run on it by that
make, and the project's checks, the release run and the views run on the same
build folder afterwards (runs/033 tells why make was kept from remaking the
final database for those). No file of the clone changed while it ran.
Release 1.0's figures are those of runs/027 (doc/release.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | +4.8 ps (filter_coeff h_coeff[64] to g_lane[1] h_partial[2] row 13); +109.4 ps at TT, +165.1 ps at FF | sign-off slack, runs/033, c3c5140 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | +5.4 ps at FF (compound weighted_carry[37] to the scan input of first_pass[37]), +17.5 ps at TT, +27.8 ps at SS, the same in the shift mode | sign-off slack, runs/033, c3c5140 |
| slew and capacitance | Liberty and SDC limits | pass (13 of 13 items). Fanout is not judged, since neither Liberty nor the SDC limits it | sign-off electrical, runs/033, c3c5140 |
| clock slew | at most 60 ps at TT | 39.9 ps (u_park_ctrl/left_index_10[2]), 0 of 12,817 clock pins over | sign-off clocks, runs/033, c3c5140 |
| port register skew | within 5% of the period of the mean, every corner | clk 18.4 ps at SS (at most 44.5), axil_clk 6.3 ps (at most 88.9), 0 of 910 port registers over | sign-off clocks, runs/033, c3c5140 |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | sign-off bench, runs/033, c3c5140 |
| sustained workload excess over 92 per block and the model's overlap cycles | at most 0 | 0 | sign-off bench, runs/033, c3c5140 |
| bench runs, RTL and both netlists | all pass | 16 of 16 bench items; 24 of 24 gate-level | sign-off bench, gatesim, runs/033, c3c5140 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | sign-off coverage, runs/033, c3c5140 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, with the two survivors named in runs/021, which `make mutant-proofs` proves harmless | sign-off mutants, runs/033, c3c5140 |
| RTL against the final netlist | every output, register and macro input | pass (7 of 7 items) with scan_en and test_mode at 0, so the 16 scan_out outputs are not compared; 34 of 38,881 compare points rest on 20,000 random cycles (see Known weaknesses) | sign-off rtl, runs/033, c3c5140 |
| clock trees | insertion at most 350 ps on clk and axil_clk, skew at most 50 ps, at SS (derived in the specification); axil_clk within 25 ps of clk | clk 409.1 ps mean, 60.4 ps skew at SS (both missed); axil_clk 412.5 ps mean (missed), +3.4 ps (SS) and -16.0 ps (FF) from clk; SRAMs 57.3 to 72.3 ps early at SS, 37.1 to 45.7 at FF | checks/clock_tree.tcl on the sign-off SPEF, runs/033, c3c5140 |
| SLVT share | at most 35% of cells | 0% (0 of 85,277 cells) | checks/targets.tcl, runs/033, c3c5140 |
| hold buffers | under 8% of cell area | 2.83% (4,959 buffers, 361.5 um2); 61.8% of them on scan hops and 34.6% on input ports (runs/034) | checks/targets.tcl, runs/033, c3c5140 |
| scan | 16 chains, shift through each | 16 chains, 12,813 flops, 891 shifts pass on the final netlist | checks/scan_shift, runs/033, c3c5140 |
| outline | rectangular, 1:1 to 1.3:1, wider than tall | 219.024 x 187.920 um, 1.166:1; 41.7% utilization at the start, 46.6% in the final layout | checks/targets.tcl, runs/033, c3c5140 |
| keep-out (15 x 15 um at 35% W, 30% H) | no cell, no M1 to M5 shape; the flow keeps M6 and M7 free too | no cell, no supply shape and none of 85,233 routed nets on M1 to M7 over it | flow/check_floorplan.tcl (`make check-keepout`), runs/033, c3c5140 |
| unknown outputs after reset (four-state) | none | none on the final netlist | checks/xcheck, runs/033, c3c5140 |
| DRC, LVS, routing | clean | all pass. DRC ran on 84 of the die's 418 windows, and 45,292 markers in 16 rules that stock blocks also break were not judged. LVS traced metal and vias to the cells' pins and extracted no device. The SRAMs are black boxes in both. No router marker, 430,864 um of signal wire, 845,868 vias | sign-off drc, lvs, routing, runs/033, c3c5140 |
| power | at most 50.0 mW on the workload at TT (a sign-off goal since release 1.1) | 48.72 mW, 19.10 mW of it in the SRAMs (an estimate; 18.00 mW of that is the specification's fixed per-instance power) and 11.07 mW in the clock network (runs/032 splits it by group and unit) | sign-off power and goals, runs/033, c3c5140 |
| cells | planned 50,000 placed; the sign-off limits give 100,000, and the size check allows at most 150,000 | 72,770 cells without buffers and ties (the size check), 78,347 synthesized, 85,277 placed in the final layout, 12,770 um2 of standard cells | sign-off size and figures, runs/033, c3c5140 |
| static IR drop | 3% per rail | 0.83% VDD (5.84 mV), 0.84% VSS (5.89 mV) of 0.70 V (grid fed over its M9 pins) | sign-off ir, runs/033, c3c5140 |
| hand-off views | `make check-views` | every item of checks/views.tcl passes (46 items), including the monitor site, window and corridor; every hand-off SDC leaves only the reset synchronizers' first stages unconstrained with the kit's Liberty as installed; every arc of the four timing models equals flat timing within 0.01 ps (0.00062 ps at most), and no clock-to-output value lies before the earliest arrival at its output (6.4 to 79.0 ps after it at FF) | `make views check-views` on the layout of runs/033 at c3c5140 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; frozen, antenna (no rules in the kit), rebuilt, levels, faults and record do not apply | runs/signoff.csv, runs/033, c3c5140 |
| release | `signoff run --release` passes | SIGNOFF PASS: 29 checks pass, record among them (17 of 17 items) | `signoff run signoff/cotillion_mc.toml --release` on the build folder of runs/033 |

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
runs/019, pass. The tree stage sizes each leaf-balance buffer like its leaf's
driver (runs/026), which brings the worst clock pin from 67.3 to 45.1 ps at
TT, so the clocks check passes in runs/027, whose `make signoff` from a new
clone gives SIGNOFF PASS. The ECO's check also fails any clock pin over
80 ps at SS (75.5 ps at worst in runs/027).

Release 1.1 (runs/032 to 034) removed the causes of power that the runs of
release 1.0 showed: the SRAM clocks are gated by each SRAM's chip enable
(18.16 to 0.33 mW in the SRAM clock pins), 147 function registers and the
constant register bits are gone from the RTL (13,658 to 12,817 flip-flops in
the final netlist), the buffers below the clock gates are BUFx8 (clock
network 14.02 to 11.07 mW), and the compound unit holds its first-pass read
on single-reference jobs. The hold buffers are classed by path and mode
(`make hold-buffers`, runs/034): 61.8% sit on scan hops between flops on
different clock leaves, and flow/scan_reorder.tcl, which orders each chain by
leaf after the tree, took the tree stage's hold buffers from 4,466 to 2,522.
That order is a flow option (SCAN_REORDER, off by default), not in the
release 1.1 layout. A full build with it (runs/035) has 2,517 hold buffers
instead of 4,959 and 1.4% less standard-cell area, at 48.68 mW, and passes
every check of the sign-off command but the record check, which fails on its
2.9% more wire against release 1.1's record.

Open, each in signoff/pending with its figure: the clock tree's derived
targets of 350 ps insertion and 50 ps skew at SS, and LANES 3 and 5. The
insertion target on clk was missed by five trees (runs/019, 023, 025, 027
and 032, whose figures runs/033 repeats) and the skew target by four
(runs/019, 023, 027 and 032). In runs/033 axil_clk's mean insertion of
412.5 ps misses its target too. `make project-checks` therefore fails on
checks/clock_tree.tcl.

Release 1.0 is the layout of runs/027 (commit cec2a08) with its documents
at commit aa2f1bd. Release 1.0.1 keeps that layout, unchanged, and hands
off new views made at commit f6db6d5 (runs/028), with its documents at
commit 925f321: a shift SDC that
drives test_mode, so that a timer reading the kit's Liberty as installed
times every register, timing models of both modes whose every arc matches
flat timing of the final netlist, and documents read against the runs. The
repository holds no tags, so releases are named by commit
(doc/release.rst). `signoff run signoff/cotillion_mc.toml --release` on
the build folder of runs/027 gives SIGNOFF PASS for both. Release 1.1 is
the layout of runs/033 (commit c3c5140, whose flow inputs are those of
0c9d08e) with views made at c3c5140 on the same build folder, where the
release run gives SIGNOFF PASS too (doc/release.rst).

`make signoff` from a new clone on another machine (runs/029) gave every
figure of runs/027 up to global routing, but not the same detailed routes,
so its layout is a different one. The sign-off command gives SIGNOFF PASS
on it too (setup +4.6 ps at SS, hold +8.8 ps at FF), and its views pass
`make check-views`. On that layout the model check also timed the earliest
arrival at each output (see Known weaknesses). That layout is not a
release.

## Known weaknesses

- The clk tree misses its derived targets on the sign-off SPEF of runs/033:
  409.1 ps of mean insertion against 350 ps, and 60.4 ps of skew against
  50 ps (registers from 390.5 to 450.9 ps at SS). The insertion is set by
  the trunk from the pin to the root, five levels of the clock gates' tree
  and two levels below each gate. The ECO's useful skew delayed 11 registers
  in runs/033 (87 in runs/027). The axil_clk tree is balanced to clk's
  mean, so its mean insertion of 412.5 ps misses the 350 ps as well.
- The sign-off command's rtl comparison proves 12,682 of 12,716 registers'
  next states in runs/033; 34 of 38,881 compare points (filter-lane partial
  sums among them) rest on 20,000 random cycles, where no difference was
  seen.
  The comparison holds scan_en and test_mode at 0, so the 16 scan_out
  outputs and the shift path are not compared.
- The ECO routes every signal net again from its guides, so its session
  cannot see the new route's slack. In runs/027 the first round read
  +10.0 ps of setup in its session and -6.4 ps on its own extraction, and a
  second round was needed; in runs/032 and 033 the first round met every
  check on its own extraction. Each round costs the time of a full
  detailed route (19 minutes in runs/033).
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
  `make check-views` passed its site, window and corridor items on the
  abstract and final database of runs/033, and each copy of that abstract
  with the site closed on M7 or M8, or the corridor closed on M9, failed its
  own item alone (`make check-views-closed`). No route to the monitor has
  been made, since there is no monitor view.
- The sign-off command times the shift mode with test_mode held at 1, as
  constraints/shift.sdc has it, and on a copy of the kit's sequential
  Liberty in which the clock gates' conditional CLK to GCLK arc has no
  `when`, so it times every register (26,822 setup endpoints in each mode
  and corner, all 12,813 scan inputs among them, runs/033). With the kit's
  Liberty as installed, the same file leaves 19,478 endpoints untimed in
  OpenSTA on the layout of runs/033, and the hand-off shift SDC of release
  1.0 left 20,345 so on its own layout. Since release
  1.0.1 the hand-off shift SDC drives test_mode from the tester, as the
  flow's shift sessions do, and `make views-readback` fails any hand-off
  SDC that leaves an endpoint untimed beyond the reset synchronizers' first
  stages (runs/028, doc/integration.rst, Constraints).
- Each timing model's clock-to-output table holds the latest arrival at the
  pin, so a top that checks hold on a path from a block output reads the
  latest arrival where the earliest applies. On the layout of runs/033 the
  models lie 6.4 to 79.0 ps after the earliest arrival at FF (12.7 to
  149.9 ps at SS), most on ref_req_addr, s_job_tready and m_pred_tvalid,
  which several registers reach. On the layout of runs/029, three outputs
  with one register were traced: 7.3 to 9.4 ps at FF, 4.5 to 7.3 ps of it
  at the register's clock pin, whose earliest arrival lies below its
  latest for a reason not traced.
  The resets are bounded in the block without clock latency, which a model
  cannot express (doc/integration.rst, Timing models).
- `make signoff` does not repeat a layout exactly on another machine. In
  runs/029 every figure up to global routing equalled runs/027's, the
  first detailed route gave the same wire length and slack but a via count
  9 lower than the one recorded in runs/027, and from the
  ECO's first reroute on the layouts differ (setup +4.6 against +8.8 ps at
  SS). In runs/033, on another machine, every figure of the sign-off
  command equalled those of runs/032 from the same commit, but runs/032
  recorded no checksum, so whether the two layouts are byte-equal is not
  known. A release is therefore named by its build folder's checksums as
  well as by its commits (doc/release.rst).
- Since the SRAM clocks are gated (runs/032), an idle SRAM holds its last
  read data instead of the model's unknown value, so the bench no longer
  shows a read that uses a bank's data in a cycle after no access. The RTL
  forces the park sample to zero in such cycles (specification, SRAM
  clocking).
- 122 flip-flops are read by nothing in the synthesis of fa6e6ad
  (flow/constant_registers.py): 60 bits of the reference shuffle's input
  register (samples 26 to 31), 24 low sum bits of the blend products, 20 low
  sum bits of the filter lanes' reduced rows and 18 bits of ref_fetch's
  labels.
- The release 1.1 layout keeps 4,959 hold buffers (2.83% of cell area):
  3,067 on scan hops and 1,716 on input ports, 1,430 of them between
  ref_rsp_data and the shuffle's input register, which is clocked about
  45 ps after the register that the port delays refer to (runs/034). The
  scan order by leaf (SCAN_REORDER=1) removes most of the first kind but
  adds 2.9% of wire in the final route (runs/035); the second kind is not
  addressed.
- The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, protocol models, design review, integration, release notes |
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
`signoff run --early` on that database. A clean clone of c629d35 under
/tmp with an empty environment passed 6 of 6 steps in 9.1 minutes (547 s)
on an otherwise idle machine, with the flow to placement beside the bench
steps; there the sign-off command's lock check does not apply, since the
clone has no locked copy beside it, and it passed in the builds of runs/033
and 035.

`make signoff` builds everything from the RTL to GDS (synthesis, floorplan,
macros, pins, power grid, scan, placement, clock trees, global and detailed
route, the sign-off command's extraction and the timing ECO, fill, GDS), runs the full sign-off command and then the project's
checks on the final database. Each stage restarts from the last database
whose inputs changed by content. The flow is pinned at 12 threads since
runs/032. In runs/033 it took 66 minutes from an empty build folder to GDS,
with one ECO round, and the sign-off command 19 minutes more; the same flow
took about 2 hours on the machine of runs/032, and 4 hours on 8 threads with
two ECO rounds in runs/027. Run no other make on a build folder while a flow
runs in it: a make from another checkout records the stages' inputs under
other paths and remakes them (runs/033).

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the flow by stage |
| `make timing`, `make cts-timing`, `make global-route-timing` | timing at SS and FF in both modes, one corner a session |
| `make rc-correlation` | the placement and global-route estimates against a sign-off SPEF of a routed database (`DATABASE=`, `SPEF_SS=`), failing beyond 10 ps of clock arrival or mean slack over the 20 worst endpoints (runs/022) |
| `make model` | the Murphi models (installs Debian's rumur), outside CI |
| `make mutant-proofs` | the proofs that the two surviving mutants change no port, and their runs on bad inputs (SymbiYosys), outside CI |
| `make project-checks` | scan shift, targets, clock tree, keep-out and the netlist X check on the final database (`CHECK_DB=` for another), and the mutant proofs |
| `make signoff` | the flow to GDS, the sign-off command and the project checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, Liberty of the func and shift modes at SS and FF, netlist, SPEF, SDC of both modes) in build/views, and their check, which includes `make check-models`, each model against flat timing (doc/integration.rst) |
| `make check-abstract`, `make check-views-closed` | the abstract's items of the views check alone (`VIEWS_DB=` for a layout without the other views), and the same on copies of the LEF with the site closed on M7 or M8 or the corridor on M9, each of which must fail |
| `make pin-table`, `make site-report`, `make views-readback`, `make readback-sdc` | the pin tables of doc/integration.rst from the LEF, every shape of the final database over the monitor site, each hand-off SDC and each SDC of the flow's sessions read back with the kit's Liberty as installed, failing on an unconstrained endpoint beyond the reset synchronizers' first stages, and the same for any one SDC (`READBACK_SDC=`) |
| `make hold-buffers` | each hold buffer of a database (`HOLD_DB=`, the final one by default, on the sign-off run's FF SPEF) classed by path (scan input, input port, register, reset, SRAM, gate, output) and by the mode whose hold slack binds, with a TSV of every buffer (runs/034) |
| `make check-models-perturbed` | the model check on a copy of a model with two arcs moved by 3 ps and a copy of its flat values with one earliest arrival moved after the model, which must fail on those three alone |

The hand-off views of release 1.1 were written by `make views` at commit
c3c5140 from the final database of runs/033, and `make check-views` passes
every item of checks/views.tcl (46 items), the 6 judging readback runs and
the 4 models on them; `make check-views-closed` and `make
check-models-perturbed` fail their copies on the intended items alone
(runs/033, doc/integration.rst). The releases and their commits are listed
in doc/release.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform;
KLayout; Yosys with read_slang; Verilator; Icarus Verilog; Python 3.11;
rumur for `make model`; and SymbiYosys with Yices for `make mutant-proofs`. The design is one flat level, so the check of flat
timing across a hierarchy does not apply.
