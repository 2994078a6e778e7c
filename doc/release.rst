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
   * - 1.2
     - commit d0d9bb0 (RTL of d3db60b), run 039-release-1.2
     - views of a2527ad on the same build folder (run 039-release-1.2), documents at commit 05ad3bc (the commit after it names that commit here)
     - spare cells for metal-only fixes (87 clusters of 14, 123.0 um2); the
       scan chains ordered by clock leaf and position by default (2,385 hold
       buffers, against 4,959); the 122 flip-flops that nothing read removed
       from the RTL; a short README
   * - 1.2.1
     - release 1.2's layout, rebuilt, with revision 2 made in metal by the
       ECO stage of a22e95a (run 041-release-1.2.1)
     - views of the patched layout (``make eco-views``, run
       041-release-1.2.1), documents at the commit that adds run 041's
       record
     - revision 2 of the register map: ERROR bit 4 (more) and the design
       revision in ID bits 15:8 (0x434D0204), on 19 spare cells with 42
       nets rerouted and no cell added, moved, resized or removed; the RTL
       and test changes as patches in eco/
   * - 1.3
     - commit f5e2a80, run 042-release-1.3
     - views of f5e2a80 and ee2f421, which differ in no view script, on
       the same build folder (run 042-release-1.3), documents at the commit that gives Integration of
       cotillion_mc release 1.3's figures
     - revision 2 in the RTL; piece rows past row 3 of a 4x4 pieces unit
       fall outside it; the AXI4-Lite slave takes a transfer only on a
       handshake that the port shows; the bench as signed off is the locked
       testbench with tests/tb.patch applied, and the faults check plants
       both faults again
   * - 1.3.1
     - commit e671ddc (RTL of f5e2a80), run 043-release-1.3.1
     - views of e671ddc on the same build folder (run 043-release-1.3.1),
       documents at the commit that adds run 043's record
     - the tree stage raises the reference shuffle's branch and trims the
       tree builder's delay buffers, and the ECO's useful skew stays within
       the skew target (clk 364.8 ps of mean insertion and 52.5 ps of skew,
       axil_clk 365.9 ps, against 429.7, 86.4 and 439.4 ps in release 1.3)

Release 1.0 was reached over runs 019 to 027. From run 019-timing-eco on,
the flow fixes each of its misses at the stage that caused it. Synthesis
keeps the RTL's registers (run 020-synthesis-registers), the wire RC is
fitted to the sign-off extraction (run 022-rc-correlation), tie nets are
split and test_mode is buffered at placement with slew and capacitance
margins, and the tree stage has a pin buffer and balanced leaves (run
024-leaf-balance). The ECO repairs on the sign-off extraction in up to two
rounds and must meet timing on its own result (run 023-closure), without
gate cloning and with every signal net routed again (run 025-signoff-build).
The surviving mutants are proved harmless (run 021-surviving-mutants). In
run 025-signoff-build the sign-off command's slack, electrical and rtl
checks, open since run 019-timing-eco, pass. The tree stage sizes each
leaf-balance buffer like its leaf's driver (run 026-leaf-drive), which
brings the worst clock pin from 67.3 to 45.1 ps at TT, so the clocks check
passes in run 027-clean-signoff, whose ``make signoff`` from a new clone
gives SIGNOFF PASS. The ECO's check also fails any clock pin over 80 ps at
SS (75.5 ps at worst in run 027-clean-signoff).

Release 1.0.1 keeps the layout of release 1.0. Its flow inputs are those of
cec2a08, so ``make signoff`` rebuilds no stage of the build folder of run
027-clean-signoff, and the release run of record 028-release-1.0.1 read
6_final.odb and 6_final.gds with the same SHA-256 checksums as the release
run of 1.0. Only the views and the documents changed.

Release 1.1 (runs 032 to 034) is a new layout. It removed the causes of
power that the runs of release 1.0 showed. The SRAM clocks are gated by each
SRAM's chip enable (18.16 to 0.33 mW in the SRAM clock pins), 147 function
registers and the constant register bits are gone from the RTL (13,658 to
12,817 flip-flops in the final netlist), the buffers below the clock gates
are BUFx8 (clock network 14.02 to 11.07 mW), and the compound unit holds its
first-pass read on single-reference jobs. The RTL changed in the commits
named under RTL freeze, each with its reason, and nothing in the testbench
or its cases changed, since both are locked. Its flow inputs are those of
0c9d08e, which run 032-release-1.1-build built first, on another machine.
That build folder did not survive the machine, so run 033-release-1.1 built
the same commit again, and every figure of the sign-off command came out
equal. Run 032-release-1.1-build recorded no checksum, so whether the two
layouts are byte-equal is not known, but flow/picture.py draws the same
layout picture byte for byte from both final databases. The release is the
layout of run 033-release-1.1, with views made at c3c5140 on the same build
folder, where the release run gives SIGNOFF PASS too.

Release 1.2 (runs 036 to 039) is a new layout on the same floorplan. It
carries 87 clusters of spare cells on a 20 um grid, placed before the
placer and held FIRM, so that the next release can make its fixes in metal
alone. One spare of each kind was wired and routed on a trial layout with no
base cell moved, and the sign-off command's frozen check passed on it (run
036-spare-cells). The scan chains are ordered by clock leaf and, within each
leaf, by position (run 037-scan-order-by-position), which halved the hold
buffers and took the routed wire below release 1.1's. The RTL of d3db60b
drops the 122 flip-flops that nothing read, with the label stages of
ref_fetch that fed only them (12,817 to 12,607 registers). The input
register's late clock was traced to the hold check's derate and to the leaf
balance (run 038-input-port-hold), and the tree is unchanged. Power on the
workload fell from 48.72 to 48.20 mW and the standard-cell area from 12,770
to 12,528.5 um2, the spares' 123.0 um2 included.

