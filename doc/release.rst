Releases of cotillion_mc
========================

A release of cotillion_mc hands the decoder's integration one flat ASAP7
hard macro of 219.024 x 187.920 um for 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. It consists of the hand-off views of a signed-off layout, written by
``make views`` and checked by ``make check-views``, and of the repository
commits from which the layout and the views were built. Their use is
described in Integration of cotillion_mc. The repository holds no tags, so
each release is named by its commits.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - views and documents
     - changes
   * - 1.0
     - commit cec2a08 (RTL of 67e5ab5), run 027-clean-signoff
     - views of cec2a08, documents at commit aa2f1bd
     - first release
   * - 1.0.1
     - the layout of 1.0, unchanged (run 028-release-1.0.1)
     - views of commit f6db6d5, documents at commit 925f321
     - the shift SDC drives test_mode, so a timer reading the kit's Liberty
       as installed times every register; timing models of the shift mode;
       every model compared with flat timing; the views readback fails on
       an unconstrained endpoint; documents read against the runs
   * - 1.1
     - commit c3c5140 (the flow inputs of 0c9d08e, RTL of fa6e6ad), run
       033-release-1.1
     - views of c3c5140 (run 033-release-1.1), documents at commit 1f73a00 (the commit after it names that commit here)
     - each SRAM clocked through a gate of its own, only in cycles that
       access it; the function and constant registers removed from the RTL;
       the compound unit's first-pass read held on single-reference jobs;
       smaller buffers below the clock gates; power a sign-off goal of at
       most 50.0 mW (48.72 mW, against 70.17 mW); the testbench and test
       cases locked

Release 1.0.1 keeps the layout of release 1.0. Its flow inputs are those of
cec2a08, so ``make signoff`` rebuilds no stage of the build folder of run
027-clean-signoff, and the release run of record 028-release-1.0.1 read
6_final.odb and 6_final.gds with the same SHA-256 checksums as the release
run of 1.0. Only the views and the documents changed.

Release 1.1 is a new layout. The RTL changed in the commits named in the
history above, each with its reason, and nothing in the testbench or its
cases changed, since both are locked. Its flow inputs are those of 0c9d08e,
which run 032-release-1.1-build built first, on another machine; that build
folder did not survive the machine, so run 033-release-1.1 built the same
commit again, and every figure of the sign-off command came out equal. The
release is the layout of run 033-release-1.1.

The layout of a release is the build folder that its release run read,
named by the SHA-256 checksums that run records: 6_final.odb 62850bfa...
and 6_final.gds f47b501f... for both 1.0 and 1.0.1, and 6_final.odb
c938f56d... and 6_final.gds 71dcb1d9... for 1.1 (run 033-release-1.1 gives
them in full). ``make signoff`` from a
new clone of the same commits does not give that layout on every machine.
In run 029-rebuild-new-machine, on another machine, every figure up to
global routing equalled run 027-clean-signoff's, and from the ECO's first
reroute on the routes differed; that layout passes the sign-off command too
(setup +4.6 ps at SS, hold +8.8 ps at FF) and its views pass ``make
check-views``, but it is not a release. A chip team that rebuilds must
compare those checksums before it takes the views of its own build for
the release's.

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
   * - cotillion_mc_func_SS.lib, cotillion_mc_func_FF.lib
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - cotillion_mc_shift_SS.lib, cotillion_mc_shift_FF.lib
     - timing models of the scan shift mode at SS and FF
   * - cotillion_mc_SS.spef, cotillion_mc_FF.spef
     - parasitics of the sign-off command's extraction
   * - cotillion_mc_func.sdc, cotillion_mc_shift.sdc
     - constraints of the functional and the scan shift mode

In release 1.0 the functional models were named cotillion_mc_SS.lib and
cotillion_mc_FF.lib, there was no model of the shift mode, and
cotillion_mc_shift.sdc held test_mode at 1.

Checks on the views
-------------------

``make check-views`` (checks/views.tcl) checks each view as the table below
gives, and passes only when every item passes. The GDS is checked for its
presence only, the netlist for its module line and each SPEF for its design
name. It also runs ``make views-readback`` and ``make check-models``.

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
       1,778 ps in func, 5,000 ps in shift), holds ``scan_en`` at the mode's
       constant (0 in func, 1 in shift), holds ``test_mode`` at 0 in func
       and drives it as an input in shift
   * - SDC, readback
     - each file, timed on the final database with the kit's Liberty as
       installed at SS and FF, leaves no endpoint unconstrained but the first
       stages of the two reset synchronizers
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
     - in each mode, every clock-to-output value of the FF model is at most
       90% of the SS model's at the same load
   * - Liberty against flat timing
     - ``make check-models``: every setup, hold, clock tree path,
       clock-to-output and transition value of each model equals flat timing
       of the final netlist on its corner's SPEF, in its mode, within
       0.01 ps, and every arc has a flat value and every flat value an arc

``make check-views-closed`` closes the site on M7, the site on M8 and the
corridor on M9, each in a copy of the abstract, and passes only when
checks/views.tcl fails each copy on its own item alone.
``make check-models-perturbed`` moves one arc of a copy of a model beyond
the tolerance and passes only when the model check fails that copy on that
arc alone. ``make readback-sdc READBACK_SDC=FILE`` reads any SDC back as
the readback does.

The views are not simulated at the top, and no top-level placement,
routing or timing has been made with them.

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

