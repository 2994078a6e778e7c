Release 1.2: spare cells, scan order by leaf, and no unread flip-flops
======================================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a new clone of d0d9bb0 with build/ linked to an
empty folder, on the flow's 12 threads. d0d9bb0 holds the RTL of d3db60b, which removes the 122
unread flip-flops, the spare cells of 615fb2a (record 036), and the scan order by leaf and position
as the flow's default (record 037). No file of the clone changed while it ran.

Build
-----

The flow took 62 minutes from the empty folder to GDS: synthesis 2, floorplan to detailed
placement 8.2, tree stage 7.1, global route 1.0, detailed route 16.8, the ECO's first round with
its two extractions and its check 24.7, and the final stage and GDS 0.6. The first ECO round met
every check on its own extraction, so there was no second round. The sign-off command then took
19 minutes and gave::

    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=77102 die_area_um2=41159
    core_area_um2=39420 cell_area_um2=12529 wire_length_um=4.2761e+05 power_mw=48.204 period_ns=0.889
    setup_slack_ns=0.007285 hold_slack_ns=0.007973 timed_endpoints=52976 exceptions=12
    excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply there, because the clone lay in a folder with no locked copy beside
it. A second clone, of a2527ad, which adds runs/signoff.csv as renewed by that run and changes no
flow input, was made where the locked copy lies beside it, with build/ linked to the same folder.
``make signoff`` there remade no stage (only the ECO check's report, whose script was newer than
it) and gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is named by its SHA-256 checksums, equal before and after that second run::

    build/flow/6_final.odb  a9dc41f4e8b44e7447ce04845fe8bb02c776adea990d881a7740d5a7e36a8528
    build/flow/6_final.gds  280bc1598ad6c22a76b1fb15f67683ebf78e8ce7c7251b913c596350c5d50511
    build/flow/1_synth.v    a6fa6b466e265c6847d1c43783761adf12f6fb76e158b1f26d14ec4eda41b1f9