Release 1.2.1 (runs 040 and 041) makes revision 2 of the register map
(Interface of cotillion_mc, section Design revisions) in metal alone, as the
specification's rule for a change asked for as an ECO requires. rtl/, tb/,
tests/cases/, constraints/ and every flow stage of release 1.2 are as they
were, and make rebuilds release 1.2's database from them. The RTL and test
changes are eco/rtl.patch and eco/tb.patch, which make applies to copies
under build/eco, and the change is the stage flow/eco_revision.tcl on the
final database, with its own sign-off configuration,
signoff/cotillion_mc_eco.toml, whose frozen table holds the base layers,
ports, pins, pin order, outline, clock tree and the layers above M7. The
stage was tried on a scratch copy of release 1.2's layout first (run
040-revision-2-trial). In the release build the rebuilt base differed from
release 1.2's layout from the tree stage on, so the change is judged on the
rebuilt base (run 041-release-1.2.1).

Release 1.3 (run 042-release-1.3) is a new layout on the same floorplan and
flow. Revision 2 is part of rtl/csr.v, so release 1.2.1's stage and patches
are no longer built (eco/README.rst), and the RTL mends two faults of
release 1.2.1. pred_out.v forms a piece row's target row as a 3-bit sum, so
the rows of a piece at row 2 that is four rows tall fall outside a 4x4
pieces unit and leave its rows 0 and 1 at zero, as Interface of
cotillion_mc (Descriptor checks) requires. csr.v takes a read or a write
only where the valids that pass the port gate are still high in its accept
state, so a transfer that the gate hid from the master at the start of an
AXI4-Lite reset is dropped rather than performed. The testbench is locked,
so its tests for both, and revision 2's, are tests/tb.patch, which make
applies to a copy under build/bench; the new case tests/cases/piece_edges
joins the pieces run. The locked testbench as it stands fails every run at
its first read of ID, which revision 2 changed.

Release 1.3.1 (run 043-release-1.3.1) is a new layout of release 1.3's RTL
on the same floorplan and placement. The tree builder pads every branch
with delay buffers to meet its deepest one, and builds the reference
shuffle's branch deepest. The tree stage hangs the shuffle's buffer higher
up and removes the delay buffers that no branch needs, and the ECO round
delays a register only where the skew target still holds (Specification of
cotillion_mc, section Clock tree). The ECO stage files of release 1.2.1 run
at commit 5e5cbff (eco/README.rst).

After release 1.3.1, commit cfaf2c8 adds a check to the bench as signed off
(run 044-span-base-test). The park span bases could be cleared at every write
step instead of at reset and every run still passed, since a span is written
and read through the same base and only the timing moves. The obmc run now
fails where a job of its first two passes ends later than its cycle-model
count after the job before it, and the faults check plants that fault as a
third (tests/faults/plane_base_reset.patch, caught by the obmc run). The RTL,
the flow and release 1.3.1's layout and views are unchanged. ``make signoff``
from a new clone of cfaf2c8 gave SIGNOFF PASS with 30 checks, faults 3 of 3
and record 17 of 17, on a layout that differs from release 1.3.1's from
routing on, which is not a release.

The layout of a release is the build folder that its release run read, named
by the SHA-256 checksums that run records: 6_final.odb 62850bfa... and
6_final.gds f47b501f... for both 1.0 and 1.0.1, and 6_final.odb c938f56d...
and 6_final.gds 71dcb1d9... for 1.1, and 6_final.odb a9dc41f4... and
6_final.gds 280bc159... for 1.2, and 6_final.odb 2a05745a... and
6_final.gds fa6cca7a... for 1.2.1 on its base 926e3320... and 3fd0f292...,
6_final.odb bf1cedd0... and 6_final.gds eb967445... for 1.3, and
6_final.odb ec43cff9... and 6_final.gds 5a7adc81... for 1.3.1 (runs
033-release-1.1, 039-release-1.2, 041-release-1.2.1, 042-release-1.3 and
043-release-1.3.1 give them in full). ``make signoff`` from a new clone of the same commits does not give
that layout on every machine. In run 029-rebuild-new-machine, on another
machine, every figure up to global routing equalled run 027-clean-signoff's.
The first detailed route gave the same wire length and slack but a via count
9 lower than the one recorded in run 027-clean-signoff, and from the ECO's
first reroute on the layouts differ. That layout passes the sign-off command
too, with setup +4.6 ps at SS against +8.8 ps in run 027-clean-signoff and
hold +8.8 ps at FF, its views pass ``make check-views``, and the model check
timed the earliest arrival at each output on it, but it is not a release. A
chip team that rebuilds must compare those checksums before it takes the
views of its own build for the release's.

RTL freeze
----------

The RTL was frozen at commit 67e5ab5, with the die at 219.024 x 187.920 um
(core 214.704 x 183.600 um, 2.16 um inset), which gave 46% starting
utilization with the synthesis of that time. Since then an RTL change needs
a reason from a report, a review or a failing test. The floorplan keeps the
outline, and checks/targets.tcl fails when it moves. Because synthesis
flattens the arithmetic leaves (run 020-synthesis-registers), the starting
utilization against the frozen outline is 42.5% (run 023-closure).

Release 1.1 changed the RTL under that rule, each change with its reason
from the power measurements of runs 027 to 031:

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 0a05572
     - the SRAM clock gates, and park_ctrl's function calls moved out of
       clocked blocks
   * - 50d8f54, fa6e6ad
     - the constant register bits removed
   * - fa6e6ad
     - the compound unit's first-pass read held on single-reference jobs

rtl/ did not change between fa6e6ad and c3c5140, the commit of release
1.1's layout.

Release 1.2 changed the RTL once, in d3db60b, which removes the flip-flops
that flow/constant_registers.py found unread in the synthesis of fa6e6ad
(runs 030-constant-registers and 031-power-by-group): 60 bits of the
shuffle's input register (samples 26 to 31), 24 low sum bits of the blend
products, 20 low sum bits of the filter lanes' reduced rows and 18 bits of
ref_fetch's labels, with the 88 label bits of earlier stages that fed only
those. ref_rsp_data[319:260] is now read by
nothing, and signoff/cotillion_mc.toml lists it with its reason. rtl/ did
not change between d3db60b and d0d9bb0, the commit of release 1.2's layout.

Results of release 1.3.1
------------------------

