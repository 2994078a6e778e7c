Power by group and unit, enable duty, and the gated SRAM clocks
===============================================================

Release 1.0 draws 70.17 mW on the workload at TT in the sign-off command's power check (records
027 and 029). This record splits that figure by group and unit, measures how often each SRAM and
each clock gate is enabled, estimates what the changes of release 1.1 save on the layout of record
029, and judges the SRAM clock gates and the smaller gated-branch buffers at global route. The
build folder of record 027 is no longer on the machine, so the split is made on record 029's,
whose power (70.17 mW) and clock slew equal record 027's.

Power of release 1.0 by group
-----------------------------

flow/power_table.py reads the command's power/instances.tsv and adds the specification's fixed
SRAM power, which the command adds to each SRAM whatever its activity::

    python3 flow/power_table.py build/signoff/cotillion_mc/power/instances.tsv

The SRAM clock pins take 1.345 pJ on every rising and falling edge in the SRAM Liberty, with no
condition on the chip enable. A session of OpenROAD's report_power on the command's final netlist,
TT SPEF and activity reproduced the 52.17 mW of instances.tsv, and setting the six SRAM clock
pins' activity to zero removed 18.16 mW, 3.03 mW a macro. The clock network is every buffer,
inverter and gate that a trace from the clk and axil_clk ports reaches (4,171 cells).

.. list-table:: Record 029 at TT (mW)
   :header-rows: 1

   * - group
     - cells
     - power
   * - SRAMs, fixed per-instance power added by the command
     - 6
     - 18.00
   * - SRAM clock pins
     - 6
     - 18.16
   * - SRAMs, other pins and leakage
     - 6
     - 0.78
   * - clock network
     - 4,171
     - 14.02
   * - sequential
     - 13,658
     - 9.77
   * - combinational
     - 64,304
     - 8.87
   * - hold buffers
     - 5,184
     - 0.59
   * - total
     -
     - 70.17

Leakage of all cells is 0.82 mW of the total. By unit, the four filter lanes draw 3.3 to 3.4 mW
each (0.7 to 0.8 mW of it in their clock branches), the reference shuffle 3.44 mW, ref_fetch
2.33 mW, pred_out 1.40 mW, the compound unit 1.07 mW, park_ctrl 0.64 mW, each blend lane 0.33 to
0.36 mW, and the top level 8.82 mW, 7.82 mW of it in the clock trunk and ungated leaves.

Enable duty
-----------

``make gate-duty`` (checks/gate_duty.py) builds the RTL and the locked testbench in Verilator
with a probe bound into every clock_gate and SRAM wrapper, and counts, from the release of both
resets to the end of each run, the core clock cycles in which a gate's enable or test enable, or
an SRAM's chip enable, is high. The mixed case is run in full only by +test=backpressure. The
figures are those of fa6e6ad and equal those of bf3b9f2 for every SRAM and every gate that both
have.

.. list-table:: SRAM chip enable, share of clk cycles (%)
   :header-rows: 1

   * - SRAM
     - workload (7,991 cycles)
     - obmc (100,354)
     - backpressure, mixed case (19,615)
   * - u_park_y_above
     - 5.41
     - 14.72
     - 2.69
   * - u_park_y_left
     - 5.41
     - 14.67
     - 1.96
   * - u_park_cb_above
     - 0
     - 1.99
     - 3.10
   * - u_park_cb_left
     - 0
     - 2.13
     - 3.10
   * - u_park_cr_above
     - 0
     - 1.07
     - 1.55
   * - u_park_cr_left
     - 0
     - 1.37
     - 1.55

The workload is luma only and one block in eight uses OBMC, so its chroma banks are never
accessed. The obmc and backpressure runs carry chroma, and no bank is enabled in more than 15% of
the cycles of any run, so the saving below holds for those runs too to within 0.8 mW.

