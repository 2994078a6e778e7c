Release 1.0 of cotillion_mc
===========================

Release 1.0 hands cotillion_mc to the decoder's integration as one flat ASAP7
hard macro of 219.024 x 187.920 um for 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. It consists of the hand-off views of the final layout, written by
``make views`` and checked by ``make check-views``, and of the repository
commit from which they were built. Their use is described in Integration of
cotillion_mc.

Release 1.0 has not been made. The layout of run 025-signoff-build (flow of
4910f94), built by ``make signoff`` from a new clone with an empty build
folder, passes 27 checks of the sign-off command and fails its clocks check
on clock slew at TT, so it is not signed off. Its views were written and
checked, and are described below as they stand.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - cotillion_mc.gds
     - layout, with the six SRAM cells empty (the platform's SRAMs have no
       layout)
   * - cotillion_mc.lef
     - abstract: outline, pins, blockage over the whole die on M1 to M9
       with the monitor site open on M1 to M7 and off the block's straps on
       M8 and M9, and an M9 corridor to it from the south edge
   * - cotillion_mc.v
     - netlist without taps, fill and supplies
   * - cotillion_mc_SS.lib, cotillion_mc_FF.lib
     - functional timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - cotillion_mc_SS.spef, cotillion_mc_FF.spef
     - parasitics of the sign-off command's extraction
   * - cotillion_mc_func.sdc, cotillion_mc_shift.sdc
     - constraints of the functional and the scan shift mode

Checks on the views
-------------------

``make check-views`` (checks/views.tcl) reads every view back against the
final database and passes only when every item passes.

.. list-table::
   :header-rows: 1

   * - view
     - passes when
   * - all
     - every view is present and not empty
   * - netlist, SPEF
     - the netlist declares ``module cotillion_mc`` and each SPEF names the
       design
   * - SDC
     - each file creates clk and axil_clk with its mode's periods (889 and
       1,778 ps in func, 5,000 ps in shift) and holds ``scan_en`` and
       ``test_mode`` at the mode's constant (0 in func, 1 in shift)
   * - LEF
     - the macro is a BLOCK of the die's size that names no SRAM, with a pin
       on the port's own shapes for every port, supplies included, and no
       other pin
   * - LEF, monitor site
     - no M1 to M7 obstruction or pin shape lies over the site, no M8 or M9
       shape over it lies off the block's straps, nothing on M9 lies in the
       corridor from the south edge, and every routing layer up to M9 is
       blocked over the rest of the die
   * - layout, monitor site
     - the database has no shape on M1 to M7 over the site
   * - Liberty
     - each model loads, states its corner's voltage and temperature, and
       has every signal port with its direction, VDD and VSS as pg_pins,
       both clocks as clock pins, setup and hold on every input that reaches
       a cell (setup only on the resets) and clock-to-output on every output
       that is not tied, each from its own clock
   * - Liberty, SS and FF
     - every clock-to-output value of the FF model is at most 90% of the SS
       model's at the same load

``make check-views-closed`` closes the site on M7, the site on M8 and the
corridor on M9, each in a copy of the abstract, and passes only when
checks/views.tcl fails each copy on its own item alone.

The views are not simulated at the top, and the timing models are not
compared with a flat timing of the netlist on the SPEF. The shift mode has
constraints but no timing model.

Rebuilding
----------

From a clean checkout, with the tools listed in the README, three commands
rebuild and judge everything:

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make signoff``
     - the flow from the RTL to GDS in build/flow, the full sign-off command
       and the project's checks on the final database
   * - ``make views check-views``
     - the views in build/views from build/flow/6_final.odb, with the
       sign-off command's extraction of that database, and their check
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - the sign-off command with the release bars, under which an open item
       fails

The flow took about three and a half hours on 8 threads from an empty build
folder to the end of the ECO in run 025-signoff-build, most of it in
detailed routing and the ECO's full reroute, and the sign-off command about
50 minutes more. Release 1.0 is made only from a run of the third command
that ends in SIGNOFF PASS, on the same commit and the same build folder as
the views.

Known weaknesses
----------------

The README lists the known weaknesses of the present flow and of the layout
of run 025-signoff-build. Those that concern the views are these.

* The layout fails the sign-off command's clocks check: 21 of 13,658 clock
  pins reach up to 67.3 ps of slew at TT against 60 ps.
* The abstract's monitor opening passes ``make check-views`` on the final
  layout, but no route to the monitor has been made, because there is no
  monitor view (Integration of cotillion_mc, section Monitor site).
* In OpenSTA the shift constraints leave every register behind a clock gate
  untimed (18,871 endpoints on the layout of run 019-timing-eco; not counted
  on run 025-signoff-build), because
  test_mode is held at 1 by case analysis. The top must drive test_mode as
  an input instead, as the flow does (Integration of cotillion_mc, section
  Constraints).
* The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.

Release record
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 4910f94 (flow, RTL of 67e5ab5); no release is made from it
   * - ``make signoff`` from a new clone with an empty build folder
     - SIGNOFF FAIL: 27 checks pass, clocks fails (run 025-signoff-build)
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - SIGNOFF FAIL: 28 checks pass (record among them, against runs/signoff.csv of the
       same build), clocks fails on the same clock slew at TT; run on the build folder of
       run 025-signoff-build at 4910f94
   * - ``make check-views``
     - 31 of 31 items pass
   * - targets and results
     - the README's table, from run 025-signoff-build
