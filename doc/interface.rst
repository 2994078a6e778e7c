Interface of cotillion_mc
=========================

cotillion_mc takes block jobs on ``s_job``, fetches reference words over
``ref_req`` and ``ref_rsp``, and sends 4x4 prediction units on ``m_pred``.
Configuration and status are on the AXI4-Lite slave ``s_axil``. This page
gives every port and register, the formats carried on them, and the outcome
wherever two requests can meet on one address or resource. Arithmetic is in
the specification.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every port but
``axil_clk``, ``axil_rst_n`` and the AXI4-Lite group is timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - rst_n
     - in
     - 1
     - clk
     - core reset, synchronized inside on both edges
   * - axil_clk
     - in
     - 1
     -
     - AXI4-Lite clock, clk divided by two, rising edges aligned
   * - axil_rst_n
     - in
     - 1
     - axil_clk
     - AXI4-Lite reset, synchronized inside on both edges
   * - ref_req_valid
     - out
     - 1
     - clk
     - reference request valid
   * - ref_req_ready
     - in
     - 1
     - clk
     - reference request accepted
   * - ref_req_addr
     - out
     - 48
     - clk
     - reference request (format below)
   * - ref_rsp_valid
     - in
     - 1
     - clk
     - reference word valid
   * - ref_rsp_data
     - in
     - 320
     - clk
     - 32 samples of 10 bits
   * - ref_rsp_credit
     - out
     - 1
     - clk
     - one credit returned to the cache
   * - s_job_tvalid
     - in
     - 1
     - clk
     - descriptor beat valid
   * - s_job_tready
     - out
     - 1
     - clk
     - descriptor beat accepted
   * - s_job_tdata
     - in
     - 128
     - clk
     - descriptor beat (format below)
   * - s_job_tlast
     - in
     - 1
     - clk
     - last beat of a descriptor
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1, 1
     - axil_clk
     - write address handshake
   * - s_axil_awaddr
     - in
     - 12
     - axil_clk
     - write byte address
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1, 1
     - axil_clk
     - write data handshake
   * - s_axil_wdata, s_axil_wstrb
     - in
     - 32, 4
     - axil_clk
     - write data and byte strobes
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1, 1
     - axil_clk
     - write response handshake
   * - s_axil_bresp
     - out
     - 2
     - axil_clk
     - OKAY (0) or SLVERR (2)
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1, 1
     - axil_clk
     - read address handshake
   * - s_axil_araddr
     - in
     - 12
     - axil_clk
     - read byte address
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1, 1
     - axil_clk
     - read data handshake
   * - s_axil_rdata, s_axil_rresp
     - out
     - 32, 2
     - axil_clk
     - read data, OKAY (0) or SLVERR (2)
   * - irq
     - out
     - 1
     - axil_clk
     - level interrupt, ``|(ERROR[3:0] & IRQ_ENABLE)``
   * - m_pred_tvalid
     - out
     - 1
     - clk
     - prediction unit valid
   * - m_pred_tready
     - in
     - 1
     - clk
     - prediction unit accepted
   * - m_pred_tdata
     - out
     - 160
     - clk
     - 16 samples of 10 bits (format below)
   * - m_pred_tuser
     - out
     - 32
     - clk
     - tag of the job that the unit belongs to
   * - m_pred_tlast
     - out
     - 1
     - clk
     - last unit of the job
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - clk
     - holds clock gates open and bypasses reset synchronizers, 0 in
       functional mode
   * - scan_in
     - in
     - 16
     - clk, axil_clk
     - scan chain inputs (chain 15 is the axil_clk chain)
   * - scan_out
     - out
     - 16
     - clk, axil_clk
     - scan chain outputs, 0 in the RTL

Job descriptors
---------------

A descriptor is one AXI4-Stream packet of 128-bit beats with ``s_job_tlast``
on its last beat. The first beat is the header, and every later beat is a
motion beat. Reserved bits are ignored and should be zero.

