Rebuild of release 1.0.1 on another machine, and the earliest clock-to-output
==============================================================================

Class: repeatability of ``make signoff``, and the hold figure that the timing models cannot carry.
Question: does ``make signoff`` from a new clone give the layout of run 027-clean-signoff on a
machine other than the one that built it, and how far does each model's clock-to-output, the
latest arrival, lie from the earliest? Change: the model check also times the earliest arrival at
each output (d3649c4).

The build ran in a new clone of a57545e at the path of the clone of run 027-clean-signoff, with
build/ linked to an empty folder under /var/cache, by ``make signoff FLOW_THREADS=8`` (without
``--record``). No file of the clone changed while it ran. a57545e has the flow inputs of cec2a08,
so this is the flow of release 1.0. The machine had 15 cores and 48 GiB, and the model check and
the views ran beside the sign-off command.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - run 027-clean-signoff
     - time here (s)
   * - synthesis
     - 16,636 um2 with the SRAMs
     - the same
     - 249
   * - placement (global, scan stitching, repair, detailed)
     - 93 tie cells on 7 nets, 272 buffers on 10 nets, setup +0.5 ps
     - the same
     - 1,054
   * - clock trees and repair
     - 164 gates split (397 copies), 307 leaf balance buffers (median 428.9 ps), 4,669 hold
       buffers; setup +8.9 ps, hold +7.9 ps
     - the same
     - 1,356
   * - global route
     - 584,024 um; setup +2.1 ps, hold -2.0 ps
     - the same
     - 95
   * - detailed route, on the sign-off extraction
     - 0 violations, 438,456 um, 859,403 vias; setup -28.9 ps (TNS -602.9 ps), hold -0.9 ps
     - 0 violations, 438,456 um, 859,412 vias; the same slack
     - 2,759
   * - ECO round 1, on its own extraction
     - the same repair (755 cells, 87 registers delayed, 609 hold buffers), +10.0 / +10.0 ps in
       its session; 438,122 um; setup -4.4 ps (FAIL), hold +5.5 ps
     - 438,139 um; setup -6.4 ps (FAIL), hold +5.3 ps
     - 3,410, and 310 for its extraction
   * - ECO round 2, on its own extraction
     - 2 registers delayed, 56 hold buffers, 63 cells; 438,210 um, 857,017 vias; pass
     - 3 registers delayed, 60 hold buffers, 75 cells; 438,308 um, 857,334 vias; pass
     - 3,522

Up to the end of global routing every figure above equals run 027-clean-signoff's. The detailed
route gives a via count 9 lower than the one recorded in run 027, with the same wire length and the same slack on the
extraction. From the first ECO reroute on the layouts differ, so ``make signoff`` does not
repeat run 027-clean-signoff exactly here: 6_final.odb and 6_final.gds have the SHA-256
checksums c4d7c881... and be2b1c54..., where release 1.0 has 62850bfa... and f47b501f....
Whether the router differs between the two machines or between two runs on one machine was not
tested. The flow reached GDS in 3 h 57 min from an empty build folder.

Sign-off
--------

The full sign-off command ran on 6_final from the same make::

    PASS  slack        36 of 36 items passed, 1240 s
    PASS  clocks       16 of 16 items passed, 2609 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=79736 ... cell_area_um2=13359
      wire_length_um=4.3821e+05 power_mw=70.173 period_ns=0.889 setup_slack_ns=0.004648 hold_slack_ns=0.008781 ...
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off command)
     - this build
     - run 027-clean-signoff
   * - setup WNS at SS / TT / FF (ps)
     - +4.6 / +112.7 / +165.4
     - +8.8 / +111.0 / +164.7
   * - hold WNS at FF / TT / SS (ps)
     - +8.8 / +17.8 / +29.8
     - +9.4 / +18.2 / +30.4
   * - worst clock pin slew at TT (ps)
     - 45.1, 0 of 13,658 pins over 60
     - 45.1, 0 of 13,658
   * - port register skew on clk at SS (ps)
     - 26.5
     - 26.5
   * - power on the workload at TT (mW), IR drop VDD / VSS
     - 70.17, 1.10% / 1.20%
     - 70.17, 1.10% / 1.20%
   * - signal wire (um)
     - 438,210
     - 438,309

The record item compares the figures with runs/signoff.csv, which holds run 027's, and passes
within the command's bounds. The worst setup path is again a filter-lane partial sum
(u_filter_coeff v_coeff[57] to g_lane[2] v_partial[66]), and the worst hold a scan input
(g_lane[1] delay_rows[91]/SI).

Project checks from the same make: scan passes (16 chains, 947 shifts), the targets pass (SLVT 0%,
hold buffers 2.83% of cell area, the frozen outline, 48.1% utilization). checks/clock_tree.tcl
fails the same three derived targets as in run 027: clk 431.5 ps mean insertion and 67.8 ps skew at
SS, axil_clk 443.6 ps mean insertion; axil_clk lies +12.1 ps (SS) and -12.5 ps (FF) from clk, and
the SRAMs are 65.2 to 86.9 ps early at SS (all pass). The keep-out passes (0 cells, 0 of 87,222
routed nets on M1 to M7 over it), the netlist X check passes and the mutant proofs pass 10 of 10
as expected. The make therefore ended with an error on checks/clock_tree.tcl alone, as in run 027,
5 h 5 min after it started.

This layout is not a release. Release 1.0.1 stays the layout of run 027-clean-signoff.

Views and the model check
-------------------------

