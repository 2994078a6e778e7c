Hold buffers on the input ports
===============================

Release 1.1 has 1,430 hold buffers between the ref_rsp_data ports and the shuffle's input register,
and 279 behind s_job_tdata at the job queue's intake (record 034). The input register appeared to be
clocked about 45 ps after the reference of the port delays. This run finds why, and weighs the
choices at the tree stage.

Cause
-----

Release 1.1's final database was timed with its sign-off SPEF, one corner a session as the sign-off
command runs it. The sessions picked the same reference registers as the command's SDC.

.. list-table:: Clock arrivals on release 1.1's final database
   :header-rows: 1

   * - register
     - SS (ps)
     - FF (ps)
   * - port reference (mean of the port registers)
     - 409.1
     - 251.8
   * - shuffle input register, 320 flops on 20 leaves
     - 416.0 (+6.9)
     - 261.6 (+9.8)
   * - job queue intake, 174 flops
     - 404.8 (-4.3)
     - 248.7 (-3.1)

The 45 ps is the hold check's gap between the latest capture at the input register (280.0 ps at FF)
and the earliest arrival at the reference (234.9 ps). Of that, 34.4 ps is the 5% derate on the two
whole clock paths, 17.5 ps late at the capture and 16.9 ps early at the reference, with no common
path credit because the reference is another register. The other 10.7 ps is real lateness. Before
the tree stage's leaf balance the 20 input leaves sat 12 to 22 ps ahead of the median at SS, so
each got a BUFx12 at its driver, which adds 27 ps at SS where the balance assumes a 20 ps step. No
deliberate lag was found in the flow. The job queue's intake is not late.

Without their hold buffers, the ref_rsp_data paths miss hold at FF by 31.4 to 43.9 ps and have
255.9 ps of setup at SS. The paths from the input register into the coarse rotation have 37.6 ps
of hold at FF and 533.8 ps of setup at SS, so an earlier input register would move no hold repair
into the rotation.

A second cause was found on the way. The flow's shift-mode sessions read constraints/shift.sdc with
test_mode held at 1, and OpenSTA then passes no clock through the clock gates, so the port
reference of that mode is the mean of the 891 ungated registers, of which 320 are the input
register. The sign-off command's shift mode uses the functional mode's reference, so the 47 hold
buffers of the flow's shift repair at the tree stage serve no sign-off check.

Choices
-------

Each was run in the tree stage on release 1.1's placement (4 threads), then in global route, with
flow/cts.tcl changed and no other file.

.. list-table::
   :header-rows: 1

   * - choice
     - input register against the reference at global route, SS and FF (ps)
     - hold buffers on ref_rsp_data at the tree stage
     - clk skew at SS, global route (ps)
   * - release 1.1
     - -1.3, +3.2
     - 1,429
     - 40.1
   * - input leaves aimed 25 ps ahead of the median, and the shift sessions' gates held open
     - -23.2, -10.0
     - 1,015
     - 48.7
   * - the same with the scan order by leaf
     - -23.1, -9.9
     - 1,015 (2,093 functional and 0 shift buffers in all)
     - 48.3
   * - the earlier clock alone
     - not run to global route
     - 1,235 (274 shift buffers, since the shift reference moved with the register)
     - not run

Balancing the input leaves to the mean with a weaker leaf cell was estimated at about 1,190
buffers, and weaker leaf cells broke the clock slew limit before (record 025). Removing the tree
builder's own delay buffer as well was estimated at about 520 buffers, but it puts the register
about 45 ps ahead at SS, beyond the sign-off command's 44.45 ps port window. The intake, already a
few picoseconds ahead, was left alone.

Decision
--------

Clocking the input register 25 ps earlier saves 414 of the 1,429 ref_rsp_data buffers, 31 um2, at the cost of 8.6 ps of core tree
skew at SS, and the core tree already misses its 50 ps skew target (60.4 ps in release 1.1, a row of
signoff/pending). Release 1.2 keeps the tree targets as they are, so the earlier clock is not taken. The
change of the shift sessions was found after release 1.2's build had started and was measured only
to global route, so it is not in release 1.2 either. Both stay open for the next release. About
1,000 of the ref_rsp_data buffers and 260 of the s_job_tdata buffers would stay with any tree,
because they cover the derate on the two whole clock paths, the 8 ps hold uncertainty and the hold
time, and the port budgets and minimum input delays stay as the specification gives them. The RTL of d3db60b removes samples 26 to 31 from the input register, which
takes 60 of its 320 flops, and their hold buffers, out of release 1.2 (record 039).

Not run: detailed route, the ECO and sign-off on either choice, and the clock tree check.
