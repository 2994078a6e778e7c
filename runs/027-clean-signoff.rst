Sign-off build with leaf-balance buffers sized like their leaf drivers
======================================================================

Class: clock slew at TT (the one check that failed record 025), and the closure build as a whole.
Cause: the tree stage's leaf balance put a BUFx4f at the leaf driver, which then drove the whole
leaf (record 025, doc/design_review.rst, P8). Fix: each leaf-balance buffer takes the cell of the
leaf's driver (62656dc, judged at global route in record 026), and the ECO's check fails any clock
pin over 80 ps of slew at SS (e844d6d).

The flow was built from a new clone of cec2a08 with build/ linked to an empty folder under
/var/cache, by ``make signoff SIGNOFF_ARGS=--record`` on 8 threads. No file of the clone changed
while it ran, so every stage, the sign-off command's run and the project's checks are those of
cec2a08 (RTL of 67e5ab5).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 79,742 cells, 16,636 um2 with the SRAMs (as record 025)
     - 189
   * - floorplan, macros, pins, power grid, scan replacement
     - the frozen outline
     - 144
   * - global placement, scan stitching, repair, detailed placement
     - 93 tie cells on 7 nets, 272 buffers on 10 nets by the design repair; setup +0.5 ps at SS
       with ideal clocks (as record 025)
     - 626
   * - clock trees and repair
     - 164 gates split into 561, 307 leaf balance buffers (median 428.9 ps), 11 AXI4-Lite root
       buffers; 4,669 hold buffers, 2.53% of cell area; setup +8.9 ps, hold +7.9 ps on the
       estimate
     - 1,130
   * - global route
     - no overflow, 584,024 um; setup +2.1 ps, hold -2.0 ps
     - 104
   * - detailed route
     - 0 violations, 438,456 um, 859,412 vias, 16.2 GB peak
     - 3,432
   * - extraction of 5_2_route by the sign-off command
     - SS, TT and FF SPEF
     - 338

The tree and global route repeat the trial of record 026 exactly (the same clock figures, setup
+2.1 ps and hold -2.0 ps at global route).

.. list-table::
   :header-rows: 1

   * - figure
     - record 025 (4910f94)
     - this build (cec2a08)
   * - clk at SS after the tree, estimate: mean / skew (ps)
     - 434.2 / 47.3
     - 433.5 / 46.6
   * - clk at SS at global route, estimate: min / mean / max / skew (ps)
     - 411.4 / 431.5 / 459.7 / 48.3
     - 411.4 / 431.5 / 459.7 / 48.3
   * - setup / hold WNS at global route, func (ps)
     - +9.4 / -2.8
     - +2.1 / -2.0
   * - setup WNS / TNS of 5_2_route on the sign-off extraction (ps)
     - -13.0 / -61.9
     - -28.9 / -602.9
   * - hold WNS of 5_2_route on the sign-off extraction (ps)
     - -0.7
     - -0.9

The worst paths of 5_2_route on the sign-off extraction are again the filter lanes' partial-sum
registers (g_lane[3] v_partial, -28.9 to -20.4 ps), which capture from the coefficient registers
of filter_coeff.

Timing ECO
----------

Each round repairs on the sign-off command's extraction of the database before it and then
routes every signal net again from its guides (record 025).

.. list-table::
   :header-rows: 1

   * - figure
     - round 1 (5_2_route to 5_3_eco)
     - round 2 (5_3_eco to 5_4_eco)
   * - setup / hold WNS before the round, on the extraction (ps)
     - -28.9 / -0.9
     - -6.4 / +5.3
   * - repair
     - 3 slew buffers, 87 registers delayed on 43 leaf nets, 3 load-split buffers, 100 cells
       resized (86 of them to LVT), 609 hold buffers in the two modes
     - 3 registers delayed on 3 leaf nets, 12 cells resized (11 to LVT), 60 hold buffers
   * - cells new, resized or moved
     - 755
     - 75
   * - setup / hold in the round's session after its repair (ps)
     - +10.0 / +10.0
     - +10.5 / +10.0
   * - setup / hold WNS of the result on its own extraction (ps)
     - -6.4 / +5.3 (FAIL: g_lane[2] v_partial[67], three endpoints under 0)
     - +8.7 / +9.1 (pass)
   * - worst clock pin slew at SS on the result's extraction (ps)
     - 75.5
     - 75.5
   * - route of the result
     - 0 violations, 438,139 um
     - 0 violations, 438,308 um, 857,334 vias
   * - time on 8 threads (s)
     - 4,279 (18.3 GB)
     - 3,141 (18.1 GB)

The first round read 16.4 ps less setup on its own extraction than in its session, since the
full reroute moved wires that the session had timed as routed; the second, a small repair, lost
1.8 ps. flow/eco_check.tcl passed the second round's result on every item::

    clock pin slew: worst 75.5 ps, 0 pins over 80 ps
    pass: 5_4_eco meets setup, hold, slew, clock slew, capacitance and fanout on its extraction

Its worst setup paths are filter-lane partial sums (g_lane[0] h_partial[7] +8.7 ps, then g_lane[3]
v_partial[3] and g_lane[2] h_partial[33] at +9.3 ps), and its worst hold is a scan input,
u_pred_out/held_q[111]/SI at +9.4 ps in func and +9.1 ps in shift.

Sign-off
--------

