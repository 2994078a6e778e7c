Release 1.0.1: hand-off views timed as a chip's timer reads them
================================================================

Class: hand-off views of the signed-off layout of run 027-clean-signoff. Cause: under the shift
constraints, OpenSTA with the kit's Liberty as installed left the registers behind the clock gates
untimed, the shift mode had no timing model, and no model had been compared with flat timing. Fix:
the hand-off shift SDC drives test_mode (32231ac), the views readback fails on an unconstrained
endpoint (f4577b5), shift models and a model check against flat timing (08ad792), clock-to-output
tables timed at the pin (f6db6d5).

The views were made by ``make views check-views`` at commit f6db6d5 in a clone at the path of
the clone of run 027-clean-signoff, with build/ linked to the build folder of that run. The flow's
inputs are those of cec2a08, so no stage was rebuilt, and the extraction of the views of release
1.0 was kept. Every OpenROAD session ran on four threads.

Layout
------

Between cec2a08 and f6db6d5 only the Makefile's view rules and the views' own scripts changed under
flow/, and no stage reads them. ``sha1sum -c`` on each of the 16 stage input records of build/flow
(synth.inputs to 6_final.inputs) found every listed file unchanged at f6db6d5, so ``make signoff``
reruns no stage of this build folder.

``signoff run signoff/cotillion_mc.toml --release`` on that build folder read the same 32 inputs
with the same SHA-256 checksums as the release run of release 1.0, 6_final.odb (62850bfa...) and
6_final.gds (f47b501f...) among them. It ran at commit f6db6d5 on 6 threads in 48.5 minutes, beside
the views sessions, and its report is the release record of 1.0.1:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=79736 ... setup_slack_ns=0.00875 hold_slack_ns=0.009399 ...
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first run of the same command at db7bce7, before any change of this release, gave the same
verdict and the same input checksums.

What the sign-off timed
-----------------------

``python3 flow/signoff_endpoints.py build/signoff/cotillion_mc/timing`` on the sign-off run of
record 027 counts the endpoints of the command's slack lists. They are the same at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - endpoints, setup / hold
     - func
     - shift
   * - register D pins
     - 12,964 / 12,962
     - 12,966 / 12,960
   * - register SI pins
     - 13,654 / 13,654
     - 13,654 / 13,654
   * - clock gate ENA pins
     - 561 / 561
     - 561 / 561
   * - SRAM input pins
     - 572 / 572
     - 572 / 572
   * - reset bypass multiplexer A1 pins
     - 2 / 0
     - 0 / 0
   * - output ports
     - 284 / 284
     - 284 / 284
   * - all
     - 28,037 / 28,033
     - 28,037 / 28,031

The command's shift constraints hold test_mode at 1, and its copy of the kit's sequential Liberty
has no ``when`` on the clock gates' conditional CLK to GCLK arc, so every register is timed.

Views readback
--------------

``make views-readback`` (STRICT runs fail on an unconstrained endpoint beyond the first stages of the
two reset synchronizers), with the kit's Liberty as installed:

.. list-table::
   :header-rows: 1

   * - constraints
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - unconstrained
     - result
   * - constraints/func.sdc
     - SS
     - 8.75
     - 30.37
     - 2
     - pass
   * - cotillion_mc_func.sdc
     - SS
     - 8.75
     - 30.37
     - 2
     - pass
   * - cotillion_mc_func.sdc
     - FF
     - 164.74
     - 9.40
     - 2
     - pass
   * - constraints/shift.sdc with ``free_test_mode``, as the flow's sessions
     - SS
     - 3,169.29
     - 26.29
     - 2
     - pass
   * - cotillion_mc_shift.sdc
     - SS
     - 3,169.26
     - 29.44
     - 2
     - pass
   * - cotillion_mc_shift.sdc
     - FF
     - 3,423.24
     - 9.08
     - 2
     - pass
   * - constraints/shift.sdc as the sign-off reads it
     - SS
     - 3,521.20
     - 28.84
     - 20,345
     - reported only

