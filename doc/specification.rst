Specification of cotillion_mc
=============================

cotillion_mc is the inter-prediction pipe of an AV1 and VP9 decoder. It takes
block jobs from the mode-info front end, fetches reference rows from the
decoder's reference cache, filters them in a separable 8-tap array of four
lanes, averages two references where a block is compound, blends AV1
overlapped block motion compensation (OBMC) from neighbor predictions parked
in SRAM, and sends 4x4 prediction units to reconstruction. It is one flat
ASAP7 macro built for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, with six
SRAM macros and about 87,000 placed cells.

Ports, descriptor and request formats, registers and the outcome of requests
that meet on one resource are given in Interface of cotillion_mc. This
document gives the design behind them. Every output sample is bit-exact to
the reference model, which follows the AV1 Bitstream and Decoding Process
Specification and the VP9 Bitstream and Decoding Process Specification.

Operation
---------

Work flows north to south through the filter array and then east to the
output. A descriptor is accepted on ``s_job``, checked, and expanded by the
job queue into pass jobs, each a rectangle predicted with one motion vector.
The reference fetch unit sends one request per strip row. Each returning
32-sample word passes the input register and the reference shuffle, which
rotates it to the strip's column offset and spreads it into every lane's
8-tap window. Each lane filters horizontally, rounds, writes a 7-row delay
line, filters vertically and rounds again. Rows of a compound job are
combined in the compound unit. Rows of an OBMC neighbor job are written to
the park banks. Rows of every other job pass the blend lanes, where an OBMC
center row is blended with the parked above and left predictions. The output
unit assembles 4x4 units into a FIFO and sends them on ``m_pred``.

The datapath from ``ref_rsp_valid`` to the output FIFO never stalls. Flow
control is applied only where requests are issued, so every reference word
that arrives is consumed in the cycle it arrives.

Pipeline units
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - job queue
     - job_queue
     - AXI4-Stream intake through a two-beat buffer, one descriptor
       register set, descriptor checks, expansion into an eight-entry
       pass-job table (quadrants, neighbor jobs, pieces, park span bases),
       filter table and phase selection
   * - scoreboard
     - scoreboard
     - state and reader count of every park span, span claims in job
       order, the ERROR bit 3 check
   * - reference fetch
     - ref_fetch
     - request walker (units and strips), two-entry request queue,
       data-side sequencer that labels each returning word, credit return,
       label pipeline beside the datapath
   * - reference shuffle
     - ref_shuffle
     - input register, coarse and fine rotation by the strip's column
       offset, spread into each lane's window
   * - filter lanes
     - filter_lane (LANES copies)
     - horizontal 8-tap filter and first rounding, 7-row delay line, vertical
       8-tap filter and second rounding
   * - coefficients
     - filter_coeff
     - AV1 and VP9 filter tables, a set for each compound pass in each
       direction, selected by the pass bit of the row being filtered
   * - compound unit
     - compound
     - plain or distance-weighted average of two passes, one-strip buffer
       for the first pass
   * - park control
     - park_ctrl
     - write packing, read prefetch and bank sequencing for the six SRAMs
   * - blend lanes
     - blend_lane (LANES copies)
     - above blend, then left blend, with the AV1 overlap masks
   * - output
     - pred_out
     - 4x4 unit assembly, holding up to two units across chroma pieces,
       output FIFO with a head register, slot reservations, AXI4-Stream
       master
   * - registers
     - csr
     - AXI4-Lite slave, configuration, status, error and interrupt
   * - wrappers
     - sram_256x128, sram_256x64, clock_gate, reset_sync
     - SRAM macros, clock gates and reset synchronizers

LANES is a parameter from 3 to 5, and the design is built at 4. It sets the
number of filter lanes and blend lanes and the strip width. Every value in
that range elaborates and synthesizes, but only LANES = 4 is functional.
Output assembly, the park word layout and the span reader counts assume
strips four columns wide, so at 3 or 5 lanes the units come out wrong. This
is a limitation of the RTL, and no testbench run is made at another width.

Filter schedule
---------------

A prediction unit of at most 16x16 samples is processed in strips LANES
columns wide. Each strip runs the unit's height plus seven priming rows, and
each strip row costs one reference word and one cycle. Vertical output row
``k`` of a strip (0 to height minus 1) is produced by strip row ``k + 7``. The
vertical results of rows 0 to 6 are discarded. Every strip runs its priming
rows, even with integer vertical motion, so that the timing of results is the
same for every job.

A pass job of ``w`` x ``h`` therefore costs the sum over its units of
``ceil(unit_w / LANES) * (unit_h + 7)`` cycles, and a compound center job
costs twice that. A 16x16 single-reference block takes 4 strips of 23 rows,
which is 92 cycles. In general a 16x16 unit takes
``ceil(16 / LANES) * 23`` cycles, and the requirement is
``ceil(368 / LANES)``.

.. list-table::
   :header-rows: 1

   * - LANES
     - strips
     - cycles per 16x16 unit
     - requirement ``ceil(368 / LANES)``
   * - 3
     - 6
     - 138
     - 123
   * - 4
     - 4
     - 92
     - 92
   * - 5
     - 4
     - 92
     - 74

A reference word passes the horizontal filter once and can feed only the
LANES outputs of its own row, so each of the ``16 + 7`` reference rows of a
16-wide unit must be fetched ``ceil(16 / LANES)`` times. No schedule does
better, and only 4 lanes meets the requirement. LANES therefore stays at 4.
Synthesis at 3 and 5 lanes (see Cell budget) shows that the lane count does
not buy back cells either.

The pipe sustains one strip row per cycle across strip, unit, job and
descriptor boundaries while the cache returns a word per cycle,
``m_pred_tready`` is high and no park span is busy.

Job expansion
-------------

The job queue turns a descriptor into a sequence of pass jobs. Sizes are in
samples of the descriptor's plane.

Quadrants
   Every block is walked in 64x64 quadrants in raster order. A block of at
   most 64x64 is one quadrant. This bounds the park space of an OBMC block
   to one 64x64 block per bank set.

Neighbor jobs
   For an OBMC block, each quadrant's neighbor jobs come first, then the
   quadrant's center job. The above neighbors run from left to right, then
   the left neighbors from top to bottom. A quadrant takes only the
   neighbors inside it that lie on the block's own top or left edge, so the
   first quadrant of a 128x128 block has both kinds, the second only above
   neighbors, the third only left neighbors and the fourth none. Neighbors
   are chosen by the front end over the whole edge, and each quadrant uses
   the whole block's overlap depth and masks.

Neighbor limit
   AV1 blends at most ``min(4, log2(E))`` inter neighbors on an edge, where
   ``E`` is the edge's length in 4-sample luma units (AV1 Bitstream and
   Decoding Process Specification, section 7.11.3.10, ``nLimit``). In the
   descriptor's own samples this is ``min(4, log2(L / 4))`` for luma and
   ``min(4, log2(L / 2))`` for 4:2:0 chroma, with ``L`` the block's width
   for above neighbors and its height for left neighbors: 1, 2, 3 and 4 for
   luma edges of 8, 16, 32 and 64 or more, and for chroma edges of 4, 8, 16
   and 32 or more. The job queue uses the first neighbor beats of each edge
   up to the limit and reads the rest and ignores them, with no error and
   no check of their geometry. The limit binds only on luma edges of 32 and
   chroma edges of 16, where four 8-sample (4-sample chroma) neighbors fit:
   the fourth neighbor's span is then left unblended. A count above 4 is
   still ERROR bit 1, except on the above edge of a 4x4, 4x8 or 8x4 chroma
   block.

   A beat past the limit makes no neighbor job and takes no park span, so
   no center unit carries a blend enable for it. Where a packet ends early,
   only the missing beats up to the limit count as neighbors of length 0
   for ERROR bit 1, so a packet that lacks only ignored beats raises ERROR
   bit 2 alone and keeps its overlap.

