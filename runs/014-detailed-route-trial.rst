Detailed route, first trial
===========================

The global-route database of record 011 (the RTL of that record, before the gate split) was
copied to build/drt_trial and routed by the new stage flow/detail_route.tcl with 8 threads, to
learn the router's time and memory on this block and what it cannot route::

    FLOW_DIR=build/drt_trial ... openroad -threads 8 flow/detail_route.tcl

Pin access took 18 minutes. The violations then fell as below, reaching 2 after about 72
minutes, and the last 64 iterations (stubborn tiles) left both. Memory peaked at 16.5 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 64
   * - violations
     - 25,525
     - 3,452
     - 2,074
     - 72
     - 9
     - 2

Both markers are M4 spacing between a wire to the first data pin of a Cb bank and the
obstruction of the Cr bank below it::

    violation type: Metal Spacing
        srcs: inst:u_park_ctrl/u_park_cr_left/u_macro net:u_park_ctrl/cb_left_data\[0\]
        bbox = (198.3960, 44.1600) - (198.4200, 44.2080) on Layer M4

The fakeram pins run to within 0.048 um of the bank's bottom edge, and the Cb pair stood
directly on the Cr pair, so the pin could not be reached from below without breaking spacing
to the other bank. The floorplan now leaves 8 rows (2.16 um) between the pairs.

After the router's last message (post processing) the stage showed no progress for about 20
minutes on one thread, and the run was stopped there, so no routed database was written. The
same stop in the first full pass was traced to check_antennas, which the stage called next
(record 015). The signal route had 866,635 vias and 443,752 um of wire.
