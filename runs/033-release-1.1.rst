Release 1.1: build, release run and views on a new machine
==========================================================

Record 032's build folder did not survive the machine it was made on. ``make signoff
SIGNOFF_ARGS=--record`` was therefore run again, in a new clone of c3c5140 with build/ linked to an
empty folder, on the flow's 12 threads. c3c5140 changes no flow input of 0c9d08e, the commit of
record 032: between the two only the README, the documents, the run records, runs/signoff.csv,
signoff/pending, checks/gate_duty.py, flow/power_table.py and a Makefile target changed, and none of
them is read by a flow stage. No file of the clone changed while it ran.

Build
-----

The flow took 66 minutes from the empty folder to GDS: synthesis 2, floorplan to detailed
placement 9.4, tree stage 7.8, global route 1.0, detailed route 17.9, the ECO's first round with
its two extractions and its check 23.3 and the final stage and GDS 1.3. The first ECO round met
every check on its own extraction::

    pass: 5_3_eco meets setup, hold, slew, clock slew, capacitance and fanout on its extraction
    5_4_eco is 5_3_eco, which needs no second round

The sign-off command then took 19 minutes and gave::

    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=78347 die_area_um2=41159
    core_area_um2=39420 cell_area_um2=12770 wire_length_um=4.3086e+05 power_mw=48.723 period_ns=0.889
    setup_slack_ns=0.004771 hold_slack_ns=0.005435 timed_endpoints=53642 exceptions=12
    excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of that line equals record 032's, and so do those of its report that record 032
gives (85,277 cells, 12,817 registers, clock slew 39.9 ps at TT, IR drop 0.83% on VDD and 0.84%
on VSS, hold +5.4 ps at FF, +17.5 ps at TT and +27.8 ps at SS). ``--record`` therefore left runs/signoff.csv as
it was. Record 032 gave no checksum of its layout, so whether the two layouts are byte-equal is not
known. flow/power_table.py on this build's power/instances.tsv gives record 032's table by group
again (SRAM clock pins 0.329 mW, clock network 11.070 mW in 3,767 cells, sequential 9.198 mW,
combinational 8.766 mW, hold buffers 0.584 mW); its table by unit was not compared with record
032's, which stands for both builds.

The layout is named by the SHA-256 checksums that the release run below recorded::

    build/flow/6_final.odb  c938f56d65710bb2e3df39546c97eb8022e782e72794339ed24c7a1f64e725d1
    build/flow/6_final.gds  71dcb1d90f218daa45d38451b5c109906f349a2e30e96362b32eed8efa3c279f
    build/flow/1_synth.v    1aef2ea2c14ddd151f468ac48619b1b6978a8c7cb1926ad8399e791c1bf57b20

A fault in the folder while it was built
----------------------------------------

While the build's make was routing, ``make hold-buffers`` was run from another checkout with
FLOW_DIR naming this build folder, to class the hold buffers of its tree-stage database. That
target then named its database as a prerequisite, so its make recorded the stages' inputs again
under absolute paths, found them changed and ran the floorplan to the tree stage again in this
folder (about 18:28 to 18:43). The build's own global route had read its own tree-stage database
at 18:23, before that, and its detailed route, ECO, final stage and GDS follow from there, so the
layout that the sign-off judged is the build's own. After the sign-off, the make's project checks
found the recorded inputs changed and began the flow again from the floorplan; it was stopped in
global placement, before any database from placement on was written. The project checks, the
views and the release run were then run with make told not to remake 6_final.odb and 6_final.gds
(``-o``). The logs of the stages from the floorplan to global placement, and of the tree stage,
in the folder are those of the reruns, which ran the same scripts. Since 49ca49f the target names
no prerequisite and fails when its database is missing.

Project checks
--------------

