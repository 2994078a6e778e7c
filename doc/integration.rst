Integration of cotillion_mc
===========================

cotillion_mc is placed in the decoder as one hard macro of 219.024 x
187.920 um. Its signal pins lie on the die edge on M4 to M7, as the
specification gives them (Specification of cotillion_mc, section Pins), and
VDD and VSS are the M9 straps of its grid, where the SoC grid feeds it. The
SoC must keep the two clock pins within 50 ps of each other and reset the
reference cache with the pipe, as the specification requires (section
Clocks, resets and modes).

Views
-----

``make views`` writes the hand-off views to build/views from the final
database (6_final.odb in the flow's folder, build/flow by default), which is
the layout that the sign-off command judges. Every OpenROAD session runs on
four threads, and each Liberty corner has a session of its own. ``make
check-views`` reads the views back and compares them with the database
(Project checks, section Hand-off views).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - mode
     - made by
   * - cotillion_mc.gds
     - layout
     -
     -
     - the flow's stream of the final database (``make gds``)
   * - cotillion_mc.lef
     - abstract: outline, pins, blockage
     -
     -
     - ``write_abstract_lef -bloat_occupied_layers``
   * - cotillion_mc.v
     - netlist without taps, fill and supplies
     -
     -
     - ``write_verilog``
   * - cotillion_mc_SS.lib
     - timing model
     - SS, 0.63 V, 100 C
     - functional
     - ``write_timing_model``
   * - cotillion_mc_FF.lib
     - timing model
     - FF, 0.77 V, 0 C
     - functional
     - ``write_timing_model``
   * - cotillion_mc_SS.spef, cotillion_mc_FF.spef
     - parasitics of every routed net
     - SS, FF
     -
     - the sign-off command's extraction
   * - cotillion_mc.sdc
     - constraints
     -
     - functional
     - ``write_sdc``

The six SRAM cells of the GDS are empty, since the platform's SRAMs are
abstracts without a layout.

Abstract
--------

The abstract covers the whole die on every layer that holds a shape of the
block, which is M1 to M9, and leaves only the pin shapes open. The SRAMs,
their pins and their obstructions therefore stay inside it, and the top
needs no SRAM view to place the block. No top-level wire may cross the
block.

Timing models
-------------

Each model is written from the final database with the functional
constraints (constraints/func.sdc), propagated clocks and the extracted SPEF
of its corner. scan_en and test_mode are held at 0, so they have no arcs.
The constraints are read without their driving cells, because
write_timing_model adds the clock port's driver to every arc. With them, the
SS model of the detail-routed database of the flow of commit 975503d gave
34 to 76 ps more clock-to-output and 9 to 70 ps more hold. The model
writer sets the port delays, loads and derates of the constraints aside.

A model holds, for each input, a setup and a hold value against its clock
(rst_n and axil_rst_n have setup only, since they have no hold
requirement), for each output a clock-to-output table over the load, and on
clk and axil_clk the insertion delay as a clock tree path. The values carry
no on-chip variation derate, so the top applies its own. Ports that the
design leaves unread or ties have no arc.

The models include the clock trees, so an input must be held for most of
the insertion after the clock edge at the pin, and an output changes only
after it. The models of the
final database of the flow of commit 975503d give these figures, with
clock-to-output at 2.88 fF, the least load of its table:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clk insertion, rising edge, earliest to latest register
     - 360 to 466 ps
     - 228 to 287 ps
   * - axil_clk insertion, rising edge, earliest to latest register
     - 443 to 465 ps
     - 259 to 273 ps
   * - clock-to-output
     - 581 to 782 ps
     - 331 to 456 ps
   * - setup, largest
     - 27 ps (``s_axil_araddr[3]``)
     - -25 ps (``s_axil_araddr[3]``)
   * - hold
     - 249 to 362 ps
     - 154 to 221 ps

A model written with both corners loaded takes the slow corner's
clock-to-output into the fast view, which hides hold misses at the top. The
check fails such a pair, because every FF clock-to-output value must be at
most 90% of the SS value at the same load.

Parasitics
----------

The SPEF files are the sign-off command's own extraction,
``signoff run signoff/cotillion_mc.toml --only parasitics``, run into
build/views/extraction, so the views carry the parasitics that the sign-off
times, and the Liberty models are written on them. The kit has one set of
extraction rules, so the SS and FF files hold the same parasitics. On the
detail-routed database of the flow of commit 975503d, OpenROAD's
``extract_parasitics`` with the platform's rules gave the same resistances
and capacitances, and a model written on either SPEF was the same. The two
files differ only in the hierarchy divider and the escapes in net names.

Constraints
-----------

cotillion_mc.sdc is constraints/func.sdc as read on the final database with
both corners and their SPEF, written out by the timer. It holds the clocks,
their uncertainty (with the 50 ps between the two clock pins), the derates,
the case analysis of the functional mode, the reset bounds, loads and
drivers, and the port budgets. Each budget counts from the register whose
clock arrives nearest the mean at both corners, which is named by
``-reference_pin``, so the file needs neither this repository nor the
sign-off command's SDC procedures. Read back on the final database of the flow of
commit 975503d with its SPEF, one corner a session, the file gave the same
hold slack as constraints/func.sdc, and a setup slack 0.15 ps lower at SS
(-3.76 against -3.61 ps), since its reference register is chosen at both
corners. The scan shift constraints (constraints/shift.sdc) are not handed
off.
