Span base test: the obmc run timed against the cycle model
============================================================

Commit cfaf2c8 adds a check to the bench as signed off and a third planted fault. The RTL, the
constraints and the flow are release 1.3.1's (rtl/ unchanged since f5e2a80).

The gap
-------

job_queue keeps a park span base for each plane and side, reset with the job queue and advanced
by the quadrant's side after every overlapped quadrant (Specification of cotillion_mc, section
Park memories and scoreboard). With the reset condition of the base registers inverted::

    rtl/job_queue.v, in g_plane_base:  if (reset) begin   ->   if (!(reset)) begin

the bases are cleared at every write step, so they never advance, and every run of the bench
still passed. A span is written and read through the same base, so every unit is the same. Only
the timing moves: an OBMC block whose spans meet those of the block before it waits until that
block's readers have released them. The obmc run queued its three passes back to back, but
nothing timed them, and the workload's OBMC blocks lie eight jobs apart, too far to wait.

The test
--------

tests/tb.patch adds to the obmc run, after the stream drains: over the first two passes, with
overlap on throughout and nominal conditions (cache latency 20, ``m_pred_tready`` high), each
job's last unit must come at most its ``meta.hex`` cycle count after the last unit of the job
before it, from the second job of the first pass to the last job of the second. A scratch
session that printed every interval of the two passes on the RTL as it stands found each equal to
its cycle-model count. The run now prints::

    obmc: passes 1 and 2 took 57822 cycles from the last unit of their first job, the cycle model 57822

tests/faults/plane_base_reset.patch plants the fault, and signoff/cotillion_mc.toml lists it as
a third ``[[fault]]``, caught by ``bench:run/test=obmc``. With it planted::

    obmc: job 11 of pass 1 ended 170 cycles after the job before it, the cycle model 134
    obmc: job 12 of pass 1 ended 112 cycles after the job before it, the cycle model 106
    obmc: job 13 of pass 1 ended 432 cycles after the job before it, the cycle model 396
    obmc: job 16 of pass 1 ended 772 cycles after the job before it, the cycle model 736
    obmc: job 25 of pass 1 ended 77 cycles after the job before it, the cycle model 63
    ...
    obmc: passes 1 and 2 took 58078 cycles from the last unit of their first job, the cycle model 57822
    BENCH FAIL obmc: 10 jobs of passes 1 and 2 ended later than the cycle model's count (cycle 100730)

Runs
----

- ``signoff run signoff/cotillion_mc.toml --only lock,design,bench,faults`` in the main checkout
  at cfaf2c8: lock 3 of 3, design 14 of 14, bench 16 of 16, faults 3 of 3.
- .ci/run from a clean clone of cfaf2c8 with an empty environment: 6 of 6 steps in 922 s
  (15.4 minutes), beside the build below on 12 threads; bench 16 of 16, coverage 99.49% of lines
  and 98.59% of branches, mutants 29 of 30 and 19 of 20 in control, faults 3 of 3. Again from a
  clean clone of 0f78b2b (documents and a comment of the sign-off configuration changed since),
  with no other run on the machine: 6 of 6 steps in 1,072 s (17.9 minutes), the same four checks
  passing.
- ``make signoff`` from a new clone of cfaf2c8 beside the locked copy, with build/ linked to an
  empty folder, on the flow's 12 threads: 194 minutes in all, 134 to GDS. Synthesis and every
  stage through 3_place gave release 1.3.1's files byte for byte (1_synth.v 56151f07...,
  3_place.odb 71dc719c...), and the tree stage logged release 1.3.1's lines (three shuffle
  passes, 48 delay buffers trimmed, 96 leaf buffers, 8 AXI4-Lite root buffers). The routed
  database missed setup by 5.1 ps and hold by 13.9 ps on its extraction (6.7 ps of setup in
  release 1.3.1), and one ECO round, of 45 minutes, met every check on its own extraction. So the
  layout differs from release 1.3.1's from routing on (6_final.odb 5c434537..., 6_final.gds
  c75b8643...), as the release notes say of the flow, and it is not a release. The sign-off
  command gave::

    PASS  bench        16 of 16 items passed, 128 s
    PASS  gatesim      24 of 24 items passed, 781 s
    PASS  faults       3 of 3 items passed, 136 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_block_cycles=92 bench_workload_excess_cycles=0 synth_cells=76770
    die_area_um2=41159 core_area_um2=39420 cell_area_um2=12474 wire_length_um=4.2934e+05
    power_mw=47.727 period_ns=0.889 setup_slack_ns=0.01093 hold_slack_ns=0.008872
    timed_endpoints=52980 exceptions=12 excepted_endpoints=20 max_delays_ns=7.667
    SIGNOFF PASS cotillion_mc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  The obmc run printed the line above in the bench and in each of gatesim's eight obmc runs (the
  synthesized and the final netlist, from three random starts and from all ones). The project's
  checks passed but the clock tree check, which failed as the pending row says: clk 365.7 ps of
  mean insertion and 52.2 ps of skew, axil_clk 366.0 ps, at SS on the sign-off SPEF (release
  1.3.1: 364.8, 52.5 and 365.9 ps). Scan 16 chains and 883 shifts, 2,366 hold buffers (1.38%),
  spares none in use, keep-out, the netlist X check and the mutant proofs (10 of 10 as expected)
  passed. The make therefore ended with the clock tree check's failure alone.

Not run
-------

- The hand-off views (``make views check-views``): the layout above is not a release, and
  release 1.3.1's views are those of run 043-release-1.3.1.
- ``signoff run --release`` on this build, ``make bench-locked`` (the locked testbench as it
  stands, unchanged by this commit, still fails at its first read of ID), ``make check-models
  DERATES=1`` and ``make model``.

Limits of the test
------------------

The check times only the obmc case's jobs, under nominal conditions, over the two passes whose
jobs are all accepted with overlap on. A fault whose stall shows only under other cache
latencies, back-pressure or another order of blocks is not seen by it. It compares each interval
with the cycle model's count, which the RTL meets exactly today, so any change that makes an OBMC
job of this case one cycle slower fails the run.
