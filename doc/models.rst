Protocol models
===============

Two Murphi models check the protocols of cotillion_mc before the RTL of
ref_fetch, scoreboard and park_ctrl is written. The credit link model covers
the messages between cotillion_mc and the reference cache, with a core reset
in flight. The park pipeline model covers the scoreboard, the park bank and
the pipe from the pins to the blend output, cycle by cycle. Both are checked
with rumur, whose generated C is compiled with ``-O2 -mcx16``.

``model/murphi/run.sh`` (``make model``) builds and checks the models, then
seeds eight faults and requires each to be caught. It exits non-zero on any
failure, including a missing rumur, a verifier without a summary and a run
past five minutes. Verifiers, traces and logs are written to
``build/models``. Every model advances in whole clock cycles: one rule fires
per cycle, and its parameters are the choices that the environment makes in
that cycle.

Results
-------

The figures are from one run of ``model/murphi/run.sh`` with 4 verifier
threads on the project's 15-core machine (13 runs, 73 s in all). Every model
finishes well under the five-minute limit, so none was cut down below the
sizes stated.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - result
     - states
     - rules fired
     - time (s)
   * - credit_link
     - pass
     - no error
     - 96,354
     - 1,706,832
     - 15
   * - park_pipeline
     - pass
     - no error
     - 152,737
     - 610,948
     - 6
   * - park_rtl_rules
     - pass
     - no error
     - 69,035
     - 276,140
     - 4
   * - park_rtl_rules_last_strip
     - pass
     - no error
     - 56,929
     - 227,716
     - 3
   * - park_rtl_rules_no_wait
     - pass
     - no error
     - 74,023
     - 296,092
     - 4
   * - credit_link_early_release
     - fail
     - invariant "credits restored after reset"
     - 71
     - 481
     - 0
   * - credit_link_ports_before_tree
     - fail
     - invariant "every request outstanding is held by the cache"
     - 208
     - 1,813
     - 0
   * - credit_link_credit_in_reset
     - fail
     - assertion "cache holds more than 8 credits"
     - 3,186
     - 26,208
     - 0
   * - park_pipeline_regions
     - fail
     - liveness "both blocks leave the blend"
     - 324
     - 1,296
     - 0
   * - park_pipeline_landing_bound
     - fail
     - assertion "first center result less than 8 cycles after the last
       park write"
     - 72,447
     - 271,676
     - 0
   * - park_pipeline_short_priming
     - fail
     - assertion "prefetch read less than 4 cycles after the last park
       write"
     - 70,921
     - 214,292
     - 1
   * - park_rtl_rules_unit_readers
     - fail
     - assertion "blend found an enabled span not ready"
     - 40,276
     - 154,560
     - 0
   * - park_rtl_rules_busy_claim
     - fail
     - assertion "park write by a job that does not hold the span"
     - 1,866
     - 5,544
     - 0

Most of the credit link time goes to the liveness proof, which rumur runs
after the state search. The counts of a seeded fault depend on which of the
4 threads finds the error first, so they change from run to run. The counts
of the passing runs do not change.

Credit link
-----------

Scope
~~~~~

The model holds the full link at its real size: 8 credits, a cache request
queue of 3, a cache return path of up to 8 words and the 7-stage front end.
On the reset side it holds the two synchronizer flops, the root and unit
levels of the reset tree and the port-gate register. In every cycle the
environment chooses whether cotillion_mc offers a request and the cache
takes it, whether the cache moves its oldest request into its return path
(spending a credit), whether it presents a word, and one reset event: rst_n
falls, rst_n falls and the cache flushes in the same cycle, the cache
flushes, or rst_n rises. rst_n can rise only after the flush and once the
reset has reached the tree root, which every reset of 4 cycles or more has
done. In a cycle in which rst_n changes, the environment also chooses
whether the first synchronizer flop takes the new level or keeps the old
one for a cycle.

