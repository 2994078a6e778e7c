Synthesis that keeps the RTL's registers
========================================

Synthesis now runs the project's own Yosys script (flow/synth.tcl, named by ``SYNTH_SCRIPT`` in
flow/config.mk) in place of the stock ORFS one. It keeps every register of the RTL under its RTL
name and flattens the arithmetic leaves into their units. The command's comparison of the
synthesized netlist with the RTL (rtl) passes, where record 018 found 7,532 register next states
different. The RTL is unchanged.

Cause
-----

Three Yosys passes removed or rebuilt registers that the RTL writes out:

* opt_merge merges cells of the same type and inputs, registers included. The 17 unit reset
  registers that take core_reset_root became reset_blend[0], reset_csr_axil became
  reset_axil_ports, and the overlapping window copies of adjacent lanes were merged in the same
  way (110 of ref_shuffle's 320 window_data bits were left). The RTL's ``(* keep *)`` is an
  attribute of the wire, which opt_merge does not read.
* wreduce cuts a multi-bit register where its top data bits repeat, so reset_filter and
  reset_blend (four bits each, all from core_reset_root) kept one bit each.
* memory_dff folds a register that follows a ROM into the ROM's read port. filter_coeff's
  h_coeff and v_coeff and park_ctrl's blend_above_mask and blend_left_mask follow such case
  tables. memory_map rebuilt only the bits that are not constant, some of them under generated
  names (``u_park_ctrl._5131_`` and on).

The stock script also recodes state machines (fsm), and ``SYNTH_MINIMUM_KEEP_SIZE = 0`` kept a
boundary around each of the 216 booth_partial_product and 336 carry_save_adder instances. The
constant ports of these and the other arithmetic leaves took 584 of the 590 tie cells and 4,064 of
the 4,111 tie load pins.

Fix
---

The script marks every register ``keep`` right after ``proc``. opt_merge leaves a pair of cells
alone when both carry keep, so logic is still merged but registers are not. wreduce runs on every
cell but the registers, memory runs with ``-nordff``, and fsm is not run. opt_dff is not run
either, because once the arithmetic is flattened it drops register bits whose data input is
constant (a trial that still ran it had 216 flip-flops fewer). The kit has no enable or
synchronous-reset flip-flop, so opt_dff has nothing to map to. Before dfflibmap, ``splitnets``
and ``rename -wire`` name each flip-flop after its register bit, as the command's help
recommends.

Every module keeps its boundary except those listed in ``ARITHMETIC_MODULES``
(booth_partial_product, blend_product, carry_save_adder, carry_save_level, filter_products and
prefix_adder). After flattening, the leaves' wires are hidden, so that a register keeps the name
of its unit's net rather than that of a leaf's port. Cell names keep their unit prefix.
flow/cell_report.tcl, run on the floorplan of the second step, finds every unit under its
instance name (u_filter_lane 28,804 cells, u_job_queue 12,035, and so on) and 90 cells at the
top level. In the final placed database the unit names of flow/picture.py's palette
match all cells but 6,433 (taps and top-level cells), against 6,763 in the last full layout.

Results
-------

Each step was synthesized with ``make synth`` in its own build folder and compared with the
RTL from the project's root::

    signoff run signoff/cotillion_mc.toml --only rtl -D flow=FOLDER -D layout=1_synth --out OUT -j 4

The stock column is the last full layout's synthesis and placement. Its rtl figure is that of
record 018, which was not run again. Cells, buffers, ties, tie load pins and flip-flops were
counted in the synthesized netlist after flattening it in Yosys. The counts include the six SRAMs,
and the area is Yosys's, with the SRAMs. Placed figures come from the detailed placement log
(``make place FLOW_THREADS=4``, SS, ideal clocks) and the placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - stock
     - registers kept (710940d)
     - leaves flattened (4b3f81a)
     - read ports kept (14d889c)
   * - synthesized cells
     - 90,564
     - 90,883
     - 80,012
     - 79,689
   * - without buffers and ties
     - 79,064
     - 79,584
     - 74,372
     - 74,049
   * - buffers, tie cells
     - 10,910, 590
     - 10,709, 590
     - 5,624, 16
     - 5,624, 16
   * - tie load pins
     - 4,111
     - 4,111
     - 867
     - 729
   * - flip-flops
     - 12,702
     - 12,960
     - 13,774
     - 13,658
   * - synthesized area (um2)
     - 18,017
     - 18,112
     - 16,689
     - 16,636
   * - placed cells, cell area (um2)
     - 83,668, 12,981
     - not run
     - 78,337, 12,194
     - 77,940, 12,124
   * - placed WNS, TNS (ps)
     - +1.11, 0
     - not run
     - +1.38, 0
     - +1.90, 0
   * - repair stage WNS, TNS (ps)
     - -29.21, -696.4
     - not run
     - -15.92, -176.7
     - -1.92, -10.2
   * - rtl registers that differ
     - 7,532 of 12,289
     - 909 of 12,861
     - 909 of 12,861
     - 0 of 12,904
   * - rtl outputs, macro inputs that differ
     - 1 of 287, 60 of 578
     - 0, 0
     - 0, 0
     - 0, 0
   * - rtl time (s)
     - 1,344
     - 1,127
     - 1,081
     - 193

The repair stage works against a budget that is 75 ps short on ``ref_rsp_valid`` (record 019),
so its figures are not the design's slack. The 698 flip-flops that the last two steps add are
mostly registers that the RTL writes with a constant, and their D pins take 694 of the 729 tie load
pins left. The final step's comparison printed::

    PASS  rtl          6 of 6 items passed, 193 s

and its report.json reads "12904 of 12904 registers' next states proved equal to the RTL".

In the first step the 909 registers all read two register groups that memory_dff had folded:
park_ctrl's blend masks, and the coefficients, which the RTL side names by lane 0's ports
(``g_lane[0].u_filter_lane.h_coeff[59]``). The smallest failing case in
points.txt was the 7-bit blend_above_mask, which the RTL side knows by the top-level net and the
netlist under park_ctrl::

    differs registers blend_above_mask
    only in the RTL: blend_above_mask[0]
    only in the final netlist: u_park_ctrl.blend_above_mask[0]

Not run
-------

The clock tree, routing and sign-off were not run with the new synthesis, so the routed layout
of record 019 and its rtl figure still come from the stock script. The pending row for rtl stays
until a routed layout from this synthesis passes, although the command notes that nothing failed
under it here. The first step was not placed. The tie load pins were counted by a scratch script
on the flattened netlist and not compared with OpenROAD's count. No gate-level simulation, bench
run or equiv run was made on the new netlist.
