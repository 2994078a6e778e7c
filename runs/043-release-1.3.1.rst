Release 1.3.1: clock trees
==========================

Release 1.3.1 is a new layout of release 1.3's RTL with a changed tree stage and ECO round
(e671ddc). Release 1.3's clock trees were later and more skewed than release 1.2.1's: 429.7 ps of
mean insertion on clk and 439.4 ps on axil_clk at SS, and 86.4 ps of skew on clk, against 411.0,
408.5 and 57.3 ps. Nothing in release 1.3's RTL changes needed the trees to change.

Cause
-----

The tree builder pads every branch with delay buffers to meet its deepest one, and the deepest
branch was the reference shuffle's. The tree stage inserts a buffer for the shuffle's 291 clock
pins before the tree is built, so that the shuffle's input register and rotation stages share one
branch. The builder hung that buffer on a leaf net of the main tree (level 5) and built three
more levels below it. A session that ran the tree stage on release 1.3's placement up to the
builder and the gated branch drive, and read the register arrivals at SS on the placement
estimate, gave::

    registers 12,636: arrival 392.8 to 451.4 ps, median 430.3 ps
    arrival less the builder's delay buffers above each register:
        median 330.9 ps, 90th percentile 337.1 ps, the shuffle's 770 registers 407.2 ps on average
        and up to 410.2 ps

So most registers carried three to eight of the builder's delay buffers (BUFx12, about 24 ps
each), and the mean insertion followed the shuffle branch rather than the depth of the tree. The
ECO round added the skew: the routed database missed setup by 34.8 ps on its extraction, and the
useful skew delayed 48 registers, up to 495.2 ps at sign-off, where the tree's latest register
had been at about 453 ps.

Fix
---

After the builder, the tree stage moves the shuffle buffer up to the ungated tree net whose
arrival brings the shuffle registers' mean to the median unpadded arrival of the other registers
(an unpadded arrival is a register's arrival less the builder's delay buffers above it). It then
removes the builder's delay buffers from the top down, in rounds, wherever every register below
stays at or after the median unpadded arrival of all registers. The SRAM taps, the leaf balance
and the AXI4-Lite root follow as before. The ECO round delays a register only where it stays within
45 ps of its clock's earliest register at SS, counting the delay buffer as 35 ps.

The tree stage of the release build logged::

    shuffle pass 1: 770 registers at 407.2 ps against 330.2 ps, hung on clknet_5_26_0_clk_root8269
    shuffle pass 2: 770 registers at 350.8 ps against 330.2 ps, hung on delaynet_64_clk
    shuffle pass 3: 770 registers at 341.3 ps against 330.2 ps, hung on clknet_1_1_0_clk_root8269
    delay buffer trim: 48 of the builder's delay buffers removed, floor 331.5 ps, registers from 338.9 to 392.8 ps
    leaf balance: 96 buffers, median 360.9 ps
    AXI4-Lite root: 8 delay buffers, mean arrival 373.4 ps at SS and 215.1 ps at FF against the core mean's 361.6 and 227.0 ps

Build
-----

A new clone of e671ddc beside the locked copy, with build/ linked to an empty folder, ran
``make signoff`` on the flow's 12 threads. Synthesis and every stage through 3_place gave release
1.3's databases byte for byte (1_synth.v 56151f07..., 3_place.odb 71dc719c...). The tree stage
inserted 2,348 hold buffers (2,537 in release 1.3), and at global route the trees read, on the
global-route estimate::

    clock      corner   sinks    min ps   mean ps    max ps   skew ps
    axil_clk   SS          59     367.0     373.0     377.1      10.1
    clk        SS       12636     344.4     359.1     387.4      43.0

against 447.7 ps on axil_clk and 409.6 to 450.8 ps (431.1 ps mean) on clk in release 1.3, with
setup +1.2 ps and hold -8.2 ps (-1.4 and -12.9 ps), 571,666 um of wire and no overflow. The routed
database missed setup by 6.7 ps on its extraction (34.8 ps in release 1.3). The ECO round delayed
no register: its log has no useful-skew line, since the first round found none to delay, and the
final layout holds no ``eco_clock_delay`` buffer. It resized 113 cells, inserted 134 hold buffers,
met every check on its own extraction (setup +10.9 ps, hold +7.3 ps) and needed no second round.
The flow took 75 minutes to GDS.