``make -k project-checks -o build/flow/6_final.odb``: every check passed but checks/clock_tree.tcl,
which misses the three derived targets with record 032's figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - checks/scan_shift
     - 16 chains (850 or 851 flops on clk, 57 on axil_clk; 12,813 flops), 891 shifts, pass
   * - checks/targets.tcl
     - SLVT 0% of 85,277 cells; hold buffers 2.83% (4,959 buffers, 361.5 um2); outline 219.024 x
       187.920 um, 1.166:1; 41.7% utilization at the start, 46.6% in the final layout; pass
   * - checks/clock_tree.tcl (sign-off SPEF)
     - clk 409.1 ps mean (390.5 to 450.9), skew 60.4 ps; axil_clk 412.5 ps mean, skew 9.3 ps,
       +3.4 ps from clk at SS and -16.0 ps at FF; SRAMs 57.3 to 72.3 ps early at SS, 37.1 to
       45.7 ps at FF; fails insertion on both clocks and skew on clk
   * - keep-out (flow/check_floorplan.tcl)
     - no cell, no supply shape and none of 85,233 routed nets on M1 to M7 over it; pass
   * - checks/xcheck on the final netlist
     - no unknown output after resets and a job of 2 beats; pass
   * - make mutant-proofs
     - 10 of 10 proofs and bad-input runs as expected; pass

Release run
-----------

``signoff run signoff/cotillion_mc.toml --release -j 8 --out`` a folder of its own, on the same
build folder, read the checksums above and gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views check-views -o build/flow/6_final.odb -o build/flow/6_final.gds`` in the same clone
wrote the views on 4 threads, one corner a session (the extraction 5.3 minutes, each timing model
4.1 to 4.8 minutes, each model check 6.9 to 8.5 minutes, beside the release run and the project
checks) and checked them::

    views: PASS                                (46 items of checks/views.tcl)
    readback: PASS                             (6 of 6 judging runs; 2 unconstrained endpoints each)
    timing_models: cotillion_mc_func_SS PASS   (and func_FF, shift_SS, shift_FF)

.. list-table:: Views of release 1.1
   :header-rows: 1

   * - item
     - result
   * - timing models, clock-to-output at 2.88 fF
     - 514.5 to 741.9 ps at SS, 286.5 to 419.7 ps at FF; FF at most 0.677 of SS
   * - clock tree paths, rising
     - clk 317.1 to 443.1 ps at SS, 197.4 to 270.3 ps at FF; axil_clk 368.2 to 385.1 ps and
       217.7 to 229.4 ps
   * - model check
     - 924 and 920 setup and hold values (928 and 924 in shift), 8 clock tree paths, 3,976
       clock-to-output and 3,976 transition values in each model, every one within 0.00062 ps of
       flat timing; no arc without a flat value, no flat value without an arc
   * - earliest arrivals
     - every model value lies after the earliest flat arrival, by 12.7 to 149.9 ps at SS and 6.4
       to 79.0 ps at FF (largest on ref_req_addr[30])
   * - readback, hand-off SDCs
     - func 4.77 / 28.22 ps at SS and 165.03 / 5.43 ps at FF; shift 3,037.45 / 31.28 ps at SS and
       3,325.20 / 5.43 ps at FF (setup / hold WNS)
   * - readback, constraints/shift.sdc with test_mode held at 1 (reported only)
     - 19,478 unconstrained endpoints
   * - ``make check-views-closed``
     - the site closed on M7, the site closed on M8 and the corridor closed on M9 fail
       monitor_site, monitor_window and monitor_corridor alone
   * - ``make check-models-perturbed``
     - the copies fail on the three moved values alone
   * - ``make site-report``
     - the shapes over the monitor site of release 1.0: the two M8 and two M9 straps and one
       M8-M9 via on each supply
   * - pin tables (doc/pin_table.py on the abstract)
     - unchanged from release 1.0 but for the line that names the source

``make -j2 check-models DERATES=1`` (about 15 minutes, after the rest) timed the flat side with the
modes' 5% derates as well: flat timing lies +20.5 to +39.6 ps from the models' setup at SS (to
+50.1 ps in shift, on test_mode), +20.2 to +29.9 ps from their hold (to +40.2 ps), -21.5 to +24.8 ps
from their clock tree paths and +25.7 to +55.9 ps from their clock-to-output; at FF +12.2 to
+34.5 ps, +12.9 to +27.1 ps, -11.3 to +14.0 ps and +14.3 to +35.8 ps.

Not run on these views: ``make readback-sdc`` on the shift SDC of release 1.0, and any top-level
use of the views.
