First synthesis of the top
==========================

The first ``make synth`` on the whole RTL stopped in ORFS's memory check::

    256 |    69 |  17664 | filter_coeff         | cotillion_mc.u_filter_coeff
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The 256 x 69 memory is the filter table, a case statement that Yosys reads as a ROM and maps
to logic. ``SYNTH_MEMORY_MAX_BITS`` was raised to 20,000 in ``flow/config.mk``, and the run then
took 3 minutes 33 seconds (218 s in Yosys, with 116 s in ABC).

Cells by unit
-------------

Counted from the synthesized database by ``flow/cell_report.tcl``, against the plan's budgets.
Lanes are summed over the four copies.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
     - flops
     - area (um2)
   * - filter_lane (4)
     - 19,000
     - 35,996
     - 2,044
     - 4,883
   * - job_queue
     - 4,000
     - 11,475
     - 3,156
     - 1,727
   * - blend_lane (4)
     - 4,000
     - 8,388
     - 488
     - 1,172
   * - compound
     - 3,500
     - 8,100
     - 1,236
     - 1,137
   * - pred_out
     - 3,000
     - 6,940
     - 2,495
     - 1,189
   * - scoreboard
     - 1,500
     - 5,043
     - 670
     - 609
   * - ref_shuffle
     - 3,000
     - 3,287
     - 560
     - 411
   * - park_ctrl
     - 2,500
     - 2,944
     - 473
     - 360
   * - ref_fetch
     - 1,500
     - 2,642
     - 726
     - 378
   * - filter_coeff
     - 1,200
     - 1,804
     - 158
     - 202
   * - csr
     - 1,500
     - 856
     - 158
     - 110
   * - top and reset_sync
     - 300
     - 72
     - 8
     - 7
   * - total
     - 45,000
     - 87,553
     - 12,172
     - 12,185

The standard cells take 12,185 um2 against the plan's 8,000, and with the park SRAMs (5,618 um2
by their LEF) the floorplan at 46% comes to a core of 213.41 x 181.44 um (die 217.73 x 185.76
um) in place of about 186 x 159. The synthesized count stays under the 150,000 that the
specification's size check allows (1.5 times its 100,000), but the planned size should be
corrected with these figures, and the units at two or three times their budget (job_queue,
scoreboard, compound, pred_out, the lanes) are where the RTL can lose cells.

Without SLVT in synthesis, 37% of the cells are LVT and the rest RVT.