Overlap depths
   For a block of width ``W`` and height ``H`` (the whole block), the above
   depth is ``d_a = min(H / 2, 32)`` for luma and ``min(H / 2, 16)`` for
   chroma, and the left depth is ``d_l = min(W / 2, 32)`` for luma and
   ``min(W / 2, 16)`` for chroma. An above neighbor with offset ``o`` and
   length ``L`` predicts columns ``[o, o + L)`` (clipped to the quadrant) and
   rows ``[0, d_a)`` of the block with the neighbor's motion vector, slot and
   filters. A left neighbor predicts columns ``[0, d_l)`` and rows
   ``[o, o + L)``.

Units and strips
   Each pass job is split into prediction units of at most 16x16 in raster
   order, and each unit into strips of LANES columns from left to right. The
   last strip of a unit can be narrower than LANES, and its spare lanes are
   masked.

Compound order
   A compound center job runs its two passes strip by strip, in the order
   reference 0 strip 0, reference 1 strip 0, reference 0 strip 1, and so
   on. Both passes'
   coefficient sets are loaded at the start of the job, and a pass bit
   travels with each strip row, so each filter stage uses the set of the row
   it is filtering.

Pieces
   In AV1 the chroma of an 8x8 luma area coded as 4x4, 4x8 or 8x4 blocks is
   predicted in pieces with their own motion vectors (AV1 Bitstream and
   Decoding Process Specification, section 7.11.3.1). Such a descriptor is
   a 4x4 chroma job of up to four pieces. Each piece is a pass job of its
   own, 2 or 4 samples in each direction, run as one strip of ``h + 7`` rows
   with its lanes masked to its width, starting at its piece column.
   pred_out holds the 4x4 unit until the last piece has arrived.

   Two 4x16 luma blocks side by side share a 4x8 chroma block, which AV1
   predicts as two 2x8 pieces, and two 16x4 blocks share an 8x4 chroma
   block of two 8x2 pieces. Such a descriptor has ``pieces`` set, a 4x8 or
   8x4 size and a piece count of 1 (two pieces). Piece ``i`` of a 4x8 job
   covers columns ``[2i, 2i + 2)`` and all 8 rows; piece ``i`` of an 8x4 job
   covers rows ``[2i, 2i + 2)`` and all 8 columns. The piece beats' geometry
   bits are ignored for these two sizes. A 2x8 piece runs as one strip of
   15 rows with two lanes, and an 8x2 piece as two strips of 9 rows. The
   filters follow the 4-tap rule with the piece's size: a 2x8 piece takes
   the 4-tap table horizontally and the normal one vertically, and an 8x2
   piece the reverse.

   Each piece writes part of both 4x4 units of the block, so pred_out
   assembles one unit and keeps the other in a holding register, and swaps
   the two after the last row that a strip gives the unit being assembled
   (output rows 3 and 7 of a 2x8 piece, the second row of each strip of an
   8x2 piece). A unit is complete when the second piece writes its last
   rows. For a 4x8 block these are strip rows 10 (the unit at row 0) and
   14 (the unit at row 4) of the second piece, and for an 8x4 block the
   last row of its first strip (the unit at column 0) and of its second
   strip (the unit at column 4). Each unit is pushed into the output FIFO
   on that row, so the two leave in raster order, and the request walker
   reserves their slots when the same rows enter the request queue.

4-tap rule
   In AV1 the horizontal filter of a job is replaced by the 4-tap regular
   table when the job width is at most 4 and the filter is regular or sharp,
   and by the 4-tap smooth table when the width is at most 4 and the filter
   is smooth. The vertical filter follows the same rule with the height. The
   width and height are those of the whole block for a center job, of the
   overlap region (``L`` x ``d_a`` or ``d_l`` x ``L``) for a neighbor job,
   and of the piece for a piece (AV1 Bitstream and Decoding Process
   Specification, section 7.11.3.4). VP9 has no such rule.

Each pass job carries a filter table index and a phase in each direction.
The phase is ``mv & 15`` and the integer part is ``mv >>> 4``. References are
unscaled, so the phase is the same for every row and column of a pass job.

.. list-table::
   :header-rows: 1

   * - index
     - table
   * - 0, 1, 2, 3
     - AV1 regular, smooth, sharp, bilinear
   * - 4, 5
     - AV1 4-tap regular, 4-tap smooth
   * - 8, 9, 10, 11
     - VP9 regular, smooth, sharp, bilinear

As an example, a 16x16 luma OBMC block with one 16-wide above neighbor and two
8-tall left neighbors has ``d_a = d_l = 8``. It expands into an above job of
16x8 (4 strips of 15 rows, 60 cycles), two left jobs of 8x8 (2 strips of 15
rows, 30 cycles each) and the center job (92 cycles), 212 cycles in all.

Arithmetic
----------

Every job uses the filter tables of its codec, given in the AV1 Bitstream
and Decoding Process Specification, section 7.11.3.4, and in the VP9
Bitstream and Decoding Process Specification, section 8.5.2.4. Tap ``j`` of lane ``i`` reads sample
``offset + i + j`` of the strip's window, and the window starts three samples
left of the lane's output column, as in both specifications.

AV1 single reference
   The rounding variables are ``InterRound0 = 3``, ``InterRound1 = 11`` and
   ``InterPostRound = 0`` at 8 and 10 bits (AV1 Bitstream and Decoding
   Process Specification, section 7.11.3.2). The horizontal result is
   ``Round2(sum, 3)``, held unclipped in the delay line. The vertical
   result is ``Clip1(Round2(sum, 11))``.

AV1 compound
   ``InterRound1 = 7`` and ``InterPostRound = 4``. Each pass gives
   ``Round2(sum, 7)`` unclipped. The plain average is
   ``Clip1(Round2(p0 + p1, 5))``. The distance-weighted average is
   ``Clip1(Round2(w0 * p0 + (16 - w0) * p1, 8))``, with ``w0`` from the
   descriptor (AV1 Bitstream and Decoding Process Specification, sections
   7.11.3.1 and 7.11.3.15).

VP9
   Each pass rounds by 7 bits and clips to the bit depth, so the horizontal
   result is ``Clip1(Round2(sum, 7))`` and the vertical result the same. The
   compound average is ``Round2(p0 + p1, 1)`` (VP9 Bitstream and Decoding
   Process Specification, sections 8.5.2 and 8.5.2.4).

OBMC blend
   A neighbor job is predicted as a single-reference AV1 job, clipped to the
   bit depth, and parked. A center sample ``a`` in an enabled above span is
   blended with the parked above sample ``b`` as
   ``(m * a + (64 - m) * b + 32) >> 6``, with ``m`` taken from the mask for
   ``d_a`` at the sample's row. The result is then blended with the parked
   left sample in the same way, with the mask for ``d_l`` at the sample's
   column (AV1 Bitstream and Decoding Process Specification, sections
   7.11.3.9 and 7.11.3.10). Masks run from 0 to 64, and a mask of 64 passes
   ``a`` unchanged, so no clip follows the blend.

Bypass
   VP9 blocks, AV1 blocks without OBMC and spans that no used neighbor
   beat covers pass the blend lanes with a mask of 64. They take the same four
   cycles as a blended row.

The ranges below set the widths inside the lanes at 10 bits. The worst case
comes from the sharp filter at phase 8 (taps summing to 184 on the positive
side and 56 on the negative side).

.. list-table::
   :header-rows: 1

   * - value
     - range at 10 bits
     - width
   * - horizontal sum
     - -57,288 to 188,232
     - 19 bits signed
   * - AV1 delay-line sample, ``Round2(sum, 3)``
     - -7,161 to 23,529
     - 16 bits signed
   * - AV1 compound pass, ``Round2(sum, 7)``
     - -20,588 to 36,956
     - 17 bits signed
   * - distance-weighted sum
     - -329,408 to 591,296
     - 21 bits signed
   * - blend sum ``m * a + (64 - m) * b + 32``
     - 0 to 65,504
     - 16 bits unsigned

The AV1 compound pass does not fit 16 signed bits, so the lane result, the
one-strip compound buffer and the compound inputs carry 17 bits signed. Both
ends of that range are reached by the sharp phase-8 jobs on reference slot 6
in the compound case. The delay line holds the horizontal result, which
fits 16 bits signed, and stays at 16 bits.

