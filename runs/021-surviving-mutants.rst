Surviving mutants proved to change no port
==========================================

The sign-off command's mutants check was run on the RTL of 67e5ab5 with the configuration of
commit 8eb640b, on 4 threads::

    signoff run signoff/cotillion_mc.toml --only lock,design,bench,mutants --out build/mutants -j 4

It passed in 435 s (bench 74 s) with two survivors, the two that the README's known weaknesses
explained by reasoning alone::

    PASS  mutants      2 of 2 items passed, 435 s
            note: survivor 0 (all): rtl/job_queue.v:681: bit 0 of 'n_offset[above_slot]' stuck at 0,
                  in the logic of u_job_queue.above_start (Yosys's $bmux, pin Y, bit 0 of 8)
            note: survivor 107 (control): rtl/scoreboard.v:126: bit 0 of 'readers - 4'd1' stuck at 1,
                  in the logic of u_scoreboard.g_bank[4].g_span[11].g_used.readers (Yosys's $sub, pin Y, bit 0 of 4)

Of 30 mutants drawn over all modules 29 were caught and 3 more proved equivalent. Of 20 in
control logic 19 were caught. The command's own proof left both survivors undecided.

Cause
-----

Neither survivor can be caught by a test, because neither changes a port. The command's netlist
puts survivor 0 on the first of the two ``$bmux`` cells of line 681, the one in the comparison
``n_offset[above_slot] > quadrant_col``. An above neighbor is selected with a hit only when its
offset passed the descriptor checks (a multiple of 8 for luma, 4 for chroma), so bit 0 is already
0. The only odd offset that reaches the comparison belongs to a chroma 4x4, 4x8 or 8x4 block,
whose above neighbors are read and dropped. Its selection makes no hit, and the moved
``sel_col`` and ``sel_width`` are replaced at the next selection without being written.

Survivor 107 changes the count of a chroma above span, which job_queue always sets to 1. After
the release the mutated count stays at 1 where the original reaches 0, but the span is freed in
both. A later release of the free span then decrements nothing in the original and leaves 1 in
the mutant, so state and outputs agree.

Proofs
------

``make mutant-proofs`` (checks/mutants/prove, described in checks/README.rst) proves both
statements with SymbiYosys. Each survivor is written into a copy of its RTL file under
build/mutant-proofs, and a miter of the original and the copy asserts every output equal,
proved by 2-step induction with strengthening assertions. The scoreboard miter assumes one reader
for chroma above claims. A separate induction proves that on every claim output of job_queue,
and a SAT proof on the elaborated top shows that those outputs are the scoreboard's claim inputs.
Each proof is also run on a bad input: a mutant next to the survivor that does change a port, a
job_queue that gives chroma above spans two readers, and a wrong pairing of wires.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - expected
     - result
     - time (s)
   * - claim_wiring
     - cotillion_mc
     - pass
     - pass
     - 30
   * - claim_wiring_bad
     - claim_readers paired with read_weight[3:0]
     - fail
     - fail
     - 43
   * - readers
     - job_queue
     - pass
     - pass (induction)
     - 4
   * - readers_bad
     - job_queue with two chroma above readers
     - fail
     - fail at step 4
     - 4
   * - scoreboard
     - survivor 107
     - pass
     - pass (induction)
     - 21
   * - scoreboard_bad
     - Cb left span 2 with the same change
     - fail or unproved
     - unproved (induction fails on the span's reader count)
     - 13
   * - scoreboard_bad_ports
     - the same, bounded to 24 cycles, no strengthening
     - fail
     - fail at step 6, ``claim_pointer`` differs
     - 33
   * - job_queue
     - survivor 0
     - pass
     - pass (induction)
     - 134
   * - job_queue_bad
     - bit 3 of the same operand stuck at 0
     - fail or unproved
     - unproved (induction fails on ``sel_col`` and ``sel_width`` in the write state)
     - 104
   * - job_queue_bad_ports
     - the same, bounded to 24 cycles, no strengthening
     - fail
     - fail at step 9, ``offset_column`` and ``offset_local_column`` differ
     - 41

The script ended with ``PASS mutant proofs: 10 of 10 as expected`` after 7 min 8 s, on one
thread at a time.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all (command)
     - 29 of 30
     - 29 of 30
   * - mutants caught, control (command)
     - 19 of 20
     - 19 of 20
   * - survivors shown to change no port
     - 0 of 2 (by reasoning only)
     - 2 of 2 (make mutant-proofs)

Not covered
-----------

The sign-off figure is unchanged, because the command decides equivalence with its own proof and
takes no outside one. The mutants check was therefore not rerun. No bench case or vector was
added, since a mutant that changes no port cannot be caught by one.

The proofs use the command's terms: every register starts at zero, ``test_mode`` is held at 0,
and out-of-range part selects read as zero. The reader proof holds with ``test_mode`` free, and
its bad input fails through scan loading the table, not through a descriptor. Starts other than
zero, as in the gate-level runs, are not covered. ``gate_to_enable.py`` turns the clock gates
into register enables before the proof, and its rewrite is checked only by its own stops on
anything it does not handle. ``make mutant-proofs`` is not part of ``make check``, whose last
clean run took 26 minutes against the 20 minutes aimed at.
