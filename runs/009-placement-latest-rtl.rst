Placement of the latest RTL
==========================

The RTL changed again (compound, cotillion_mc, filter_lane), and ``make timing`` rebuilt
every stage from synthesis with the flow of records 006 and 008. The input record lists each
source's SHA-1 (cotillion_mc.v bb776976, filter_lane.v f14caa76, compound.v 8222846c).

Run times with 8 threads: synthesis 133 s, floorplan, macros and pins 21 s, power grid 102 s,
scan replacement 8 s, global placement with legalization 347 s, stitching 10 s, repair 128 s,
detailed placement 166 s, about 15 minutes, and the four timing reports 1.5 minutes.

Synthesis gave 89,712 cells (17,979 um2 with the SRAMs, 12,361 um2 of standard cells) and
12,531 flops, all of which became scan flops. Global placement ended at -71.6 ps, and repair
cleared every endpoint::

    [INFO RSZ-0094] Found 246 endpoints with setup violations.
        final |  0 |  33 |  1 |  1 |  3 | +0.0% | 0.699 | -66375.0 | 0.0 | 0 | u_ref_fetch/cache_credits\[3\]$_SDFF_PP1_/D

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - 1.8
     - 0
     - 24.4
     - 0
   * - func, FF
     - 177.6
     - 0
     - -7.7
     - -37
   * - shift, SS
     - 1,898
     - 0
     - 24.4
     - 0
   * - shift, FF
     - 2,194
     - 0
     - -7.7
     - -37

These are placement parasitics with ideal clocks. The worst path is inside a lane, from
u_filter_coeff/v_vp9 to g_lane[1].u_filter_lane/result[9] through 21 levels: the vertical
rounding (u_v_round), the final adder (u_v_adder) and the clip, 820 ps of logic and wire for
822 ps available. The next ones are ref_rsp_valid into u_ref_fetch/cache_credits[3] and
outstanding[11] (+2.5 and +3.3 ps). Both groups have no margin left for the clock tree and
routing, so they are the first candidates for RTL work: the lane's last vertical stage could
move its clip or part of the final add into the next stage (the result register feeds the
compound unit's input), and ref_fetch's credit and outstanding counters should take
ref_rsp_valid only as a registered or late-arriving enable.

The hold misses at FF are again the clk to axil_clk paths in csr with 58 ps of inter-clock
uncertainty, left to the repair after the clock tree.

Placed: 86,774 instances (4,818 taps), 18,438 um2 with the SRAMs, 47.2% of the core, 33.3%
LVT and 66.7% RVT, no SLVT. ``make ci-flow`` and ``make check-floorplan`` passed, with
12,531 flops on 16 chains (57 on axil_clk).
