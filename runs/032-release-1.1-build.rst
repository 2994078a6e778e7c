Release 1.1 build: gated SRAM clocks, constant registers removed
================================================================

``make signoff SIGNOFF_ARGS=--record`` was run in a new clone of 0c9d08e with build/ linked to an
empty folder, on the flow's 12 threads. The RTL carries the SRAM clock gates and the function
calls outside clocked blocks (0a05572), the removal of the constant register bits (50d8f54 and
fa6e6ad) and the compound unit's held first-pass read (fa6e6ad). The tree stage makes the buffers
below every clock gate BUFx8 (fa6e6ad). No file of the clone changed while it ran. The flow took
2 h 0 min to GDS, against 4 h in record 027 on 8 threads. The first ECO round met every check on
its own extraction, so the second was not run::

    pass: 5_3_eco meets setup, hold, slew, clock slew, capacitance and fanout on its extraction
    5_4_eco is 5_3_eco, which needs no second round

The sign-off command then gave::

    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=78347 die_area_um2=41159
    core_area_um2=39420 cell_area_um2=12770 wire_length_um=4.3086e+05 power_mw=48.723 period_ns=0.889
    setup_slack_ns=0.004771 hold_slack_ns=0.005435 timed_endpoints=53642 exceptions=12
    excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed but for checks/clock_tree.tcl, which misses the three derived targets
that it missed in record 027, each by less.

.. list-table:: Release 1.0 (record 027) and this build
   :header-rows: 1

   * - figure
     - record 027
     - this build
   * - power on the workload at TT (mW)
     - 70.17
     - 48.72
   * - synthesized cells (sign-off size check)
     - 79,736
     - 78,347
   * - flip-flops in the final netlist
     - 13,658
     - 12,817
   * - cells in the final layout, standard-cell area (um2)
     - 87,321, 13,359
     - 85,277, 12,770
   * - setup at SS (ps)
     - +8.8
     - +4.8 (filter_coeff h_coeff[64] to lane 1's h_partial row 13)
   * - hold at FF (ps)
     - +9.4
     - +5.4 (a compound scan input), +17.5 at TT, +27.8 at SS
   * - hold buffers
     - 5,186, 2.83%
     - 4,959, 2.83%
   * - clock slew at TT, register pins (ps)
     - 45.1
     - 39.9
   * - static IR drop, VDD and VSS
     - 1.10%, 1.20% (record 029)
     - 0.83%, 0.84%
   * - wire length (um)
     - 438,309
     - 430,864
   * - clk mean insertion, skew at SS (ps)
     - 432.3, 68.0
     - 409.1, 60.4
   * - axil_clk mean insertion at SS (ps)
     - 443.5
     - 412.5
   * - SRAM clock pins ahead of their registers, SS and FF (ps)
     - 65.2 to 87.0, 34.4 to 51.8
     - 57.3 to 72.3, 37.1 to 45.7
   * - scan chains, shifts
     - 16, 13,654 flops, 947 shifts
     - 16, 12,813 flops, 891 shifts

The other project checks gave an SLVT share of 0%, the outline 219.02 x 187.92 um unchanged, no
cell, supply shape or routed net over the keep-out, and no unknown output after reset on the final
netlist. No session log of the flow holds STA-1648 or STA-1650, and neither netlist holds a
``$func$`` name or a source path.

Power by group
--------------

flow/power_table.py on the command's power/instances.tsv of each build. Record 027's build
folder is gone, so its column is that of record 029, whose total equals it.

.. list-table:: Workload at TT (mW)
   :header-rows: 1

   * - group
     - record 029
     - this build
   * - SRAMs, fixed per-instance power added by the command
     - 18.00
     - 18.00
   * - SRAM clock pins
     - 18.16
     - 0.33
   * - SRAMs, other pins and leakage
     - 0.78
     - 0.78
   * - clock network
     - 14.02 (4,171 cells)
     - 11.07 (3,767 cells)
   * - sequential
     - 9.77
     - 9.20
   * - combinational
     - 8.87
     - 8.77
   * - hold buffers
     - 0.59
     - 0.58
   * - total
     - 70.17
     - 48.72

The luma SRAMs' clock pins now draw 0.164 mW each and the chroma SRAMs' none, as their enable
duty on the workload (5.41% and 0%, record 031) predicts.

.. list-table:: By unit, clock network and other cells, without the SRAMs (mW)
   :header-rows: 1

   * - unit
     - record 029
     - this build
   * - filter lanes, each
     - 3.31 to 3.40
     - 2.98 to 3.08
   * - reference shuffle
     - 3.44
     - 3.41
   * - ref_fetch
     - 2.33
     - 2.01
   * - pred_out
     - 1.40
     - 1.36
   * - compound unit
     - 1.07
     - 0.90
   * - park_ctrl
     - 0.64
     - 0.54
   * - filter_coeff
     - 0.45
     - 0.40
   * - blend lanes, each
     - 0.33 to 0.36
     - 0.30 to 0.32
   * - job_queue
     - 0.24
     - 0.19
   * - top level (clock trunk, ungated leaves, reset tree)
     - 8.82
     - 7.38

Release run
-----------

``signoff run signoff/cotillion_mc.toml --release -j 8`` on the same build folder, after the
build, with its own output folder, read the renewed runs/signoff.csv::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run in this record: the hand-off views (``make views``) and their check (``make
check-views``), so the release is not yet made.
