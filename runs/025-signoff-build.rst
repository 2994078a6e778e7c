Sign-off build from a clean clone
=================================

The flow was built from a new clone with build/ linked to an empty folder, with ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads. The clone was made at d6cb3d1, the flow of record 023 with
the tree stage of record 024 (leaf balance after the SRAM taps, and the design repair after the
gate split). Two changes to flow/eco.tcl were pulled into the clone while the build ran, each
before the ECO stage that reads it, and no other file changed. Every stage records its inputs by
content, so stages up to 5_2_route are those of d6cb3d1, and the ECO stages and everything after
them are those of the final commit (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 79,742 cells, 16,636 um2 with the SRAMs
     - 213
   * - floorplan, macros, pins, power grid, scan replacement
     - the frozen outline
     - 168
   * - global placement, scan stitching, repair, detailed placement
     - 93 tie cells on 7 nets, 272 buffers on 10 nets by the design repair; setup +0.5 ps at SS
       with ideal clocks
     - 962
   * - clock trees and repair
     - 164 gates split into 561, 306 leaf balance buffers (median 428.9 ps), 11 AXI4-Lite root
       buffers; hold buffers 2.68% of cell area; setup +8.1 ps, hold +7.9 ps on the estimate
     - 1,390
   * - global route
     - no overflow, 584,521 um; setup +9.4 ps, hold -2.8 ps
     - 158
   * - detailed route
     - 0 violations, 438,949 um, 861,796 vias, 16.4 GB peak
     - 3,159
   * - extraction of 5_2_route by the sign-off command
     - SS, TT and FF SPEF
     - 322

The tree and global route repeat the trial of record 024 exactly (skew 48.3 ps and mean 431.5 ps
on clk at SS at global route), though that trial ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - record 023
     - this build
   * - clk at SS after the tree, estimate: mean / skew (ps)
     - 430.5 / 73.9
     - 434.2 / 47.3
   * - clk at SS at global route, estimate: min / mean / max / skew (ps)
     - 381.9 / 428.4 / 466.2 / 84.3
     - 411.4 / 431.5 / 459.7 / 48.3
   * - axil_clk mean against clk at global route, SS (ps)
     - +15.9
     - +12.8
   * - setup / hold WNS at global route, func (ps)
     - +2.7 / -2.4
     - +9.4 / -2.8
   * - setup WNS / TNS of 5_2_route on the sign-off extraction (ps)
     - -25.7 / -483.1
     - -13.0 / -61.9
   * - hold WNS of 5_2_route on the sign-off extraction (ps)
     - -6.5
     - -0.7

The worst paths are still those from the coefficient registers of filter_coeff into the filter
lanes' partial-sum registers. On the sign-off extraction of the final layout the three worst
(+5.0, +7.9 and +8.2 ps) launch at 472.6 to 480.5 ps at SS and capture at 386.5 to 394.4 ps, so
each starts 78 to 94 ps behind. Leaf balance raises early leaves only, so it leaves that offset
in place.

Timing ECO
----------

The first round repaired on the extraction of 5_2_route: 2 slew buffers, 19 registers delayed on
17 leaf nets, 39 cells resized (35 of them to LVT), 1 buffer, and 615 hold buffers in the two
modes. Its session read +10.1 ps of setup and +10.0 ps of hold afterwards, with the nets that
kept their wires on the extraction and the others on estimates. 673 cells were new, resized or
moved.

Three versions of its route were run on that repair.

.. list-table::
   :header-rows: 1

   * - flow
     - what the route rerouted
     - result
   * - 5bfa1c5
     - 1,351 nets on the changed cells and 5,475 more on 2,977 neighbouring cells (within 0.5 um
       in the row)
     - stopped in its second optimization pass with DRT-1231 on u_compound/_11766_/A, 2,746 s
   * - 10780f3
     - as above with a clear site beside every new or resized cell, and neighbours within 1 um
       in the row and 0.5 um in the rows above and below (8,192 more nets on 4,579 cells)
     - stopped in its second optimization pass with DRT-1231 on
       u_job_queue/c_slot[3][2]$_DFF_P_/D, 2,916 s
   * - 4e3995a
     - every signal net (75,371) from its guides; clock nets keep their wires unless a change
       touched them
     - 0 violations after its optimization passes, 4,369 s for the whole round, 18.2 GB

A session that stopped at the route of 5bfa1c5 was run again up to that point to look at the
failing pin. u_compound/_11766_ was neither changed nor a neighbour, none of its nets was
rerouted, and no cell within 3 um of it in its row or the rows beside it had changed. The router
had ripped up an untouched net whose pin then had no access point on the routed database, so
neither the clear sites nor the wider reach address that case. The ECO now routes every signal
net again from its guides, as the first detailed route did, at the cost of a full route's time.

In a trial of 5bfa1c5's repair on record 023's 5_2_route (the first round of that build, its
route with neighbours at 0.5 um), leaving out gate cloning turned the result's setup from
-13.9 ps to +2.2 ps on its own extraction, with hold at +7.4 ps. The same 389 slew violations on
the test_mode net of the gate copies remained there, since that build predates the tree stage's
repair of that net. A second round on c9dd559's first round (with cloning) read +7.1 ps of setup
and +7.2 ps of hold on its extraction, with those 389 slew violations as well.

The sign-off command's extraction of the routed result (322 s) and flow/eco_check.tcl on it:

.. list-table::
   :header-rows: 1

   * - figure
     - 5_2_route on its extraction
     - in the ECO's session, after its repair
     - 5_3_eco on its extraction
   * - func setup WNS / TNS (ps)
     - -13.0 / -61.9
     - +10.1 / 0
     - +5.0 / 0
   * - hold WNS, func and shift (ps)
     - -0.7
     - +10.0
     - +8.4
   * - slew, capacitance and fanout violations
     - not read
     - none left by the repair
     - none

So the first round met every item of the check, and 5_4_eco is a copy of 5_3_eco. The route of
the result has 438,555 um of wire and 858,886 vias.

Sign-off
--------

The full sign-off command ran on 6_final from the same make, after one restart: its first run
failed structure on an allowance for reference samples 26 to 31 as unread inputs, which matched
no finding any more, because synthesis now keeps the registers that capture those samples. The
allowance was removed (4910f94) and the run made again on the same database.

::

    FAIL  clocks       14 of 16 items passed, 2914 s
            fail slew/func/TT: 67.284 ps (at most 60), u_park_ctrl/left_index_11[0]$_DFF_P_/CLK; 21 of 13658 pins over
            fail slew/shift/TT: 67.284 ps (at most 60), u_park_ctrl/left_index_11[0]$_DFF_P_/CLK; 21 of 13658 pins over
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=79736 die_area_um2=41159
      core_area_um2=39420 cell_area_um2=13335 wire_length_um=4.3856e+05 power_mw=69.304 period_ns=0.889
      setup_slack_ns=0.004987 hold_slack_ns=0.007975 timed_endpoints=56072 exceptions=12
      excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF FAIL cotillion_mc (not signed off): 27 passed; failed: clocks; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

Slack, electrical and rtl, the three checks that were open in record 019, pass. Setup at SS is
+5.0 ps, exactly what flow/eco_check.tcl read on the same extraction, and hold is +8.0 ps at FF.

The clocks check fails on clock slew at TT. The worst pin, u_park_ctrl/left_index_11[0], sits on
one of two leaves of park_ctrl's read_11 gate that the tree stage's leaf balance lengthened: a
BUFx4f at the leaf driver now drives the whole leaf, 12 and 15 registers. An STA session on the
final database and the sign-off SPEF, at SS with a 60 ps limit on every pin, put the 22 slowest
clock pins (83 to 91 ps) all on park_ctrl registers (the read_10 and read_11 stages, tag_10 and
blend_tag), with a gap to the next at 74.8 ps. Of their leaves, three were traced, and a
leaf-balance BUFx4f drives each of them (12, 12 and 15 registers). The rest were not traced. The flow's constraints give clock nets no slew limit of their own,
so neither the tree stage's repair nor the ECO's check saw it. The fix belongs in the tree stage,
which should size the leaf-balance buffer by its leaf's load (or add it under the leaf driver in
place of at it), with the clock slew limit in the flow's checks. It needs a new tree, route and
ECO, which did not fit in this build.

Not run on this build: `make rc-correlation`.