An earlier trial of the same scripts on a copy of release 1.3's placement, run stage by stage in a
scratch folder, gave the same tree stage log, the same figures at global route and after the ECO
round, and the same clock tree check lines on the round's extraction as the release build.

The layout is named by its SHA-256 checksums::

    build/flow/6_final.odb  ec43cff931a8fa63ff625ac7258ca4a01558d7d3e61ddb675bb2a082d09741a9
    build/flow/6_final.gds  5a7adc815a264d27e5b5f83ee12fc61a005dd8e2cd97395a5f94aeb951671cf3
    build/flow/1_synth.v    56151f076ddc7176c8bdd8baeb081fae2772d1202b8294eab26415e873a0da74

Clock tree check
----------------

checks/clock_tree.tcl on release 1.3's final database and its sign-off SPEF (run
042-release-1.3's build folder), before the change::

    clk       SS   12636 sinks, min  408.8 mean  429.7 max  495.2 ps
    insertion_clk          429.7 ps mean register arrival at SS         at most 350 ps           FAIL
    skew_clk               86.4 ps at SS                                at most 50 ps            FAIL
    axil_clk  SS      59 sinks, min  433.1 mean  439.4 max  443.3 ps
    insertion_axil_clk     439.4 ps mean register arrival at SS         at most 350 ps           FAIL
    skew_axil_clk          10.2 ps at SS                                at most 50 ps            PASS
    axil_balance_SS        axil_clk mean +9.7 ps from clk               within 25 ps             PASS
    axil_balance_FF        axil_clk mean -12.4 ps from clk              within 25 ps             PASS

and in this release's ``make signoff``, on its sign-off SPEF, after it::

    clk       SS   12636 sinks, min  344.2 mean  364.8 max  396.7 ps
    insertion_clk          364.8 ps mean register arrival at SS         at most 350 ps           FAIL
    skew_clk               52.5 ps at SS                                at most 50 ps            FAIL
    axil_clk  SS      59 sinks, min  359.4 mean  365.9 max  369.8 ps
    insertion_axil_clk     365.9 ps mean register arrival at SS         at most 350 ps           FAIL
    skew_axil_clk          10.4 ps at SS                                at most 50 ps            PASS
    axil_balance_SS        axil_clk mean +1.1 ps from clk               within 25 ps             PASS
    axil_balance_FF        axil_clk mean -17.6 ps from clk              within 25 ps             PASS

The SRAM clock pins lie 67.4 to 78.3 ps ahead of their driving registers at SS and 41.5 to 52.4 ps
at FF (53.3 to 73.0 and 31.2 to 48.0 ps in release 1.3), inside the 30 to 90 and 0 to 90 ps
windows. The three targets that release 1.3 missed are still missed, each by less: the insertion
by 14.8 and 15.9 ps, the skew by 2.5 ps. On the final database the latest registers (385 to
397 ps) lie on gated branches that keep one of the builder's delay buffers above an unpadded
arrival near 360 ps, because a register below the same buffer would fall under the trim's floor,
and on lane 1's ``h_rounded`` branch, which has none and arrives at 390 ps. The mean follows the
floor (331.5 ps) plus the one delay buffer that most registers keep, and the leaf balance's median
(360.9 ps). These readings come from a session that walked the final database's tree on the
extraction of the ECO round, outside the repository's scripts.

Sign-off
--------

``make signoff`` in the new clone took 109 minutes in all (75 to GDS). The sign-off command passed
every check but the record check, which failed on the power alone::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 47.725, recorded as 48.762 (within 0.975)
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=76770
    die_area_um2=41159 core_area_um2=39420 cell_area_um2=12474 wire_length_um=4.2926e+05
    power_mw=47.725 period_ns=0.889 setup_slack_ns=0.010864 hold_slack_ns=0.007345
    timed_endpoints=52980 exceptions=12 excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF FAIL cotillion_mc (not signed off): 29 passed; failed: record; not applicable: frozen,
    antenna, rebuilt, levels