Front end
---------

A credit is returned when a word is written into the delay lines. The cache
holds 8 credits, and at one word per cycle the credits in use equal the
cycles from a word's arrival to the cycle in which its credit can be spent
again. A word at the pins in cycle ``t`` has its credit on ``ref_rsp_credit``
in cycle ``t + 7``, and the cache registers it and may spend it from cycle
``t + 8``. Seven cycles here and one in the cache's return path make the 8
credits, so the front end is a non-stalling pipeline of exactly 7 stages. An
eighth stage would cut the sustained rate to 7 words in 8 cycles.

The cache spends a credit when it moves a word into its return path, so the
8 credits cover the return path and stages 1 to 7. A credit is raised for
every word that passes the core's port gate and reaches stage 7, a word with
no request outstanding included. On a core reset the cache sets its count to
8 rather than adding credits back. ``ref_req_valid`` and ``ref_rsp_credit``
can stay high until the port gate closes, at the third clock edge after
rst_n falls, so while rst_n is low the cache takes no request from this pipe
and ignores ``ref_rsp_credit``. It finishes emptying this pipe's request
queue and return path while rst_n is low and launches no word for this pipe
after that, so rst_n must stay low until the cache has done so.

``ref_rsp_valid`` arrives late in its cycle (485 ps after the mean clock
edge), so it drives no clock-gate enable of the shuffle and no counter of
ref_fetch. The input register loads every cycle and its valid bit marks a
word. ref_fetch takes a word into its outstanding count and the credit count
of STATUS from the arrival register of its credit pipe, one cycle after the
word, and judges the word in the arrival cycle against the outstanding count
less the word still to be taken off. The credit on ``ref_rsp_credit`` keeps
its cycle, ``t + 7``. The data-side sequencer still steps its row label in
the arrival cycle, because the next word's label must be ready one cycle
later.

.. list-table::
   :header-rows: 1

   * - stage
     - content
     - placement
   * - 1
     - input register for samples 0 to LANES + 21 of the word, valid bit and
       label
     - at the north pins
   * - 2
     - coarse rotation by ``offset & 8``, keeping LANES + 14 samples
     - between the pins and the lanes
   * - 3
     - fine rotation by ``offset & 7`` and spread, registered at each lane's
       window (lane ``i`` tap ``j`` is sample ``offset + i + j``)
     - at the lane heads
   * - 4
     - eight products per lane, reduced to carry-save form
     - lane
   * - 5
     - three carry-save levels
     - lane
   * - 6
     - last carry-save level, final add and first rounding
     - lane
   * - 7
     - delay-line write, ``ref_rsp_credit`` register set
     - lane, ref_fetch

The label comes from the data-side sequencer in the cycle the word arrives.
The sequencer walks the same job sequence as the request walker, and the
cache returns words in request order, so the label is known before the word.
A strip window of LANES + 7 samples starts at an offset of 0 to 15 within the
32-sample word, so one word always covers it. A window ends at sample
LANES + 21 at the latest, so the input register holds samples 0 to 25 at 4
lanes (260 bits), and samples 26 to 31 are not read.

Later stages
------------

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - 8, 9, 10
     - vertical 8-tap over the 7 delay-line rows and the row just written,
       split as stages 4 to 6, with the second rounding
   * - 11, 12
     - compound unit, with pass 0 rows stored in the one-strip buffer (16 rows by
       LANES samples of 17 bits), pass 1 rows combined, single rows passed
       through
   * - 12 to park
     - neighbor rows written to the park banks, two cycles of write packing
   * - 13, 14
     - above blend (products and reduction, then add and round)
   * - 15, 16
     - left blend, the same
   * - 17
     - output assembly into 4x4 units

The horizontal coefficient set of a pass job is loaded with its first row.
The vertical set is copied from it when that row reaches stage 8. Every pass
job lasts at least 9 rows, so the horizontal set is still the job's own at
that point. filter_coeff takes the row's label from stage 2, one cycle before
the window reaches stage 3, so that its table lookup has a cycle of its own
and every coefficient output is a register in the cycle its stage uses it.

Coefficients come only from the filter tables. Taps 0 and 7 of every table
lie in [-4, 0], so the lanes form fewer Booth digits for those two taps than
for the inner six.

Period budget
-------------

Every register-to-register stage has the same budget. The figures are read
from the ASAP7 RVT Liberty files at SS, 0.63 V, 100 C, at the table point of
40 ps input transition (clock and data) and 2.88 fF load, and the worse of
rise and fall is taken.

.. list-table::
   :header-rows: 1

   * - item
     - ps
     - source
   * - period
     - 889
     - requirement
   * - setup uncertainty
     - 25
     - requirement
   * - setup of SDFHx1_ASAP7_75t_R (D)
     - 33
     - SEQ RVT SS, data 40 ps, clock 40 ps
   * - clock-to-Q of SDFHx1_ASAP7_75t_R
     - 106
     - SEQ RVT SS, clock 40 ps, 2.88 fF
   * - derate on the uncommon clock branches (about 100 ps at 5% each way)
     - 10
     - estimate
   * - logic and wire after the 5% late derate
     - 676
     - ``(889 - 25 - 33 - 10) / 1.05 - 106``

The plain DFFHQNx1_ASAP7_75t_R is faster (103 ps clock-to-Q, 17 ps setup), but
after scan insertion every register but the chain ends is a scan flop, so the
budget uses SDFHx1_ASAP7_75t_R. The same files give these typical gate
delays at the same table point:

.. list-table::
   :header-rows: 1

   * - cell
     - ps
   * - INVx1_ASAP7_75t_R
     - 37
   * - BUFx2_ASAP7_75t_R
     - 45
   * - NAND2xp5_ASAP7_75t_R
     - 49
   * - AO21x1_ASAP7_75t_R
     - 53
   * - AO22x1_ASAP7_75t_R
     - 61
   * - MAJIxp5_ASAP7_75t_R
     - 63
   * - XOR2xp5_ASAP7_75t_R
     - 71
   * - NOR2xp33_ASAP7_75t_R
     - 74
   * - FAx1_ASAP7_75t_R, carry
     - 70
   * - FAx1_ASAP7_75t_R, sum
     - 133

A carry-save level therefore costs about 135 to 140 ps (a full-adder sum, or
two XOR2 gates), and a 19-bit parallel-prefix adder about 400 ps (an XOR
level, five AO21 levels and an XOR level). The per-stage estimates below are
logic only, from these figures. The placed timing follows them.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - estimate (ps)
     - remark
   * - 2
     - one 2:1 level, select fan-out to 180 bits
     - 250
     - the rest of the budget is wire from the pins to the array center
   * - 3
     - three 2:1 levels, spread to 32 taps (a sample to at most four)
     - 280
     - long wires to the lane heads
   * - 4
     - Booth select and three carry-save levels
     - 550
     - with coefficient fan-out
   * - 5
     - three carry-save levels
     - 420
     -
   * - 6
     - one carry-save level, 19-bit add, rounding, VP9 clip
     - 690
     - tightest front-end stage
   * - 10
     - one carry-save level, 24-bit add, rounding and clip
     - 700
     - tightest stage
   * - 13 to 16
     - half a blend each
     - 450
     - a whole blend in one cycle is about 800 ps

Stages 6 and 10 are over the 676 ps budget by these estimates. The rounding
constants are folded into the carry-save trees, and the clip is decided from
the adder's upper bits in parallel with the low bits, which the estimates
do not count. Where stage 6 fails after routing, the VP9 clip can move ahead
of the delay-line write in stage 7, which holds no other logic, without
changing any cycle count.

The latest placement (run 009-placement-latest-rtl) is timed with placement
parasitics, ideal clocks, the 5% derates and the constraints' uncertainty,
with every register a scan flop and every clock gate in. No clock tree or
routing has been built, so these figures carry no margin for either.

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, SS
     - 1.8
     - 0
     - 24.4
   * - func, FF
     - 177.6
     - 0
     - -7.7
   * - shift, SS
     - 1,898
     - 0
     - 24.4