The README's table gives the figures of release 1.3.1, measured by
``signoff run signoff/cotillion_mc.toml`` and the project's checks on the
layout of run 043-release-1.3.1, which gives each beside release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3.1
   * - setup at SS, hold at FF
     - +10.9 ps, +7.3 ps
   * - worst setup path at SS
     - ref_fetch's data walker ``queue_read`` to ``strip_unit_row[5]``
   * - power on the workload at TT
     - 47.73 mW (clock network 10.60 mW)
   * - standard-cell area, placed cells, hold buffers
     - 12,473.6 um2, 82,180, 2,353
   * - signal wire, vias
     - 429,257 um, 813,026
   * - static IR drop
     - 0.935% on VDD
   * - clk and axil_clk mean insertion, clk skew at SS
     - 364.8, 365.9 and 52.5 ps (targets 350 and 50 ps, missed)
   * - spare cells
     - 87 clusters, none in use; every function cell within 23.2 um of a
       spare of each kind
   * - the faults of release 1.2.1, planted again
     - each fails its own bench run (faults 2 of 2)
   * - the locked testbench as it stands
     - fails all twelve runs at its first read of ID (``make bench-locked``,
       not run again on this release, whose RTL is release 1.3's)

Results of release 1.3
----------------------

These are the figures of release 1.3, measured by
``signoff run signoff/cotillion_mc.toml`` and the project's checks on the
layout of run 042-release-1.3, which gives each beside release 1.2.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
   * - setup at SS, hold at FF
     - +5.1 ps, +7.5 ps
   * - worst setup path at SS
     - u_filter_coeff ``v_coeff[56]`` to lane 1's ``v_partial`` row 15
   * - power on the workload at TT
     - 48.76 mW (clock network 11.63 mW)
   * - standard-cell area, placed cells, hold buffers
     - 12,531.6 um2, 82,675, 2,585
   * - signal wire, vias
     - 429,886 um, 816,110
   * - static IR drop
     - 0.934% on VDD
   * - clk and axil_clk mean insertion, clk skew at SS
     - 429.7, 439.4 and 86.4 ps (targets 350 and 50 ps, missed)
   * - spare cells
     - 87 clusters, none in use; every function cell within 23.2 um of a
       spare of each kind
   * - the faults of release 1.2.1, planted again
     - each fails its own bench run (faults 2 of 2)
   * - the locked testbench as it stands
     - fails all twelve runs at its first read of ID (``make bench-locked``)

Results of release 1.2.1
------------------------

These are the figures of release 1.2.1, measured by
``signoff run signoff/cotillion_mc_eco.toml`` on the patched layout against
the patched RTL and testbench in run 041-release-1.2.1, which also gives the
rebuilt base's figures beside release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
   * - setup at SS, hold at FF
     - +9.3 ps, +7.5 ps (rebuilt base +9.9 ps, +7.5 ps)
   * - power on the workload at TT
     - 48.20 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 42
   * - spare cells in use
     - 19 in clusters 00_04, 00_05 and 00_06 (Integration of cotillion_mc,
       section Revision 2 in metal); every function cell within 39.6 um of
       a free spare of each kind
   * - worst hold on a new path at FF
     - +16.1 ps, from the spare flip-flop's QN to ``s_axil_rdata[4]``
   * - standard-cell area, placed cells, hold buffers
     - 12,528.5 um2, 82,649, 2,384
   * - signal wire, vias
     - 428,028 um, 816,887
   * - static IR drop
     - 1.148% on VDD
   * - clk and axil_clk mean insertion, clk skew at SS
     - 411.0, 408.5 and 57.3 ps (targets 350 and 50 ps, missed)

Results of release 1.2
----------------------

Run 039-release-1.2 gives the figures of release 1.2, each beside release
1.1's. They were measured on the
layout of that run, built by ``make signoff SIGNOFF_ARGS=--record`` from a
new clone of d0d9bb0 (RTL of d3db60b) with build/ linked to an empty folder.
``make signoff`` in a clone of a2527ad beside the locked copy, on the same
build folder, remade no stage and gave SIGNOFF PASS with the lock and record
checks (29 checks). The project's checks, the release run and the views ran
on that build folder afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
   * - setup at SS, hold at FF
     - +7.3 ps, +8.0 ps
   * - power on the workload at TT
     - 48.20 mW (clock network 11.02, sequential 8.95, combinational 9.13,
       leakage 0.81 mW)
   * - standard-cell area, of it spare cells
     - 12,528.5 um2, 123.0 um2
   * - placed cells, synthesized cells, registers
     - 82,650, 77,102, 12,607
   * - hold buffers
     - 2,385 (798 on scan hops, 1,178 on ref_rsp_data, 301 on s_job_tdata)
   * - signal wire, vias
     - 427,612 um, 815,949
   * - static IR drop
     - 1.15% on VDD, 0.99% on VSS
   * - clk and axil_clk mean insertion, clk skew at SS
     - 410.9, 408.6 and 56.2 ps (targets 350 and 50 ps, missed)
   * - spare cells
     - 87 clusters, 1,218 cells, every function cell within 23.2 um of a
       spare of each kind

Results of release 1.1
----------------------

These are the figures of release 1.1 in full. They were measured on the
layout of run 033-release-1.1, built by ``make signoff
SIGNOFF_ARGS=--record`` from a new clone of c3c5140 (RTL of fa6e6ad) with
build/ linked to an empty folder. That make ran the full sign-off command,
and the project's checks, the release run and the views ran on the same
build folder afterwards, with make kept from remaking the final database
(run 033-release-1.1 gives the reason). No file of the clone changed while
it ran. Release 1.0's figures are those of run 027-clean-signoff.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - check
   * - setup at SS, 5% OCV, 25 ps uncertainty
     - WNS >= 0
     - +4.8 ps (filter_coeff h_coeff[64] to g_lane[1] h_partial[2] row
       13), +109.4 ps at TT, +165.1 ps at FF
     - sign-off slack
   * - hold at SS, TT and FF, 8 ps uncertainty
     - WNS >= 0
     - +5.4 ps at FF (compound weighted_carry[37] to the scan input of
       first_pass[37]), +17.5 ps at TT, +27.8 ps at SS, the same in the
       shift mode
     - sign-off slack
   * - slew and capacitance
     - Liberty and SDC limits
     - pass (13 of 13 items). Fanout is not judged, since neither Liberty
       nor the SDC limits it.
     - sign-off electrical
   * - clock slew
     - at most 60 ps at TT
     - 39.9 ps (u_park_ctrl/left_index_10[2]), 0 of 12,817 clock pins over
     - sign-off clocks
   * - port register skew
     - within 5% of the period of the mean, every corner
     - clk 18.4 ps at SS (at most 44.5 ps), axil_clk 6.3 ps (at most
       88.9 ps), 0 of 910 port registers over
     - sign-off clocks
   * - 16x16 block, single reference, fractional motion
     - at most 92 cycles
     - 92
     - sign-off bench
   * - sustained workload, cycles beyond 92 per block and the model's
       overlap cycles
     - at most 0
     - 0
     - sign-off bench
   * - bench runs on the RTL and both netlists
     - all pass
     - 16 of 16 bench items, 24 of 24 gate-level
     - sign-off bench, gatesim
   * - coverage
     - 90% of lines and branches
     - 99.5% of lines, 98.6% of branches
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20, with the two survivors named in run
       021-surviving-mutants, which ``make mutant-proofs`` proves harmless
     - sign-off mutants
   * - RTL against the final netlist
     - every output, register and macro input
     - pass (7 of 7 items) with scan_en and test_mode at 0, so the 16
       scan_out outputs are not compared. 34 of 38,881 compare points rest
       on 20,000 random cycles (see Known weaknesses).
     - sign-off rtl
   * - clock trees
     - insertion at most 350 ps on clk and axil_clk and skew at most 50 ps,
       at SS (derived in the specification), axil_clk within 25 ps of clk
     - clk 409.1 ps mean and 60.4 ps skew at SS (both missed), axil_clk
       412.5 ps mean (missed), +3.4 ps (SS) and -16.0 ps (FF) from clk. The
       SRAMs are clocked 57.3 to 72.3 ps early at SS and 37.1 to 45.7 ps at
       FF.
     - checks/clock_tree.tcl on the sign-off SPEF
   * - SLVT share
     - at most 35% of cells
     - 0% (0 of 85,277 cells)
     - checks/targets.tcl
   * - hold buffers
     - under 8% of cell area
     - 2.83% (4,959 buffers, 361.5 um2), 61.8% of them on scan hops and
       34.6% on input ports (run 034-hold-buffers)
     - checks/targets.tcl
   * - scan
     - 16 chains, shift through each
     - 16 chains, 12,813 flops, 891 shifts pass on the final netlist
     - checks/scan_shift
   * - outline
     - rectangular, 1:1 to 1.3:1, wider than tall
     - 219.024 x 187.920 um, 1.166:1, with 41.7% utilization at the start
       and 46.6% in the final layout
     - checks/targets.tcl
   * - keep-out (15 x 15 um at 35% W, 30% H)
     - no cell and no M1 to M5 shape (the flow keeps M6 and M7 free too)
     - no cell, no supply shape and none of 85,233 routed nets on M1 to M7
       over it
     - flow/check_floorplan.tcl (``make check-keepout``)
   * - unknown outputs after reset (four-state)
     - none
     - none on the final netlist
     - checks/xcheck
   * - DRC, LVS, routing
     - clean
     - all pass. DRC ran on 84 of the die's 418 windows, and 45,292
       markers in 16 rules that stock blocks also break were not judged.
       LVS traced metal and vias to the cells' pins and extracted no
       device. The SRAMs are black boxes in both. No router marker,
       430,864 um of signal wire, 845,868 vias.
     - sign-off drc, lvs, routing
   * - power
     - at most 50.0 mW on the workload at TT (a sign-off goal since
       release 1.1)
     - 48.72 mW, of which 19.10 mW in the SRAMs (an estimate, 18.00 mW of
       it the specification's fixed per-instance power) and 11.07 mW in
       the clock network (run 032-release-1.1-build splits it by group and
       unit)
     - sign-off power and goals
   * - cells
     - planned 50,000 placed. The sign-off limits give 100,000, and the
       size check allows at most 150,000.
     - 72,770 cells without buffers and ties (the size check), 78,347
       synthesized, 85,277 placed in the final layout, 12,770 um2 of
       standard cells
     - sign-off size and figures
   * - static IR drop
     - 3% per rail
     - 0.83% on VDD (5.84 mV), 0.84% on VSS (5.89 mV) of 0.70 V, with the
       grid fed over its M9 pins
     - sign-off ir
   * - hand-off views
     - ``make check-views``
     - every item of checks/views.tcl passes (46 items), including the
       monitor site, window and corridor. Every hand-off SDC leaves only
       the reset synchronizers' first stages unconstrained with the kit's
       Liberty as installed. Every arc of the four timing models equals
       flat timing within 0.01 ps (0.00062 ps at most), and no
       clock-to-output value lies before the earliest arrival at its output
       (6.4 to 79.0 ps after it at FF).
     - ``make views check-views`` on the layout of run 033-release-1.1 at
       c3c5140
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks pass. The checks frozen, antenna (no rules
       in the kit), rebuilt, levels, faults and record do not apply.
     - ``make signoff``, runs/signoff.csv
   * - release
     - ``signoff run --release`` passes
     - SIGNOFF PASS, 29 checks pass, record among them (17 of 17 items)
     - ``signoff run signoff/cotillion_mc.toml --release`` on the build
       folder of run 033-release-1.1

The SRAM views are typical only, so every SRAM timing figure and the SRAMs'
share of power and IR drop are estimates.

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

``make signoff`` runs synthesis, the floorplan, macros, pins, power grid,
scan, placement, clock trees, global and detailed route, the sign-off
command's extraction and the timing ECO, fill and GDS, then the full
sign-off command and the project's checks on the final database. Each stage
restarts from the last database whose inputs changed by content. The flow
is pinned at 12 threads since run 032-release-1.1-build.

The flow took 66 minutes from an empty build folder to GDS in run
033-release-1.1, with one ECO round, and the sign-off command 19 minutes
more. The release run took about 20 minutes on 8 threads beside the views.
On another machine run 032-release-1.1-build took about 2 hours for the same
flow, and run 027-clean-signoff 4 hours on 8 threads with two ECO rounds. A
release is made only from a run of the third command that ends in SIGNOFF
PASS, on the same build folder as the views.

No other make may run on a build folder while a flow runs in it. A make from
another checkout records the stages' inputs under other paths and remakes
them (run 033-release-1.1).

The other targets are these:

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
       ``make global-route``, ``make route``, ``make eco``, ``make final``,
       ``make gds``
     - the flow by stage
   * - ``make timing``, ``make cts-timing``, ``make global-route-timing``
     - timing at SS and FF in both modes, one corner a session
   * - ``make rc-correlation``
     - the placement and global-route estimates against a sign-off SPEF of
       a routed database (``DATABASE=``, ``SPEF_SS=``), failing beyond 10 ps
       of clock arrival or of mean slack over the 20 worst endpoints (run
       022-rc-correlation)
   * - ``make model``
     - the Murphi models (installs Debian's rumur), outside CI
   * - ``make mutant-proofs``
     - the proofs that the two surviving mutants change no port, and their
       runs on bad inputs (SymbiYosys), outside CI
   * - ``make project-checks``
     - scan shift, targets, clock tree, keep-out and the netlist X check on
       the final database (``CHECK_DB=`` for another), and the mutant proofs
   * - ``make signoff SIGNOFF_ARGS=--record``
     - the same as ``make signoff``, and renews runs/signoff.csv
   * - ``make views``, ``make check-views``
     - the hand-off views (GDS, LEF, Liberty of the func and shift modes at
       SS and FF, netlist, SPEF, SDC of both modes) in build/views, and
       their check, which includes ``make check-models``, each model
       against flat timing (Integration of cotillion_mc)
   * - ``make check-abstract``, ``make check-views-closed``
     - the abstract's items of the views check alone (``VIEWS_DB=`` for a
       layout without the other views), and the same on copies of the LEF
       with the site closed on M7 or M8 or the corridor on M9, each of which
       must fail
   * - ``make pin-table``
     - the pin tables of Integration of cotillion_mc from the LEF
   * - ``make site-report``
     - every shape of the final database over the monitor site
   * - ``make views-readback``, ``make readback-sdc``
     - each hand-off SDC and each SDC of the flow's sessions read back with
       the kit's Liberty as installed, failing on an unconstrained endpoint
       beyond the reset synchronizers' first stages, and the same for any
       one SDC (``READBACK_SDC=``)
   * - ``make hold-buffers``
     - each hold buffer of a database (``HOLD_DB=``, the final one by
       default, on the sign-off run's FF SPEF) classed by path (scan input,
       input port, register, reset, SRAM, gate, output) and by the mode
       whose hold slack binds, with a TSV of every buffer (run
       034-hold-buffers)
   * - ``make check-models-perturbed``
     - the model check on a copy of a model with two arcs moved by 3 ps and
       a copy of its flat values with one earliest arrival moved after the
       model, which must fail on those three alone

Known weaknesses
----------------

Each weakness below names the run or the document that shows it. Those
under Layout and views and under Verification and flow were found on the
layout of release 1.2 (run 039-release-1.2), and a figure measured on
release 1.1's layout says so.

Release 1.3.1
~~~~~~~~~~~~~

These are known of release 1.3.1 (run 043-release-1.3.1). Those of release
1.3 below hold for it too, but for the clock trees, and the items under
Layout and views and Verification and flow hold where they concern the flow
and the checks.

* ``make signoff`` from the new clone failed the record check alone, since
  the power on the workload (47.73 mW) lay 2.1% under release 1.3's
  recorded 48.76 mW. ``--record`` renewed runs/signoff.csv on the same
  build folder, and the release run then passed the record check. A second
  ``make signoff`` from a new clone of df9ce81 gave SIGNOFF PASS with 30
  checks on a layout that differs from routing on (run 043-release-1.3.1).
* The ECO round logs a line for each round of useful skew only when it
  delays a register, so the release build's log does not say how many
  registers the skew limit held back. The final layout holds no delay
  buffer of the round.
* The release layout and an earlier trial of the same scripts on release
  1.3's placement gave equal figures at every stage, but their databases
  differ from the tree stage on, and the second build's routed database
  missed setup by 7.1 ps where the release's missed by 6.7 ps, so the flow
  is still not known to repeat from the tree stage on at 12 threads.
* flow/cts.tcl walks the tree below a net in two nearly equal procedures
  (ungated_nets and ungated_nets_below), besides walk_clock, and computes
  the unpadded arrivals twice. They were left as the release layout was
  built, since a rewrite would need another build to show that the tree
  stays the same.

Release 1.3
~~~~~~~~~~~

These are known of release 1.3 (run 042-release-1.3). The items under
Layout and views and Verification and flow hold for it too where they
concern the flow and the checks.

* The locked testbench as it stands fails all twelve runs at its first read
  of ID, which reads 0x434D0204 where revision 1's 0x434D0104 is expected.
  The sign-off bench is the locked testbench with tests/tb.patch applied,
  and the patch is the project's own, not locked.
* No test fails without the read half of the csr.v mend, since a read
  changes no register and the slave's answer to a read that the port gate
  hid never reaches the port. The column cases of piece_edges pass without
  the mends as well, since the column match was already wide enough.
* The first job of piece_edges is the failing job as reported, but at
  (640, 480) it lies outside the bench's 128x128 chroma frame, so every
  reference sample is the frame corner's, and it uses slot 6 where the
  report had slot 2, since the cases keep 10-bit jobs on slots 4 to 7. The
  same piece inside the frame is in the case too.
* The axil_reset sweep expects a write whose handshake the pins show at
  edges 1 to 3 of an ``axil_rst_n`` reset to be performed. Interface of
  cotillion_mc (Resets, Where requests meet) implies this without stating
  it.
* The bench drives the AXI4-Lite pins in those resets by writing the
  master's drive registers, and drives them again 1 ps after
  ``axil_rst_n`` falls, which can leave a glitch up to 1 ps wide.
* Its clock trees are later and more skewed than release 1.2.1's: 429.7
  and 439.4 ps of mean insertion on clk and axil_clk and 86.4 ps of skew
  on clk at SS. Release 1.3.1 is the layout that mends them (run
  043-release-1.3.1).
* The tree stage does not repeat at 12 threads: a second build of the same
  commit matched through placement, differed from the tree stage on, and
  needed a second ECO round, in which it was stopped (run 042-release-1.3).
* The reset X check's bench dropped ``s_axil_arvalid`` before its handshake
  edge until ee2f421, so the netlist check of the release's ``make
  signoff`` ended at its time-out, and passed when repeated with the bench
  mended on the same netlist.

Revision 2 in metal
~~~~~~~~~~~~~~~~~~~

These are known of release 1.2.1 (runs 040-revision-2-trial and
041-release-1.2.1). The items below for release 1.2 hold for its base too.

* The base that ``make signoff`` rebuilds is not release 1.2's layout: the
  tree stage's detailed placement mirrored one cell more at 12 threads and
  every later stage differs (59 of 773,764 components, all hold buffers and
  fillers, and the routing of most nets). So release 1.2.1 is named by its
  own checksums, and a rebuild elsewhere may choose other nets by query and
  route them differently.
* The ECO's detailed route stopped on a pin without access point of an
  unchanged net (the scan enable net7928) in both release builds, and a
  second route in the same session left 33 shorts. The stage now starts
  again from the base with that net routed too. The cause of the shorts
  was inferred, not traced.
* The sign-off command's mutant draw held no mutant in the new logic. The
  hand mutations made while the test patch was written were each caught,
  but no script of them is kept.
* A blend fault (bit 3) and a descriptor failure at one clk edge while bits
  3:0 are zero load the blend's tag and leave bit 4 at 0 (Interface of
  cotillion_mc, section ERROR and ERROR_TAG). No bench run reaches bit 3.
* The test patch does not repeat the set-wins sweep with a W1C that clears
  some of bits 3:0 at the clear edge, reads no ERROR_TAG in the rst_n
  sweep, and checks no failure during an axil_rst_n reset on its own.
* The hold stage (flow/eco_hold.tcl) ran only on the scratch copy, with a
  margin that made it mend two paths; the release needed no mending.
* checks/spares.py cannot tell a planned use of a spare from an accidental
  one, does not look for loops through spares in use, and does not check a
  used flip-flop's QN. Its 50 um bound applies only to cells that a spare in
  use lies nearer to than any free spare; a copy of the patched layout with
  nine free XNOR2 spares moved away failed it at 40.1 um, which a block-wide
  50 um would have passed.
* In the release make, the targets and keep-out checks of the patched
  layout failed for want of release 1.2's floorplan and the patched
  synthesis's database beside it. They passed on the same build after
  b152db9, which was not followed by another full ``make signoff``.
* ``make check-models DERATES=1`` was not run on the patched views.
  ``make check-views-closed`` and ``make check-models-perturbed`` were, and
  each failed only on what it moves (run 041-release-1.2.1).

Layout and views
~~~~~~~~~~~~~~~~

* The clock trees miss the derived targets of the specification at SS on
  the sign-off SPEF (run 043-release-1.3.1): 364.8 ps of mean insertion on
  clk and 365.9 ps on axil_clk against 350 ps, and 52.5 ps of skew on clk
  against 50 ps, with registers from 344.2 to 396.7 ps. The tree stage
  trims the builder's delay buffers down to the median unpadded arrival
  (331.5 ps), so most registers keep one delay buffer of about 24 ps. The
  latest registers lie on gated branches that keep one above an unpadded
  arrival near 360 ps, because a register below the same buffer would
  fall under that floor, and on lane 1's ``h_rounded`` branch, which
  arrives at 390 ps with none. The axil_clk tree is balanced to clk's
  mean, so its mean insertion misses the 350 ps as well. The insertion
  target on clk was missed by the trees of runs 019, 023, 025, 027, 032,
  033, 039, 041, 042 and 043 and the skew target by those of runs 019,
  023, 027, 032, 033, 039, 041, 042 and 043. The targets stand in
  signoff/pending, and ``make project-checks`` fails on
  checks/clock_tree.tcl. clk's latest insertion in the models lies 49.9 ps
  after axil_clk's at SS and 39.8 ps at FF in release 1.3.1 (55.2 and
  59.8 ps in release 1.2), so the top balances the two clock pins to the
  mean register arrivals, not to the latest insertions (Integration of
  cotillion_mc, section Clocks).
