Spare cells on trial layouts
============================

flow/spare_cells.tcl, sourced by the global placement stage, places the spare cells of
Specification of cotillion_mc (section Spare cells) before the placer. It was tried on release
1.1's floorplan, the 2_5_scan_replace database of record 033 with the RTL of fa6e6ad, by running
the stage scripts with openroad directly into scratch folders. These trials are not releases. The
release build with the spares is record 039.

First trial
-----------

The first trial placed two spare flip-flops in each cluster, with SCAN_REORDER=0, on 6 threads. It
stopped three times before it ran through:

* The supply connection skips dont_touch cells, so every spare gate and tie kept VDD and VSS on no
  net::

      [WARNING ODB-0383] eco_spare_02_01_inv_0 is marked do not touch and will be skipped in global connections.

  The stage now joins the supplies before it holds the cells.
* The design repair of the placement sized two spare flip-flops on long scan hops up to SDFHx2
  (547 and 462 ps of slew on their QN), which overlapped their FIRM neighbors::

      eco_spare_08_04_dff_1 (SDFHx1_ASAP7_75t_R) overlaps eco_spare_08_04_dff_0 (SDFHx2_ASAP7_75t_R)
      [ERROR DPL-0033] detailed placement checks failed.

* Holding the spare flip-flops dont_touch through that repair stopped it on the scan enable's
  buffer tree::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'eco_spare_05_03_dff_1/SE' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

  The design repair now sizes no scan flop up (repair_design_fixed_flops in flow/setup.tcl), and the
  flops stay free.

With those fixes the first trial ran through detailed route: the router finished with 0
violations in 1,726 s. The design review of the spares (Design review, section Spare cell review)
used this trial.

Second trial
------------

The second trial ran the committed scripts of 615fb2a on the same floorplan, on 4 threads, through
global route: one spare flip-flop in each cluster, its SE behind the scan enable's port buffer, no
chain ending on a spare, the AXI4-Lite root balanced at SS and FF, and the scan order by leaf and
position (record 037).

.. list-table::
   :header-rows: 1

   * - figure
     - record 033 (no spares)
     - first trial
     - second trial
   * - spare cells, area
     - none
     - 1,305, 154.8 um2
     - 1,218, 123.0 um2
   * - setup at placement, ideal clocks (ps)
     - +4.6
     - -0.6
     - n/a
   * - hold buffers inserted at the tree stage, functional and shift
     - 4,419 and 47
     - 4,313 and 37
     - 2,622 and 121
   * - setup and hold at the end of the tree stage (ps)
     - -0.5, +5.3
     - +9.3, +7.7
     - +0.7, +8.7
   * - clk mean insertion and skew at SS, tree stage (ps)
     - 411.7, 34.2
     - 409.8, 33.6
     - 442.8, 48.2
   * - AXI4-Lite mean against clk's at SS and FF, tree stage (ps)
     - +2.1, -20.7
     - -18.6, -32.6
     - -4.2, -24.6
   * - global-route wire (um), overflow
     - 574,026, 0
     - 579,984, 0
     - 581,701, 0
   * - setup and hold at global route (ps)
     - -4.3, -13.1
     - -0.1, -9.6
     - -0.1, -18.5

The second trial's tree came out 31 ps later than the first's on the same floorplan, with 289
leaf-balance buffers against 281. Its placement and tree ran on 4 threads and the first trial's
on 6, and the two trials differ in the spare flip-flops and the scan enable, so the cause was not
isolated. The release build's tree, on 12 threads, is in record 039.

The spare check
---------------

``checks/spares.py`` passed on the second trial's placement and global route::

    reach dff      23.1 um, at 163.0 185.6                                    at most 30 um                      PASS
    spares: 1218 cells, 123.0 um2, 76515 function cells
    spares: all met

The largest distances (22.7 to 23.2 um) all lie on the north edge of the core, above the last
grid row. The check failed, as it must, on copies of that placement with one fault each (cluster
05_04 or 05_05 of the grid):

.. list-table::
   :header-rows: 1

   * - copy
     - failing items
   * - cluster 05_04 removed
     - clusters (86 of 87), the count of every kind
   * - cluster 05_05 removed, its chain bridged
     - clusters, the count of every kind
   * - cluster 05_05 moved 10 um east
     - connections: ``cluster 05_05 lies 10.1 um from its grid point``
   * - one XNOR2 moved 60 um out of its cluster
     - connections: ``cluster 05_05 spreads over 62.81 x 3.24 um``
   * - a BUF tied by another cluster's tie
     - connections: ``eco_spare_05_05_buf_0/A is not tied low by a spare tie``
   * - a NAND2's output joined to a function buffer's input
     - connections: ``eco_spare_05_05_nand2_0/Y is not open``

Reach in metal alone
--------------------

Before the release build, the first trial's routed database (5_2_route.odb, 0 violations) took a
scratch change that wires one spare of each kind to nearby nets in metal alone. flow/spare_reach.tcl
picks the cluster nearest the core's center, eco_spare_05_04 at 112.16, 92.34 um, and chains its
spares: nand2_0 to inv_0, nor2_0, aoi21_0, oai21_0, xnor2_0, buf_0 and the flip-flop's D, whose QN,
still on its scan hop, gains inv_1 as a load with inv_1's output left open. The gates' other
inputs take eight function nets within 5 um as new loads, so no function net gets a new driver and
the function does not change. The script adds, moves, sizes or removes no cell, and fails if any
cell's master, place or orientation differs from the start::

    FLOW_DIR=... START=5_2_route OUT=5_2_spare_reach PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      VT_LIST="RVT LVT" MAX_ROUTING_LAYER=M7 FLOW_THREADS=4 openroad -no_init -exit -threads 4 flow/spare_reach.tcl
    signoff run signoff/spare_reach.toml --only frozen,routing -D flow=... -D start=5_2_route \
      -D layout=5_2_spare_reach -j 4

19 nets were routed again: the 8 function nets, the 7 new nets of the chain, the flip-flop's QN net
and the cluster's three tie nets. The router's first iteration left one M2 short and its second
none, in 1,164 s on 4 threads (6 minutes of pin access), and no other net was touched. Signal wire
went from 436,746 to 436,768 um. The scratch configuration signoff/spare_reach.toml includes the
block's and keeps the base layers, ports, pins, pin order, outline, clock tree and the layers above
M7::

    PASS  frozen       10 of 10 items passed, 97 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19

The routing check passed its 6 items in the same run (0 opens of 85,463 signal nets, 0 rule
violations, 0 shorts). The configuration failed, as it must, with release 1.1's 5_2_route as start
and its 5_3_eco as layout (``base_layers: 728 changes``, ``clock_tree: 19 changes``). The script's
own stops were seen on a database without spares (FLW-0101), on a copy without a spare of the chain
(FLW-0103) and on a copy with a moved cell (FLW-0107).

On release 1.1's routed database the same incremental route once stopped with DRT-1231 on an
untouched scan enable net, as ``signoff help closing`` warns. The script then destroys that net's
wires and routes again, at most five times. That retry reached 0 violations in one scratch run and
was not needed on the spare trial.

Not run: timing and extraction of the patched trial (each of the 8 function nets carries one more
load), any spare but the first of each kind, and the spare check and sign-off command on the routed
trial. The trial's tie_2 kept no load after its inputs were taken, so its tie cell drove nothing.
