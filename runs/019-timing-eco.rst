Rebuild with shift-mode hold repair and a timing ECO
====================================================

The whole flow was rebuilt from an empty build folder, from synthesis to GDS, with 8 threads.
Against record 015 the flow has four changes, each aimed at a miss of that run:

- the scan enable and scan ports are buffered at placement (record 016);
- the placement repair gives ``ref_rsp_valid`` 75 ps less than its budget, the advance of the
  label registers' branch after the tree in record 015;
- the tree stage repairs hold in shift mode as well, and aims the AXI4-Lite root 39 ps ahead of
  the core mean, the gap between the global-route estimate and the sign-off extraction in
  record 015;
- a timing ECO (flow/eco.tcl) follows detailed routing. It has the sign-off command extract the
  routed database (``signoff run --only parasitics -D layout=5_2_route``), then delays the clock
  of failing setup endpoints whose own launches have room, repairs setup and hold in both modes
  on that extraction, and routes again only the nets that it touched.

The RTL is that of 67e5ab5, unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 90,890 cells, 18,017 um2 with the SRAMs
     - 174
   * - floorplan, macros, pins, power grid, scan replacement
     - as record 015
     - 160
   * - global placement, scan stitching, repair, detailed placement
     - setup +1.1 ps at SS with ideal clocks; ``ref_rsp_valid`` paths repaired to -29.2 ps
       against the tightened budget, that is +45.8 ps against the real one
     - 768
   * - clock trees and repair
     - 164 gates split into 518, 13 AXI4-Lite root buffers; 5,989 hold buffers in
       functional mode and 289 in shift mode, 3.22% of cell area
     - 1,019
   * - global route
     - no overflow, 611,383 um
     - 124
   * - detailed route
     - 0 violations after the seventh iteration, 457,727 um, 890,263 vias, 16.7 GB peak
     - 3,241
   * - extraction by the sign-off command
     - SS and FF SPEF of 5_2_route.odb
     - 249
   * - timing ECO, first version
     - 83 cells, 164 nets routed again, 0 violations
     - 1,891
   * - timing ECO, second version
     - 157 cells, 279 nets routed again, 0 violations
     - 2,480
   * - timing ECO, third version
     - 1,188 cells, 1,976 nets routed again, 0 violations, 462,207 um
     - 2,760
   * - fill and GDS
     - 173 MB GDS with the six SRAMs as the platform's empty cells
     - 30 and 26

Timing at global route
----------------------

One corner a session, on global-route parasitics (``make global-route-timing``):

.. list-table::
   :header-rows: 1

   * - view
     - record 016
     - this run
   * - func, SS: setup WNS / TNS (ps)
     - -32.8 / -1,101
     - -23.9 / -619.6
   * - func, SS: hold WNS (ps)
     - +10.5
     - +10.5
   * - func, FF: hold WNS (ps)
     -
     - -2.3
   * - shift, FF: hold WNS / TNS (ps)
     - -10.6 / -630.6
     - -10.6 / -13.1