Header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - tag
     - returned on ``m_pred_tuser`` with every unit of the job
   * - 32
     - codec
     - 0 AV1, 1 VP9
   * - 33
     - depth
     - 0 for 8-bit samples, 1 for 10-bit samples
   * - 35:34
     - plane
     - 0 luma, 1 Cb, 2 Cr (4:2:0); 3 is invalid
   * - 48:36
     - x
     - left column of the block in samples of the plane, unsigned
   * - 61:49
     - y
     - top row of the block in samples of the plane, unsigned
   * - 64:62
     - width code
     - width is ``4 << code`` samples (4 to 128); 6 and 7 are invalid
   * - 67:65
     - height code
     - height is ``4 << code`` samples; 6 and 7 are invalid
   * - 68
     - compound
     - two references are averaged
   * - 69
     - distance
     - compound average is distance-weighted (AV1 only)
   * - 74:70
     - weight
     - weight of reference 0 in sixteenths (0 to 16); reference 1 gets
       16 minus it
   * - 75
     - obmc
     - overlapped block motion compensation
   * - 78:76
     - above count
     - number of above-neighbor motion beats
   * - 81:79
     - left count
     - number of left-neighbor motion beats
   * - 82
     - pieces
     - AV1 chroma predicted in pieces: a 4x4 block of an 8x8 luma area,
       or a 4x8 or 8x4 block shared by two 4x16 or two 16x4 luma blocks
   * - 84:83
     - piece count
     - number of pieces minus one

Motion beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 17:0
     - mv x
     - horizontal motion in sixteenths of a sample of the plane, signed
   * - 35:18
     - mv y
     - vertical motion in sixteenths of a sample of the plane, signed
   * - 38:36
     - slot
     - reference slot (0 to 7)
   * - 40:39
     - horizontal filter
     - 0 regular, 1 smooth, 2 sharp, 3 bilinear
   * - 42:41
     - vertical filter
     - as the horizontal filter
   * - 50:43
     - offset
     - neighbor beats: start along the edge in samples from the block's
       left column (above) or top row (left)
   * - 58:51
     - length
     - neighbor beats: extent along the edge in samples
   * - 59
     - piece column
     - piece beats: the piece starts at column 2 of the unit
   * - 60
     - piece row
     - piece beats: the piece starts at row 2 of the unit
   * - 61
     - piece width
     - piece beats: 4 columns wide, else 2
   * - 62
     - piece height
     - piece beats: 4 rows tall, else 2

The beats after the header come in this order: the center motion (one beat,
or two for compound with reference 0 first), or in place of it the piece
beats when ``pieces`` is set; then ``above count`` above-neighbor beats from
left to right; then ``left count`` left-neighbor beats from top to bottom.
The packet therefore has ``1 + center + above count + left count`` beats,
where ``center`` is the number of pieces (piece count plus one) when
``pieces`` is set, or else 2 for compound, or else 1.

Neighbor beats carry the neighbor's own first motion vector, slot and
filters. The front end lists only inter neighbors, at most four per edge, in
the order that AV1 scans them. The pipe uses the first ``min(4, log2(L / 4))``
beats of a luma edge and the first ``min(4, log2(L / 2))`` of a chroma edge,
with ``L`` the block's width (above) or height (left) in the plane's
samples, as AV1's neighbor limit does; it reads the beats past the limit
and ignores them, with no error and no check of their geometry. A span of
the edge that no used beat covers (an intra neighbor, or past the limit) is
not blended.

Descriptor checks
~~~~~~~~~~~~~~~~~

Every descriptor is checked, and its ERROR bits are raised, when the job
queue takes it for expansion. That is after the descriptor ahead of it has
been expanded and its own beats have been accepted up to the last one that
its header calls for, or up to ``s_job_tlast`` if that comes first. A
failing descriptor sets a bit in ``ERROR``, and its units are still
produced, in the usual number and order, as stated below.