The worst setup path is stage 10 of a lane, from filter_coeff's ``v_vp9``
register through the vertical rounding, the final adder and the clip to the
lane result, 21 levels and 820 ps of logic and wire against 822 ps
available. The next ones run from ``ref_rsp_valid`` into ref_fetch's credit
and outstanding counters (+2.5 and +3.3 ps). The hold misses at FF are
crossings from clk to axil_clk in csr, which carry the inter-clock
uncertainty and are left to the repair after the clock tree.

The first routed layout (run 015-first-full-pass) was timed by the sign-off
command on extracted parasitics. Setup at SS missed by 19.0 ps on ref_fetch's
label registers, which take the next strip's label when ``ref_rsp_valid``
ends a strip and sit on an early branch of the tree, and hold at FF by
12.6 ps on scan inputs into SI pins and crossings in csr. In the final layout of
run 019-timing-eco, after the ECO's useful skew and repair in both modes,
setup misses by 3.7 ps at SS on three label registers behind
``ref_rsp_valid``, and every other endpoint, hold included, is met in both
modes at SS, TT and FF.

Paths between clk and axil_clk have the 50 ps skew allowance added to the
uncertainty, so a single-cycle crossing has ``(889 - 75 - 33 - 10) / 1.05 -
106 = 628`` ps of logic and wire.

The SRAM model is typical only (0.70 V, 25 C), so its figures are estimates
and sign-off derates them by 10%. It gives 218 ps clock-to-output and 50 ps
setup and hold on every input. The SRAM clock pins are clocked about 60 ps
ahead of the registers that drive them. The hold requirement at a bank input
then becomes ``-60 + 55 + 8 = 3`` ps, which any clock-to-Q meets
(DFFHQNx1_ASAP7_75t_R gives about 50 ps at FF, 0.77 V, 0 C), so no delay
chains are needed. The write path keeps
``(889 - 25 - 60 - 55) / 1.05 - 106 = 607`` ps. Read data leaves a bank
240 ps (derated) after its early clock, which is 180 ps after the core edge,
and ``(889 - 180 - 25 - 33) / 1.05 = 620`` ps remain to the prefetch
register. The registers that drive the banks are not SLVT, so that their
hold margin does not shrink.

Park memories and scoreboard
----------------------------

The six single-port SRAMs hold neighbor predictions at 16 bits a sample.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - holds
     - word
   * - u_park_y_above, u_park_y_left
     - fakeram_256x128
     - luma overlap of one 64x64 block, 2,048 samples each
     - 8 samples, 4 columns by 2 rows
   * - u_park_cb_above, u_park_cb_left, u_park_cr_above, u_park_cr_left
     - fakeram_256x64
     - chroma overlap of one 32x32 block, twice over
     - 4 samples, 4 columns by 1 row

Park space is allocated in spans of 8 luma or 4 chroma samples along the
edge, the smallest AV1 neighbor step. A luma span is 32 words (8 spans per
bank) and a chroma span 16 words (16 spans per bank). A sample's span is its
position along the edge within the 64x64 quadrant, rotated by a span base
kept for each plane and side. The base advances by the quadrant's side in
spans after every overlapped quadrant, so the next OBMC block takes spans
that the previous one is not reading and back-to-back blocks do not wait for
each other.

Every span has a state and a reader count.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
   * - free
     - reset, or its reader count reaches zero
   * - writing
     - the claim walk reaches a neighbor job that covers it
   * - ready
     - the last park write of that job has landed (stage 14)
   * - reading
     - the first center row that reads it makes its prefetch read

The scoreboard walks the pass-job table in job order, one entry every two
cycles, ahead of the request walker, which issues no row of a job that the
walk has not passed. A neighbor job takes every span it covers, and the walk
stops at it until all of them are free. The reader count is set at expansion
to the number of center strips that read the span, and it is decremented as
the last row of each of those strips makes its park read. Each center job
carries a blend enable for each span it overlaps, so spans under intra
neighbors or past the neighbor limit pass unblended. A center row that
reads an enabled span that is neither ready nor reading sets ERROR bit 3.

Results leave the array in job order, and every strip starts with seven
priming rows. These two facts give the park its timing without a stall or
an arbiter. The bounds below are proved by the park pipeline model
(Protocol models of cotillion_mc) for every timing of requests and words.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (cycles)
   * - last neighbor row enters the write path (stage 12)
     - first center result at stage 12
     - 8
   * - last park write lands (stage 14)
     - first center result at stage 12
     - 6
   * - last park write lands (stage 14)
     - first prefetch read (stage 10)
     - 4

A span is therefore ready well before its first read. The same count
separates the last read of a center job from the first write of a following
neighbor job, so park writes and prefetch reads never meet on a bank port,
and park_ctrl has no arbitration for them. At a job boundary the write
buffer drains within the 4-cycle margin. A strip must never skip its priming
rows, even with integer vertical motion, because the margin comes from them.

SRAM clocking
~~~~~~~~~~~~~

Each bank is clocked through a clock gate of its own
(``g_bank_select[N].u_bank_gate`` in park_ctrl, N from 0 to 5 in the order of
the table above), whose enable is the bank's chip enable: a prefetch read of
that bank in stage 10 or a park write of that bank. The enable comes from
registers only (``above_read_10``, ``left_read_10``, ``plane_10``,
``bank_write`` and ``bank_write_select``), and every one of them that can
raise it is cleared by the core reset, so the gates are closed from the
first cycle after reset until the first access. The gates have no reset term,
because a bank holds no state that a reset must clear. In shift mode
``test_mode`` holds them open like every other gate, and the banks see
``clk`` every cycle with whatever the chains shift into their inputs. The
banks are not on the chains, and their contents are undefined after scan.

A bank's read data changes only at a clock edge that accesses it, read or
write. On every cycle without an access the gate stays closed and the read
data holds what the last access left on it, where the SRAM model without
the gate drove unknown read data after every edge without chip enable. No
stage uses the read data in such a cycle. Stage 11 takes a bank's read data
only in the cycle after that bank's prefetch read (``above_read_11`` or
``left_read_11``) and forces the park sample to zero otherwise, so what an
idle bank holds never reaches a port.

The gate adds its own delay to the SRAM clock, so the tree stage hangs the
gate's clock pin, not the SRAM pin, on the tree (see Clock tree). The gate's
enable is timed at SS and FF like every other gate enable, against the
gate's early clock.

Flow control and output FIFO
----------------------------

The request walker runs ahead of the data by the cache's latency. It offers a
strip row to a two-entry request queue, and the queue drives
``ref_req_valid`` and ``ref_req_addr``. The walker sees only the queue's
registered fill, so ``ref_req_ready`` reaches no long path. A row enters the
queue only when the scoreboard's claim walk has passed its job and, where the
row completes a 4x4 unit, a slot in the output FIFO has been reserved for
that unit. The reservation is made in the cycle the row enters the queue and
is released when the unit is accepted on ``m_pred``. On the data side the
sequencer takes the next strip's label one cycle after the take, which keeps
``ref_rsp_valid`` off the walker. A strip lasts at least nine rows, so its
label queue has refilled by the next take.

The FIFO is sized for full rate at the largest request-to-data latency that
the design assumes, ``L = 40`` cycles from a request's acceptance to its word
at the pins. A slot is held for ``L + 19`` cycles, from the reservation
through the issue, the latency, the 17 stages to the output assembly and the
cycle on ``m_pred``, to the cycle in which the request side sees the slot
free again. At full rate the units of a 16-row strip complete on strip rows
10, 14, 18 and 22 of every 23, the densest case, so any window of 59 cycles
holds at most 12 completions. The FIFO therefore holds 12 units, 11 entries
and the head register that drives ``m_pred``. With a shorter latency it runs
at full rate too. With a longer one, requests wait for slots and the rate
falls.

The latency run of the testbench holds every plain 16x16 block to 92
cycles at ``L = 40``. A scratch simulation of the workload at fixed
latencies, which is not kept as a run, showed no reservation stall up to a
latency of 50 and a stall at 52.