* The layout keeps 2,385 hold buffers (1.39% of cell area, run
  039-release-1.2), against 4,959 in release 1.1. ``make hold-buffers``
  classes them by path and mode: 798 sit on scan hops, 1,178 between
  ref_rsp_data and the shuffle's input register and 301 behind s_job_tdata.
  Of the 45 ps by which the input register appeared late on release 1.1's
  layout, 34.4 ps is the hold check's 5% derate on the two whole clock
  paths and 10.7 ps the leaf balance's overshoot (run 038-input-port-hold).
  Clocking the input register 25 ps earlier saved 414 of those buffers on release
  1.1's placement but added 8.6 ps of skew to the core tree, which already
  misses its target, so release 1.2 does not clock it earlier. About 1,000 of the
  ref_rsp_data buffers and 260 of the s_job_tdata buffers would stay with
  any tree, within the port budgets and minimum input delays of the
  specification. The flow's shift-mode sessions refer the ports to the
  ungated registers only, because OpenSTA passes no clock through the gates
  with test_mode held at 1, so their hold repair adds buffers that the
  sign-off command's shift mode does not need (run 038-input-port-hold).
* The worst port register of clk is a spare flip-flop at the head of a
  chain, whose SI is a scan_in port: 38.1 ps after the mean at SS against
  the limit of 44.45 ps (18.4 ps in release 1.1). No chain ends on a spare,
  but a chain may begin on one (run 039-release-1.2).
