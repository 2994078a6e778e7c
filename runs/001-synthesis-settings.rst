Synthesis settings on one filter lane
=====================================

Before the top existed, filter_lane and its arithmetic modules were synthesized alone
(top filter_lane, clock of 889 ps, ports at zero delay) with four sets of ORFS settings, all with
``CORNER=WC``, an empty ``ADDER_MAP_FILE`` and DFFHQx4 among the cells not to use. Each netlist
was timed in OpenSTA at SS without wires, so the slack shows the logic depth only.

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - SLVT share
     - area (um2)
     - slack (ps)
   * - ``-noabc``, ``ABC_AREA=1``, RVT LVT SLVT
     - 9,117
     - 51.5%
     - 1,193
     - 294
   * - ``-noabc``, ABC speed script, RVT LVT SLVT
     - 8,951
     - 64.6%
     - 1,213
     - 398
   * - ``-noabc``, ABC speed script, RVT LVT
     - 8,951
     - 0%
     - 1,218
     - 291
   * - ``-noabc``, ``ABC_AREA=1``, RVT LVT
     - 9,121
     - 0%
     - 1,181
     - 276
   * - ABC inside synth, speed script, RVT LVT SLVT
     - 8,785
     - 64.4%
     - 1,222
     - 399

With SLVT offered, ABC maps half to two thirds of the lane to it, far over the 35% that the
specification allows. Without SLVT the lane still has about 290 ps of slack before wires, and
every flop is DFFHQNx1 (RVT, the first Vt named). The flow therefore synthesizes with
``ASAP7_USE_VT = RVT LVT``, ``SYNTH_ARGS = -noabc`` and the ABC speed script.

The count of about 9,000 cells a lane is twice the plan's budget (19,000 for four lanes). It
comes from the lane's own Booth partial products and carry-save adders, which synthesis keeps
as written, and it is not changed by any of these settings.

These netlists were scratch runs and are not kept.