The worst shift setup path with test_mode driven runs from test_mode to
u_ref_shuffle/u_coarse_gate/u_icg_part5/SE, a clock gating check, at SS and FF. The 20,345
endpoints of the last run are 12,647 SI, 7,136 D and 512 SRAM wd_in pins and 50 outputs.

``make readback-sdc READBACK_SDC=`` on the shift SDC of release 1.0:

::

    readback: /var/cache/release-1.0-views/cotillion_mc_shift.sdc on build/flow/6_final.odb at SS
    worst slack max 3521.28
    worst slack min 31.99
    unconstrained endpoints: 20345 (50 port, 7136 D, 12647 SI, 512 wd_in), 20343 outside the allowed list
    readback: FAIL, 20343 unconstrained endpoints outside the reset synchronizers' first stages, first {s_axil_bresp[1]} ...

Timing models
-------------

Each model session (flow/views_timing.tcl) took 464 to 527 s, about 400 s of it for timing the
outputs at the pin at the table's seven loads. Each flat session of the model check
(checks/timing_models.tcl) took 997 to 1,041 s (1,234 to 1,280 s with the derates kept), with eight sessions and the release run sharing the
machine.

::

    views_timing: 1136 clock-to-output and transition tables timed at the pin over loads 2.88000 ... 184.32001 fF
    cotillion_mc_func_SS: clock_to_output   3976 values, model less flat worst    +0.000 ps (irq axil_clk clock_to_output fall 11.52)
    cotillion_mc_shift_FF: setup              928 values, model less flat worst    +0.001 ps (ref_rsp_data[19] clk setup_rise rise -)
    timing_models: cotillion_mc_shift_FF PASS

.. list-table::
   :header-rows: 1

   * - model
     - values compared
     - largest difference (ps)
     - result
   * - func SS
     - 9,804
     - 0.00025
     - pass
   * - func FF
     - 9,804
     - 0.00022
     - pass
   * - shift SS
     - 9,812
     - 0.00059
     - pass
   * - shift FF
     - 9,812
     - 0.00063
     - pass

Before the tables were timed at the pin (08ad792, models in another build folder of the same
layout), the model check held clock-to-output only to a range between the driver's and the pin's
arrival, and the models lay up to 99.8 ps (SS) and 151.1 ps (FF) early at 184 fF on
ref_req_addr[28], whose output buffer sits 48 um from its pin behind about 1.5 kOhm. The functional
SS model of release 1.0, compared with the flat values of this run, fails 7,950 of its 7,952
clock-to-output and transition values: up to 8.8 ps late at 2.88 fF, from the constraints' 4 fF that
stayed in every arc, and up to 90.5 ps early at 184 fF. Its setup, hold and clock tree paths pass.

``make check-models-perturbed``:

::

    cotillion_mc_func_SS: FAIL irq axil_clk clock_to_output rise 2.88: model 663.268 ps, flat 660.268 ps, allowed 660.258 to 660.278 ps
    cotillion_mc_func_SS: FAIL ref_rsp_valid clk setup_rise rise -: model -135.359 ps, flat -138.359 ps, allowed -138.369 to -138.349 ps
    timing_models: cotillion_mc_func_SS FAIL (2)
    check-models-perturbed: PASS, the moved values fail alone

With the mode's derates kept on the flat side (``make check-models DERATES=1``), flat timing lies
+21.9 to +41.9 ps from the models' setup and +22.0 to +37.3 ps from their hold at SS, +13.1 to
+29.1 ps and +14.3 to +24.5 ps at FF, and +15.2 to +56.8 ps from their clock-to-output.

``make check-views``: 47 of 47 items of checks/views.tcl pass, the four models among them
(liberty_* for each mode and corner, clock_to_output_FF_below_SS_func and _shift, FF at most 0.634
of SS). ``make check-views-closed`` passes 3 of 3.

Not run
-------

The views were not simulated or placed at a top. The earliest clock-to-output arrivals, which a
Liberty model cannot hold beside the latest, were not measured. ``make signoff`` was not run again,
because no flow input changed.

Correction (run 029-rebuild-new-machine): checks/views.tcl prints 46 items when it passes, since
its item lef_reads prints only on a failure, so the 47 of 47 above is one too many.