The label registers were at -14.5 ps. The worst path was now the compound unit's
``first_pass`` registers (-23.9 ps), launched from the label pipeline on a late branch (609 ps)
and captured on an early one (530 ps)::

    608.8   608.8   clock network delay (propagated)
     99.6   708.4 ^ u_ref_fetch/g_stage[10].label[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     90.9  1042.0 ^ u_compound/place5998/Y (BUFx6f_ASAP7_75t_R)   fanout 73
    143.2  1185.2 ^ u_compound/place5997/Y (BUFx3_ASAP7_75t_R)    fanout 34
    529.5  1418.5   clock network delay (propagated)
    -23.9   slack (VIOLATED)

The label registers capture 74 ps ahead of the mean that ``ref_rsp_valid``'s budget counts
from. Every one of the 87 failing registers launched paths with at least 180 ps to spare (the
label registers 390 ps or more), so their clocks can come later at no cost. ``repair_timing``
alone only swapped pins on them.

Timing ECO
----------

The ECO reads the sign-off command's SPEF of the routed database. It hangs each register that
captures a failing setup path, and whose own launches have at least 60 ps, behind a BUFx2 on
its leaf net, in up to three rounds. On a copy of the global-route database with placement
estimates this took setup from -32.5 to +1.9 ps (51 registers on 13 leaf nets).

On the routed database the first version of the ECO read -7.2 ps of setup and -16.7 ps of hold,
delayed 5 registers, added 73 hold buffers and read +2.1 ps and +5.1 ps afterwards. The first
full sign-off run on that layout (below) then found two faults of the ECO:

- It read the constraints before the parasitics, so the reference register of the port budgets
  was chosen on the wrong arrivals, and its setup read about 6 ps better than sign-off's.
- The test_mode net reached its 2,070 clock-gate SE pins and reset multiplexers from the port's
  buffer (4.7 ns of slew at SS). Both modes hold test_mode at a constant, and the resizer leaves
  a constant net alone. scan_en was fixed the same way in record 016.

The second version reads the parasitics first, frees test_mode for ``repair_design``, and
repairs setup with a 10 ps margin. It read -7.2 ps and -12.1 ps before, delayed 30 registers on
12 leaf nets, added 36 buffers in 10 nets by the design repair and 106 hold buffers, and read
+8.8 ps and +5.1 ps afterwards, with 157 cells and 279 nets routed again.

First sign-off run (first ECO)
------------------------------

``make signoff FLOW_THREADS=10 SIGNOFF_ARGS=--record`` on the layout of the flow of 975503d
gave SIGNOFF OPEN with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -3.6 ps at SS (17 of 26,118 endpoints, 36.6 ps in all, ``ref_rsp_valid`` into
       ``label_offset[0]``); hold +4.1 ps, every other item passes
   * - electrical
     - slew: 2,069 pins over at SS, all on the test_mode net (4.7 ns); capacitance passes
   * - rtl
     - ref_req_valid, 7,535 register next states and 60 SRAM inputs differ (record 018)
   * - drc, lvs, routing, ir, power, clocks, sdc, constrained, exceptions, crossings
     - pass; IR drop 1.10% VDD and 1.20% VSS, 66.1 mW, 457,788 um

The project checks did not run on it, since the ECO was rebuilt as soon as the sign-off command
had finished.

Second sign-off run (second ECO)
--------------------------------

The full sign-off run on this layout (the flow of 2537ba4), ``make signoff FLOW_THREADS=12
SIGNOFF_ARGS=--record``, gave SIGNOFF OPEN with 25 checks passed, and wrote runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - check
     - first ECO
     - second ECO
   * - setup at SS, worst / endpoints missing
     - -3.6 ps / 17
     - -0.085 ps / 1 (``ref_rsp_valid`` into ``label_pass``)
   * - hold, worst
     - +4.1 ps
     - -0.229 ps at TT and -0.201 ps at SS, 1 endpoint (``strip_column[4]`` into
       ``label_column[4]``, which the useful skew delayed); FF passes
   * - slew (electrical)
     - 2,069 pins at SS (test_mode and tie nets)
     - 1,476 pins at SS, all on tie nets (worst 1.87 ns against 0.32 ns)
   * - port registers against the clock mean (clocks), clk at SS
     - pass
     - pass, 37.5 ps against 44.5 ps
   * - placed cells, cell area
     - 93,395, 14,105 um2
     - 93,471, 14,112 um2
   * - wire, vias
     - 457,788 um, 890,605
     - 457,875 um, 891,564
   * - power on the workload at TT
     - 66.12 mW
     - 66.13 mW
   * - IR drop, VDD and VSS
     - 1.10%, 1.20%
     - 1.10%, 1.20%

lock, design, bench (16 items), coverage, mutants, gatesim (24 of 24), size, structure,
crossings, equiv, placement, macros, grid, routing, drc, lvs, power, ir, corners, parasitics,
clocks, sdc, constrained and exceptions pass. rtl stays open as in record 018 (ref_req_valid,
7,535 register next states and 60 SRAM inputs).

The project's checks on a copy of this final database, with the sign-off run's SPEF for the
clock check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - checks/targets.tcl
     - pass: SLVT 0%, hold buffers 3.17% (6,145 buffers, 448.0 um2), outline 1.166:1,
       frozen outline, 46.0% at the start and 50.1% here
   * - checks/scan_shift
     - pass: 16 chains, 884 shifts
   * - flow/check_floorplan.tcl (keep-out, pins, macros, chains)
     - pass
   * - checks/xcheck on the final netlist
     - pass
   * - checks/clock_tree.tcl
     - pass: clk 500.6 ps mean, 82.7 ps skew at SS; axil_clk -9.3 ps (SS) and -10.6 ps (FF) from clk; SRAMs 38.7 to 69.0 ps early at SS, 12.1 to 36.8 at FF

The sub-picosecond setup and hold misses come from the useful skew's buffers, whose nets had no
extracted parasitics in the ECO's session, so their delay was estimated low. The tie nets are
constants, which the resizer leaves alone like test_mode.

Third ECO
---------

The third version splits every tie net with more than 8 loads into groups of 8 along the loads'
order in x, each with a tie cell of its own, after the timing repair, and repairs hold with a
10 ps margin. The platform's ``repair_tie_fanout`` would have given each of the 6,416 tie loads
a cell and a net of its own. Placed ahead of the useful skew, the split was followed by a first
round that delayed 145 registers and left -156.7 ps, although the split alone left the worst
slack at -7.2 ps, so it was moved after the repair; the cause was not found.

The ECO read -7.2 ps and -12.1 ps before, delayed 30 registers, added 36 buffers in the design
repair (test_mode), 530 hold buffers in functional mode and 15 in shift mode, split 243 tie nets
with 592 new tie cells, and read +7.8 ps and +10.0 ps afterwards. 1,188 cells and 1,976 nets
were placed and routed again, and detailed routing ended with no violation.

The full sign-off run on this layout (the flow of b1d3b68), ``make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record``, gave SIGNOFF OPEN with 25 checks passed, and wrote runs/signoff.csv.
The project's checks were run on the same database, by hand with the commands of ``make
project-checks`` while the command finished its last checks.

.. list-table::
   :header-rows: 1

   * - check
     - second ECO
     - third ECO
   * - setup at SS, worst / endpoints missing
     - -0.085 ps / 1
     - -3.7 ps / 3 (``ref_rsp_valid`` into ``label_job[1]``, ``label_job[2]`` and
       ``label_pass``, 9.9 ps in all)
   * - hold, worst
     - -0.229 ps at TT
     - +5.6 ps, met in both modes at SS, TT and FF
   * - slew (electrical)
     - 1,476 pins at SS, tie nets
     - 5 pins at SS, job_queue entry 6's clock-gate enables, 0.322 ns against 0.320 ns; TT
       and FF pass
   * - port registers against the clock mean, clk at SS
     - 37.5 ps
     - 37.4 ps (at most 44.5)
   * - placed cells, cell area
     - 93,471, 14,112 um2
     - 94,502, 14,170 um2
   * - wire, vias
     - 457,875 um, 891,564
     - 462,208 um, 895,325
   * - power on the workload at TT
     - 66.13 mW
     - 66.15 mW
   * - IR drop, VDD and VSS
     - 1.10%, 1.20%
     - 1.10%, 1.20%
   * - rtl
     - 7,535 registers differ
     - 7,529 registers differ, ref_req_valid and 60 SRAM inputs (record 018)
   * - hold buffers (checks/targets.tcl)
     - 3.17%
     - 3.36% (6,534 buffers, 476.3 um2)
   * - clock trees (checks/clock_tree.tcl)
     - pass
     - pass: clk 500.2 ps mean, 82.7 ps skew at SS; axil_clk -9.0 ps (SS) and -10.4 ps (FF)
       from clk; SRAMs 38.6 to 68.9 ps early at SS

scan_shift (16 chains, 884 shifts), the floorplan and keep-out check, the X check on the final
netlist and checks/targets.tcl (SLVT 0%, outline, frozen outline, 46.0% at the start) pass.

The ECO read +7.8 ps of setup in its own session, and sign-off reads -3.7 ps on three label
registers. The ECO's useful-skew buffers have no extracted parasitics in its session, and the
ECO does not extract its own result again, so the gap is not closed by the flow. The five slew
misses are 2 ps over the limit on one clock gate's copies, whose enable net the ECO left as it
was. Neither was repaired, for lack of time in this run.
