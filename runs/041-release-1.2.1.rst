Release 1.2.1
=============

Release 1.2.1 is revision 2 of the register map (ERROR bit 4 and the design revision in ID), made
in metal on release 1.2's layout by the stage of Integration of cotillion_mc, section Revision 2 in
metal. A new clone of 9856491 beside the locked copy, with build/ linked to an empty folder, built
the base with ``make build/flow/6_final.gds`` on the flow's 12 threads. Its checkout was then moved
to the commits of the change, whose flow stages of the base are those of 9856491, and
``make signoff SIGNOFF_ARGS=--record`` remade no stage of the base: it ran the ECO stage, the
patched synthesis, the sign-off command and the project's checks on both layouts. The first such
make, at b3b1de8, stopped in the ECO stage; the second, at a22e95a, built the release (the
configuration's comments of 4e9721f were in place before its sign-off runs started).

Rebuilt base
------------

The base did not repeat release 1.2's layout. Every stage through 3_place matched run
039-release-1.2's database byte for byte, and the tree stage did not (record 040). The rebuilt
final database is 6_final.odb 926e3320508d765e969b63beec91de37747c0593448aa656e2b5e7b45eb39bac and
6_final.gds 3fd0f2926473a9816320d807856c8755dbd41df74899075330d3862610897557, against a9dc41f4... and
280bc159... of release 1.2, so the change is judged on the rebuilt base. The base passes on its own:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 039-release-1.2)
     - rebuilt base
     - release 1.2.1
   * - ``signoff run signoff/cotillion_mc.toml`` / ``cotillion_mc_eco.toml``
     - SIGNOFF PASS, 27 checks (29 with lock and record)
     - SIGNOFF PASS, 28 checks with lock 3 of 3 (record renewed)
     - SIGNOFF PASS, 29 checks with lock 2 of 2 and frozen (record renewed)
   * - setup at SS, hold at FF (ps)
     - +7.3, +8.0
     - +9.9, +7.5
     - +9.3, +7.5
   * - power on the workload at TT (mW)
     - 48.20
     - 48.20
     - 48.20
   * - placed cells, standard-cell area (um2)
     - 82,650, 12,528.5
     - 82,649, 12,528.5
     - 82,649, 12,528.5
   * - hold buffers
     - 2,385
     - 2,384
     - 2,384
   * - signal wire (um), vias
     - 427,612, 815,949
     - 427,683, 816,677
     - 428,028, 816,887
   * - static IR drop, VDD (%)
     - 1.15
     - 1.148
     - 1.148
   * - clk and axil_clk mean insertion, clk skew at SS (ps)
     - 410.9, 408.6, 56.2
     - 411.0, 408.5, 57.3
     - 411.0, 408.5, 57.3
   * - synthesized cells, registers
     - 77,102, 12,607
     - 77,102, 12,607
     - 77,111, 12,608
   * - mutants caught
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - lines, branches covered (%)
     - 99.5, 98.6
     - 99.49, 98.58
     - 99.49, 98.58

ECO stage
---------

The first make stopped after 929 s in the stage. Its first detailed route stopped on a pin of an
unchanged net, and the second detailed route in the same session, with that net's wires destroyed
after the global route, ended with 33 violations that no later iteration moved, all of them shorts
and end-of-line spacing between the changed nets and their neighbours in csr's corner::

    [ERROR DRT-1231] Pin u_compound/buffer\[805\]$_DFF_P_/SE does not have access point
    net7928 routed again as well, for u_compound/buffer\[805\]$_DFF_P_/SE
    [INFO DRT-0199]   Number of violations = 33.
    [ERROR FLW-0215] 33 routing violations after detailed route