.. list-table:: Release 1.1 (record 033) and release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, worst path
     - +4.8 ps
     - +7.3 ps, u_filter_coeff v_coeff[23] to lane 3's v_partial row 13
   * - hold at FF, TT and SS
     - +5.4, +17.5, +27.8 ps
     - +8.0, +17.2, +32.4 ps (s_job_tdata[15] into the job queue's intake at FF and TT)
   * - power on the workload at TT
     - 48.72 mW
     - 48.20 mW
   * - clock network, sequential, combinational, leakage
     - 11.07, 9.20, 9.35 mW, n/a
     - 11.02, 8.95, 9.13, 0.81 mW
   * - synthesized cells, logic cells, registers
     - 78,347, 72,770, 12,817
     - 77,102, 71,605, 12,607
   * - placed cells, standard-cell area
     - 85,277, 12,770 um2
     - 82,650, 12,528.5 um2 (123.0 um2 of it spare cells)
   * - hold buffers (checks/targets.tcl)
     - 4,959, 361.5 um2, 2.83%
     - 2,385, 173.9 um2, 1.39%
   * - signal wire, vias
     - 430,864 um, 845,868
     - 427,612 um, 815,949
   * - clock slew at TT, port register skew at SS
     - 39.9 ps, clk 18.4 ps and axil_clk 6.3 ps
     - 40.2 ps, clk 38.1 ps and axil_clk 6.6 ps
   * - static IR drop, VDD and VSS
     - 0.83%, 0.84%
     - 1.15%, 0.99%
   * - clk mean insertion and skew, axil_clk mean insertion, at SS (checks/clock_tree.tcl)
     - 409.1, 60.4, 412.5 ps
     - 410.9, 56.2, 408.6 ps
   * - AXI4-Lite mean against clk's at SS and FF
     - +3.4, -16.0 ps
     - -2.4, -19.5 ps

The sign-off command asked for no entry for the spare cells. Its structure, equiv, rtl and
crossings checks passed with signoff/cotillion_mc.toml changed only by the [[allow]] entry for
ref_rsp_data[319:260], which the RTL of d3db60b no longer reads.

The worst port register of clk is now a spare flip-flop, eco_spare_09_00_dff_0, 38.1 ps after the
mean at SS against a limit of 44.45 ps. It is the first flop of a chain, so its SI is a scan_in
port, which makes it a port register in the sign-off command's count. Its leaf in the south of the
chroma channel is late. No chain ends on a spare, but a chain may begin on one. The IR drop peaks
at an AXI4-Lite delay buffer and a leaf buffer near the luma bank channel (146.88, 76.41 um); its
cause was not traced.

Hold buffers
------------

flow/hold_buffer_report.tcl on the final database with the FF SPEF of the ECO's last extraction
(the final stage adds only fill)::

    hold_buffers: 2385 buffers in build/flow/6_final.odb
    class              func    shift     both  untimed    total   share
    functional         1488        0       59        0     1547   64.9%
    scan input           40        0      798        0      838   35.1%
      functional     port ref_rsp_data      1178
      functional     port s_job_tdata        301

Against record 034, the scan hops' buffers fell from 3,029 to 798 with the order by leaf and
position, and the ref_rsp_data buffers from 1,430 to 1,178, since the input register lost samples
26 to 31. The s_job_tdata buffers rose from 279 to 301. Record 038 gives why the rest stay.

Project checks
--------------

``make -k project-checks`` in the first clone, after the sign-off run: every check passed but
checks/clock_tree.tcl, which misses the three derived targets (signoff/pending).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - checks/scan_shift
     - 16 chains (842 or 843 flops on clk, 57 on axil_clk; 12,690 flops, 87 of them spares), 883
       shifts, pass
   * - checks/targets.tcl
     - SLVT 0% of 82,650 cells; hold buffers 1.39% (2,385 buffers, 173.9 um2); outline
       219.024 x 187.920 um, 1.166:1; pass
   * - checks/clock_tree.tcl (sign-off SPEF)
     - clk 410.9 ps mean, skew 56.2 ps; axil_clk 408.6 ps mean, skew 11.6 ps, -2.4 ps from clk at
       SS and -19.5 ps at FF; SRAMs 50.2 to 79.4 ps early at SS, 33.5 to 50.5 ps at FF; fails
       insertion on both clocks and skew on clk
   * - checks/spares.py
     - 87 complete clusters, 1,218 spares, 123.0 um2, no fault; largest distance to a spare of
       each kind 22.8 to 23.2 um, on the north edge; pass
   * - keep-out (flow/check_floorplan.tcl)
     - no cell, supply shape or signal wire on M1 to M7 over it, pins, banks and chains as planned;
       pass
   * - checks/xcheck on the final netlist
     - no unknown output after resets and a job of 2 beats; pass
   * - make mutant-proofs
     - 10 of 10 proofs and bad-input runs as expected; pass

The second clone's ``make signoff`` ran the project checks again, with the same results.

Release run
-----------

``signoff run signoff/cotillion_mc.toml --release -j 6 --out`` a folder of its own, in the clone
of a2527ad on the same build folder, read the checksums above and gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views check-views -o build/flow/6_final.odb -o build/flow/6_final.gds`` in the clone of
a2527ad wrote the views on 4 threads, one corner a session, beside the release run and CI, and
checked them::

    clock_to_output_FF_below_SS_func 568 tables, FF up to 0.680 of SS; latest 759.7 ps SS, 424.1 ps FF PASS
    views: PASS                                (46 items of checks/views.tcl)
    readback: PASS                             (each hand-off SDC at SS and FF)
    timing_models: cotillion_mc_func_SS PASS   (and func_FF, shift_SS, shift_FF)

Every model value (804 setup and 800 hold values in the functional models, 8 clock tree paths, 3,976
clock-to-output and 3,976 transition values) lies within 0.010 ps of flat timing, with no arc
without a flat value and no flat value without an arc. The clock-to-output values lie 12.6 to
155.2 ps after the earliest flat arrival at SS and 6.1 to 83.7 ps at FF, most on ref_req_addr. The
readback of constraints/shift.sdc with test_mode held at 1, which is reported only, left 19,190
endpoints unconstrained (19,478 in release 1.1).

``make check-views-closed`` and ``make check-models-perturbed`` ran afterwards: the abstract with
the site closed on M7, the site closed on M8 and the corridor closed on M9 failed monitor_site,
monitor_window and monitor_corridor alone, and the perturbed model failed on its three moved values
alone. ``make -j2 check-models DERATES=1`` timed the flat side with the modes' 5% derates as well:
at SS flat timing lies +20.5 to +41.6 ps from the models' setup (to +42.6 ps in shift), +20.2 to
+30.0 ps from their hold (to +39.3 ps in shift, on test_mode), -21.5 to +24.7 ps from their clock
tree paths and +25.8 to +53.7 ps from their clock-to-output; at FF +12.3 to +29.1 ps, +12.8 to
+24.4 ps, -11.2 to +15.3 ps and +14.3 to +32.5 ps. Not run on these views: the readback of
release 1.0's shift SDC, and any top-level use.

CI
--

.ci/run in a clean clone of decf6c2 with an empty environment passed 6 of 6 steps in 492 s, with
the flow through scan stitching and ``signoff run --early`` on the spares' placement.