An entry holds the 160 sample bits, the 32-bit tag and ``m_pred_tlast``.
Every pushed unit is written to the entry at the write pointer, which only
a push moves, and entries are never shifted. The head register loads from
the entry at the read pointer, or straight from the push when no entry is
waiting, and in that case the read pointer passes over the entry just
written. The entries' clock gates are therefore enabled by the push alone.

``m_pred_tready`` arrives 400 ps after the mean clock edge, and a clock
gate's own clock pin is reached 150 to 300 ps ahead of its registers, so a
gate enable that depends on the port cannot meet setup. The head register,
the pointers and the fill and reservation counts are not clock-gated and
hold their value through a multiplexer, so ``m_pred_tready`` ends at flop D
pins. For the same reason the count of sent units reaches csr through a
register, and UNIT_COUNT advances one cycle after the unit is accepted.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift)
     - use
   * - clk
     - clk
     - 889 ps
     - 5 ns
     - everything but the AXI4-Lite slave
   * - axil_clk
     - axil_clk
     - 1,778 ps
     - 5 ns
     - AXI4-Lite slave and its registers

axil_clk is divided from clk by two in the SoC with rising edges aligned, so
it is defined as a clock synchronous to clk, and every path between them is
timed. The integration allows 50 ps of skew either way between the two
clock pins, and the constraints add it as uncertainty between the two clocks.
The axil_clk tree is balanced to the mean insertion delay of the clk tree.
Configuration reaches the core through core-domain registers loaded from the
AXI4-Lite registers, and status goes the other way. A W1C clear of ERROR is
applied for exactly one clk cycle, and a bit set by a job in that cycle stays
set. In revision 2 of the register map that bit also sets ERROR bit 4 when
bits 3:0 were not all zero before the clear.

rst_n and axil_rst_n are active low. Each passes a two-flop synchronizer of
its own domain on both edges and reaches the registers as a synchronous
reset through a tree of two register levels, a root and one register per
unit, because the ASAP7 scan flops have no asynchronous reset. Each domain
also has a port-gate register, which is ANDed with the ready and valid
outputs of its handshake ports and with the ready and valid inputs that
answer them. It closes at the edge after the synchronizer's output falls,
before the units enter reset, and opens at the edge after the synchronizer,
the root and the last level all show that the reset has ended. No transfer
is therefore taken into a unit in reset, and every port output changes only
at a rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - domain
     - outputs gated
     - inputs gated
   * - core (clk)
     - ``s_job_tready``, ``ref_req_valid``, ``ref_rsp_credit``,
       ``m_pred_tvalid``
     - ``s_job_tvalid``, ``ref_req_ready``, ``ref_rsp_valid``,
       ``m_pred_tready``
   * - AXI4-Lite (axil_clk)
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``, ``irq``
     - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``

Rising edges of the domain's clock are counted from edge 1, the first at
which the synchronizer's first flop takes the new level of the reset pin.
When the pin changes close to an edge, that flop can take the level one edge
later, and every step below moves by one edge.

.. list-table::
   :header-rows: 1

   * - step
     - edge after the reset falls
     - edge after the reset rises
   * - synchronizer output changes
     - 2
     - 2
   * - port gate closes, last transfer at this edge
     - 3
     -
   * - tree root changes
     - 3
     - 3
   * - unit resets change
     - 4
     - 4
   * - first edge at which the units' registers are cleared, or run
     - 5
     - 5
   * - port gate opens, first transfer at the next edge
     -
     - 5

A reset must be held low for at least 4 cycles of a running clock of its
domain, because the synchronizer can miss the first edge. Transfers at edges
1 to 3 after the reset falls are still taken, and the table below states
what becomes of them.

.. list-table::
   :header-rows: 1

   * - case
     - behavior
   * - core reset alone
     - the core outputs above fall at clk edge 3. Jobs under way, units not
       yet sent, the packet being received are discarded, and every park
       span is freed. ERROR, ERROR_TAG, JOB_COUNT, UNIT_COUNT and STATUS
       return to their reset values. Reference words that arrive while the
       port gate is closed are dropped without a credit. While rst_n is low
       the cache must take no request and ignore ``ref_rsp_credit``, and it
       must empty this pipe's request queue and return path and restore its
       8 credits. The AXI4-Lite slave keeps working, reads of core-domain
       registers return their reset values, and writes to CONTROL and
       IRQ_ENABLE are kept.
   * - core reset in mid-traffic
     - as above. Transfers at edges 1 to 3 are taken as usual and then lost
       with the reset, apart from units accepted on ``m_pred``, which stay
       accepted. A unit offered but not accepted is withdrawn. Credits for
       words in flight are not returned after the port gate closes, and one
       returned before it is ignored, because the cache restores all 8.
   * - first core cycle after reset
     - the port gate opens at clk edge 5 after rst_n rises, so the first
       transfer on any core port is taken at edge 6. A descriptor beat
       offered in the first cycle after release waits until
       ``s_job_tready`` rises, within 16 cycles, and is then taken as a
       header. No request leaves before the first descriptor is accepted,
       so a reference word before the first request is a fault of the
       cache. It is dropped without a credit while the gate is closed, and
       once the gate is open it is discarded and its credit returned 7
       cycles later.
   * - AXI4-Lite reset alone
     - the ready and valid outputs of ``s_axil`` and ``irq`` fall at
       axil_clk edge 3, and a transfer under way is dropped. CONTROL and
       IRQ_ENABLE return to their reset values. The core keeps running, and
       its copy of CONTROL is not reloaded during the reset.
   * - AXI4-Lite reset in mid-traffic
     - as above. CONTROL and IRQ_ENABLE take their reset values whatever
       was written before. A W1C write to ERROR whose data was accepted
       before the reset has cleared its bits, whether or not its response
       was sent.
   * - first AXI4-Lite cycle after reset
     - the port gate opens at axil_clk edge 5 after axil_rst_n rises. A
       transfer offered in the first cycle after release waits for its ready,
       which is registered, and is accepted at edge 7. The core loads CONTROL
       again, so it runs on the reset value until CONTROL is written.

The modes are func and shift. In shift mode both clocks run at 200 MHz,
``scan_en`` and ``test_mode`` are 1, ``test_mode`` holds every clock gate open
through its test enable, and the reset synchronizers pass their reset pin
straight through. The shift-mode port budget is 1,000 ps in and out of the
5 ns period.

Scan uses 16 chains. Chain 15 holds every axil_clk register, and chains 0 to
14 share the clk registers equally. Each chain ends on a plain register that
drives its ``scan_out`` pin, so the scan outputs leave from registers at the
south edge. The SRAMs are not on the chains.

Every register group with an enable of more than four bits is behind an ICG
cell in the clock_gate wrapper, with its test enable on ``test_mode``. Each
SRAM has a gate of the same kind on its clock pin (see SRAM clocking). Where
the group has a reset, the gate's enable is ORed with it, because a
synchronous reset acts only on a clock edge that the gate lets through.
Groups of four bits or fewer, such as pointers and state registers, hold
their value through a multiplexer instead, because an ICG costs more than it
saves there. The output FIFO's head register, pointers and counts do the
same, because ``m_pred_tready`` comes too late for a clock gate (see Flow
control and output FIFO). This departs from gating every register group.
The input register of the reference shuffle has no enable and loads every
cycle, because ``ref_rsp_valid`` arrives too late for an ICG whose clock
arrives ahead of the register clocks.

Errors
------

The job queue checks every descriptor before expansion. The checks, their
order, the ERROR bits and how a failing job is then predicted are listed in
Interface of cotillion_mc, section Descriptor checks. A failing descriptor
still produces its units in the usual number and order, so reconstruction
stays in step, and a failing OBMC descriptor takes no park span. The first
error while ERROR bits 3:0 are zero records the descriptor's tag in
ERROR_TAG, and ``irq`` follows ``|(ERROR[3:0] & IRQ_ENABLE)``. ERROR bit 3
marks an internal fault that the park pipeline model shows cannot occur.