.. list-table::
   :header-rows: 1

   * - ERROR bit
     - failure
     - how the job is then predicted
   * - 0 (field)
     - plane 3; a size code above 5; weight above 16 with distance set;
       distance with VP9; pieces on luma, on VP9, with compound, on a
       block other than 4x4, 4x8 or 8x4, or with a piece count other than 1
       on a 4x8 or 8x4 block
     - plane 3 reads as 0; a size code above 5 reads as 5; weight reads as
       16; distance reads as 0; pieces read as 0, and the first piece beat
       serves as the center motion, or with compound set the first two
       piece beats serve as references 0 and 1, and reference 1 has zero
       motion when there is no second piece beat
   * - 1 (obmc)
     - obmc with VP9, with compound, with pieces, on a luma block with a
       side under 8; a
       count above 4; a neighbor beat whose offset or length is not a
       multiple of 8 (luma) or 4 (chroma), whose length is 0, that runs past
       its edge, or that starts before the end of the previous one. Bit 1
       is checked only when ``obmc`` is set.
     - without overlap; neighbor beats are read and ignored
   * - 2 (length)
     - ``s_job_tlast`` on a beat before the last, or missing on the last
     - missing beats read as zero (motion 0, slot 0, regular filters);
       beats after the expected last one are discarded up to and including
       the one with ``s_job_tlast``
   * - 3 (blend)
     - a blend found a park span not ready (an internal fault)
     - the unit is sent blended with whatever the span held

Checks apply in the order of the table, so a job can set several bits.
``CONTROL.obmc_enable`` at 0 turns overlap off for every job without an
error.

ERROR bit 1 is raised whatever the value of ``CONTROL.obmc_enable``.
Piece beats are not checked for geometry. A sample of a pieces unit that no
piece covers is 0, and where pieces overlap the later beat wins. On a 4x8 or
8x4 pieces block the geometry bits are ignored: piece ``i`` covers columns
``[2i, 2i + 2)`` of a 4x8 block or rows ``[2i, 2i + 2)`` of an 8x4 block,
and the two units are sent in raster order, each once the second piece has
written it.

A chroma block of an OBMC luma block of at least 8x8 can be 4x4, 4x8 or 8x4.
Such a block is blended with its left neighbors only, with an overlap two
samples deep where it is four wide, and its above beats are read and
ignored without an error, whatever their count or geometry, as the AV1
specification does.

Reference requests
------------------

One request is sent for each strip row. The cache returns the 32 samples of
the named reference row starting at the named column, with the frame edges
extended on its side.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - slot
     - reference slot
   * - 4:3
     - plane
     - 0 luma, 1 Cb, 2 Cr
   * - 19:5
     - row
     - reference row, signed
   * - 30:20
     - column
     - first column divided by 16, signed
   * - 47:31
     -
     - zero

Sample ``k`` of a word (0 to 31, column ``16 * column + k``) is
``ref_rsp_data[10*k+9 : 10*k]``. Eight-bit samples have their upper two bits
zero. Samples 26 to 31 (``ref_rsp_data[319:260]``) are ignored, because a
strip's window of 11 samples starts at sample 15 at the latest.

Requests leave in the order of the jobs' strip rows. For a strip whose first
output column is ``c`` and first output row ``r`` in a region predicted at
``(X, Y)`` with motion ``(mvx, mvy)``, strip row ``k`` (0 to height + 6)
requests row ``Y + r + (mvy >>> 4) - 3 + k`` and column
``(X + c + (mvx >>> 4) - 3) >>> 4``, where ``>>>`` is an arithmetic shift.
A row or column beyond its field's range wraps, since the field keeps its
low bits.

Credits
~~~~~~~

The cache holds 8 credits after each ``rst_n`` and sends a word with
``ref_rsp_valid`` only while it holds one. cotillion_mc never stalls a word:
a word in cycle ``t`` has its credit returned by ``ref_rsp_credit`` high in
cycle ``t + 7`` exactly, and the cache may use the credit from cycle
``t + 8``. Words come back in request order. A word that arrives with no request outstanding is a fault of the cache.
It is discarded, its credit is still returned seven cycles later, and no
ERROR bit is set.

Predictions
-----------

