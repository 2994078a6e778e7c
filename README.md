# cotillion-mc

cotillion-mc is the inter-prediction pipe of an AV1 and VP9 decoder, with AV1
overlapped block motion compensation (OBMC), built as one flat ASAP7 hard
macro for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It takes block jobs on an
AXI4-Stream port, fetches 32-sample reference words from the decoder's
reference cache over a credit-based link, filters them in four lanes of
separable 8-tap filters, averages compound references, blends OBMC
predictions parked in six SRAMs, and sends 4x4 prediction units to
reconstruction. The design is placed, and globally routed in an exploratory
pass; it is not detail-routed and not signed off.

![Placed cotillion_mc: shuffle (orange) under the reference pins, filter lanes (blue), compound unit (teal), blend lanes (purple) between the SRAM columns, output (magenta), job queue (green), scoreboard (dark green), keep-out (red)](doc/images/placement.png)

The picture is the placed database of runs/009, drawn by `make picture`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | +1.8 ps placed with ideal clocks; -162.8 ps at global route after an exploratory clock tree | runs/009, runs/011 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | -7.7 ps placed (clk to axil_clk in csr, not yet repaired) | runs/009, ed94487 |
| 16x16 block, single reference, fractional motion | at most 92 cycles | 92 | bench workload, ed94487 |
| sustained workload excess over 92 per block and the model's overlap cycles | at most 0 | 0 | bench workload, ed94487 |
| bench runs | all pass | 12 of 12 | signoff --only bench, ed94487 |
| coverage | 90% of lines and branches | 99.5% lines, 98.5% branches | signoff --only coverage, ed94487 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff --only mutants, ed94487 |
| SLVT share | at most 35% of cells | 0% (33.3% LVT, 66.7% RVT) | runs/009 |
| outline | rectangular, 1:1 to 1.3:1, wider than tall | 217.296 x 187.920 um, 1.16:1 | runs/009 |
| starting utilization | 46% | 46.0% | runs/009 |
| keep-out (15 x 15 um at 35% W, 30% H) | no cell, no M1 to M5 shape | none | runs/009, make check-floorplan |
| cells | planned 50,000 placed | 89,712 synthesized, 86,774 placed with 4,818 taps | runs/009, runs/010 |
| hold buffers | under 8% of cell area | 3.7% after the clock tree (exploratory) | runs/011 |
| static IR drop | 3% per rail | not measured: no routed design yet | |
| sign-off | SIGNOFF PASS | not run in full | signoff/pending |

The planned 50,000 cells came from unit estimates. The first synthesis at
four lanes gave about 90,000, and the specification now records the measured
size, as its cell budget rule requires. signoff/pending lists
every open item with its figure.

## Known weaknesses

- Three mutants survive (ed94487), and by reasoning none changes what the
  interface specifies. Bit 0 of a neighbor offset in job_queue is set only
  on offsets that fail the descriptor checks. The mutant in csr delays the
  ERROR clear by one clk cycle, and the interface gives the clear no
  latency. The mutant in the scoreboard acts on the reader count of a Cr
  above span, which is always 1, so the span is freed either way; a
  scratch copy with it passed the obmc run with that span taken twice.
- The model of the scoreboard's own claim and release rules
  (park_rtl_rules) has two spans of one bank; chroma, span-base rotation
  and luma write pairing are left out (doc/models.rst).
- LANES 3 and 5 elaborate and synthesize but give wrong units.
- Register groups of four bits or fewer hold their value through a
  multiplexer instead of a clock gate.
- The fakeram Liberty views are typical only, so every SRAM timing figure is
  an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, protocol models, design review |
| rtl/ | Verilog, one module per file, top `cotillion_mc` |
| tb/ | self-checking testbench `cotillion_mc_tb` |
| model/ | Python reference model, vector generator, Murphi models |
| tests/cases/ | generated vectors (model/gen_cases.py) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and the OpenROAD stages |
| checks/ | the project's own checks (reset X check, scan shift, targets) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table and records |

## Building and testing

The test command is `make check`, which `.ci/run` calls on a clean checkout.
It runs the model's unit tests, regenerates the vectors and compares them,
runs `signoff run signoff/cotillion_mc.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the flow through global placement and scan
stitching with its constraint and floorplan checks, and
`signoff run --early` on that database. A clean clone took 23 minutes on
8 threads.

Other targets:

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow by stage, each restarting from the last database whose inputs changed |
| `make cts`, `make global-route` | the clock trees and global routing (exploratory, runs/011) |
| `make timing` | placed timing at SS and FF in both modes |
| `make model` | the Murphi models (installs Debian's rumur), outside CI |
| `make check-scan`, `make check-targets` | scan shift through every chain, and the SLVT, hold-buffer, utilization and outline targets, on the placed database |
| `make signoff` | the full sign-off run |

Detailed routing, GDS and the hand-off views (LEF, Liberty, SPEF, netlist)
are not built yet, so `make signoff` fails on every check that needs them.
The clock tree and global route stages run, but miss setup at SS by 163 ps
on paths from ref_rsp_valid and m_pred_tready into clock-gate enables
(runs/011).

## Tools

The project needs the installed `signoff` command, which is its sign-off;
OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform;
Yosys with read_slang; Verilator; Icarus Verilog; Python 3.11; and rumur for
`make model`. The design is one flat level, so the check of flat timing
across a hierarchy does not apply.