The flow took 66 minutes on its pinned 12 threads from an empty build
folder to GDS in run 033-release-1.1, with one ECO round, and the sign-off
command 19 minutes more; the release run took about 20 minutes on 8 threads
beside the views. On another machine run 032-release-1.1-build took 2 hours
for the same flow, and run 027-clean-signoff 4 hours on 8 threads with two
ECO rounds. A release is made only from a run of the
third command that ends in SIGNOFF PASS, on the same build folder as the
views.

Known weaknesses
----------------

The README lists the known weaknesses of the flow and of the layout of run
033-release-1.1. Those that concern the views are these.

* The clock trees miss the derived targets of the specification at SS on
  the sign-off SPEF (run 033-release-1.1): 409.1 ps of mean insertion on
  clk and 412.5 ps on axil_clk against 350 ps, and 60.4 ps of skew on clk
  against 50 ps. clk's latest insertion in the models lies 58.0 ps after
  axil_clk's at SS, so the top balances the two clock pins to the mean
  register arrivals, not to the latest insertions (Integration of
  cotillion_mc, section Clocks).
* Each model's clock-to-output table is the latest arrival at the pin, so a
  top that checks hold on a path from a block output reads the latest
  arrival where the earliest applies. ``make check-models`` times the
  earliest arrival too: on the layout of release 1.1 the models lie 6.4 to
  79.0 ps after it at FF, up to 79.0 ps on ref_req_addr (Integration of
  cotillion_mc, section Timing models). The reset inputs are bounded in the
  block without clock latency, which a model cannot express, so a top that
  bounds them the same way must use the flat figures (Integration of
  cotillion_mc, section Timing models).
* The models carry no on-chip variation. The top applies its own derates,
  which must cover the 20 to 50 ps by which the mode's 5% derates move the
  setup and hold values at SS on release 1.1's models (Integration of
  cotillion_mc, section Timing models).
* The SRAMs' clock power follows their access rate. The 48.72 mW of release
  1.1 is measured on the workload, whose blocks are luma only; at the obmc
  bench run's SRAM duties the SRAM clock pins alone would draw about
  0.75 mW more (Integration of cotillion_mc, section Power and IR drop).
* LANES 3 and 5 elaborate and synthesize but give wrong units. The release
  holds LANES at 4.
* The abstract's monitor opening passes ``make check-views`` on the final
  layout, but no route to the monitor has been made, because there is no
  monitor view (Integration of cotillion_mc, section Monitor site).
* The sign-off command times the shift mode with test_mode held at 1, on a
  copy of the kit's Liberty without the clock gates' arc condition. The
  hand-off shift SDC drives test_mode instead, so its figures differ
  slightly from the command's (Integration of cotillion_mc, section
  Constraints).
* The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.

Release record
--------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 1.0.1
     - 1.0
   * - commits
     - layout and views of c3c5140 (flow inputs of 0c9d08e, RTL of fa6e6ad);
       documents at 1f73a00
     - layout of cec2a08 (RTL of 67e5ab5); views of f6db6d5; documents at
       925f321 (the commit after it names that commit here)
     - layout and views of cec2a08 (RTL of 67e5ab5); documents at aa2f1bd
   * - ``make signoff`` from a new clone with an empty build folder
     - SIGNOFF PASS: 28 checks pass, frozen, antenna, rebuilt, levels,
       faults and record do not apply; 48.72 mW on the workload at TT (run
       033-release-1.1, every figure equal to run 032-release-1.1-build's);
       the project's clock tree check fails three derived targets at SS
       (409.1 ps and 412.5 ps of mean insertion on clk and axil_clk,
       60.4 ps of skew on clk), and every other project check passes
     - not run again; the build folder of run 027-clean-signoff, whose flow
       inputs are unchanged (run 028-release-1.0.1)
     - SIGNOFF PASS: 28 checks pass, frozen, antenna, rebuilt, levels,
       faults and record do not apply (run 027-clean-signoff); the
       project's clock tree check fails three derived targets at SS
       (432.3 ps and 443.5 ps of mean insertion on clk and axil_clk,
       68.0 ps of skew on clk), and every other project check passes
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - SIGNOFF PASS: 29 checks pass, record among them (17 of 17 items),
       frozen, antenna, rebuilt, levels and faults do not apply; run on the
       build folder of run 033-release-1.1 (about 20 minutes on 8 threads)
     - SIGNOFF PASS: 29 checks pass, record among them (17 of 17 items),
       frozen, antenna, rebuilt, levels and faults do not apply; run at
       f6db6d5 on the build folder of run 027-clean-signoff, with the same
       input checksums as the run for 1.0 (48.5 minutes on 6 threads, run
       028-release-1.0.1)
     - SIGNOFF PASS: 29 checks pass, record among them (17 of 17 items, each
       of the 15 figures of runs/signoff.csv measured again and within the
       command's bound), frozen, antenna, rebuilt, levels and faults do not
       apply; run on the build folder of run 027-clean-signoff (43 minutes
       on 6 threads)
   * - ``make check-views``
     - 46 of 46 items of checks/views.tcl, 6 of 6 judging readback runs and
       4 of 4 models pass on the views of c3c5140 (run 033-release-1.1)
     - every item of checks/views.tcl (46, given as 47 in run
       028-release-1.0.1), 6 of 6 judging readback runs and 4 of 4 models
       pass on the views of f6db6d5 (run 028-release-1.0.1)
     - 31 of 31 items pass on the views of run 027-clean-signoff
   * - open
     - the clock tree's derived targets and LANES 3 and 5 (signoff/pending)
     - the same
     - the same
   * - targets and results
     - the README's table, from run 033-release-1.1
     - the README's table of release 1.0, from run 027-clean-signoff
     - the same
