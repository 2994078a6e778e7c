Full build with the scan chains ordered by clock leaf
=====================================================

``make signoff SCAN_REORDER=1`` was run in a new clone of 49ca49f with build/ linked to an empty
folder, on the flow's 12 threads, on the same machine as record 033 and after its build. The only
difference from the flow of release 1.1 is flow/scan_reorder.tcl in the tree stage (record 034).
It is not a release, and runs/signoff.csv was not renewed from it.

The tree stage gave the same figures as the trial of record 034 (hops between two leaves 9,812 to
2,693; 2,475 and 47 hold buffers inserted). The first ECO round met every check on its own
extraction and inserted 195 hold buffers, against 663 in record 033. The sign-off command gave::

    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=78347 die_area_um2=41159
    core_area_um2=39420 cell_area_um2=12594 wire_length_um=4.4329e+05 power_mw=48.677 period_ns=0.889
    setup_slack_ns=0.005102 hold_slack_ns=0.005059 timed_endpoints=53642 exceptions=12
    excepted_endpoints=20 max_delays_ns=7.667
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL cotillion_mc (not signed off): 28 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels, faults

The record check compares each figure with runs/signoff.csv, which holds release 1.1's layout, and
fails on the wire length alone: 443,290 um against the recorded 430,864 um, outside the command's
bound of 8,620 um. Every other check passes. A release made from this flow would renew
runs/signoff.csv from its own build (``SIGNOFF_ARGS=--record``); this run did not, so that the
record keeps describing release 1.1.

.. list-table:: Record 033 (release 1.1) and this build
   :header-rows: 1

   * - figure
     - record 033
     - scan order by leaf
   * - hold buffers (checks/targets.tcl)
     - 4,959, 361.5 um2, 2.83%
     - 2,517, 183.5 um2, 1.46%
   * - hold buffers on scan hops, on input ports (``make hold-buffers``, FF SPEF)
     - 3,067, 1,716
     - 735, 1,713
   * - cells in the final layout, standard-cell area (um2)
     - 85,277, 12,770
     - 82,865, 12,594
   * - signal wire (um), vias
     - 430,864, 845,868
     - 443,290 (+2.9%), 840,049
   * - power on the workload at TT (mW)
     - 48.72
     - 48.68
   * - clock network, sequential, combinational power (mW)
     - 11.07, 9.20, 9.35
     - 11.09, 9.19, 9.30
   * - setup at SS (ps)
     - +4.8
     - +5.1 (filter_coeff v_coeff[20] to lane 2's v_partial row 14)
   * - hold at FF, TT, SS (ps)
     - +5.4, +17.5, +27.8
     - +5.1 (a compound scan input), +16.2, +25.1
   * - clock slew at TT (ps)
     - 39.9
     - 44.3
   * - IR drop, worst rail
     - 0.84%
     - 0.84%
   * - clk mean insertion and skew, axil_clk mean insertion at SS (checks/clock_tree.tcl)
     - 409.1, 60.4, 412.5 ps
     - 411.2, 63.0, 412.3 ps
   * - scan chains (checks/scan_shift)
     - 16, 12,813 flops, 891 shifts, pass
     - 16, 12,813 flops, 891 shifts, pass

The project checks gave the same verdicts as in record 033: every check passes but
checks/clock_tree.tcl, which misses the same three derived targets by 2 to 3 ps more on clk.

The order by leaf removes 2,442 hold buffers (49%) and 176 um2 of standard cells (1.4%), and the
2.6% more wire at global route became 2.9% at the final route. Power is unchanged within
0.05 mW: the buffers' own power goes, and the longer scan wires, which switch with every QN they
hang on, take about as much. The input-port buffers are untouched (record 034).

Not run on this layout: the release run, ``make views`` and ``make check-views``. SCAN_REORDER stays
0 by default, so that ``make signoff`` from a checkout of main builds release 1.1's layout and its
record check passes.