The register map has two revisions, which ID bits 15:8 give. Revision 1
(releases 1.0 to 1.2, ID 0x434D0104) has ERROR bits 3:0 alone, and bit 4
reads 0. Revision 2 (release 1.2.1 and later, ID 0x434D0204) adds ERROR bit 4
(more), which is read-only. It is set when an error is raised while bits 3:0
are not all zero, which is exactly when ERROR_TAG is not loaded, and it
clears when bits 3:0 are all zero after a W1C write and with the rest of
ERROR at a core reset. It raises no interrupt, so IRQ_ENABLE and ``irq`` are
the same in both revisions. The outcome at a W1C clear, at a read and at
each reset is given in Interface of cotillion_mc, sections ERROR and
ERROR_TAG and Where requests meet.

Protocol models
---------------

Two Murphi models check the protocols of the cache link and the park, at
the smallest size at which requests collide. credit_link covers the request,
data and credit messages of the cache link, with a core reset in flight.
park_pipeline covers the scoreboard and the park pipeline cycle by cycle.
Both check ownership, data, order and deadlock, and both pass. Their scope,
results and counterexamples are given in Protocol models of cotillion_mc.

The models rest on these rules:

* The cache spends a credit when a word enters its return path.
* On reset the cache sets its count to 8. While rst_n is low it takes no
  request and ignores ``ref_rsp_credit``, and it finishes emptying its queue
  and return path before rst_n rises.
* ``ref_req_valid``, ``ref_rsp_credit`` and ``ref_rsp_valid`` pass the core's
  port gate, which opens only when the synchronizer and both levels of the
  reset tree show that the reset has ended.
* A neighbor job takes its spans at its first request, judged on the
  scoreboard state at the start of that cycle.
* A span's reader count is decremented when a reading unit's last row leaves
  stage 16.
* A span becomes ready when its last park write lands (stage 14), and the
  ERROR bit 3 check is made at stage 12.
* Park writes and prefetch reads never meet on a bank port.

The RTL differs from that model in two places. The claim walk takes a
neighbor job's spans ahead of its first request, in job order, and only when
they are free, so it moves the start of a job, not what the park holds. The
reader count is counted in strips and released at the last park read of each
strip, earlier than the model's release at stage 16. A third model,
park_rtl_rules, follows these two rules of the RTL cycle by cycle and finds
ownership, data, order and deadlock freedom intact. The next writer of a
freed span is a later job whose first output row is at least eight rows
behind, so its write lands at least 11 cycles after the releasing read
(Protocol models, RTL claim and release rules).

Floorplan
---------

Outline
~~~~~~~

The outline is rectangular and wider than tall, and is fixed at RTL freeze.
It was sized then for 46% utilization of that synthesis, with the height
rounded to 8 rows (2.16 um) for an aspect near 1.17 and the width to 8 sites
(0.432 um). flow/floorplan.tcl holds the core sides as constants, whatever
synthesis now gives, and the die adds a margin of 2.16 um on every side.
checks/targets.tcl fails a database whose die differs from the frozen one.
The keep-out is a 15 x 15 um square centered at 35% of the die width and 30%
of its height. flow/floorplan.tcl and flow/macro_place.tcl compute the
keep-out and the park block from the outline and the macro sizes alone, so
every build has the figures below, which were read from the floorplan and
placement databases of run 042-release-1.3.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - SRAM area
     - 5,618 um2
     - 2 x 16.72 x 84.00 plus 4 x 16.72 x 42.00 um
   * - core area
     - 39,420 um2
     - 46% utilization of the synthesis at RTL freeze, on the grid
   * - core width x height
     - 214.704 x 183.600 um
     - 1.17:1, constants of flow/floorplan.tcl
   * - die width x height
     - 219.024 x 187.920 um
     - core plus 2.16 um on every side
   * - keep-out
     - x 69.158 to 84.158 um, y 48.876 to 63.876 um
     - die coordinates
   * - park block
     - x 117.720 to 216.844 um, y 2.160 to 88.320 um
     - two pairs of 16.72 + 15 + 16.72 um, 2.16 um apart, on the core's
       south-east corner, with x snapped down to the 0.054 um site, and the
       Cb pair 2.16 um above the Cr pair (42 + 2.16 + 42 um)
   * - clearance from keep-out to park block
     - 33.562 um
     - 117.720 - 84.158
   * - height above the park block
     - 97.440 um
     - 185.760 - 88.320, to the top of the core
   * - scan chains
     - 15 of 831 or 832 flops on clk, 1 of 57 on axil_clk
     - 12,531 flops; 842 or 843 on clk and 12,690 flops with the 87 spare
       flip-flops in release 1.2 (run 039-release-1.2)

The keep-out bounds the aspect from below only. With the park block at the
east edge, about 101 um wide with the margin, and at least 5 um between it
and the keep-out, ``W - 101 >= 0.35 W + 7.5 + 5``, so ``W >= 175`` um, which
the outline clears by far. A wider outline would shorten the height left
above the park block for the filter array.

The first synthesis (run 002-first-synthesis) gave 12,185 um2 of standard
cells and a core of 213.41 x 181.44 um. The plan had assumed 8,000 um2 and
about 186 x 159 um, from about 50,000 placed cells. The frozen outline
follows the measured area instead, as the plan's rule requires.

Placement
~~~~~~~~~

The thermal monitor keep-out has a hard placement blockage and routing
obstructions on M1 to M7, and the power grid below M8 is cut around it, so
that the SoC can bring the monitor's wires down from M9 (Integration of
cotillion_mc, section Monitor site). A project script checks that no cell
and no M1 to M7 shape of the design lies there.

The input register and the shuffle sit under the reference data pins, north
of the keep-out, so that the spread from the input register to the lanes'
taps does not meet it. The four lanes sit side by side below the shuffle, with the
compound unit south of them. ref_fetch, csr, job_queue and scoreboard form a
column on the west side. The blend lanes sit on the top edge of the park
block, between the compound unit and the east pins, and pred_out sits at the
east edge.

The SRAMs stand upright in two pair columns in the south-east corner. In each
pair the above bank is mirrored (MY) with its pins on the east side, the left
bank is unrotated (R0) with its pins on the west side, and the two face a
shared channel of about 15 um where park_ctrl's bank registers sit. The luma
pair is 84 um tall, and the Cb pair stands 2.16 um (8 rows) above the Cr pair
in the other column. The gap is needed because the banks' first and last
pins lie within 0.05 um of their edges, and with the banks abutted the router
could not reach them without breaking M4 spacing to the other bank.

Spare cells
~~~~~~~~~~~

Spare cells let a functional fix after tape-out, or after the SoC has placed
the block, be made in metal alone. Late fixes in a pipe of this kind are
small: a term added to an enable or a compare, a register bit, or a control
that must be inverted or delayed. Such a fix takes a NAND2 or NOR2 with an
inverter, an AOI21 or OAI21 for a term in a sum of products, an XNOR2 for a
compare bit, a flip-flop for the bit, and an inverter or a buffer. The spares therefore come in clusters that hold one such fix
each, and a fix larger than that draws on the neighboring clusters.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
   * - ``dff``
     - SDFHx1_ASAP7_75t_R
     - 1
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_R
     - 1
   * - ``oai21``
     - OAI21x1_ASAP7_75t_R
     - 1
   * - ``xnor2``
     - XNOR2x1_ASAP7_75t_R
     - 1
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - 3

The gates are RVT, the flavor of most of the function's cells, because
their leakage counts for the whole life of the part and a fix on a path
that needs LVT speed is rare. They are the x1 sizes, the smallest that the
flow allows, so that a spare drives a few loads over a cluster's distance.

The clusters stand on a 20 um grid whose points start half a pitch inside
the core. A cluster is two rows of about 3.4 um, placed at the nearest
stretch of free rows within half a pitch of its point. A point with no room
that near, as inside a bank, is dropped, and so is a cluster that would
land within half a pitch of one already placed, as the points on both sides
of a bank channel would. The standard-cell rows outside the banks, their
2 um halos and the keep-out cover 32,275 um2. On the outline of release 1.1
the grid gives 87 clusters, with one in each bank channel at every grid
row. Where the grid is complete, no cell lies more than half a pitch from a
cluster in either direction, 20 um of Manhattan distance. The last grid row
stands 13.4 um below the top of the core, which adds up to 3.4 um along the
north edge, and a cluster moved by up to half a pitch next to a bank or the
keep-out adds up to 10 um, so every function cell must lie within 30 um of a
spare of each kind. A 30 um wire on M3 adds about 1 kohm and 4 fF, a few
picoseconds at SS behind an x1 driver.