A request carries an epoch bit, which flips as the units enter reset, and a
sequence number counted from the word that the data-side sequencer expects
next, so that states which differ only by a rotation of the numbers are one
state. Up to 11 requests can be outstanding, so the numbers never wrap
within a window. The sequencer takes a word only if the word has the
current epoch and number 0, and a word that arrives with no request
outstanding is an error. A credit is raised while a word is in stage 7, so
it is high in cycle t + 7 for a word at the pins in cycle t, and the cache
counts it at the end of that cycle. ref_req_valid, ref_rsp_credit and the
arriving words pass the port gate, which closes one cycle after the
synchronizer output shows the reset and opens one cycle after the
synchronizer, the root and the unit level all show it ended. While the unit
level is high the front end is cleared and ref_fetch restarts its walk.
While rst_n is low the cache takes no request and ignores ref_rsp_credit.

Left out: the request address and word contents (only the sequence number
and epoch are carried), the job structure (a job is a run of sequence
numbers, so a stale word taken as the next job's row is a stale word taken
as the next sequence number), the output FIFO and scoreboard holds on
requests (folded into the free choice of offering a request), ref_fetch's
request queue (the RTL empties it in reset, and the model offers a request in
any cycle in which the ports are open), and any cache latency longer than its
queue and return path.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - a word answers the request that asked for it, in order
     - assertion at the pins: epoch and sequence number match the sequencer
   * - no word without a request
     - assertion at the pins
   * - no stale word after reset
     - assertion at the pins (epoch)
   * - never more than 8 credits
     - assertion on the cache count, and an invariant
   * - credits conserved
     - invariant while rst_n is high and the ports are open: cache credits,
       plus words in the return path, plus words in stages 1 to 7, equal 8
       (so no word is taken without a credit)
   * - credits restored after reset
     - invariant from the flush until the ports open again: 8 credits, an
       empty queue and an empty return path
   * - requests accounted for
     - invariant while rst_n is high and the ports are open: outstanding
       requests equal the cache's queue plus its return path
   * - no deadlock
     - liveness: from every state, a state with rst_n high, the ports open
       and a word in stage 7 is reachable

Park pipeline
-------------

Scope
~~~~~

The model holds one park bank of two spans and two OBMC blocks back to
back. Block A has two neighbor jobs, one on each span of a 16-sample region,
then a center job of two units. Its first unit reads both spans and its
second reads span 0. Block B's neighbors take span 1 and then span 0, and
its units read both spans and then span 1. Block B's first neighbor
therefore waits for span 1 to be freed by block A's first unit while span 0
is still being read, and its second waits for block A's last unit.

Every unit is one strip of the real 7 priming rows and 2 output rows (16 in
the design). A priming row takes its cycle at the pins but leaves no entry in
the modeled stages, since no stage from 10 to 16 acts on it. Stage numbers
are the real ones: prefetch read in stage 10, blend input and write-path
entry in stage 12, park write in stage 14 and blend output in stage 16. In
every cycle the environment chooses whether ref_fetch offers a request (up
to 8 outstanding) and whether the cache returns a word, so any gap between
words is explored.

The scoreboard keeps a state (free, writing, ready, reading), an owner and a
reader count per span. ref_fetch takes every span of a neighbor job at the
job's first request, and only when all are free. The reader count is the
number of center units of the block that read the span. A span becomes ready
when its job's last park write lands, reading at the first prefetch read,
and free when the reader count reaches zero, which happens as each reading
unit's last row leaves stage 16. The bank has one port, and a write and a
read in the same cycle is an error, because no stall or arbitration is
stated for it.

Left out: luma write packing (a pair of rows in one word is taken as one
write per row, and the last write still lands two cycles after stage 12),
the second bank of each pair, chroma and quadrants (a quadrant is a block to
the scoreboard), compound jobs, pieces, descriptor errors and
``CONTROL.obmc_enable``, and the output FIFO (folded into the free choice of
offering a request).

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - a span is written only by the job that holds it
     - assertion at the park write: state writing, owner is the job
   * - a span is read only when ready, and only by its block
     - assertion at the prefetch read: state ready or reading, owner is the
       block's neighbor for that span
   * - a blend reads the data of the right neighbor
     - assertion at the prefetch read: each park row read was written by the
       block's neighbor for that span
   * - no blend finds an enabled span not ready (ERROR bit 3)
     - assertion at stage 12
   * - one port per bank
     - assertion: no park write and prefetch read in one cycle
   * - order
     - assertion: output rows leave stage 16 in job order, and an invariant
       accounts for every arrived row
   * - no deadlock
     - liveness: from every state, both blocks can leave the blend
   * - park bound
     - assertions at each block's first center result (see below)