* The static IR drop rose from 0.83% to 1.15% on VDD and from 0.84% to
  0.99% on VSS, still under 3%, with its peak at a clock delay buffer near
  the luma bank channel (run 039-release-1.2). The cause was not traced.
* The 87 spare flip-flops are clocked in every cycle, about 1.4 uW each at
  TT by their Liberty tables, and the tree has leaf buffers for them
  (Specification of cotillion_mc, section Spare cells).
* The spares were reached in metal alone on a trial layout of release 1.1's
  floorplan with two spare flip-flops in each cluster, not on the layout of
  release 1.2, and only the first spare of each kind in one cluster was
  wired. The patched trial was not timed (run 036-spare-cells).
* Each model's clock-to-output table is the latest arrival at the pin, so a
  top that checks hold on a path from a block output reads the latest
  arrival where the earliest applies. ``make check-models`` times the
  earliest arrival too. On the layout of release 1.2 the models lie 6.1 to
  83.7 ps after it at FF and 12.6 to 155.2 ps at SS (run 039-release-1.2).
  On the layout of release 1.1 they lay 6.4 to 79.0 ps after it at FF and
  12.7 to 149.9 ps at SS, up to 79.0 ps at FF on
  ref_req_addr, and most on ref_req_addr, s_job_tready and m_pred_tvalid,
  which several registers reach (Integration of cotillion_mc, section
  Timing models). On the layout of run 029-rebuild-new-machine three outputs
  with one register were traced, with 7.3 to 9.4 ps at FF, of which 4.5 to
  7.3 ps lay at the register's clock pin, whose earliest arrival lies below
  its latest for a reason not traced. The reset inputs are bounded in the
  block without clock latency, which a model cannot express, so a top that
  bounds them the same way must use the flat figures.