A fix takes its cells from the clusters next to its logic, so a kind that it
uses up there is next found at the neighboring cluster along the grid, one
pitch (20 um) farther than the bound above. Once any spare is in use, the
distance is therefore measured to the free spares alone. Every function
cell, the spares in use among them, must lie within 30 um of a free spare of
each kind, or within 50 um where a spare of that kind in use lies nearer to
it than any free one, so that only the cells beside a fix get the extra
pitch. A fix removes no cell, so the clusters and the cells of each kind
are counted over every spare, used or not.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - clusters
     - 87
   * - cells of each kind
     - at least 174 of ``nand2``, ``nor2`` and ``inv``, 87 of ``dff``,
       ``aoi21``, ``oai21``, ``xnor2`` and ``buf``
   * - largest distance from a function cell to the nearest free spare of
       each kind, Manhattan, between cell centers
     - at most 30 um, or 50 um where a spare of that kind in use is nearer
   * - spare cell area
     - 123.0 um2, 1.0% of release 1.1's standard-cell area

Every spare is named ``eco_spare_COLUMN_ROW_KIND_INDEX``, after its grid
point and its kind, and every tie net ``eco_spare_COLUMN_ROW_tie_INDEX``.
The cells are created in the global placement stage, before the placer, and
are FIRM, so that the placer and every legalization place the function
around them. The gates, the ties and the tie nets are also dont_touch, so
that the resizer never sizes, buffers or removes them. Their supply pins are
joined before they are held, since the supply connection skips dont_touch
cells. Every gate input and every flip-flop's
D is tied low by the cluster's own TIELO cells, at most 8 inputs each, and
every gate output is left open. Inputs held low put each gate in a fixed
state, with the NMOS stack of the NAND2 and AOI21 off.

The spare flip-flops are scan flops on the ungated clock and on the scan
enable behind its port buffer, in the chains like any other register. A flip-flop taken into use then keeps its scan path, its
scan enable and its clock, and the fix rewires only D and QN in metal. A
flip-flop kept off the chains would need its SI and a neighbor's SI moved,
and one off the clock would need a clock pin joined to a leaf net, whose
load and skew the tree was not built for. In the chains, the spares shift
and are checked by the scan shift simulation like every other flop, and no
chain ends on one, since its output is constant in functional mode. Their D
is held low in functional mode, so they toggle only on their clock pins, and
their QN feeds only the next SI, which the functional mode does not select.
Each clock pin costs about 1.4 uW at TT (0.6 fJ a cycle and 0.48 fF at
1.125 GHz), and the tree adds leaf buffers for them. A first trial with two
flip-flops in each cluster put 174 pins on the core tree, and its clock
group rose by about 0.6 mW at TT, which the 1.28 mW left under the power
goal of release 1.1 could not safely carry, so a cluster holds one. The flip-flops are not
dont_touch, because the tree builder, the scan order, the scan enable's
buffer tree and the hold repair must connect their pins, which a dont_touch
cell refuses. A hold buffer may therefore stand before a spare's SI. The
design repair sized a spare up for a long scan hop in the first trial, and
it overlapped its neighbor, so the design repair sizes no scan flop up, and
a long hop gets a buffer.

A gate is taken into use when its output gets a net or an input leaves its
cluster's ties, and a flip-flop when its D does. A spare in use keeps its
cell, its place and its FIRM status, and a gate in use stays dont_touch.
Every input of a gate in use is on a functional net or still on a tie of
its own cluster, and none is left open. A flip-flop in use stays on the
ungated clock and the scan enable, with its SI connected.

checks/spares.py measures the spares on the final database: the clusters,
each in two rows and within half a pitch of its grid point, the count of
each kind, that each spare is FIRM, in its cell and on both supplies, that
every gate and tie is dont_touch, that a free gate has its inputs on a tie
net of its own cluster and its output open, that every spare flip-flop is
on the clock and the scan enable with no inversion, that every input of a
spare in use is connected, and the largest distance from a function cell to
the nearest free spare of each kind. It names every spare in use, with its
kind and the nets on its pins, and fails beyond the figures above.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - north
     - ``ref_rsp_*``, ``ref_req_*``
     - 372
     - M5, M7
     - ``ref_rsp`` over x 0.30 W to 0.75 W (98.56 um), ``ref_req`` over
       x 0.05 W to 0.28 W
   * - west
     - ``s_job_*``, ``s_axil_*``, ``irq``, ``axil_clk``, ``axil_rst_n``
     - 240
     - M4, M6
     - ``s_job`` over y 0.10 H to 0.50 H, ``s_axil`` and the rest over
       y 0.55 H to 0.95 H
   * - east
     - ``m_pred_*``
     - 195
     - M4, M6
     - from 5 um above the park block to y 0.95 H
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 36
     - M5, M7
     - x 0.05 W to 0.45 W

Pins of a group are spread evenly over their stretch in the order of the
group's patterns, so the handshakes of ``ref_rsp`` stand at the west end of
its stretch, next to the request pins and over ref_fetch. On the frozen
outline (run 042-release-1.3) the 322 ``ref_rsp`` pins alternate between M5 and M7 every 0.31 um,
so each layer has a pin every 0.61 um, 12 or 13 tracks of M5 (48 nm pitch)
or 9 or 10 of M7 (64 nm pitch). The east pins alternate between M4 and M6
over 85.2 um above the park block, a pin every 0.87 um on each layer.

Power grid
~~~~~~~~~~

Signal routing uses M1 to M7, and the router starts at M2. The grid has M1
and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 straps that
carry power across the block. VDD and VSS pins are on M9, where the SoC grid
feeds the block, and the IR analysis feeds the block at those pins. The SRAM
supply pins are on M4 and are reached from the M5 straps over the macros.

Clock tree
~~~~~~~~~~

The SRAM clock pins are clocked about 60 ps ahead of the registers that drive
them, for the hold margin derived above. The input register and the two
rotation stages hang on one branch of the tree. Their paths are short in
logic and long in wire, and a common branch keeps their skew low enough that
they need no hold buffers. Hold buffers must stay under 8% of cell area.

A clock gate's clock pin arrives ahead of its registers by the depth of the
subtree below it, and its enable loses that time. Before the tree is built,
every gate with more than 32 registers is therefore copied once for each
group of at most 32, split by halving along the group's longer side, and
each copy is placed at its group's centre. Every gate is then the LVT x4 cell
(ICGx4_ASAP7_75t_L), since the RTL's x1 RVT gate drove its leaf buffers
slowly. The clk pin gets a BUFx16f buffer of its own at the pin, because the
pin's driving cell otherwise drives the 100 um trunk to the tree's root,
which put that root 120 ps after the pin at SS in run 019-timing-eco. The
tree builder clusters the gates two at a time within 30 um. After the
tree, the scan chains are ordered by clock leaf, each leaf by position
(run 037-scan-order-by-position), so that most scan hops stay on one leaf
and need no hold buffer.

The builder hangs the reference shuffle's buffer on a leaf of the main tree
and builds three levels below it, and then pads every other branch with
delay buffers to meet that deepest branch. The shuffle buffer is therefore
moved up to the ungated tree net whose arrival brings the shuffle registers'
mean to the median unpadded arrival of the other registers, where a
register's unpadded arrival is its arrival less the builder's delay buffers
above it. The builder's delay buffers are then removed from the top down, in
rounds, wherever every register below stays at or after the median unpadded
arrival of all registers. The builder balances the gates' subtrees coarsely,
so the registers still spread over about 55 ps after the trim (338.9 to
392.8 ps at SS in run 043-release-1.3.1).
The clock pins of the SRAMs' own gates are taken off the net before
the tree is built and then hung on the ungated tree net whose arrival comes
closest to the target at the SRAM pin, first by the net driver's arrival and
then again with the wire, the gate and the SRAM pin counted. The search starts within 40 um of the pin and
widens while no net comes within 20 ps of the target. After the taps, every
leaf group whose mean lies more than 10 ps ahead of the median arrival gets
a buffer of its leaf driver's cell at that driver, in rounds, so that the latest groups alone set
the skew. The taps come first because a tap's gate pin loads its leaf. The AXI4-Lite root is
lengthened by buffers for as long as one more buffer brings the larger of
its SS and FF gaps to the core tree's mean closer, since the two trees
scale apart from SS to FF.

