Release 1.3: revision 2 in the RTL, and two faults of release 1.2.1 mended
==========================================================================

Release 1.3 is a new layout of the RTL of f5e2a80: revision 2 of the register map, which release
1.2.1 made in metal, now in rtl/csr.v, and two mends. pred_out.v forms a piece row's target row
as a 3-bit sum, so the rows of a piece at row 2 that is four rows tall fall outside a 4x4 pieces
unit rather than landing on its rows 0 and 1. csr.v takes a read or write only where the valids
that reach it through the port gate are still high in its accept state, so a write first seen at
edge 3 of an ``axil_rst_n`` reset, whose ready the gate hid, is dropped rather than performed at
edge 4. The flow, constraints and floorplan are those of release 1.2.

Tests
-----

The locked testbench is run with tests/tb.patch applied (``make bench-sources``), which holds
revision 2's tests and two more checks. The pieces run also loads the new case
tests/cases/piece_edges (29 jobs, 40 units from model/gen_cases.py), and the axil_reset run ends
with nineteen more ``axil_rst_n`` resets, with reads and W1C writes offered at the edges where the
port gate closes. On the RTL without the mends, with revision 2, the bench gave 14 of 16::

    fail run/test=pieces: BENCH FAIL pieces: 8 units differ from piece_edges/expect.hex (cycle 1271)
    fail run/test=axil_reset: BENCH FAIL axil_reset: a write first seen at edge 3 of axil_rst_n
        and held through edge 4: ERROR 00000000 response 0 after the release, expected 01, since
        the pins showed no write handshake (cycle 15838)

With the mends it gave 16 of 16. The sign-off command's faults check plants each fault again
from tests/faults/ and passed 2 of 2, each caught by its own run. The column cases of piece_edges
pass without the mends too, since the column match was already 3 bits wide, and no test fails
without the read half of the csr.v mend, because a read changes no register.

The locked testbench as it stands (``make bench-locked``) fails all twelve runs at its first read
of ID, which gives 0x434D0204 where revision 1's 0x434D0104 is expected::

    fail run/test=workload: BENCH FAIL axi4-lite: reset values: register 000 reads 434d0204,
        expected 434d0104 under mask ffffffff (at 36000)

That is a listed miss of this release, since the testbench is locked and revision 2 changed ID.

Build
-----

