Revision 2 in metal on a scratch copy
=====================================

The stage flow/eco_revision.tcl (Integration of cotillion_mc, section Revision 2 in metal) was
first run on a scratch copy of release 1.2's final database of run 039-release-1.2 (6_final.odb
a9dc41f4...), by running the scripts with openroad directly into a scratch folder on 4 threads, and
the result was judged by the sign-off command with signoff/cotillion_mc_eco.toml pointed at that
folder. This trial is not a release. The release build is record 041.

Change
------

The stage found every term by query, as the plan names them::

    [INFO FLW-0209] next0: net8227          set: u_csr/_0373_       enable: u_csr/_0440_
    [INFO FLW-0209] zero: u_csr/_0374_      data8: u_csr/_0117_     address4_n: u_csr/_0417_
    [INFO FLW-0211] more takes eco_spare_00_05, 8.2 um from its pins at most
    [INFO FLW-0211] bit4 takes eco_spare_00_06, 23.4 um from its pins at most
    [INFO FLW-0211] id takes eco_spare_01_05, 33.0 um from its pins at most
    41 nets to route again: eco_rev2_data4 eco_rev2_data4_n ...
    [INFO FLW-0217] every cell keeps its master, place and orientation

The ID group's clusters 00_04 and 01_05 lie at the same distance, and this trial took 01_05 by the
order of the database. The stage now takes the lower column, then the lower row, as the design
review asks (item E14), so the release build takes 00_04. The first attempt stopped at once, because the database keeps the netlist's escaped brackets in
register names (``u_csr/error_q\[0\]$_DFF_P_``), and the stage now asks for them so. The incremental
detailed route then ran to 0 violations without a DRT-1231 stop, in 1,598 s on 4 threads with 17.0
GB at its peak. The 41 nets are the 18 new ones, 15 functional nets that gain or lose a pin and the 8
tie nets of the three clusters.

Timing and hold stage
---------------------

On the sign-off command's extraction of the result, the flow's timing check of the ECO rounds
(flow/eco_check.tcl) passed: setup +7.3 ps and hold +7.9 ps in the functional mode, hold +9.1 ps in
the shift mode, as in release 1.2. The new paths keep margin at FF: +35.9 ps of hold into the spare
flip-flop's D and +19.4 ps from its QN to ``s_axil_rdata[4]``, which the design review (item E8)
had estimated at -3.4 ps without wire. So the hold stage copied the change.

To try the hold stage on a layout without a miss, flow/eco_hold.tcl ran with HOLD_MARGIN=8.5, which
also mends paths that meet hold by less. Its first attempt stopped, because the timer names pins
without the escapes::

    [ERROR FLW-0222] hold miss at u_job_queue/g_intake[0].stored[15]$_DFF_P_/D, which is no instance pin

It now takes each pin's database object from the timer. The second attempt put the spare buffers
eco_spare_00_02_buf_0 and eco_spare_00_03_buf_0 in front of the two endpoints under 8.5 ps, routed
5 nets again with 0 violations in 1,356 s, kept every cell in place, and took the functional hold on
its own extraction from +7.9 to +9.1 ps. That database served only this trial.

Sign-off on the scratch copy
----------------------------

``signoff run signoff/cotillion_mc_eco.toml -D flow=SCRATCH -D base=RELEASE_1.2 -j 8`` on the change
(6_final of the scratch folder, written by flow/eco_final.tcl, and its GDS), with the patched RTL's
synthesis and the test patch as it stood then, gave 29 checks passed and one error: the record
check, since runs/signoff.csv had no row for the configuration yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 039-release-1.2)
     - scratch change
   * - setup at SS, hold at FF (ps)
     - +7.3, +8.0
     - +7.3, +7.9
   * - power on the workload at TT (mW)
     - 48.20
     - 48.205
   * - IR drop, VDD (%)
     - 1.15
     - 1.145
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted
     - n/a
     - 41
   * - bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - lines, branches covered (%)
     - 99.5, 98.6
     - 99.491, 98.582
   * - mutants caught
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - wire (um)
     - 427,612
     - 427,960

equiv proved 12,684 registers' next states equal to the patched synthesis, the spare flip-flop
matched to ``error_more_q``, and rtl proved all but 34 of 38,828 compare points, which rest on
random runs as in release 1.2. The frozen check passed 10 of 10 items with the base layers, ports,
pins, pin order, outline, clock tree and the layers above M7 unchanged. The mutants' draw held no
mutant in the new logic, and its survivors lie in the job queue and the scoreboard, as in release
1.2. checks/spares.py passed with 19 spares in use in three clusters, the largest distance to a free
spare being 39.6 um (nand2) against the 50 um of a patched block.

Rebuilt base
------------

A new clone of 9856491, whose flow inputs are those of release 1.2, rebuilt the base on 12 threads
from an empty build folder. Every stage through 3_place matched release 1.2's database byte for
byte, and the tree stage did not: its detailed placement mirrored 23,639 cells against 23,638 and
listed the SRAM trees in another order, so the tree stage is not repeatable at 12 threads. The
rebuilt final database (926e3320...) differs from release 1.2's in 59 of its 773,764 components, all
hold buffers and fillers, and in the routing of most nets. The release build, record 041, therefore
judges the change on that rebuilt base.