``make views``, the views readback, ``make check-views``, ``make check-models-perturbed`` and
``make check-views-closed`` ran at d3649c4 in a second clone whose build/flow is this build's,
with the final database and GDS held as they are (``make -o``), on four threads a session, beside
the sign-off command (53 minutes in all).

``make check-views``: every item of checks/views.tcl passes, 46 item lines and ``views: PASS``. Its item lef_reads prints only when it fails, so a pass shows 46 items; record 028-release-1.0.1 gave the same check of the same script as 47 of 47, one too many. The readback
runs pass with 2 unconstrained endpoints each, the reset synchronizers' first stages: setup
+4.65 ps and hold +29.81 ps at SS under constraints/func.sdc and the functional hand-off SDC, hold
+8.78 ps at FF; constraints/shift.sdc as the sign-off reads it leaves 20,345 endpoints
unconstrained, as on the layout of run 027 (reported only). ``make check-views-closed`` passes 3
of 3.

The model check passes all four models: setup, hold, clock tree paths, clock-to-output and
transition equal flat timing within 0.01 ps (largest difference 0.004 ps, shift setup), with no
arc lacking a flat value or the reverse. The new comparison with the earliest arrival:

::

    cotillion_mc_func_SS: clock_to_output_early  3976 values, model less earliest flat largest  +179.438 ps (ref_req_addr[0] clk clock_to_output rise 46.08, earliest from u_ref_fetch/queue_entry[1][0]$_DFF_P_/QN), smallest +13.434 ps; earliest at 2.88 fF 518.133 ps (scan_out[7] clk clock_to_output rise 2.88, ...)
    cotillion_mc_func_FF: clock_to_output_early  3976 values, model less earliest flat largest   +95.516 ps (ref_req_addr[0] clk clock_to_output rise 46.08, earliest from u_ref_fetch/queue_entry[1][0]$_DFF_P_/QN), smallest +6.656 ps; earliest at 2.88 fF 297.961 ps (s_axil_bresp[1] axil_clk clock_to_output rise 2.88, from u_csr/bresp_error$_DFF_P_/QN)

The shift models give the same figures as the functional ones of their corner. By output, over
every load and edge of the table:

.. list-table::
   :header-rows: 1

   * - outputs
     - model less earliest, SS (ps)
     - model less earliest, FF (ps)
     - earliest at 2.88 fF, FF (ps)
   * - ref_req_addr
     - 70.3 to 179.4
     - 26.1 to 95.5
     - 344.1
   * - m_pred_tvalid
     - 101.2 to 105.6
     - 75.1 to 80.6
     - 381.5
   * - s_job_tready
     - 97.3 to 107.7
     - 52.2 to 55.4
     - 349.0
   * - ref_req_valid
     - 49.7 to 56.0
     - 29.8 to 30.8
     - 352.1
   * - irq
     - 40.1 to 46.7
     - 22.7 to 24.1
     - 341.3
   * - ref_rsp_credit
     - 35.7 to 43.1
     - 16.6 to 17.8
     - 372.5
   * - s_axil_awready, wready, bvalid, arready, rvalid
     - 27.2 to 37.4
     - 13.5 to 20.3
     - 324.0
   * - scan_out
     - 13.4 to 24.8
     - 6.9 to 13.2
     - 309.1
   * - m_pred_tdata, m_pred_tuser, m_pred_tlast
     - 16.0 to 21.7
     - 8.2 to 11.3
     - 313.1
   * - s_axil_rdata, s_axil_rresp, s_axil_bresp
     - 14.6 to 16.8
     - 6.7 to 7.6
     - 298.0

A session on this layout's FF SPEF, without derates, reported the earliest and latest rising
paths to four outputs at 2.88 fF. ref_req_addr[0] starts at u_ref_fetch/queue_entry[1][0] at the
earliest (347.1 ps) and at u_ref_fetch/queue_read at the latest (442.6 ps), through the queue's
read select. scan_out[7], m_pred_tdata[0] and s_axil_rdata[0] each have one register, and their
earliest arrivals lie 8.6, 9.4 and 7.3 ps below the latest, of which 7.3, 5.6 and 4.5 ps lie at
the register's clock pin (254.8 against 262.1 ps for scan_out[7]). Why the clock pin has two
arrivals without derates was not traced.

``make check-models-perturbed`` failed its copies on the three moved values alone::

    cotillion_mc_func_SS: FAIL irq axil_clk clock_to_output rise 2.88: model 663.000 ps, flat 660.000 ps, allowed 659.990 to 660.010 ps
    cotillion_mc_func_SS: FAIL ref_rsp_valid clk setup_rise rise -: model -136.444 ps, flat -139.444 ps, allowed -139.454 to -139.434 ps
    cotillion_mc_func_SS: FAIL m_pred_tvalid clk clock_to_output rise 2.88 earliest: model 775.239 ps before the earliest flat arrival 778.239 ps (from u_pred_out/m_pred_tvalid$_DFF_P_/QN)
    timing_models: cotillion_mc_func_SS FAIL (3)
    check-models-perturbed: PASS, the moved values fail alone

These distances are of this build's layout. The layout of release 1.0.1 was not timed for its
earliest arrivals, since its build folder is not on this machine; its models' latest
clock-to-output lies within 2 ps of this build's (534.4 to 778.0 ps at SS, 304.9 to 465.8 ps at
FF here, against 535.4 to 778.6 ps and 304.8 to 464.1 ps, 2.88 fF).

Not run
-------

``signoff run --release`` on this build, ``make rc-correlation``, and a second build on this
machine to tell the router's differences between machines from those between runs.