Sample ``(row, col)`` of a unit (0 to 3 each) is
``m_pred_tdata[10*(4*row+col)+9 : 10*(4*row+col)]``, clipped to the bit
depth, with the upper two bits zero for 8-bit samples. ``m_pred_tuser`` is the
job's tag, and ``m_pred_tlast`` marks the last unit of the job.

The units of a job leave in this order: 64x64 quadrants in raster order;
within a quadrant, prediction units of at most 16x16 in raster order; within
a prediction unit, strips of four columns from left to right; within a strip,
4x4 units from top to bottom. A 4x4 block of pieces gives one unit, and a 4x8
or 8x4 block of pieces two. Jobs leave in the order that their descriptors
arrived.

AXI4-Lite registers
-------------------

Addresses are byte addresses, and every register is 32 bits wide. Byte
strobes are honored on writable registers. A read or write of an address not
in the table, or a write to a read-only register, has response SLVERR and no
effect, and such a read returns 0. Bits that the table does not name read
0, apart from ID bits 31:16 (0x434D), and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - domain
     - contents
   * - 0x000
     - ID
     - RO
     - 0x434D0204
     -
     - bits 15:8 are the design revision, bits 7:0 the lane count
   * - 0x004
     - CONTROL
     - RW
     - 0x00000003
     - axil_clk
     - bit 0 job_enable, bit 1 obmc_enable
   * - 0x008
     - STATUS
     - RO
     - 0x00000800
     - clk
     - bit 0 busy (a job accepted and not all of its units sent); bits 11:8
       credits held by the cache
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - clk
     - bits 3:0 as in the descriptor checks, bit 4 more (read-only)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - axil_clk
     - bits 3:0 enable the matching ERROR bits onto ``irq``; ``irq`` takes
       the effect of a write to ERROR or IRQ_ENABLE at the ``axil_clk`` edge
       after the write is accepted. ``irq`` rises at the first ``axil_clk``
       edge after the ``clk`` edge that raises an enabled ERROR bit.
   * - 0x014
     - JOB_COUNT
     - RO
     - 0
     - clk
     - descriptors whose header has been accepted, counted at that edge,
       modulo 2^32
   * - 0x018
     - UNIT_COUNT
     - RO
     - 0
     - clk
     - units sent on ``m_pred``, modulo 2^32
   * - 0x01C
     - ERROR_TAG
     - RO
     - 0
     - clk
     - tag of the failure that set an ERROR bit while bits 3:0 were zero

Registers in the clk domain are read through the AXI4-Lite slave, since the
two clocks are synchronous. A read returns such a register as it stood after
the clk edge before the ``axil_clk`` edge at which the read address is
accepted, so a change at that edge itself is seen only by a later read.

Design revisions
~~~~~~~~~~~~~~~~

The register map has two revisions, which software tells apart by ID bits
15:8. Revision 1 is that of releases 1.0 to 1.2, and revision 2 that of
release 1.2.1 and later. The table above gives revision 2. Revision 1
differs only here:

.. list-table::
   :header-rows: 1

   * - field
     - revision 1
     - revision 2
   * - ID
     - 0x434D0104
     - 0x434D0204
   * - ERROR bit 4
     - reads 0
     - more, read-only

IRQ_ENABLE, ``irq`` and the reset value of every register but ID are the
same in both revisions.

ERROR and ERROR_TAG
~~~~~~~~~~~~~~~~~~~

ERROR and ERROR_TAG change only at rising clk edges. A failure raises its
ERROR bits at one edge, every bit of one descriptor at the same edge. At
each edge bits 3:0 keep their value, less the bits that a W1C write clears
at that edge, and take the bits raised there. ERROR_TAG takes the tag of a
failure raised at an edge before which bits 3:0 were zero, whether or not a
W1C write clears bits at that edge. When a blend fault and a descriptor
failure are raised at the same edge, it takes the blend's tag.

A W1C write acts at exactly one clk edge, the clear edge, which comes one
clk cycle after the ``axil_clk`` edge at which the write is accepted. A 1 in
data bits 3:0 clears the matching bit when ``s_axil_wstrb[0]`` is set. A bit
raised at the clear edge stays set.