The full sign-off command ran on 6_final from the same make (46 minutes on 8 threads)::

    PASS  slack        36 of 36 items passed, 1069 s
    PASS  clocks       16 of 16 items passed, 2213 s
    PASS  electrical   13 of 13 items passed, 1065 s
    PASS  rtl          7 of 7 items passed, 1224 s
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=79736 die_area_um2=41159
      core_area_um2=39420 cell_area_um2=13359 wire_length_um=4.3831e+05 power_mw=70.174 period_ns=0.889
      setup_slack_ns=0.00875 hold_slack_ns=0.009399 timed_endpoints=56072 exceptions=12
      excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - record 025
     - this build
   * - clock pin slew at TT, worst (ps), pins over 60 ps
     - 67.3 (u_park_ctrl/left_index_11[0]), 21 of 13,658
     - 45.1 (u_park_ctrl/blend_tag[0]), 0 of 13,658
   * - setup WNS at SS / TT / FF (ps)
     - +5.0 / +114.1 / +163.9
     - +8.8 / +111.0 / +164.7
   * - hold WNS at FF / TT / SS (ps)
     - +8.0 / +17.7 / +27.0
     - +9.4 / +18.2 / +30.4
   * - port register skew on clk at SS (ps, at most 44.5)
     - not in record 025
     - 26.5
   * - cell area (um2), signal wire (um)
     - 13,335, 438,560
     - 13,359, 438,309
   * - power on the workload at TT (mW)
     - 69.3
     - 70.2
   * - IR drop VDD / VSS
     - 1.10% / 1.20%
     - 1.10% / 1.20%
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

The ECO's check read +8.7 ps of setup on the same extraction where the command read +8.8 ps, and
75.5 ps as the worst clock pin slew at SS where the command read 45.1 ps at TT.

Project checks
--------------

``make project-checks``, run by the same make on the final database and the sign-off SPEF: scan
shift passes (16 chains, 13,654 flops, 947 shifts), the targets pass (0% SLVT, hold buffers 2.83%
of cell area, the frozen outline, 48.1% utilization), the keep-out passes, the netlist X check
passes and the mutant proofs pass. checks/clock_tree.tcl fails, so the make ends with status 1::

    clk       SS   13599 sinks, min  409.6 mean  432.3 max  477.7 ps
    insertion_clk          432.3 ps mean register arrival at SS         at most 350 ps           FAIL
    skew_clk               68.0 ps at SS                                at most 50 ps            FAIL
    insertion_axil_clk     443.5 ps mean register arrival at SS         at most 350 ps           FAIL
    axil_balance_SS        axil_clk mean +11.2 ps from clk              within 25 ps             PASS
    axil_balance_FF        axil_clk mean -13.1 ps from clk              within 25 ps             PASS
    clock_tree: FAIL (3)

The SRAM clock advance passes at both corners (65.2 to 87.0 ps early at SS, 34.4 to 51.8 ps at
FF). An STA session on the final database and the sign-off SPEF listed the registers by arrival at
SS. The 87 latest at or above 468.8 ps hang on the ECO's delay leaves (eco_clock_delayed_*), and
the rest span 409.6 to 461.7 ps, 52.1 ps. So the skew target is missed by
the ECO's useful skew on top of a tree 2.1 ps over it, and the insertion target by 82 ps, as in
records 019, 023 and 025. Neither was changed in this build.

The final netlist (6_final.v) holds 147 registers of park_ctrl named after the local variables of
functions called inside clocked blocks, 64 in bank_address, 61 in span_rotate and 22 in obmc_mask
(Design review, P7), and 67 nets of filter_coeff's filter_taps function. Their names carry the
path of the clone and hold '/', so the flow's own timing sessions cannot match them in the
sign-off SPEF. The ECO rounds, their checks and checks/clock_tree.tcl each print STA-1650 (net not
found) and STA-1648 (instance pin not found) until OpenSTA's limit of 1,000 messages each, so the
number of unmatched objects is not known. In the check of the second round, 285 of the 1,000
STA-1650 lines name filter_taps nets, which lie on functional paths, and the rest name nets of the
park_ctrl functions. The STA-1648 lines name the clock, data, output, scan and scan-enable pins of
the park_ctrl registers. How OpenSTA times a net whose SPEF it reads only in part was not traced::

    [WARNING STA-1650] build/flow/extraction_5_4_eco/parasitics/SS.spef line 203813, net u_filter_coeff/filter_taps$func$/.../filter_coeff.v:293$9664.$result\[32\] not found.
    [WARNING STA-1648] build/flow/extraction_5_4_eco/parasitics/SS.spef line 294926, instance u_park_ctrl/obmc_mask$func$/.../park_ctrl.v:572$9175.$result\[0\]$_DFF_P_:SI not found.
    [WARNING STA-1650] message limit (1000) reached. This message will no longer print.

Views and release
-----------------

``make views`` and ``make check-views`` ran in the clone on 6_final beside the sign-off command,
and the views check passed 31 of 31 items, the monitor site's included. ``make check-views-closed``
on its abstract passed: the copies with the site closed on M7 or M8, or the corridor closed on M9,
failed monitor_site, monitor_window and monitor_corridor alone. After the sign-off run had
written runs/signoff.csv, ``signoff run signoff/cotillion_mc.toml --release --out build/release
-j 6`` ran on the same build folder (43 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run on this build: ``make rc-correlation``.