* The models carry no on-chip variation. The top applies its own derates,
  which must cover the 20 to 43 ps by which the mode's 5% derates move the
  setup and hold values at SS on release 1.2's models (20 to 50 ps on
  release 1.1's, runs 039-release-1.2 and 033-release-1.1, and Integration
  of cotillion_mc, section Timing models).
* The sign-off command times the shift mode with test_mode held at 1, as
  constraints/shift.sdc has it, on a copy of the kit's sequential Liberty in
  which the clock gates' conditional CLK to GCLK arc has no ``when``. It
  therefore times every register (26,822 setup endpoints in each mode and
  corner, all 12,813 scan inputs among them, run 033-release-1.1). With the
  kit's Liberty as installed, the same file leaves 19,478 endpoints untimed
  in OpenSTA on the layout of run 033-release-1.1, and the hand-off shift
  SDC of release 1.0 left 20,345 so on its own layout. Since release 1.0.1
  the hand-off shift SDC drives test_mode from the tester, as the flow's
  shift sessions do, so its figures differ slightly from the command's, and
  ``make views-readback`` fails any hand-off SDC that leaves an endpoint
  untimed beyond the reset synchronizers' first stages (run
  028-release-1.0.1, and Integration of cotillion_mc, section Constraints).
* The abstract leaves the monitor site open on M1 to M7 and on M8 and M9
  off the block's straps, with an M9 corridor from the south edge, so the
  SoC reaches the monitor from its own M9 (Integration of cotillion_mc,
  section Monitor site). ``make check-views`` passed its site, window and
  corridor items on the abstract and the final database of run
  033-release-1.1, and each copy of that abstract with the site closed on
  M7 or M8, or the corridor closed on M9, failed its own item alone (``make
  check-views-closed``). No route to the monitor has been made, because
  there is no monitor view.