In revision 2, bit 4 (more) shows that ERROR_TAG has missed a failure. It
is set at an edge that raises a bit while bits 3:0 were not all zero before
that edge, which is exactly where ERROR_TAG is not loaded. It clears at an
edge after which bits 3:0 are all zero, and otherwise holds. A core reset
(``rst_n``) clears it with the rest of ERROR, and an AXI4-Lite reset leaves
it as it is. Bit 4 is therefore never set while bits 3:0 are zero. When it
reads 0 and bits 3:0 do not, every set bit was raised at one edge and
ERROR_TAG holds the tag of the failure raised there. Where a blend fault
and a descriptor failure meet at that edge, it holds the blend's tag and the
descriptor leaves only its bits, since bit 4 marks failures at later edges
alone.

Bit 4 is read-only. A write of 1 to it alone has no effect and response
OKAY, and ``s_axil_wdata[4]`` is not read by any register. It is not an
interrupt source, since ``irq`` follows ``|(ERROR[3:0] & IRQ_ENABLE)``.

In revision 1 bit 4 reads 0, and a failure that does not load ERROR_TAG
leaves no trace but its own bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read both offered at an edge at which the slave is
       idle
     - the read is served first and returns the old value
   * - ``s_axil_awvalid`` and ``s_axil_wvalid`` in different cycles
     - the write waits for both; ``awready`` and ``wready`` rise together
       for one cycle
   * - an address offered while a transfer is under way or its response
       has not been taken
     - it waits, since ``arready`` and ``awready`` rise only at an edge at
       which the slave is idle
   * - a failure at the clear edge of a W1C write to ERROR that clears some
       of bits 3:0 and leaves others set
     - the written bits clear, except those that the failure raises, and the
       failure's bits are set. ERROR_TAG keeps its value. Revision 2 sets
       bit 4, and revision 1 shows the failure by its bits alone.
   * - a failure at the clear edge of a W1C write to ERROR that clears every
       set bit of 3:0 (data 0xF, for example)
     - bits 3:0 hold the failure's bits alone. ERROR_TAG is not loaded,
       because bits 3:0 were not zero before the edge, and keeps the tag of
       the earlier failure, whose bits are now clear. Revision 2 sets bit 4,
       which is then the only sign that ERROR_TAG does not name the failure.
       Revision 1 reads the failure's bits with the earlier tag.
   * - a failure at the clear edge of a W1C write while bits 3:0 are zero
     - an ordinary first failure. ERROR_TAG takes its tag, and bit 4 stays 0.
   * - a failure at an earlier clk edge than the clear edge, up to the
       ``axil_clk`` edge at which the write is accepted
     - the failure is in ERROR before the write acts, so a 1 written to its
       bits clears them. In revision 2 it sets bit 4 if bits 3:0 were not
       zero before it, and bit 4 clears again at the clear edge if the write
       leaves bits 3:0 at zero. With bit 0 set, a failure raising bit 1 and
       a write of 0x3, ERROR reads 0x13 (0x03 in revision 1) until the clear
       edge and 0 after it.
   * - a failure at the clk edge after the clear edge
     - the failure meets the cleared ERROR. If bits 3:0 are zero it loads
       ERROR_TAG and bit 4 stays 0. Otherwise ERROR_TAG keeps its value, and
       revision 2 sets bit 4.
   * - a failure at the ``axil_clk`` edge at which a read of ERROR is
       accepted
     - the read returns ERROR as it was before the failure, and the next read
       returns the failure. A failure one clk edge earlier is returned. With
       bit 0 set and a failure raising bit 1 at the edge of acceptance, the
       read returns 0x01 in both revisions, and a later read 0x13 in
       revision 2 or 0x03 in revision 1. Bit 4 and bits 3:0 are read from the
       same clk cycle, so a read never returns bit 4 without a bit of 3:0,
       nor a failure's bit without the bit 4 that it set.
   * - ``rst_n`` alone with bit 4 set
     - bit 4 clears at the same edge as bits 3:0 and ERROR_TAG (see Resets)
       and stays 0 through the reset. A failure raised before that edge
       is lost with it. After the release the first failure loads ERROR_TAG
       and leaves bit 4 at 0. Revision 1 clears bits 3:0 and ERROR_TAG in
       the same way.
   * - ``axil_rst_n`` alone with bit 4 set
     - ERROR, bit 4 included, and ERROR_TAG are kept, and a failure during
       the reset sets its bits and bit 4 as usual. A W1C write accepted
       before the reset acts at its clear edge. The first read after the
       release returns bit 4 as it stands. Revision 1 keeps bits 3:0 and
       ERROR_TAG in the same way.
   * - a write to CONTROL
     - takes effect for every descriptor whose header is accepted four or
       more ``clk`` cycles after the edge at which the write is accepted; a
       packet under way is finished first
   * - job_enable cleared in the middle of a packet
     - the packet is taken to its ``s_job_tlast``, then ``s_job_tready``
       stays low
   * - two neighbor jobs on one park span
     - the second waits until the span is free; the order of units on
       ``m_pred`` does not change
   * - a bank's single port wanted for a park write and a blend read
     - writes of a neighbor job drain before the first read of the next
       center job; the order of units does not change
   * - a credit returned in the cycle that the cache sends a word
     - both take effect; the cache's count is unchanged

