First full pass: routed, streamed and signed off in full
========================================================

The RTL with the review fixes (neighbor limit, two-piece chroma jobs, synchronized resets and
port gates) and the timing changes (ungated shuffle input register, registered word count in
ref_fetch, pred_out's write-pointer FIFO, label registers off ref_rsp_valid's clock gate) was
taken from synthesis to GDS with 8 threads::

    make FLOW_THREADS=8 build/flow/6_final.gds

The RTL is that of commit 67e5ab5, which is the frozen RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time (s)
   * - synthesis
     - 90,890 cells, 18,017 um2 with the SRAMs
     - 180
   * - floorplan
     - core 214.704 x 183.600 um, die 219.024 x 187.920 um, 46.0%
     - 10
   * - power grid
     - M1 to M9, pins on M9
     - 150
   * - global placement, scan stitching, repair, detailed placement
     - setup +1.1 ps at SS with ideal clocks, TNS 0
     - 845
   * - clock trees and repair
     - 164 gates split into 518; hold buffers 3.19% of cell area
     - 1,044
   * - global route
     - no overflow, 609,373 um
     - 384
   * - detailed route
     - no violation after the sixth iteration, 456,506 um, 887,348 vias
     - 5,215
   * - fill and GDS
     - 637,770 fillers; GDS 173 MB with the six SRAMs as the platform's empty cells
     - 39 and 30

Clock trees
-----------

The clock gates with more than 32 registers were split by location before the tree (164
gates became 518). Each SRAM clock pin was hung on an ungated tree net and chosen again twice
with its wire counted, and the AXI4-Lite root took 15 LVT buffers. At global route
(checks/clock_tree.tcl with global-route parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk registers, min / mean / max (ps)
     - 519.7 / 577.1 / 605.3
     - 286.2 / 329.0 / 345.6
   * - clk skew (ps)
     - 85.6
     - 59.4
   * - axil_clk mean against clk (ps)
     - +4.9
     - -0.9
   * - SRAM clock ahead of its registers (ps)
     - 46 to 68
     - 15 to 35

Timing before detailed route
----------------------------

One corner a session, on global-route parasitics (make global-route-timing):

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -33.3
     - -1,211
     - -0.1
   * - func, FF
     - 141.3
     - 0
     - -0.3
   * - shift, SS
     - 1,508
     - 0
     - -1.1
   * - shift, FF
     - 2,148
     - 0
     - -9.0

All 36 setup misses after the tree are ref_fetch's label registers, which take the next strip's
label when the last word of a strip arrives. The path starts at ``ref_rsp_valid``, 485 ps after
the mean clock edge, and the registers sit on a branch 74 ps ahead of the mean::

    485.0 1070.6 ^ input external delay
     24.6 1106.2 ^ input264/Y (BUFx12f_ASAP7_75t_L)
     38.1 1144.3 ^ _39_/Y (AND2x4_ASAP7_75t_L)
    ...
     26.2 1375.1 ^ u_ref_fetch/_2171_/Y (OA21x2_ASAP7_75t_L)
    511.9 1400.9   clock network delay (propagated)
    -34.2   slack (VIOLATED)

A trial that delayed the clock of failing registers with room on their own launches (a
buffer on the leaf net, two rounds) moved only seven registers and left the worst path as it
was, because the label registers also launch the paths that decide the next take.

Detailed route
--------------

The first attempt routed clean in 62 minutes and then showed no progress. A stack of the
process showed it in ``check_antennas``, which the stage called after routing to decide on
antenna repair, spinning in an OpenMP barrier on one thread with no worker threads left. ASAP7's
technology LEF has no antenna rules, so the stage now writes the database straight after
routing, and the second attempt (the same routing, 87 minutes on a busier machine) is the one
recorded. The violations fell as below; peak memory was 16.4 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 25,248
     - 3,724
     - 2,422
     - 134
     - 23
     - 0

The Cb and Cr banks, now 8 rows apart, gave no marker (record 014 had two there).

Sign-off
--------

The whole run took 58 minutes on 12 cores (``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=12``) and wrote runs/signoff.csv. Its verdict::

    SIGNOFF FAIL cotillion_mc (not signed off): 25 passed; failed: electrical; open: rtl, slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings
     - pass; 99.5% of lines and 98.6% of branches, 29 of 30 and 19 of 20 mutants, 24 of 24
       gate-level runs
   * - placement, macros, grid, routing, drc, lvs
     - pass; no router marker
   * - power, ir
     - pass; 66.1 mW at TT on the workload, IR drop 1.10% on VDD and 1.20% on VSS over the
       M9 pins
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass; clock skew 74 ps, port skew 38 ps
   * - slack
     - open: setup -19.0 ps at SS (37 endpoints, the label registers); hold -12.6 ps at FF
       (28 endpoints: scan inputs into SI pins, csr's clk to axil_clk read paths)
   * - electrical
     - fail: scan_en drives 12,711 SE pins from one BUFx4 (398 ns slew at SS), and 13 scan
       ports meet logic without a port buffer
   * - rtl
     - open: ref_req_valid and 7,532 of 12,286 register next states differ from the RTL in
       this comparison, while equiv (final against synthesized) and every gate-level bench run
       pass; the cause is not found
   * - antenna
     - not applicable: the kit's technology LEF has no antenna rules

The electrical failure and most of the hold misses have one cause. Both constraint files hold
scan_en at a constant, and the flow's sessions read them, so repair never saw the scan enable
as a net to buffer and never timed the SI paths for hold. The next pass frees scan_en in the
flow, as it already frees test_mode in shift sessions, and buffers the scan ports after
stitching.

The project's checks on the final database (make project-checks) pass, but for the AXI4-Lite
balance in checks/clock_tree.tcl: on the sign-off SPEF the core tree's mean is 498 ps and the
AXI4-Lite tree's 542 ps at SS (+43.8 ps against 25 allowed; +20.3 ps at FF). The root was
balanced on the tree stage's estimate, which put the core tree at 577 ps.