Of the 164 clock gates of release 1.0, 87 are open in fewer than 10% of the workload's cycles.
The gates of the filter lanes, ref_fetch, the reference shuffle and filter_coeff are open 91 to
96%, since the workload keeps the front end busy, the blend lanes and pred_out's unit gate 58%,
and the compound unit's product and output gates 65%, because single-reference rows take their
final rounding there. csr's configuration copy is open in 99.96% of cycles. Of 13,658
flip-flops, 12,663 are behind gates, 980 on the ungated clk and 15 on the ungated axil_clk.

Estimates on the layout of record 029
-------------------------------------

Each estimate changes the cells or the activity in a report_power session on record 029's final
netlist and SPEF, and keeps the wires as they are.

.. list-table:: Power change at TT, and worst slew at register clock pins (ps)
   :header-rows: 1

   * - change
     - mW
     - register pins TT / SS
     - gate clock pins TT / SS
   * - SRAM clocks gated at the workload's duty
     - -17.83
     - 45.1 / 52.9
     - 50.1 / 75.5
   * - 2,114 BUFx12 below clock gates made BUFx8
     - -1.77
     - 50.8 / 62.6
     - unchanged
   * - the same made BUFx6f
     - -2.38
     - 55.4 / 70.8
     - unchanged
   * - all 2,726 BUFx12 of the tree made BUFx8
     - -3.29
     - 50.8 / 62.6
     - 70.0 / 105.4

The sign-off command judges register clock pins at 60 ps at TT, and the ECO's check fails any
clock pin over 80 ps at SS, gate clock pins included. A BUFx8 below the gates leaves 9 ps of
margin at TT, and a BUFx6f 5 ps, so the tree stage makes the buffers below every gate BUFx8 and
keeps BUFx12 on the ungated tree, whose gate pins would otherwise reach 105 ps at SS.

What stays ungated or unheld
----------------------------

* The SRAM clocks are gated (specification, SRAM clocking).
* The compound unit's first-pass read register (68 bits) loaded every cycle. It is now behind a
  gate that closes through single-reference jobs, which never use it (0% of the workload's
  cycles, 42.9% of the backpressure run's).
* The blend lanes are not held on rows without OBMC. On such rows the neighbor sample is zero and
  the mask is 64, so only the current sample's row switches in each product tree, and the lanes'
  logic and registers outside their clock branches draw 0.21 to 0.23 mW each. Holding them would
  need a 10-bit bypass register at each of the four stages of every lane.
* The front-end gates are open 91 to 96% of the workload's cycles, because a reference word
  arrives in nearly every cycle of a sustained stream.
* The reference shuffle's 320-bit input register has no gate, because ``ref_rsp_valid`` arrives
  too late for a gate whose clock leads its registers. 60 of its bits (samples 26 to 31) are read
  by nothing, and are listed as a weakness.
* Register groups of four bits or fewer, the reset tree and the valid bits stay on the ungated
  clock, where a gate costs more than it saves.

Global route of the gated SRAM clocks
-------------------------------------

The RTL of 0a05572 (SRAM gates, function calls outside clocked blocks) was taken to global route
on four threads with the tree stage of fa6e6ad in a clone of its own. Every SRAM pin was hung
within 11.1 ps of its target, and the pins lie 60.7 to 77.2 ps ahead of their driving registers
at SS and 39.6 to 49.9 ps at FF, inside the specification's windows.

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - record 029
     - 0a05572
   * - gated-branch buffers made BUFx8
     - none
     - 1,873
   * - leaf-balance buffers
     - 307
     - 105
   * - clk mean arrival, skew at SS (ps)
     - 431.5, 48.3
     - 408.8, 40.3
   * - setup WNS at SS, hold WNS at FF (ps)
     - +2.1, -2.0
     - +3.9, -11.5
   * - hold repair in the tree stage
     - 340.4 um2, 2.53%
     - 337.8 um2, 2.56%
   * - overflow
     - 0
     - 0

Not run here: the power of this layout, which needs a routed and extracted database. The release
build of record 032 measures it.
