Release 1.0 of cotillion_mc
===========================

Release 1.0 hands cotillion_mc to the decoder's integration as one flat ASAP7
hard macro of 219.024 x 187.920 um for 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. It consists of the hand-off views of the final layout, written by
``make views`` and checked by ``make check-views``, and of the repository
commit from which they were built. Their use is described in Integration of
cotillion_mc.

Release 1.0 is the layout of run 027-clean-signoff, built by ``make
signoff`` from a new clone of commit cec2a08 with an empty build folder.
The sign-off command gives SIGNOFF PASS on it, and so does its run with
the release bars. The views below were written from that layout and
pass ``make check-views``.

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

The flow took 4 hours on 8 threads from an empty build folder to GDS in run
027-clean-signoff, half of it in the ECO's two full reroutes, and the
sign-off command 46 minutes more. Release 1.0 is made only from a run of the third command
that ends in SIGNOFF PASS, on the same commit and the same build folder as
the views.

Known weaknesses
----------------

The README lists the known weaknesses of the flow and of the layout of run
027-clean-signoff. Those that concern the views are these.

* The clk tree misses the derived targets of the specification: 432.3 ps of
  mean insertion against 350 ps and 68.0 ps of skew against 50 ps at SS on
  the sign-off SPEF (run 027-clean-signoff). The registers that the ECO
  delays put clk's latest insertion in the models 58.0 ps after axil_clk's
  at SS, so the top balances the two clock pins to the mean register
  arrivals, not to the latest insertions (Integration of cotillion_mc,
  section Clocks).
* LANES 3 and 5 elaborate and synthesize but give wrong units. The release
  holds LANES at 4.
* The abstract's monitor opening passes ``make check-views`` on the final
  layout, but no route to the monitor has been made, because there is no
  monitor view (Integration of cotillion_mc, section Monitor site).
* In OpenSTA the shift constraints leave every register behind a clock gate
  untimed (18,871 endpoints on the layout of run 019-timing-eco; not counted
  on later layouts), because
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
     - cec2a08 (flow and RTL; RTL of 67e5ab5), with the build's sign-off record
       (runs/signoff.csv) and these documents in the commit tagged v1.0
   * - ``make signoff`` from a new clone with an empty build folder
     - SIGNOFF PASS: 28 checks pass, frozen, antenna, rebuilt, levels, faults
       and record do not apply (run 027-clean-signoff); the project's clock
       tree check fails on the derived targets (432.3 ps, 68.0 ps), and
       every other project check passes
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - SIGNOFF PASS: 29 checks pass, record among them (17 of 17 figures
       within 2% of runs/signoff.csv of the same build), frozen, antenna,
       rebuilt, levels and faults do not apply; run on the build folder of
       run 027-clean-signoff at cec2a08 (43 minutes on 6 threads)
   * - ``make check-views``
     - 31 of 31 items pass on the views of run 027-clean-signoff
   * - open
     - the clock tree's derived targets and LANES 3 and 5 (signoff/pending)
   * - targets and results
     - the README's table, from run 027-clean-signoff