The release layout was built from an empty build folder, build/ linked to a new folder, on the
flow's 12 threads, in the project's checkout while its flow inputs equalled those of f5e2a80 by
content (every stage's input record). Only files outside the flow's inputs changed while it ran:
tests, documents, the Makefile's bench rules, and the extraction rule's design file (2227992),
which names design.json in place of the patched bench's copy, whose design part is the same. It
took 72 minutes to GDS. The routed database missed setup by 34.8 ps on its extraction, the ECO
round's useful skew delayed 48 registers (45, 2 and 1 in its three rounds, against 12 in release
1.2), and the round met every check on its own extraction (setup +5.1 ps, hold +7.5 ps), so there
was no second round. ``make signoff`` on it then gave, in 23 minutes::

    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=76770
    die_area_um2=41159 core_area_um2=39420 cell_area_um2=12532 wire_length_um=4.2989e+05
    power_mw=48.762 period_ns=0.889 setup_slack_ns=0.005119 hold_slack_ns=0.007502
    timed_endpoints=52980 exceptions=12 excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with lock 3 of 3, faults 2 of 2 and record 17 of 17 (against release 1.2.1's figures). The
project's checks passed but the clock tree check (below) and checks/xcheck on the netlist, which
ended at its 900 s time-out. Its bench dropped ``s_axil_arvalid`` before the handshake edge of its
ID read, which the old slave answered and the mended one rightly drops, so it waited for a read
response that never came. With the valid held through that edge (ee2f421) the check passed on
the same netlist, and on the RTL in 2.6 s.

On the same build folder at ee2f421, ``signoff run signoff/cotillion_mc.toml --record`` renewed
runs/signoff.csv (SIGNOFF PASS, 29 checks, record not compared; 27 minutes on 10 threads), and
``signoff run signoff/cotillion_mc.toml --release`` then gave, in 25 minutes on 10 threads beside
the views::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cotillion_mc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of both runs equalled that of the first. ``make -k project-checks`` at 48da1dc on the same build then passed
every check but the clock tree check: scan (16 chains, 883 shifts), targets, spares, keep-out,
the netlist X check and the mutant proofs (10 of 10 as expected), in 8 minutes.

The layout is named by its SHA-256 checksums::

    build/flow/6_final.odb  bf1cedd0b17f1e8b9309a876e454f9a0d9be95ab9b4a60a9a17eb21a99c00e86
    build/flow/6_final.gds  eb967445c36ef9ad7e643ea16dee6674ef3d779e0ce4fb1387b607895a6c4929
    build/flow/1_synth.v    56151f076ddc7176c8bdd8baeb081fae2772d1202b8294eab26415e873a0da74

A second build of f5e2a80, by ``make signoff SIGNOFF_ARGS=--record`` in a new clone beside the
locked copy with an empty build folder, matched the first byte for byte through 3_place.odb and
differed from 4_cts.odb on, as in record 040. Its useful skew delayed 50 registers (41 and 9),
and its first ECO round missed setup by 2.9 ps on its own extraction, so a second round started.
That build was stopped in its second round, to give its cores to the release's views and record
run, and was not signed off.

.. list-table:: Release 1.2.1 (record 041) and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - setup at SS, worst path
     - +9.3 ps
     - +5.1 ps, u_filter_coeff v_coeff[56] to lane 1's v_partial row 15
   * - hold at FF, TT and SS
     - +7.5 ps at FF
     - +7.5, +12.5, +18.2 ps (a scan path into u_compound first_pass[65] at FF,
       scan_in[15] into u_csr clear_mask[0] at TT and SS)
   * - power on the workload at TT
     - 48.20 mW
     - 48.76 mW
   * - clock network, sequential, combinational, leakage
     - 11.02, 8.95, 9.13, 0.81 mW (release 1.2)
     - 11.63, 8.97, 9.06, 0.81 mW
   * - synthesized cells, registers
     - 77,111, 12,608
     - 76,770, 12,608
   * - placed cells, standard-cell area, hold buffers
     - 82,649, 12,528.5 um2, 2,384
     - 82,675, 12,531.6 um2, 2,585
   * - signal wire, vias
     - 428,028 um, 816,887
     - 429,886 um, 816,110
   * - static IR drop, VDD
     - 1.148%
     - 0.934%
   * - clock slew at TT, clk port register skew at SS
     - 40.2 ps, 39.3 ps
     - 50.2 ps, 20.8 ps
   * - clk and axil_clk mean insertion, clk skew at SS
     - 411.0, 408.5, 57.3 ps
     - 429.7, 439.4, 86.4 ps
   * - spare cells in use, worst reach
     - 19, 39.6 um
     - 0, 23.2 um
   * - lines, branches covered
     - 99.49%, 98.58%
     - 99.49%, 98.59%
   * - mutants caught
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The one mutant of the general draw that survived is bit 0 of ``n_offset[above_slot]`` stuck at
0 in job_queue.v, which checks/mutants/prove shows to change no port (``make mutant-proofs``);
in release 1.2.1 the command's own proof had replaced it.

Clock trees
-----------

The project's clock tree check fails as before, and by more: 429.7 ps of mean insertion on clk
and 439.4 ps on axil_clk against 350 ps, and 86.4 ps of skew on clk against 50 ps. At global
route the clk tree spread over 409.6 to 450.8 ps (skew 41.2 ps). The rest comes from the useful
skew of the ECO round, whose delayed registers reach 495.2 ps at sign-off, against 12 such
registers in release 1.2. The signoff clocks check, which measures the port registers' skew
against the mean, passed with 20.8 ps against 44.5 ps. The larger skew follows from the routed
database's setup miss of 34.8 ps, which the round met by delaying 48 registers (-9.1 ps after its
first round of useful skew). That reading comes from the round's log and was not traced
further, and no attempt to lower the useful skew was made in this release.

Views
-----

``make check-views`` at ee2f421 on the same build folder (the abstract, netlist, GDS and SS SPEF
kept from a first ``make views`` at f5e2a80, stopped while the second build was meant to be the
release; no
view script differs between the two commits) passed in 58 minutes on 4 threads,
beside the record and release runs: 46 of 46 items of checks/views.tcl, 6 of 6 judging readback
runs and 4 of 4 models against flat timing. ``make check-views-closed`` failed each closed copy
of the abstract on the item that it closes alone, and ``make check-models-perturbed`` failed the
perturbed model on its three moved values alone, as both must.

Not run or not met
------------------

- The second build in a new clone was stopped in its second ECO round and not signed off, so
  ``make signoff`` from a new clone of this release's commit has not ended.
- ``make check-models DERATES=1`` and ``make model`` were not run for this release.
- The project's clock tree check fails (above), as it has in every release.
- The locked testbench as it stands fails all twelve runs (above); ``make bench-locked`` ran on
  the RTL of f5e2a80 in the checkout before that commit.