The flow's wire RC is fitted to the sign-off extraction of a routed layout
(run 022-rc-correlation), so that the tree stage, the repairs and the checks
before routing see the clock arrivals that sign-off sees, within about
10 ps. Both modes hold scan_en and test_mode at constants, so the flow frees
both for the design repair at placement, where each gets a buffer tree. Tie
cells that drive more than 8 inputs are split there too, by halving their
loads along the longer side, with a tie cell at each group's centre.

The timing ECO after routing runs in two rounds, each on the sign-off
command's extraction of the database before it. A round repairs slew and
capacitance with the placement repair's margins, hangs each register that
captures a failing setup path, and whose own launches have at least 60 ps to
spare, behind a buffer on its leaf net, and repairs setup and hold in both
modes. Such a register is delayed only where it stays within 45 ps of its
clock's earliest register at SS, with the buffer counted as 35 ps, so that
the skew target still holds. The second round runs only when the first
round's result misses on its own extraction, and the router starts again with a cell's nets unrouted
when it stops on a pin without an access point. The final result is
extracted again, and the stage fails unless setup, hold, slew, capacitance
and fanout are met on that extraction.

The insertion and skew targets follow from the period budget. Its 10 ps of
derate on uncommon clock branches covers 100 ps of branch on each side of a
path at 5% each way. Registers of one unit share the tree down to their
clock gate or leaf cluster, whose last levels (gate or leaf buffer, one
buffer below it and the leaf wire) are about 100 ps at SS, so that paths
inside a unit stay within the budget. A path between units shares only the
pin buffer and the trunk to the first branch, about 100 ps. Holding the
insertion to 350 ps keeps such a path's uncommon branch to 250 ps each way,
25 ps of derate, so that it loses at most 15 ps beyond the budget. Skew adds
to a path directly, and a skew of at most 50 ps keeps every register within
25 ps of a centred mean, half the 44.5 ps that the port registers may lie
from it. The AXI4-Lite tree's
mean is held within 25 ps of the core tree's at SS and FF, half the 50 ps
that the integration allows between the two pins.

The tree is checked against the targets below after the tree, at global
route and on the final database (checks/clock_tree.tcl). The SRAM window
keeps the SRAM write hold margin and the read path derived under Period
budget within about 30 ps of their planned values.

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - mean register clock arrival (insertion delay) on clk and axil_clk, SS
     - at most 350 ps
   * - register skew on clk and on axil_clk, SS
     - at most 50 ps
   * - axil_clk mean arrival against clk, SS and FF
     - within 25 ps
   * - SRAM clock pin ahead of the mean of its driving registers, SS
     - 30 to 90 ps
   * - the same at FF, where every delay of the tree is about half
     - 0 to 90 ps

Ports
-----

Budgets count from the mean clock arrival at the port registers. The return
direction of each handshake gets its interface's budget, because it crosses
the same distance. Every output leaves from a register, and every input is
captured in the cycle it arrives. The time left inside is the period less
the budget, the 25 ps uncertainty and, for an input, the 33 ps setup, divided
by 1.05 for the derate, less the 106 ps clock-to-Q for an output.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - budget (ps)
     - left inside (ps)
   * - ``ref_rsp_valid``, ``ref_rsp_data``
     - in
     - clk
     - 485
     - 330
   * - ``ref_rsp_credit``
     - out
     - clk
     - 485
     - 255
   * - ``ref_req_valid``, ``ref_req_addr``
     - out
     - clk
     - 445
     - 293
   * - ``ref_req_ready``
     - in
     - clk
     - 445
     - 368
   * - ``s_job_tvalid``, ``s_job_tdata``, ``s_job_tlast``
     - in
     - clk
     - 355
     - 453
   * - ``s_job_tready``
     - out
     - clk
     - 355
     - 379
   * - ``m_pred_*`` outputs
     - out
     - clk
     - 400
     - 336
   * - ``m_pred_tready``
     - in
     - clk
     - 400
     - 410
   * - ``s_axil_*`` inputs
     - in
     - axil_clk
     - 710 of 1,778
     - 962
   * - ``s_axil_*`` outputs, ``irq``
     - out
     - axil_clk
     - 710 of 1,778
     - 887

The SoC meets every port with a repeater in its channel next to the block.
It is modeled as BUFx2_ASAP7_75t_R, the SoC's boundary repeater, on both
sides. An input is driven by that buffer. An output drives its input (0.51 fF
from the Liberty file) and about 20 um of signal wire at the platform's
average of 0.173 fF/um, which makes 4 fF.

Cell budget
-----------

The plan budgeted 45,000 logic cells for 4 lanes, about 50,000 placed after
scan, the clock tree and repair, and required the plan to be corrected with
the measured figures rather than the design padded or cut. The first
synthesis (run 002-first-synthesis) gave 87,553 cells, and the RTL as built
gives 89,712 cells in synthesis and 86,774 placed instances
(run 009-placement-latest-rtl). The measured figures below are the
budgets from now on. Lanes are summed over their four copies.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - run 002, synthesis
     - run 009, synthesis
     - run 009, placed
   * - filter_lane (4)
     - 19,000
     - 35,996
     - 38,496
     - 32,691
   * - job_queue
     - 4,000
     - 11,475
     - 11,521
     - 10,976
   * - blend_lane (4)
     - 4,000
     - 8,388
     - 8,644
     - 7,585
   * - compound
     - 3,500
     - 8,100
     - 7,237
     - 6,739
   * - pred_out
     - 3,000
     - 6,940
     - 6,750
     - 6,579
   * - scoreboard
     - 1,500
     - 5,043
     - 5,044
     - 4,849
   * - ref_shuffle
     - 3,000
     - 3,287
     - 3,287
     - 2,869
   * - park_ctrl
     - 2,500
     - 2,944
     - 3,087
     - 3,020
   * - ref_fetch
     - 1,500
     - 2,642
     - 2,911
     - 2,775
   * - filter_coeff
     - 1,200
     - 1,804
     - 1,804
     - 1,600
   * - csr
     - 1,500
     - 856
     - 853
     - 801
   * - top and reset synchronizers
     - 300
     - 72
     - 72
     - 1,466
   * - taps
     -
     -
     -
     - 4,818
   * - park SRAMs
     -
     -
     - 6
     - 6
   * - total
     - 45,000
     - 87,553
     - 89,712
     - 86,774

Every unit has fewer cells placed than synthesized, apart from the top
level, which holds the port buffers and most repair buffers. The standard
cells of run 009 take 12,361 um2 after synthesis and 12,820 um2 placed.

The lane count was measured as well. Synthesis of the same RTL with the same
settings at LANES 3 and 5 gave the figures below, with areas as Yosys reports
them, including 5,618 um2 of SRAM. At LANES 4 the count is that of run 009.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - area (um2)
     - cycles per 16x16 unit
   * - 3
     - 83,342
     - 16,698
     - 138
   * - 4
     - 89,712
     - 17,864
     - 92
   * - 5
     - 114,252
     - 20,675
     - 92

Three lanes save 7% of the cells at 1.5 times the cycles, and five lanes cost
27% more cells for no gain, so LANES stays at 4. The counts at 3 and 5 lanes
are of netlists that are not functional (see Pipeline units).

IR budget
---------

The static IR drop is at most 3% of the supply on each rail, measured from
the M9 pins at the workload's power. The analysis runs at the typical corner,
where 3% of 0.70 V is 21 mV. The park SRAMs are counted at 4 mW per 256x128
and 2.5 mW per 256x64, 18 mW in all. The drop in the SoC grid up to the M9
pins adds to the block's own, so the SoC must budget its share to those pins
separately, and a cell sees the sum of both.