Resets
------

Each reset passes a two-flop synchronizer in its own domain, so every output
changes only at a rising edge of its clock, during a reset too.

.. list-table::
   :header-rows: 1

   * - event
     - behavior
   * - ``rst_n`` low
     - ``s_job_tready``, ``ref_req_valid``, ``ref_rsp_credit`` and
       ``m_pred_tvalid`` fall at the third rising ``clk`` edge that sees
       ``rst_n`` low, or the fourth when ``rst_n`` falls close to an edge.
       Until then transfers are taken as usual, and from then on
       ``s_job_tvalid``, ``ref_req_ready``, ``ref_rsp_valid`` and
       ``m_pred_tready`` are ignored. Jobs under way, units not yet sent and
       the packet being received are discarded, and units already accepted
       stay accepted. ERROR, ERROR_TAG, JOB_COUNT and UNIT_COUNT clear at
       the fifth rising ``clk`` edge that sees ``rst_n`` low (the sixth when
       it falls close to an edge), bit 4 of ERROR with the rest.
       While ``rst_n`` is low the cache must take no request and ignore
       ``ref_rsp_credit``, and it must empty this pipe's request queue and
       return path and set its count to 8 credits before ``rst_n`` is
       released, so that no word can arrive during reset or before the
       ports open again. A word that arrives then anyway is dropped with no
       credit. The AXI4-Lite slave keeps working.
   * - ``rst_n`` low for less than 4 ``clk`` cycles
     - not allowed; the reset must last at least 4 cycles of a running clock
   * - ``rst_n`` released
     - the ports open at the fifth rising ``clk`` edge that sees ``rst_n``
       high (the sixth when it rises close to an edge), and the first
       transfer is taken at the edge after that. ``s_job_tready`` rises
       within 16 ``clk`` cycles. The first beat accepted is a header.
   * - ``axil_rst_n`` low
     - the ready and valid outputs of ``s_axil`` and ``irq`` fall at the
       third rising ``axil_clk`` edge that sees ``axil_rst_n`` low (the
       fourth when it falls close to an edge), and the valid and ready
       inputs of ``s_axil`` are ignored from then on. A transfer under way
       is dropped. CONTROL and IRQ_ENABLE return to their reset values. The
       core keeps running on the configuration it last loaded. ERROR, bit 4
       included, and ERROR_TAG keep their values.
   * - ``axil_rst_n`` low for less than 4 ``axil_clk`` cycles
     - not allowed
   * - ``axil_rst_n`` released
     - the ports open at the fifth rising ``axil_clk`` edge that sees
       ``axil_rst_n`` high (the sixth when it rises close to an edge). The
       slave sees a valid input only once its gate is open and answers with
       registered ready outputs, so a transfer held through the release is
       accepted at the seventh edge. The core loads CONTROL again.
