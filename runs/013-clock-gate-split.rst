Clock gates split before the tree
=================================

Record 011 found the clock pins of wide clock gates 250 to 370 ps ahead of their registers at
SS, because the tree builder puts each gate at the top of its own subtree. A gate's enable loses
that time, and the worst setup paths after repair all ended on gate enables. This run adds a
step to flow/cts.tcl ahead of the tree: every gate with more than 32 registers is copied once
for each group of at most 32, split by halving along the group's longer side, and each copy is
placed at its group's centre. The 167 gates became 537. The run started from a copy of the
placed database of record 009 (the RTL of record 011) in build/cts_split, with 4 threads::

    make FLOW_DIR=build/cts_split FLOW_THREADS=4 -o build/cts_split/3_place.odb build/cts_split/4_cts.odb

The first attempt stopped at the clock report, because the new folder had no reports
directory; the flow now makes it. The AXI4-Lite root was lengthened by 11 buffers, to 11 ps
short of the core tree's mean at SS (the loop now stops within half a buffer of the target).

.. list-table::
   :header-rows: 1

   * - figure, after repair
     - record 011
     - this run
   * - setup WNS at SS, two-corner session (ps)
     - -152.8
     - -100.7
   * - setup TNS at SS, two-corner session (ps)
     - -152,371 before the last pass
     - -5,034
   * - hold WNS at FF (ps)
     - 10.0
     - 8.3
   * - hold buffers, share of standard-cell area
     - 3.67%
     - 2.81%
   * - clk insertion at SS, mean (min to max) ps
     - 607 (569 to 695)
     - 575 (513 to 654)
   * - clk skew at SS / FF (ps)
     - 126 / 80
     - 141 / 70
   * - gate clock pin ahead of its registers (ps)
     - 250 to 370
     - about 150

Of the 159 endpoints still failing setup at SS, the gate enables fed by ``m_pred_tready`` (58)
and ``ref_rsp_valid`` (16), and ref_fetch's counters and label registers behind
``ref_rsp_valid`` (about 60), are the paths that the RTL changes after this run remove. The rest
are 22 job_queue slot rows (-7 ps), two blend-lane product sums and two compound sums.

The mean insertion barely moved. The register tree starts with a chain of ten delay buffers
(250 ps at SS) that the tree builder adds to match the gates' subtrees, so most of the 575 ps
is balancing, not distance. The SRAM clock pins came 3 to 76 ps ahead of their registers at SS
and 12 ps late to 40 ps ahead at FF, against the 60 ps planned; the tap is still chosen before
the pin's own wire is known. No global route or detailed route was made from this database.
