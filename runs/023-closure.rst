Closure build: tree, estimates and repairs at the stage of their cause
======================================================================

The whole flow was rebuilt from a clean clone with an empty build folder, with ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads. Against record 019 it changes each stage that caused a
miss there:

- synthesis keeps every register of the RTL and flattens the arithmetic leaves (record 020);
- the floorplan keeps the outline frozen at RTL freeze, and keeps M1 to M7 free over the
  monitor site;
- the flow's wire RC is fitted to the sign-off extraction (record 022);
- the placement repair splits tie nets by location and buffers test_mode, with slew and
  capacitance margins of 15%, and holds back 25 ps of ``ref_rsp_valid``'s budget in place of 75;
- the tree stage puts a BUFx16f at the clk pin, uses the LVT x4 clock gate, clusters gates two
  at a time within 30 um, brings every ungated leaf to within half a buffer of the gated mean,
  and aims the AXI4-Lite root at the core mean in place of 39 ps ahead of it;
- the ECO runs in two rounds, each on the sign-off extraction of the database before it, and
  the second round's result must meet timing, slew and capacitance on its own extraction.

The RTL is that of 67e5ab5, unchanged. The flow is that of commit 58570b2 up to the first ECO
round, and of b07c456 from there on, which changes only how the second round is started
(below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 79,742 cells, 16,636 um2 with the SRAMs, 13,658 flip-flops
     - 214
   * - floorplan, macros, pins, power grid, scan replacement
     - the frozen outline, 42.5% starting utilization; M1 to M7 free over the keep-out
     - 182
   * - global placement, scan stitching, repair, detailed placement
     - 93 tie cells added on 7 nets, 272 buffers on 10 nets by the design repair; setup
       +0.5 ps at SS with ideal clocks
     - 916
   * - clock trees and repair
     - 164 gates split into 561, 92 buffers on early ungated leaves, 11 AXI4-Lite root
       buffers; hold buffers 2.67% of cell area; setup +4.3 ps, hold +8.2 ps on the estimate
     - 1,668
   * - global route
     - no overflow, 583,216 um; setup +2.7 ps, hold -2.4 ps at SS and FF
     - 143
   * - detailed route
     - 0 violations, 438,000 um, 859,251 vias, 16.3 GB peak
     - 3,720
   * - extraction of 5_2_route by the sign-off command
     - SS, TT and FF SPEF
     - 332
   * - timing ECO, first round
     - on the extraction of 5_2_route: 61 buffers on 28 nets by the design repair, 79
       registers delayed on 43 leaf nets, 72 cells resized, 843 hold buffers; 1,022 cells
       new, resized or moved and 2,002 nets to route again
     - see below

Tree and estimates
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - record 019
     - this build
   * - clk at SS after the tree and its repair, estimate: mean / skew (ps)
     - 563.6 / 86.2
     - 430.5 / 73.9
   * - clk at SS at global route, estimate: mean / skew (ps)
     - 577.1 / 91.5
     - 428.4 / 84.3
   * - axil_clk mean against clk at global route, SS (ps)
     - -46.9
     - +15.9
   * - setup WNS / TNS after the tree, before its repair (ps)
     - -196.9 / -91,876
     - -180.1 / -38,528
   * - hold buffers after the tree
     - 3.22% of cell area
     - 2.67% of cell area
   * - tie cells in synthesis, and tie nets split at placement
     - 590, none split before the ECO
     - 10, 7 split into 100
   * - setup / hold WNS at global route, func (ps)
     - -23.9 / -2.3
     - +2.7 / -2.4
   * - setup / hold WNS of 5_2_route on the sign-off extraction (ps)
     - -7.2 / -12.1
     - -25.7 / -6.5

The root buffer at the pin took about 72 ps off every register's arrival in a trial on the
placement of record 019, and the tighter gate clusters another 16 ps of mean and 44 ps off the
latest register. The tree still misses both derived targets at global route, 428.4 ps against
350 ps of insertion and 84.3 ps against 50 ps of skew. The skew is the spread between the
gates' subtrees, which the builder balances coarsely (record 024), and the insertion is set by
the trunk from the pin to the root, five levels of the gates' H-tree, the gate and two levels
below it.

Setup on the extraction of the routed database was 28 ps worse than the global-route estimate,
on reg-to-reg paths inside the filter lanes (``v_partial``), which the fitted RC reads 24 to
35 ps optimistic (record 022). The first ECO round repaired them on the extraction itself.

Detailed route of the ECO
-------------------------

The first round's detailed route stopped at the start of its second pass with ``DRT-1231`` on
the scan enable pin of ``u_ref_fetch/g_stage[14].label[23]``, an unchanged cell next to new
ones. The ECO was then given a retry in the same session: on that error the nets of the pin's
cell lost their wires and the route started again, up to three times (58570b2). The second
attempt stopped the same way on ``u_pred_out/g_entry[0].data[74]``. The third ran its 64 passes
and ended with 2,161 violations (880 shorts, 654 end-of-line keep-outs, 159 metal spacings and
others, spread over the die), stuck from its fourth pass on. A route restarted in a session
that a failed route had left half done does not converge, and the router still wrote the
database, 5_3_eco.odb, with those violations. The run took 5,230 s and 18.4 GB.

The build was stopped there, with the second round just started on that database. The retry is
gone (c9dd559). The ECO now routes again, up front, the nets of every cell within 0.5 um of a
changed cell in its row or overlapping it in the rows above and below, since a new neighbour
can take a pin's access points, and it fails when the route ends with any violation.

The second round now runs only when the first round's result misses on its own extraction
(b07c456). Otherwise 5_4_eco is a copy of 5_3_eco, with its extraction.

First round with the neighbours routed again
--------------------------------------------

The first round of c9dd559 was run on the build's 5_2_route.odb and its extraction, in a
folder of its own, with 8 threads. Its repairs were those of the first attempt, and it routed
again 2,002 nets on the 1,022 changed cells and 7,630 more on 4,501 neighbouring cells. The
route converged: 0 violations after its optimization passes, 2,984 s and 18.2 GB for the whole
round. The sign-off command's extraction of that result (300 s) and flow/eco_check.tcl on it
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - in the ECO's session, after its repair
     - on the extraction of its result
   * - func setup WNS / TNS (ps)
     - +10.3 / 0
     - -13.9 / -63.7
   * - hold WNS, func and shift (ps)
     - +10.0
     - +7.4
   * - slew violations
     - (repaired with 15% margin)
     - 389

The check failed, as it must, so the flow would have run the second round. The setup misses
are the filter lanes' ``v_partial`` registers again, whose neighbours' nets were routed anew.
The slew misses are the clock-gate SE pins on the test_mode net (up to 0.756 ns against
0.320 ns): the tree stage's gate split gives every copy its original's test_mode and enable
nets after the placement repair has buffered them for one gate each, and the ECO's design
repair leaves the constant test_mode net alone. The tree stage now repairs both nets after the
split, with test_mode freed as at placement (fe607fc).

Not run
-------

The closure build has no ECO result that meets timing on its own extraction, so the second
round, fill, GDS, the sign-off command and the project's checks on a final database were not
run, and none of their figures exist for this build. The tree stage's repair after the gate
split has not been routed. The ECO's new stop on routing violations ran once, on the route that
converged, and has not yet been seen to fail.