with lock 3 of 3 and faults 2 of 2 among the 29. The layout draws 2.1% less power than release
1.3's, which lies outside the record's 2% either way. The project's checks passed but the clock
tree check (above): scan (16 chains, 883 shifts), targets (2,353 hold buffers, 1.38%), spares
(none in use, 23.2 um), keep-out, the netlist X check and the mutant proofs (10 of 10 as expected).
``signoff run signoff/cotillion_mc.toml --record`` on the same build folder then renewed
runs/signoff.csv (SIGNOFF PASS, 29 checks, 27 minutes on 10 threads beside the views), with every
figure equal to the first run's (df9ce81). ``signoff run signoff/cotillion_mc.toml --release`` at
df9ce81 on the same build folder then gave, in 30 minutes on 8 threads::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release 1.3 (record 042) and release 1.3.1
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.3.1
   * - setup at SS, worst path
     - +5.1 ps
     - +10.9 ps, ref_fetch's data walker ``queue_read`` to ``strip_unit_row[5]``
   * - hold at FF, TT and SS
     - +7.5, +12.5, +18.2 ps
     - +7.3, +15.7, +27.1 ps (u_csr ``unit_count_q[15]`` to ``s_axil_rdata[15]`` at
       FF, AXI4-Lite and scan inputs into u_csr ``clear_mask[0]`` at TT and SS)
   * - power on the workload at TT, clock network (flow/power_table.py)
     - 48.76 mW, 11.63 mW
     - 47.73 mW, 10.60 mW
   * - placed cells, standard-cell area, hold buffers
     - 82,675, 12,531.6 um2, 2,585
     - 82,180, 12,473.6 um2, 2,353
   * - signal wire, vias
     - 429,886 um, 816,110
     - 429,257 um, 813,026
   * - static IR drop, VDD
     - 0.934%
     - 0.935%
   * - clock slew at TT, clk port register skew at SS
     - 50.2 ps, 20.8 ps
     - 47.0 ps, 22.1 ps
   * - clk and axil_clk mean insertion, clk skew at SS
     - 429.7, 439.4, 86.4 ps
     - 364.8, 365.9, 52.5 ps
   * - registers delayed by the ECO's useful skew
     - 48
     - 0
   * - spare cells in use, worst reach
     - 0, 23.2 um
     - 0, 23.2 um
   * - lines, branches covered; mutants caught
     - 99.49%, 98.59%; 29 of 30, 19 of 20
     - 99.49%, 98.59%; 29 of 30, 19 of 20

Second build
------------

A second new clone, of df9ce81 with the renewed record, ran ``make signoff`` from an empty build
folder beside the release runs. It matched the release build through the tree stage's log and the
trees at global route, and its routed database missed setup by 7.1 ps on its extraction (6.7 ps in
the release build), so the layouts differ from routing on (6_final.odb 8f8d2626..., 6_final.gds
157abd30...). One ECO round met timing, and the sign-off command gave::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=12474 wire_length_um=4.2925e+05 power_mw=47.726
    setup_slack_ns=0.013049 hold_slack_ns=0.009104 ...
    SIGNOFF PASS cotillion_mc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The clock tree check on its sign-off SPEF gave 365.2 ps of mean insertion on clk, 52.6 ps of skew
and 366.0 ps on axil_clk, and the project's other checks passed as in the release build (scan 16
chains and 883 shifts, 2,362 hold buffers, spares none in use, the netlist X check, the mutant
proofs 10 of 10), so the make ended with the clock tree check's failure alone (117 minutes). This layout is not the release; it shows that ``make
signoff`` from a clean checkout of df9ce81 passes the sign-off command.

Views
-----

``make views check-views`` in the same clone, started once the GDS was written and run on 4
threads beside the sign-off runs, passed in 70 minutes: 46 of 46 items of checks/views.tcl, 6 of 6
judging readback runs and 4 of 4 models against flat timing. ``make check-views-closed`` failed
each closed copy of the abstract on the item that it closes alone, and ``make
check-models-perturbed`` failed the perturbed model on its moved values alone, as both must.

Not run or not met
------------------

- The clock tree check still fails three derived targets (above), each by less than in any
  earlier release. They stay in signoff/pending.
- The ECO round logs its useful skew only when it delays a register, so the release build's log
  does not say how many registers the skew limit held back.
- ``make check-models DERATES=1``, ``make model`` and ``make bench-locked`` were not run for this
  release. The RTL is release 1.3's, and the locked testbench still fails at its first read of ID.