* The SRAMs' clock power follows their access rate. The 48.72 mW of release
  1.1 is measured on the workload, whose blocks are luma only. At the obmc
  bench run's SRAM duties the SRAM clock pins alone would draw about
  0.75 mW more (Integration of cotillion_mc, section Power and IR drop).
* Register groups of four bits or fewer hold their value through a
  multiplexer instead of a clock gate. The shuffle's input register, the
  label registers and pred_out's head take their enables late in the cycle,
  so they are ungated or held by multiplexers too (run 031-power-by-group,
  and Specification of cotillion_mc, section Clocks, resets and modes).
* LANES 3 and 5 elaborate and synthesize but give wrong units, because the
  control units assume four-wide strips (run 010-lanes-sweep). The release
  holds LANES at 4, and the row stands in signoff/pending.
* The fakeram Liberty views are typical only, so every SRAM timing figure,
  and the SRAMs' share of power and IR drop, is an estimate.

Verification and flow
~~~~~~~~~~~~~~~~~~~~~

* The sign-off command's rtl comparison proves 12,711 of 12,745 registers'
  next states in run 039-release-1.2 (12,682 of 12,716 in run
  033-release-1.1). 34 of 38,826 compare points (38,881), the
  filter lanes' partial sums among them, rest on 20,000 random cycles, in
  which no difference was seen. The comparison holds scan_en and test_mode
  at 0, so the 16 scan_out outputs and the shift path are not compared.
* Two mutants survive the sign-off command's mutants check: bit 0 of an
  above neighbor offset in job_queue's comparison for the selection start,
  and bit 0 of the decremented reader count of the scoreboard's Cr above
  span 11. ``make mutant-proofs`` proves by induction that neither changes
  a port (checks/README.rst, run 021-surviving-mutants). The command
  counted both as survivors in run 033-release-1.1, within its bars (29 of
  30 and 19 of 20). In run 039-release-1.2 the command set the job_queue
  mutant aside (mutants/mutants.csv: "set aside") and counted 30 of 30 and
  19 of 20, so only the scoreboard's survives; why the verdict changed
  with the smaller design was not found.
* The model of the scoreboard's own claim and release rules
  (park_rtl_rules) has two spans of one bank. Chroma, the span-base
  rotation and luma write pairing are left out (Protocol models).
* Span bases that never advance change no unit, only the timing. Since
  cfaf2c8 the obmc run times its first two passes against the cycle model
  (run 044-span-base-test), under nominal conditions and on the obmc case's
  jobs alone, so a stall that shows only under other cache latencies,
  back-pressure or another order of blocks is not seen by it.
* Since the SRAM clocks are gated (run 032-release-1.1-build), an idle SRAM
  holds its last read data instead of the model's unknown value, so the
  bench no longer shows a read that uses a bank's data in a cycle after no
  access. The RTL forces the park sample to zero in such cycles
  (Specification of cotillion_mc, section SRAM clocking).