Each short joined a net of the change to a neighbour. The cause is taken to be the second detailed
route in one session, which may have lost the guides that the first one read, since the same
change routed clean once the stage started again in a new session; that was not traced further.
The stage now names such a net in
6_1_revision.reroute and exits with status 3, and make starts it again from the base, with that
net's wires destroyed before the incremental global route. In the second make the first attempt
stopped on the same pin after 345 s, and the second routed 42 nets (the 41 of the change and
net7928) to 0 violations in 508 s on 12 threads::

    [INFO FLW-0211] more takes eco_spare_00_05, 8.2 um from its pins at most
    [INFO FLW-0211] bit4 takes eco_spare_00_06, 23.4 um from its pins at most
    [INFO FLW-0211] id takes eco_spare_00_04, 33.0 um from its pins at most
    net7928 routed again as well, as an earlier attempt asked
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0217] every cell keeps its master, place and orientation

The timing check passed on the change's own extraction, so the hold stage copied it:
``6_2_hold is 6_1_revision, which needs no mending``.

Sign-off of the change
----------------------

``signoff run signoff/cotillion_mc_eco.toml`` gave SIGNOFF PASS with 29 checks, antenna, rebuilt,
levels and faults not applying and record renewed. The frozen check passed 10 of 10 items against
the rebuilt base, with cells added, removed, resized and moved 0 and 42 nets rerouted (at most 50).
equiv proved every register's next state equal to the patched synthesis, the spare flip-flop
matched to ``error_more_q``, and rtl passed 7 of 7 items with 34 of 38,828 compare points resting on
random runs, as in release 1.2. The bench passed 16 of 16 runs and the gate-level runs 24 of 24 on
the patched RTL, synthesis and final netlist, with 92 cycles a block and 0 excess cycles. The
mutants' draw (30 of 30 and 19 of 20 caught) took no mutant from the new logic, whose mutations
were tried by hand (section Test patch).

The worst paths through the new logic, in the flow's timing session on the sign-off SPEF:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS, functional
     - hold at FF, both modes
   * - eco_spare_00_05_dff_0/D (ERROR bit 4)
     - +275.4 ps from reset_csr_core
     - +37.7 ps from u_csr/clear_mask[2]
   * - u_csr/s_axil_rdata[4] D
     - +430.7 ps from u_csr/job_count_q[4]
     - +16.1 ps from eco_spare_00_05_dff_0/QN
   * - u_csr/s_axil_rdata[8] D
     - +256.3 ps from u_csr/job_count_q[8]
     - +52.3 ps from s_axil_araddr[2] (+58.1 in shift)
   * - u_csr/s_axil_rdata[9] D
     - +282.5 ps from u_csr/job_count_q[8]
     - +48.2 ps from u_csr/error_tag_q[9]

Test patch
----------

eco/tb.patch keeps the twelve runs and adds revision 2's cases to them (Testbench, section Revision
2). It changes these lines of the locked testbench, each only because of bit 4 or the revision:

