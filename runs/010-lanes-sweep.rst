Synthesis at three lane counts
==============================

The RTL of commit ed94487 was synthesized with the flow's settings (``flow/config.mk``, ORFS
``synth``) three times, with ``VERILOG_TOP_PARAMS`` set to ``LANES 3``, ``LANES 4`` and
``LANES 5``, each in a work folder of its own under ``build/lanes``. The figures are Yosys's
totals from each run's ``synth_stat.txt``, buffers and ties included, with the six SRAMs'
5,618 um2 in the area.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2)
     - 16x16 block (cycles)
     - bound ceil(368/LANES)
   * - 3
     - 83,342
     - 16,698
     - 138
     - 123
   * - 4
     - 89,712
     - 17,864
     - 92
     - 92
   * - 5
     - 114,252
     - 20,675
     - 92
     - 74

The cycle counts are the schedule's (four or six strips of 23 rows at 5 and 3 lanes, four at
4), not simulations. Only LANES 4 meets its bound, so the design stays at four lanes, and the
planned size is corrected to the measured 89,712 synthesized cells.

LANES 3 and 5 elaborate and synthesize, which is all this record shows of them. The control
units assume four-wide strips (output assembly, park words and reader counts), so the RTL
produces wrong units at those lane counts, and no bench run was made at them.