The bound is proved with two cycle counters, saturating at 8. One restarts
whenever a neighbor output row is in stage 12 and the other whenever a park
write lands. At the first center result of a block, in stage 10 and again in
stage 12, the counters are compared with the bounds below. Because every
timing of requests and words is explored, the assertions hold for all of
them.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (cycles)
   * - last neighbor output row in stage 12
     - first center result in stage 12
     - 8
   * - last park write lands (stage 14)
     - first center result in stage 12
     - 6
   * - last park write lands (stage 14)
     - first prefetch read (stage 10)
     - 4

RTL claim and release rules
---------------------------

``model/murphi/park_rtl_rules.m`` checks the scoreboard rules of the RTL as
built, which differ from the park pipeline model in two places. The
scoreboard's claim walk takes a neighbor job's spans in job order, one table
entry every two cycles, and stops at a neighbor job until every span it
covers is free. The request walker issues no row of a job that the walk has
not passed. The reader count is the number of center strips that read the
span, and it is decremented at the last park read of each strip (stage 10),
not when a unit's last row leaves stage 16.

The model follows the RTL cycle by cycle, with stage numbers of ref_fetch's
label pipeline. A center row makes its bank read, its probe and, at the end
of a strip, its release in stage 10. The bank output is registered in stage
11 and meets the center row in the blend register at stage 12. A neighbor
row uses the bank port in stage 13, and its last write marks the span ready
at the end of that cycle. Scoreboard updates take the RTL priority (claim,
release, written, probe), and every decision uses the state at the start of
the cycle. Block A's center has three strips: the first reads span 0 and
frees it early, the other two read span 1. Block B's neighbors take the two
spans in the order set by ``FIRST``. With ``FIRST`` 0 the first of them
takes span 0 during block A's center job and can follow it with no gap.
With ``FIRST`` 1 it takes span 1, which the last strip of block A frees.

The properties of the park pipeline model are checked again, with the data
check moved to the blend register at stage 12, and two are added: no park
write lands on a span while a read of it is in stage 11 or 12, and a span
being written holds no reader count left from the earlier block.

Both rules hold. A strip frees a span at its last bank read, and the next
writer of that span is a later job, whose rows follow every row of the
releasing strip through a pipe that never stalls. Its first output row is
at least 8 rows behind (7 priming rows), and it writes in stage 13, three
stages after the read, so its first write lands at least 11 cycles after the
last read of the releasing strip. With the claim walk in the way the gap is
larger: a one-off copy of the model with a counter found at least 21 cycles
from a free to the next write of the span with ``FIRST`` 0 (bounds up to 21
held and 22 failed). The copy was not kept, and its ``FIRST`` 1 search was
stopped at 18 cycles, which held. The early claim moves only the start of
a job. A write and a read never meet on the bank port, and no order or
deadlock property fails.

park_rtl_rules_no_wait lets the request walker run ahead of the claim walk
and still passes. The wait is therefore not what protects the park in this
model. The pipe order and the priming rows are, and the claim keeps the
scoreboard's owner and reader count right by the time the first write
lands. The two seeded faults show that the checks fire.

.. list-table::
   :header-rows: 1

   * - run
     - trace
   * - park_rtl_rules_unit_readers
     - Reader counts in center units with releases per strip: span 1 is
       freed by block A's second strip, block B's neighbor claims it, and
       block A's third strip then probes a span that is being written
       (ERROR bit 3).
   * - park_rtl_rules_busy_claim
     - A claim that does not wait for a free span takes span 0 from block A
       while A is still reading it, and block A's own neighbor write lands on
       a span held by block B.

Left out: the other five banks, chroma, the span base rotation (two spans
stand for the case where the base wraps and the next block takes the same
spans), luma write packing, the job table's 8-entry limit and its fill
(every job is in the table at reset), the two cycles in which ref_fetch
prepares a head strip (the model lets a request go in the first cycle after
the walk passes, which is earlier than the RTL), and the output FIFO. The
reader-count arithmetic of job_queue (luma above 2 or 4, chroma above 1,
left 1 to 8 by depth) and the release masks of park_ctrl are not modeled:
the model takes the count as the number of reading strips. Whether the RTL
formulas match the strips that park_ctrl releases for every block size was
reasoned for luma above and left spans of blocks up to 64x64, not checked by
a run or a testbench case.

