Clock tree and global route, first pass
=======================================

The database of record 009 (86,774 instances, 3_place.odb) was copied to build/cts and taken
through two new stages, ``4_cts`` (flow/cts.tcl) and ``5_1_global_route``
(flow/global_route.tcl), with 8 threads pinned to eight cores (taskset -c 0-7)::

    make FLOW_DIR=build/cts -o build/cts/3_place.odb build/cts/4_cts.odb
    make FLOW_DIR=build/cts -o build/cts/4_cts.odb build/cts/5_1_global_route.odb
    make -k FLOW_DIR=build/cts -o build/cts/3_place.odb -o build/cts/4_cts.odb \
        -o build/cts/5_1_global_route.odb cts-timing global-route-timing

Both stages load the SS and FF Liberty in one session (flow/corners.tcl), so hold is repaired at
FF. Before the tree, the reference shuffle's three clock gates and its three ungated flops were put
behind one buffer, and the six SRAM clock pins were disconnected. The tree was built with
BUFx12 (LVT) and sink clustering, wires estimated on M5 and no non-default rule on the root.
Each SRAM was then hung on an ungated tree net driven from within 40 um of its clock pin, and the
AXI4-Lite root was lengthened by buffers until its registers' mean arrival met the core tree's.
The SDC was read again with ``::clock_tree_built 1``, and setup and hold were repaired with
margins of 10 ps before detailed placement. Global routing used M2 to M7 for signals and M4 to M7
for clocks, with adjustments of 0.5 on M2, 0.35 on M3, 0.2 on M4 and 0.15 above.

Run times: the tree stage 771 s (2.0 GB), global route 475 s (2.4 GB, 369 s of it routing),
and about one minute for each timing view.

Attempts that failed
--------------------

The first attempt built no tree for the core clock. The branch buffer for the reference shuffle
was the tree's own master (BUFx12_ASAP7_75t_L), and the tree builder skips a net that already
drives one::

    [WARNING CTS-0105] Net "clk" already has clock buffer shuffle_clock_buffer7530. Skipping...

It then stopped on ``all_fanin``, which this OpenSTA does not have (``get_fanin`` serves). The
branch buffer is now BUFx12f.

The second attempt hung the SRAMs by walking up the tree from one of their driving flops. Those
flops sit behind a clock gate, so all six SRAMs landed on the first ungated net above it
(clknet_leaf_37_clk), and ``repair_clock_nets`` buffered that net's long wire. The Cb and Cr
pins then came 19 to 94 ps after their registers rather than before. The AXI4-Lite tree came out
at a mean of 193 ps against 608 ps for the core tree, and after the SDC was read again setup
stood at -323 ps and hold at -464 ps, with 2,511 endpoints in violation. This attempt was
stopped at the start of repair. The third attempt stopped at the first delay buffer with
``[ERROR EST-0104] inconsistent parasitics state``, because the SRAM pins had been connected
after the last estimate.

Clock trees
-----------

Latency at the register clock pins (SRAMs left out), from ``::clock_arrival::latencies``, is
listed below. The AXI4-Lite root took 12 BUFx4 (RVT) buffers to reach a mean of 599 ps against
608 ps at SS.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - after repair, mean (min to max) ps
     - skew ps
     - at global route, mean (min to max) ps
     - skew ps
   * - clk, SS
     - 12,476
     - 607 (569 to 695)
     - 126
     - 621 (584 to 705)
     - 122
   * - clk, FF
     - 12,476
     - 346 (312 to 392)
     - 80
     - 354 (320 to 401)
     - 82
   * - axil_clk, SS
     - 59
     - 606 (594 to 609)
     - 15
     - 614 (601 to 616)
     - 15
   * - axil_clk, FF
     - 59
     - 314 (307 to 320)
     - 13
     - 318 (310 to 323)
     - 13

The insertion delay is twice the 300 ps that the platform notes give for a BUFx12 tree. The
tree builder puts the 167 clock gates at the leaves of a macro tree and balances their
branches with delay buffers, so a gate's own clock pin arrives far ahead of its registers (328 ps
against 570 to 700 ps at SS for the reference shuffle's input gate).

The SRAM clock arrives before the mean of the flops that drive it by the amounts in the next
table (negative is after). The target was 60 ps. The tap was chosen by the arrival at the tap
net's driver, and the wire and pin behind it add 20 to 60 ps, so no SRAM reached the target,
and the Cr pair is late.

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS, after repair
     - FF, after repair
     - SS, global route
     - FF, global route
   * - y_above
     - 16.0
     - 12.7
     - 22.0
     - 17.6
   * - y_left
     - 26.8
     - 23.2
     - 29.2
     - 24.6
   * - cb_above
     - 26.7
     - 21.8
     - 27.3
     - 21.2
   * - cb_left
     - 14.0
     - 9.2
     - 19.8
     - 13.5
   * - cr_above
     - -12.4
     - -20.9
     - -17.3
     - -28.1
   * - cr_left
     - -9.2
     - -17.9
     - -15.2
     - -26.2

Repair
------