* The ECO's partial reroute on the routed database stopped twice in run
  025-signoff-build with DRT-1231 on pins of untouched nets, one of them
  with no changed cell within 3 um. The ECO therefore routes every signal
  net again from its guides, which costs the time of a full detailed route
  each round (19 minutes in run 033-release-1.1), and its session cannot
  see the new route's slack. In run 027-clean-signoff the first round read
  +10.0 ps of setup in its session and -6.4 ps on its own extraction, and a
  second round was needed. In runs 032 and 033 the first round met every
  check on its own extraction. The ECO still keeps a clear site beside new
  cells and counts the neighbors' nets, from the two attempts before, and
  neither was shown to help.
* ``make signoff`` does not repeat a layout exactly on another machine
  (runs 029-rebuild-new-machine and 033-release-1.1, see Release history),
  so a release is named by its build folder's checksums as well as by its
  commits.

Release record
--------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.3.1
   * - commits
     - layout and views of e671ddc, built by ``make signoff`` and ``make
       views check-views`` from a new clone with an empty build folder;
       record and release runs of df9ce81 on the same build folder (the two
       commits differ in runs/signoff.csv and signoff/pending alone);
       documents at the commit that adds run 043's record
   * - layout
     - 6_final.odb ec43cff9..., 6_final.gds 5a7adc81... (run
       043-release-1.3.1 gives them in full)
   * - ``make signoff``
     - SIGNOFF FAIL on the record check alone (power 47.725 mW against
       48.762 recorded, 2.1% lower), 29 checks passed with lock 3 of 3 and
       faults 2 of 2; the project's checks pass but the clock tree check
       (364.8 and 365.9 ps of insertion, 52.5 ps of skew); a second build
       from a new clone of df9ce81: SIGNOFF PASS, 30 checks with record 17
       of 17, on a layout that is not the release
   * - ``signoff run signoff/cotillion_mc.toml --record``
     - SIGNOFF PASS, 29 checks, runs/signoff.csv renewed (27 minutes on
       10 threads)
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - SIGNOFF PASS: 30 checks, lock 3 of 3, faults 2 of 2 and record 17
       of 17 among them, frozen, antenna, rebuilt and levels do not apply
       (30 minutes on 8 threads, beside a second build)
   * - ``make check-views``
     - 46 of 46 items of checks/views.tcl, 6 of 6 judging readback runs and
       4 of 4 models pass; ``make check-views-closed`` and ``make
       check-models-perturbed`` fail only on what they move
   * - open
     - the clock tree's derived targets and LANES 3 and 5 (signoff/pending);
       the locked testbench as it stands (``make bench-locked``)

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
   * - commits
     - layout of f5e2a80 (flow inputs equal by content, built from an empty
       build folder); the netlist X check, record run, release run and
       views check of ee2f421 on the same build folder, the views written
       at f5e2a80; documents at the commit
       that gives Integration of cotillion_mc release 1.3's figures
   * - layout
     - 6_final.odb bf1cedd0..., 6_final.gds eb967445... (run
       042-release-1.3 gives them in full)
   * - ``make signoff``
     - SIGNOFF PASS, 30 checks with lock 3 of 3, faults 2 of 2 and record
       17 of 17 against release 1.2.1's figures; the project's checks pass
       but the clock tree check (429.7 and 439.4 ps of insertion, 86.4 ps of
       skew) and the netlist X check, which timed out on its bench's
       dropped valid and passed after ee2f421; at 48da1dc every project
       check passed again but the clock tree check
   * - ``signoff run signoff/cotillion_mc.toml --record``
     - SIGNOFF PASS, 29 checks, runs/signoff.csv renewed (27 minutes on
       10 threads)
   * - ``signoff run signoff/cotillion_mc.toml --release``
     - SIGNOFF PASS: 30 checks, lock 3 of 3, faults 2 of 2 and record 17
       of 17 among them, frozen, antenna, rebuilt and levels do not apply
       (25 minutes on 10 threads, beside the views)
   * - ``make check-views``
     - 46 of 46 items of checks/views.tcl, 6 of 6 judging readback runs and
       4 of 4 models pass (58 minutes on 4 threads, views written at
       f5e2a80 and checked at ee2f421)
   * - open
     - the clock tree's derived targets and LANES 3 and 5 (signoff/pending);
       the locked testbench as it stands (``make bench-locked``)

.. list-table::
   :header-rows: 1

   * - item
     - 1.2.1
   * - commits
     - layout of a22e95a on a base built by a new clone of 9856491, whose
       base flow is that of d0d9bb0 (release 1.2); checks and views of
       efcefc8 on the same build; documents at the commit that adds this
       table's figures
   * - layout
     - 6_final.odb 2a05745a..., 6_final.gds fa6cca7a... on the base
       6_final.odb 926e3320..., 6_final.gds 3fd0f292... (release 1.2:
       a9dc41f4... and 280bc159...)
   * - ``make signoff SIGNOFF_ARGS=--record``
     - signoff/cotillion_mc.toml on the base: SIGNOFF PASS, 28 checks with
       lock 3 of 3; signoff/cotillion_mc_eco.toml on the change: SIGNOFF
       PASS, 29 checks with lock 2 of 2 and frozen 10 of 10 (run
       041-release-1.2.1); the project's checks pass on both layouts but
       the clock tree check (411.0 and 408.5 ps of insertion, 57.3 ps of
       skew)
   * - ``signoff run signoff/cotillion_mc_eco.toml --release``
     - SIGNOFF PASS: 30 checks, record 17 of 17 and frozen 10 of 10 among
       them, antenna, rebuilt, levels and faults do not apply (21 minutes
       on 8 threads); on the rebuilt base,
       ``signoff run signoff/cotillion_mc.toml --release``: SIGNOFF PASS,
       29 checks with record 17 of 17 (22 minutes on 6 threads)
   * - ``make eco-views``
     - 46 of 46 items of checks/views.tcl, 6 of 6 judging readback runs and
       4 of 4 models pass on the patched views
   * - open
     - the clock tree's derived targets and LANES 3 and 5 (signoff/pending)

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
     - section Results of release 1.1 (run 033-release-1.1), and the
       README's table at commit 1f73a00
     - the README's table at commit 925f321, from run 027-clean-signoff
     - the README's table at commit aa2f1bd, from the same run