Counterexamples
---------------

Every model passes as written. The eight seeded faults are each caught, and
each trace should become a testbench case.

.. list-table::
   :header-rows: 1

   * - run
     - trace
     - testbench case
   * - park_pipeline_landing_bound
     - Counted from the landing of the last park write, the gap to the
       first center result is 6, not 8: the last neighbor row is in stage 12
       in cycle T, its write lands in cycle T + 2, and the first center result
       can be in stage 12 in cycle T + 8. The eight-cycle bound holds from the
       last neighbor row in stage 12, so the statement of the bound was
       wrong, not the pipeline. The specification states the three bounds of
       the table above.
     - an OBMC block whose center job follows its last neighbor job with no
       gap, words returned every cycle, and an assertion that ERROR bit 3
       stays clear and that the first blend read comes 4 cycles after the
       last park write
   * - park_pipeline_short_priming
     - With 3 priming rows the first prefetch read meets the last park write
       in the same cycle. The seven priming rows of every strip are what make
       the park safe without a stall, so a strip must never skip them, even
       with integer vertical motion.
     - the same block with integer vertical motion on the center, checked as
       above
   * - park_pipeline_regions
     - Two neighbor jobs on one span: the second waits for a span that only
       the center frees, and the center waits behind it. No state reaches
       the end of both blocks.
     - a 16x16 OBMC block with two 8-wide inter neighbors above, followed by
       a second such block; both must complete
   * - credit_link_early_release
     - rst_n rises before the cache has flushed: a request accepted before
       reset is still queued when the core leaves reset.
     - a reset with requests queued and words and credits in flight, with a
       cache model that flushes late; the testbench must flag the
       integration fault instead of accepting a stale word
   * - credit_link_ports_before_tree
     - With the port gate opened on the synchronizer output alone, the ports
       open in the last cycle of the units' reset. A request taken in that
       cycle is held by the cache but lost from ref_fetch's count when its
       walk restarts, so every later word is taken as the wrong row.
     - a reset released with ``ref_req_ready`` high and a descriptor waiting,
       with an assertion that no handshake on any port comes before the
       sixth clock edge after rst_n rises
   * - credit_link_credit_in_reset
     - rst_n falls while a word is in stage 6, and the cache flushes in the
       same cycle. ref_rsp_credit is still high in the next cycle, because
       the port gate closes only at the third edge, and a cache that counts
       it holds 9 credits.
     - rst_n falling while words are in flight, with a cache model that
       ignores ref_rsp_credit while rst_n is low and fails on a ninth
       credit

Specification decisions
-----------------------

Writing the models required these choices, which the specification must
state:

* A credit is spent when the cache moves a word into its return path, so
  the 8 credits cover the return path and stages 1 to 7.
* On reset the cache sets its count to 8 rather than adding credits back,
  and while rst_n is low it ignores ref_rsp_credit and takes no request.
* The cache completes its flush (request queue, return path and credits)
  while rst_n is low, and launches no word for this pipe after it. rst_n must
  be held low until the flush is complete. Words arriving while the port gate
  is closed are dropped with no credit, which is safe only because no word
  for this pipe can exist then.
* The port gate opens only when the synchronizer, the tree root and the
  unit level all show that the reset has ended, so no request or word is
  taken while ref_fetch is in reset.
* A neighbor job takes its spans when its first strip row is requested, and
  the scoreboard decides on its state at the start of that cycle.
* The reader count is counted in center units, and it is decremented once
  per unit when the unit's last row leaves the blend (stage 16), even if
  only some of the unit's strips read the span.
* A span becomes ready when its job's last park write lands (stage 14), and
  the blend check for ERROR bit 3 is made in stage 12.
* The park bound is stated as the three figures above, and every strip runs
  its seven priming rows.
* A park write and a prefetch read never meet on a bank port, so park_ctrl
  needs no arbitration for them. The drain at a job boundary happens within
  the 4-cycle margin.

The park model also shows that the port, ownership and data checks rely on
the order of jobs and the priming rows. A later neighbor job's rows follow
every row of the earlier center job, so its writes land after that center's
last read. The wait for a free span is what costs the gap between back-to-back
OBMC blocks, and a span could be released as soon as the last reading unit's
last row has been requested. This was reasoned from the model, not checked by
a run without the wait.