After the SDC was read again, setup at SS was -233 ps over 2,490 endpoints, and hold -121 ps
over 4,474 endpoints (the worst on a scan input, and -110 ps on the AXI4-Lite to core paths,
whose two trees differ by 35 ps at FF). Setup repair cleared all but 58 endpoints::

    final |  1 |  384 |  19 |  0 |  30 | +0.0% | -152.804 | -152370.8 | -1249.5 |  58 | u_ref_shuffle/u_input_gate/u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair cleared every endpoint with 6,992 buffers::

    final |  0 |  6992 |  0 | +2.7% |  10.001 |  0.000 | u_job_queue/g_entry[6].stored[127]$_DFF_P_/SI
    hold repair added 509.7 um2, 3.67% of 13871.5 um2 of standard cells

The hold buffers take 3.7% of the standard-cell area (2.6% with the SRAMs), within the 8%
budget. The stage ends with 96,772 instances and 19,489 um2 with the SRAMs (50% of the core),
32.7% LVT and 67.3% RVT.

Timing
------

The views below are one corner a session (flow/timing.tcl with propagated clocks after the tree,
flow/global_route_timing.tcl on the global-route estimates that the stage wrote as SPEF).

.. list-table::
   :header-rows: 1

   * - view
     - tree, setup WNS (ps)
     - tree, setup TNS (ps)
     - tree, hold WNS (ps)
     - global route, setup WNS (ps)
     - global route, setup TNS (ps)
     - global route, hold WNS (ps)
   * - func, SS
     - -158.9
     - -1,730
     - 15.5
     - -162.8
     - -2,906
     - 8.0
   * - func, FF
     - 86.2
     - 0
     - 2.9
     - 87.5
     - 0
     - -13.1 (TNS -65)
   * - shift, SS
     - 1,794
     - 0
     - 18.8
     - 1,682
     - 0
     - 8.5
   * - shift, FF
     - 2,144
     - 0
     - 7.1
     - 2,027
     - 0
     - -13.1 (TNS -52)

The setup misses are input ports. ref_rsp_valid reaches the enable of the input register's clock
gate, whose clock pin arrives at 328 ps, while its 485 ps budget counts from the reference pin
at 656 ps::

    655.6  655.6   clock network delay (propagated)
    485.0 1140.6 ^ input external delay
           1292.5 ^ u_ref_shuffle/u_input_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
    327.8 1216.8   clock network delay (propagated)
          -162.8   slack (VIOLATED)

m_pred_tready does the same at the output entry gates (-64 ps). ref_fetch's credit,
outstanding and label registers miss by 35 to 53 ps, the worst of them from ref_rsp_valid, which
had 2.5 ps at placement. The rest at global route are compound first_pass registers (-31 to -40 ps). The hold
misses at global route are the Cr SRAMs' write data (-13 ps), which their late clock explains,
and the shuffle's input register and the job queue's intake registers (-2.5 ps or better).

Global route
------------

Global routing ended with no overflow after one extra iteration, at 594,307 um of wire and
732,230 vias::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        581709   216674   37.25%      0 / 0 / 0
    M3       1005942   292013   29.03%      0 / 0 / 0
    M4        939652   176196   18.75%      0 / 0 / 0
    M5       1070163    41867    3.91%      0 / 0 / 0
    M6        760408    34670    4.56%      0 / 0 / 0
    M7        768494     1728    0.22%      0 / 0 / 0

With no overflow the router wrote no congestion report. In its place the route guides were
summed in 10 um squares by a one-off script, which is not kept. The busiest squares on M2 and M3
carry about twice the median guide length, at (40, 120) um on both layers and along x = 180 to
190 um, y = 110 to 130 um on M3, and M4 peaks at four times its median near (90, 150) um. With
no overflow these mark demand, not a shortage. The overflow before the extra iteration was not
printed. The router warned about the scan enable::

    [WARNING GRT-0281] Net scan_en_buffered655 has a large fanout of 12532 terminals.

Not checked
-----------

Timing in the two-corner sessions differs from the single-corner views (-150.4 against -158.9
ps after the tree, TNS -5,716 against -2,906 ps at global route), and was not traced. Whether
the reference shuffle's branch saves hold buffers was not measured against a tree without it,
and 279 hold buffers still drive its pins directly (buffers further up a chain not counted).
In those sessions the SRAM views, read once for each corner, drew
``STA-1140 library fakeram_256x128 already exists``, and whether the FF corner uses them was not
checked. The platform's FF SIMPLE_RVT file of release 211120 links to release 250407, whose
half adders and XNOR/XOR gates have arcs that the SS file lacks (28 lines of STA-1111). The scan
enable's slew and the shift-mode transition limits were not read. Neither detailed
routing nor signoff was run. The comments of flow/cts.tcl were edited after the run, with no
change to its commands.

Next run
--------

- Give the input ports that reach a clock gate's enable (ref_rsp_valid, m_pred_tready) a
  register first, or clock those gates later, since no repair closes a 160 ps budget loss. This
  is an RTL or budget decision outside the flow.
- Shorten the core tree: clone the widest gates (input_clk has 264 sinks) or try
  ``-no_insertion_delay`` and compare insertion, skew and hold buffers.
- Choose each SRAM tap by the arrival at the SRAM pin after connecting it, and correct the Cr
  pair, which is 15 to 28 ps late.
- Balance the AXI4-Lite root at both corners (it is 35 ps early at FF) with a chain of the same
  cells as the core tree.
- Buffer the scan enable before the tree, and set the hold margin so that global route keeps
  the 8 ps that remained after the tree.