.. list-table::
   :header-rows: 1

   * - line of tb/cotillion_mc_tb.v
     - change
     - reason
   * - 18
     - ``ID_VALUE`` 0x434D0104 to 0x434D0204
     - the revision
   * - 776
     - the totals expect ``{27'd0, more_errors_seen, errors_seen}``
     - the mixed case has five failing jobs, so the streams of backpressure,
       core_reset, axil_reset and config end with bit 4 set
   * - 1208, 1212
     - ERROR 0x3 to 0x13
     - errors run: the field and overlap pair, then a W1C with no strobe
   * - 1215, 1221
     - ERROR 0x1 to 0x11
     - errors run: bit 4 stays while bit 0 is left
   * - 1265
     - set-wins outcome 1 expects 0x11 for 0x1
     - a failure at the clear edge sets bit 4
   * - 1359
     - ``release_core_reset(1'b1)`` runs in a fork beside a read of ERROR
     - a read raised with the release (no value changes)

On the patched RTL every run passes; on release 1.2's RTL every run fails at its first read of ID,
and with that line alone reverted only the errors, backpressure, core_reset, axil_reset and config
runs fail, each at its first check of bit 4. While the patch was written, each of these hand
mutations of the patched RTL was run through all twelve runs and caught: the set term stuck at 0
and at 1 and each of its two conditions inverted, the kept term stuck at 0 and at 1, the clear
condition stuck and inverted, bit 4's reset lost and its reset value 1, the read of bit 4 stuck at
0 and at 1, its select stuck at 1, bit 4 leaking into ID or ERROR_TAG, bit 4 one cycle late, and ID
bits 8 and 9 stuck at their old values. The lost reset survived the first version of the patch,
since bit 4's next value is 0 as soon as bits 3:0 are, and the sweep of ERROR across the rst_n
clear edge in +test=core_reset was added to catch it. The mutated copies were not kept.

Project checks
--------------

On both layouts the scan shift passed (16 chains, 883 shifts), the four-state netlist check, the
spare check and the keep-out check passed, and checks/clock_tree.tcl failed the three derived
targets, the listed miss (411.0 and 408.5 ps of mean insertion, 57.3 ps of skew on clk). On the
patched layout the spare check listed 19 spares in use in clusters 00_04, 00_05 and 00_06 and
measured the free spares within 39.6 um (nand2) of every function cell, against 50 um. In the
make, the targets and keep-out checks of the patched layout failed for want of files that lie in
release 1.2's folder (``no start database build/eco/flow/2_1_floorplan.odb`` and the patched
synthesis's database); after b152db9 gave them, both ran again on the same build and passed.

Release run and views
---------------------

``signoff run signoff/cotillion_mc_eco.toml --release --out FOLDER -j 8`` on the same build, with
the renewed runs/signoff.csv, gave SIGNOFF PASS with 30 checks, record 17 of 17 items and frozen 10
of 10 among them, antenna, rebuilt, levels and faults not applying (1,287 s). ``make eco-views``
(``make check-views`` on the patched layout, its views in build/eco/views) passed: every one of the
46 items of checks/views.tcl, 6 of 6 judging readback runs and 4 of 4 timing models against flat
timing (4,008 s on 4 threads, beside the sign-off runs). ``make -k eco-project-checks`` at efcefc8
on the same build ran every layout check of the patched layout again, and all passed but
checks/clock_tree.tcl, the listed miss.

The patched final database is 6_final.odb
2a05745a8155ef1c6fbec62bada28629cbdb16ed148028863cd0447337bb42ad and 6_final.gds
fa6cca7aaa47e89fbff07b5d957916545a4c298a2456f4ca88af6fbeabf3efb1, the patched synthesis 1_synth.v
9cacf4dcfac69bb2b926adbe8735a7af5ae4ebbc02af1a7ad0d4470336ba7266 and the patched netlist 6_final.v
2f64cc187b222f49ad763bec94d33cdbb44c302e9a75d062b64230265558eef9. The base's 1_synth.v is
a6fa6b466e265c6847d1c43783761adf12f6fb76e158b1f26d14ec4eda41b1f9, as in release 1.2.

``make check-views-closed`` and ``make check-models-perturbed`` with VIEWS_FLOW=build/eco/flow
and VIEWS=build/eco/views failed only on what they move: each closed site or corridor of the
patched abstract fails its own item alone, and the perturbed SS model fails on the three moved
values alone.

``signoff run signoff/cotillion_mc.toml --release --out FOLDER -j 6`` on the rebuilt base gave
SIGNOFF PASS with 29 checks, record 17 of 17 items among them (1,344 s).

After the release runs, 9e25633 narrowed the spare check's 50 um bound to the cells that a spare in
use lies nearer to, and 02c3167 kept the sign-off SPEF of the clock tree check to final databases.
At 02c3167 ``make check-spares check-clock`` on both layouts of this build gave the same results:
the spares met (39.6 um at worst on the patched layout, 0 cells over), and the clock tree check
read the sign-off SPEF and failed the same three targets.

Not run on this build: a second full ``make signoff`` after b152db9, and
``make check-models DERATES=1`` on the patched views.
