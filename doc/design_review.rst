Design review
=============

Before design work, the plan was reviewed against the requirements by working
concrete cases through it, and each fault found is listed below with its fix
and the testbench runs, model runs and run records that cover it. The
testbench runs are those of the testbench's own documentation, and the model
runs are the Murphi runs of Protocol models of cotillion_mc.

Items R12 to R14 were found later, by reading the specification and the
design against the AV1 Bitstream and Decoding Process Specification and the
reset requirements. Each was confirmed by a testbench case that failed on
the RTL of that time, as stated in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Park regions of 16 samples were coarser than AV1 neighbor steps. A
       16x16 OBMC block with two 8x8 inter blocks above gave two neighbor
       jobs in one region, and the second waited for a region freed only
       after the center, which waited for it. A 64x64 block with above
       neighbors 8, 8, 16 and 32 wide needed five regions of four. An intra
       neighbor under half a region let stale data be blended.
     - high
     - Park space is allocated in spans of 8 luma or 4 chroma samples, one
       state each. A neighbor job takes every span it covers, and each
       center unit carries a blend enable per span.
     - bench obmc; Murphi park_pipeline, and park_pipeline_regions caught
   * - R2
     - A compound 16x16 block with horizontal phases 4/16 and 12/16
       alternates reference 0 and reference 1 strips every 23 cycles, but the
       coefficients were chosen once per job. The horizontal and vertical
       stages also change sets in different cycles.
     - high
     - Both passes' coefficient sets are held, and a pass bit travels with
       each strip row, so each stage uses the set of the row it filters.
     - bench compound, filters
   * - R3
     - The above overlap of a 128x128 OBMC block is 4,096 luma samples, twice
       a 256x128 bank, so its second neighbor job never found space and the
       center never issued.
     - high
     - An OBMC block larger than 64 in either direction runs as 64x64
       quadrants in raster order, with neighbors chosen over the whole edge
       and the whole block's overlap depth and masks.
     - bench obmc (a 128x128 block, two 64x64 blocks back to back)
   * - R4
     - The 4x4 Cb block of four 4x4 luma blocks is predicted as four 2x2
       pieces with their own motion vectors. No single job completed the
       unit, no FIFO slot was reserved and one tag could not name four jobs.
     - medium
     - Such chroma is one job of up to four pieces, each a pass of its own,
       and pred_out holds the unit until the last piece arrives.
     - bench pieces
   * - R5
     - Regions held until the whole block was blended made the next OBMC
       block's neighbor jobs wait for the last Cr unit, a gap of the cache
       latency plus about 14 cycles, counted in workload_excess_cycles.
     - medium
     - Each span has a reader count set at expansion and is freed when the
       last center unit that reads it has been blended or bypassed.
     - bench workload (workload_excess_cycles 0); Murphi park_pipeline
   * - R6
     - A core reset with credits out and requests queued in the cache reset
       the credit counter but not the queue. Stale words then arrived during
       reset and lost their credits, or after release and shifted every later
       word by one.
     - high
     - The integration requires rst_n to empty this pipe's request queue and
       return path in the cache and restore its 8 credits.
       The cache takes no request and ignores ``ref_rsp_credit`` while rst_n
       is low. ``ref_req_valid``, ``ref_rsp_credit`` and ``s_job_tready`` are
       gated by a clocked port-gate register that closes before the units
       enter reset and opens after they leave it.
     - bench core_reset; Murphi credit_link, with credit_link_early_release,
       credit_link_ports_before_tree and credit_link_credit_in_reset caught
   * - R7
     - Registers behind clock gates missed the synchronous reset. With
       ``m_pred_tready`` low during reset, the output FIFO's pointers kept
       three stale units that reappeared after release, and gated registers
       stayed unknown at power-up.
     - high
     - Each clock gate's enable is ORed with its group's reset. Groups of
       four bits or fewer are not gated.
     - bench core_reset, axil_reset
   * - R8
     - A VP9 descriptor with the OBMC bit set took park spans that no blend
       freed, and the next AV1 OBMC block waited for ever with no error
       raised.
     - high
     - Every descriptor is checked before expansion. A failing one sets an
       ERROR bit and ``irq``, takes no span and is predicted without overlap.
       Spans are freed when the last center unit is blended or bypassed.
     - bench errors, config; Murphi park_pipeline
   * - R9
     - A divide-by-two register in the SoC puts axil_clk about 40 ps after
       clk at FF. A short status path from clk into an AXI4-Lite register
       then missed hold by about 22 ps, seen by neither block sign-off nor
       SoC timing.
     - medium
     - The integration allows 50 ps of skew either way between the two
       clock pins, and the constraints add it as uncertainty between the two
       clocks, so crossing paths are repaired against it.
     - bench config; runs 004-first-placement to 015-first-full-pass
       time the crossings with the allowance. Open: after routing, hold at
       FF still misses by up to 7.9 ps on csr's clk to axil_clk read paths
       in run 015-first-full-pass, where the AXI4-Lite tree came 20 ps late
       at FF against the core tree.
   * - R10
     - One lane and its blend lane cost about 6,400 cells, but at 3 or 5
       lanes a 16x16 unit takes 138 or 92 cycles against 123 and 74, so the
       lane count cannot move the cell count. The unit estimates also summed
       to about 55,000 placed cells.
     - high
     - LANES stays at 4. The planned 45,000 logic cells were corrected to
       the measured figures without padding or cutting the design: 89,712
       cells in synthesis and 86,774 placed. Synthesis at 3 and 5 lanes gave
       83,342 and 114,252 cells.
     - bench workload, latency; runs 002-first-synthesis and
       009-placement-latest-rtl
   * - R11
     - A blend in one cycle (nine partial-product rows, four carry-save
       levels and a 17-bit add) needs about 800 ps of logic, about 995 ps in
       all against 889 at SS in RVT.
     - medium
     - Each blend takes two cycles, four for both, and the bypass path is
       matched. The front end's adder tree is split with three carry-save
       levels in stage 5 and the rest with the final add in stage 6.
     - bench obmc, vp9; run 009-placement-latest-rtl (setup met at SS with
       ideal clocks, worst paths in stage 10 and ref_fetch)
   * - R12
     - AV1 blends at most ``min(4, log2(E))`` inter neighbors on an edge of
       ``E`` 4-sample luma units (section 7.11.3.10). A 32x32 luma block with
       four 8-wide inter blocks above blends only the first three, but the
       pipe blended all four. The same held for four 8-tall left neighbors
       of a 32-high block and four 4-sample neighbors of a 16x16 chroma
       block, and a neighbor beat past the limit with an illegal offset or
       length raised ERROR bit 1.
     - high
     - The job queue uses the first ``min(4, log2(L / 4))`` beats of a luma
       edge and ``min(4, log2(L / 2))`` of a chroma edge and ignores the
       rest without a check, so the span of the fourth neighbor passes
       unblended. The reference model does the same.
     - bench obmc (32x32 and 16x32 luma, 16x16 chroma and 4x16 chroma with
       four neighbors on an edge, 64x16 luma and 32x16 chroma with four
       used, beats past the limit with illegal geometry); the run failed with
       8 units differing, the first in the 32x32 block
   * - R13
     - Two 4x16 luma blocks side by side share a 4x8 chroma block, which AV1
       predicts as two 2x8 pieces with the two blocks' motion vectors, and
       two 16x4 blocks share an 8x4 chroma block of two 8x2 pieces. The
       descriptor allowed pieces on 4x4 chroma only, so such a block could
       not be predicted bit-exactly.
     - high
     - A pieces descriptor of 4x8 or 8x4 with a piece count of 1 is two
       pieces (columns or rows ``2i`` and ``2i + 1``), each filtered by the
       4-tap rule with its own size, and the output unit holds both 4x4
       units until the second piece has arrived.
     - bench pieces (eight 4x8 and 8x4 blocks with other motion and filters
       for each piece and random geometry bits), bench errors (other piece
       counts and sizes); the pieces run failed with 8 units differing
   * - R14
     - ``rst_n`` can fall at any time. Falling between clock edges in
       mid-traffic, it dropped ``s_job_tready``, ``ref_req_valid``,
       ``ref_rsp_credit`` and ``m_pred_tvalid`` at once through the
       synchronizer's asynchronous clear. A register that samples one of
       them, in the cache, in reconstruction or inside the block, could then
       go metastable, and the two sides of a handshake could disagree. ``axil_rst_n`` did the
       same to the AXI4-Lite ready and valid outputs and ``irq``.
     - high
     - Every port output changes only at a rising edge of its own clock. The
       reset assertion is synchronized as well, and a port gate register in
       each domain closes the ports at the third rising edge that sees the
       reset low (the fourth when it falls close to an edge).
     - bench core_reset and axil_reset (a reset falls between edges in
       mid-traffic, and every change of these outputs is timed against the
       last rising edge); both runs failed with the outputs falling 0.273 ns
       after an edge

Implementation review
---------------------

A later reading of run records 015 to 019, the flow scripts and the
specification found the faults below in the implementation. Each fix was made
in the stage that caused the fault, and the last column names the run record
with its figures before and after. The sign-off build of record 025 judged
the fixes of P1 to P6 with the sign-off command: slack, electrical and rtl
pass there, and clocks fails on P8. P7 and P8 were found in that build. The
sign-off build of record 027, with the fix of P8, gives SIGNOFF PASS. P7 was
fixed in release 1.1, where the functions are called from continuous
assignments (record 030).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The clk tree had a 500 ps mean insertion and 82.7 ps of skew at SS on
       the sign-off extraction, against bounds of 600 and 150 ps that were
       not derived. Ungated registers were clocked up to 80 ps ahead of the
       mean, and the port and label paths that capture there missed setup.
       The ECO's useful skew only patched that after routing.
     - high
     - Targets of 350 ps and 50 ps derived from the period budget. A root
       buffer at the clk pin, LVT x4 clock gates, gates clustered two at a
       time within 30 um, and every ungated leaf brought to within half a
       buffer of the gated registers' mean in the tree stage.
     - record 023-closure
   * - P2
     - The flow's estimates did not track sign-off. The placement estimate
       put the core tree 63 ps later than the sign-off extraction, the tree
       stage aimed the AXI4-Lite root 39 ps ahead to make up for it, and the
       ECO read +7.8 ps of setup where sign-off read -3.7 ps.
     - medium
     - Wire RC fitted to the sign-off extraction, layer by layer, and a
       comparison that fails beyond 10 ps (``make rc-correlation``). The
       ECO runs in two rounds, each on the sign-off extraction of the
       database before it, and the stage fails unless its result meets
       timing on its own extraction.
     - records 022-rc-correlation and 023-closure
   * - P3
     - Tie nets of up to 253 loads were split, and test_mode was buffered,
       only in the ECO after routing. The design repair had no margin, and
       five clock-gate enables ended at 0.322 ns of slew against 0.320.
     - medium
     - Tie nets split by location and test_mode buffered in the placement
       repair, which repairs slew and capacitance with 15% margins, as the
       ECO does.
     - record 023-closure
   * - P4
     - Synthesis kept every arithmetic leaf as a module, so the constant
       inputs at their boundaries took 4,064 of the 4,111 tie loads.
     - low
     - The arithmetic leaves are flattened into their units, and the units
       keep their boundaries.
     - record 020-synthesis-registers
   * - P5
     - Synthesis merged registers that the RTL keeps, such as 17 unit reset
       registers into reset_blend[0], and folded coefficient registers into a
       ROM read port. The command's rtl comparison failed on 7,532
       registers.
     - high
     - The project's own synthesis script marks every register keep, keeps
       the RTL's state encoding, keeps memories from absorbing registers,
       and names each flip-flop after its register.
     - records 020-synthesis-registers and 023-closure
   * - P6
     - The first ECO round cloned a coefficient inverter on the routed
       database. The clone added a load to an x1 scan register's QN, whose
       net kept its routed wire with only an estimate for the new branch.
       On the extraction of the result that net went from 3.0 to 5.5 fF,
       17 ps slower, and the path became the round's worst (-13.9 ps).
     - medium
     - The ECO's setup repair runs without gate cloning.
     - record 025-signoff-build
   * - P7
     - Synthesis keeps 147 registers in park_ctrl that hold the local
       variables of functions called inside clocked blocks (64 in
       bank_address, 61 in span_rotate and 22 in obmc_mask, counted in the
       final netlist of record 027). Only the scan chain reads them, and
       their names carry the path of the checkout, so netlists from two
       checkouts differ in those names. The names hold '/', so the flow's
       own timing sessions cannot match them in the sign-off SPEF (record
       027).
     - low
     - Not fixed. Calling the functions from continuous assignments would
       leave only the registers that the RTL means.
     - record 027-clean-signoff
   * - P8
     - The tree stage's leaf balance puts a BUFx4f at a leaf's driver, so the
       buffer drives the whole leaf. On two leaves of park_ctrl's read_11
       gate (12 and 15 registers) the clock pins reach 67.3 ps of slew at
       TT against the sign-off limit of 60 ps, and 21 of 13,658 clock pins
       are over it in all. The flow's constraints set no clock slew limit,
       so neither the tree's repair nor the ECO's check saw it.
     - high
     - The leaf-balance buffer takes the cell of its leaf's driver. The
       ECO's check fails any clock pin over 80 ps of slew at SS, which it
       does on the routed result of record 025. In record 027 the worst
       clock pin reads 45.1 ps at TT, and no pin is over the limit.
     - records 025-signoff-build, 026-leaf-drive and 027-clean-signoff

SRAM clock gating review
------------------------

Release 1.1 clocks each park SRAM through a clock gate of its own (SRAM
clocking in the specification). The change was reviewed before its RTL was
built, against the specification and the change alone, by working through
the gate enable's timing at SS and FF, the first access after each reset and
after a long idle, scan shift and capture, read data on idle cycles, and the
tree's balance at the SRAM pins. No fault was found in the gate enable's
timing (about 536 ps left for the enable logic at SS, hold met at FF by the
gate's own early clock), in the resets (every register that can raise an enable is
cleared by the core reset, and the AXI4-Lite reset reaches none of them), in
scan (test_mode opens the gates as before, and no path becomes untimed) or
in the use of idle read data. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The synthesis script's new ``rename -hide w:*$func$*`` was not in
       braces, so Tcl read ``$func`` as a variable and synthesis stopped
       with ``can't read "func"``.
     - high
     - The pattern is braced.
     - synthesis in CI's flow and in record 030
   * - S2
     - The Period budget's SRAM hold figure (-60 + 55 + 8 = 3 ps) takes
       the SRAM clock's advance at SS with clock-to-output at FF. At FF the
       advance is about 30 to 35 ps, so the requirement is about 33 ps
       (39 ps with derates) against 51 to 60 ps of clock-to-output, a
       margin of 12 to 21 ps. At the FF window's lower bound of 0 ps a
       write data input would miss hold by up to about 16 ps. The fault
       predates the change, which adds about 3 ps.
     - medium
     - Not changed in the budget. Sign-off times hold at FF on every SRAM
       input, and the tree stage puts the SRAM pins 40 to 50 ps ahead at FF
       (record 031).
     - sign-off slack at FF, record 032; checks/clock_tree.tcl SRAM window
   * - S3
     - The tree stage read an SRAM clock pin's net and driver without
       testing for NULL, so an unconnected pin stopped the stage with
       ``invalid command name "NULL"`` in place of its own message.
     - low
     - Both are tested, and the stage stops with the SRAM's name.
     - not run on a faulty netlist
   * - S4
     - The first choice of a tap compared the tap net's driver arrival with
       the target at the SRAM pin, so the gate's 57 to 73 ps at SS and the
       wire put every first tap 15 to 65 ps late, leaving the four passes
       to recover about 100 ps.
     - low
     - The first choice aims the driver 70 ps ahead of the SRAM pin's
       target. At global route of record 031 every SRAM pin lies within
       11.1 ps of its target.
     - tree stage log, records 031 and 032
   * - S5
     - The specification said that a bank's read data changes only at an
       edge that reads it. A write edge changes it too, since the model
       returns the old word on a write.
     - low
     - The specification says an edge that accesses the bank.
     - text only
   * - S6
     - The Clock tree section gave as the taps' reason that an SRAM pin
       makes its leaf later. The tap now loads its leaf with a gate's clock
       pin (2.1 fF) in place of the SRAM pin (25 fF).
     - low
     - The sentence names the gate's pin.
     - text only

Spare cell review
-----------------

The spare cells of release 1.2 (Spare cells in the specification) were
reviewed before they joined the flow, against the specification and the
change alone, by working through pin access of each kind among its
neighbors, the tie nets and their fanout, placement legality near the banks,
the keep-out, taps and end caps, scan and the clock tree with spare
flip-flops, the sign-off command's structure, rtl and equivalence items, and
leakage and clock power, on a trial placement of release 1.1's floorplan. No
fault was found in pin access (a block with two clusters of both row
orientations among abutting cells, every spare pin connected, routed with no
violation), in the tie fanout (8, 8 and 5 inputs, the function's tie split
unchanged), in placement legality (every spare inside a row with both
rails, at least 0.28 um from the keep-out and 2.1 um from the banks) or in
the claim that a spare flip-flop is put to use in metal alone. Five chains
ended on a spare flip-flop, whose output is constant in functional mode,
which the structure check might read as a constant output. That was not
tested, and the chains now end on a function flop. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The supply connection skips dont_touch cells (ODB-0383), so the
       1,131 spare gates and ties had VDD and VSS on no net, and the CI
       supply check failed on the stitched database.
     - high
     - The supplies are joined before the cells are held. checks/spares.py
       fails a spare without a supply.
     - record 036, make ci-flow
   * - P2
     - FIRM does not stop sizing. The design repair sized two spare
       flip-flops on long scan hops up to SDFHx2, each overlapped its FIRM
       neighbor, and the detailed placement stopped with DPL-0033.
     - high
     - The design repair sizes no scan flop up, and a long hop gets a
       buffer. checks/spares.py fails a spare of another cell.
     - record 036
   * - P3
     - The spare flip-flops' SE pins were joined to the scan_en port net
       ahead of its port buffer, so the port drove 174 pins across the die
       (4.99 ns of slew before repair).
     - medium
     - SE joins the net behind the port buffer, as the function's flops do.
       The stage stops if that buffer is missing.
     - record 036
   * - P4
     - checks/spares.py passed a cluster moved by 10 um, a spare moved out
       of its cluster, a gate tied by another cluster's tie, missing
       supplies and a missing cluster with its limit lowered from the
       environment, and it ran in no make target.
     - medium
     - Its limits are fixed in the script, and it checks each cluster's
       shape and grid point, the tie's cluster, the supplies and the clock
       and scan enable's polarity. It runs in ``make project-checks``.
     - record 036 (fails on a copy with a cluster removed)
   * - P5
     - On the trial's tree, checks/clock_tree.tcl put the AXI4-Lite mean
       31.6 ps from the core's at FF, against 25 ps. The root's delay chain
       stopped when the SS gap fell within half a step.
     - medium
     - A delay buffer is added while it shrinks the larger of the SS and
       FF gaps.
     - record 036, checks/clock_tree.tcl on release 1.2
   * - P6
     - With two flip-flops in each cluster, the 174 spare clock pins and
       their leaf buffers raised the clock group by about 0.6 mW at TT,
       against 1.28 mW left under the power goal.
     - low
     - One flip-flop in each cluster, and the cost is stated.
     - sign-off power of release 1.2
   * - P7
     - The specification bounded the distance to a cluster by half a pitch
       each way, but the last grid row lies 13.4 um below the top of the
       core, so cells there lie 22.9 um away. The scan figure of the outline
       table no longer held.
     - low
     - The text gives the north edge, and the table the new chains.
     - checks/spares.py reach lines

Revision 2 review
-----------------

Release 1.2.1 makes revision 2 of the register map (ERROR bit 4 and the
design revision in ID) in metal on release 1.2's layout, as Integration of
cotillion_mc, section Revision 2 in metal, plans it. The plan was reviewed
from its text, while the first draft of its stage was written beside it and
before that draft's trial was read, against revision 2 in Interface of
cotillion_mc, csr's RTL and its patch, the constraints, the spare, scan and
reach scripts, release 1.2's checks/spares.py and the final netlist, DEF and
sign-off timing of run 039-release-1.2. The figures below come from truth
tables of the plan's gates over that netlist's own cones, and from a timing
of the plan's connections made in memory on that database with its sign-off
SPEF (functional mode at SS and FF, the new nets with pin loads only, the
shift mode not timed), and no file of either was kept.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - item
     - case
     - severity
     - fix
     - covered by
   * - E1
     - A failure while ERROR is zero, and one while it is not. The plan sets
       bit 4 when ``error_set`` is nonzero while ``error_q`` is nonzero and the
       next ERROR is nonzero, which is exactly where a bit is raised and
       ``tag_load`` is 0, and keeps it while bits 3:0 stay nonzero. The D nets
       of ``error_q`` carry the next value in every cycle, 0 in reset and
       ``error_q`` while the gate is closed. The set and zero terms are the OR4
       and AND4 inputs (``u_csr/_0373_``, ``u_csr/_0374_``) of the tag gate's
       AO21 enable. The table over all 131,072 states of the cone and of bit 4
       found no mismatch with csr's RTL. Two failures in one cycle while ERROR
       is nonzero set bit 4 with both bits.
     - none
     - None.
     - +test=errors with one failure (bit 4 stays 0, ERROR_TAG names it) and
       two and three failures of one class and of different classes (bit 4 set,
       the first tag), which the locked testbench lacks. equiv and rtl on the
       patched layout.
   * - E2
     - A failure in the cycle of a W1C clear. ``error_q`` is still nonzero in
       that cycle, so bit 4 sets whether the write clears some bits or all of
       them. The failing bit stays set, and ERROR_TAG keeps the earlier tag,
       which bit 4 then marks as not naming the new failure. The clear pulse
       lasts two clk cycles and only its first clears, so a failure in the
       second finds ERROR zero, loads its tag and leaves bit 4 at 0, as does
       any later failure after a W1C of all bits.
     - none
     - None.
     - +test=errors with a failure swept over the clk cycles around a W1C of
       one bit and of all bits, reading bit 4 and ERROR_TAG at each offset. The
       locked sweep reads bits 3:0 and the tag only.
   * - E3
     - Two failures at one edge while bits 3:0 are zero. A blend fault (bit 3)
       and a failed descriptor check (bits 2:0) at one edge belong to two
       descriptors. ``tag_load`` is 1, ERROR_TAG takes the blend's tag, as the
       interface states, and bit 4 stays 0, so the checked descriptor leaves
       only its bit. The interface's reading that bit 4 at 0 with bits 3:0 set
       means one failure, whose tag ERROR_TAG holds, is wrong in this case.
     - low
     - The interface's sentence excepts this case. Bit 3 and one of bits 2:0
       with bit 4 clear can be two failures at one edge, and ERROR_TAG then
       names the blend's. A set term for the case would need ``check_error !=
       0``, which no net of the netlist carries alone, and about four more
       spares.
     - Text and the reference model. Bit 3 needs an internal fault, which the
       park pipeline model shows cannot occur, so no bench run raises it. equiv
       and rtl hold the netlist to the RTL's outcome.
   * - E4
     - Clearing and writing bit 4. A W1C that leaves bits 3:0 zero clears bit 4
       at the same edge, and a W1C of some bits keeps it. A write of 1 to bit 4
       alone loads ``clear_mask`` with 0, so ERROR reloads unchanged and the
       response is OKAY. The plan touches neither ``s_axil_wdata[4]`` nor
       ``irq`` nor IRQ_ENABLE, and the structure entry for the unread
       ``s_axil_wdata[4]`` still matches.
     - none
     - None.
     - +test=errors (a W1C of all bits and of one bit, a write of 0x10 alone),
       +test=config (OKAY, ``irq`` unchanged), structure.
   * - E5
     - ``rst_n`` alone in mid-traffic with bit 4 set. ``reset_csr_core`` forces
       the ERROR D nets to 0 and opens the ERROR gate. With all four at 0 both
       NOR2 give 1, so the AOI21 drives the spare's D to 0 whatever the flop
       held. Bits 3:0, bit 4 and ERROR_TAG clear at the same edge (the fifth
       rising clk edge that sees ``rst_n`` low), and a read in the first cycle
       after release returns ERROR 0.
     - none
     - None.
     - +test=core_reset with bit 4 set before the reset and a read of ERROR in
       the first cycle after it ends (not in the locked testbench).
       check-x-netlist on the patched netlist, for bit 4 known after reset.
   * - E6
     - ``axil_rst_n`` alone in mid-traffic with bit 4 set. No clk register sees
       ``axil_reset``, so ERROR with bit 4 and ERROR_TAG are kept. A W1C
       accepted before the ports close loads ``clear_pulse`` at that edge and
       acts at its clear edge, before the slave's registers are reset, on bits
       3:0 and bit 4 alike. While the slave is in reset the read enable and the
       old read data are 0, so the new gates give 0 at bits 4, 8 and 9 whatever
       the address or bit 4. The first read after release returns bit 4 still
       set.
     - none
     - None.
     - +test=axil_reset with bit 4 set through the reset and read in the first
       cycle after it. The locked line compares ERROR under mask 0x1 only.
       check-x-netlist.
   * - E7
     - A read of ERROR in the cycle of a failure. ``error_q`` behind its gate
       and the spare on its ungated leaf load from the same D nets at the same
       clk edge. ``s_axil_rdata`` loads at the axil_clk edge at which the read
       address is accepted, which is also a clk edge, so a read returns bits
       3:0 and bit 4 of one clk cycle. A failure loaded at that edge is not
       seen, and one loaded at the clk edge half an axil_clk period earlier is
       seen with its bit 4, as the interface states. Setup into
       ``s_axil_rdata[4]`` is 448.7 ps at SS, from ``job_count_q[4]`` as in
       release 1.2 (480.3 ps).
     - none
     - None.
     - +test=errors with a failure swept over both clk phases of a read of
       ERROR, checking bits 3:0 and bit 4 together (not in the locked
       testbench). timing.
   * - E8
     - Hold at FF from the spare's QN to ``s_axil_rdata[4]``. The new path (QN,
       then the bit 4 group's NOR2, NAND2 and OAI21) runs from clk to axil_clk
       and carries the 58 ps hold uncertainty between the clocks. With the
       spare clocked at 238.8 ps (early) and the read data register at 247.1 ps
       (late), the probe misses hold by 3.4 ps at FF and meets it by 29.1 ps at
       SS. The wire of the new nets, which the probe leaves out, adds some
       delay.
     - medium
     - The plan's hold step mends it. A spare BUFx2 in front of the NOR2's QN
       input gave +6.9 ps in the probe, and the bit 4 group's cluster keeps its
       BUF and one INV after the change, so the repair needs no other cluster.
       The shift mode carries the same uncertainty and must meet it too.
     - timing (hold at FF in both modes on the patched extraction), and the
       stage's own timing before it writes the database.
   * - E9
     - The spare flip-flop's clock. The more group takes cluster 00_05, about 7
       um from the mean of its pins. Its flip-flop ``eco_spare_00_05_dff_0``
       hangs on the ungated leaf ``clknet_leaf_19_clk_root7979_regs``, at 419.6
       ps at SS and 254.9 ps at FF, against 419.0 and 259.0 ps at the
       ``error_q`` registers behind their gate (sign-off timing of run
       039-release-1.2). The plan moves no clock pin.
     - none
     - None.
     - frozen (clock_tree), check-spares (clock with no inversion), timing.
   * - E10
     - Hold and setup on the spare's D, which the ERROR D nets (behind hold
       buffers), the set and zero terms and the spare's own QN feed. The worst
       hold at FF comes from ``clear_mask[1]`` on axil_clk through the ERROR
       logic, +33.1 ps against +18.2 ps at ``error_q[0]`` in run
       039-release-1.2, because the two gates add delay and the spare is
       clocked 4 ps earlier. The QN loop gives +43.5 ps, and setup at SS is
       +289.9 ps. The new load on the set term takes the tag gate's enable from
       239.9 to 233.7 ps of setup slack at SS.
     - none
     - None.
     - timing on the patched extraction.
   * - E11
     - Scan. The spare is flop 331 of chain 0, which has 842 flops, an even
       count, so the chain returns its pattern uninverted. Its SI comes from a
       csr register, and its QN reaches ``job_count_q[15]`` through a hold
       buffer. The change moves D only and adds loads on QN, so the chain's
       length, order and polarity stay, and the shift ignores D.
     - none
     - None.
     - check-scan on the patched layout (16 chains, 12,690 flops, 842 on chain
       0).
   * - E12
     - Polarity. The kit's scan flop has QN only, so the spare stores
       ``error_more_q`` itself and offers its complement, which the more
       group's NAND2 and the bit 4 group's NOR2 take. The truth tables pass,
       and fail when QN is taken for Q (10,938 of the 131,072 cases of the
       register, and every mapped read of ERROR).
     - none
     - None.
     - equiv, rtl, and gatesim with +test=errors on the patched netlists.
   * - E13
     - The constant change and bit 4 on the read multiplexer. The table over
       all 4,096 read addresses, both states of the slave reset and of bit 4,
       with random register contents, gave revision 2's bits 4, 8 and 9
       everywhere. ID bit 8 reads 0 and bit 9 reads 1 at 0x000, the other
       registers' bits are unchanged, and SLVERR reads and reads in reset
       return 0, because the old read data is 0 there. The read enable that the
       plan finds is ``u_csr/_0440_`` and the bit 4 inverter ``u_csr/_0849_``,
       each the only one. Hold at FF is +15.4 ps on ``s_axil_rdata[8]``
       (address bit 2 through the new NOR2 and AOI21) and +25.8 ps on bit 9.
     - none
     - None.
     - The reset-value check of +test=config and the reset runs (ID 0x434D0204,
       where the locked testbench expects 0x434D0104), +test=errors (SLVERR
       reads), check-x-netlist, timing.
   * - E14
     - The choice of clusters. Taking the nearest cluster that still has the
       kinds, bit 4 goes to 00_06 (about 22 um), since 00_05 has no NAND2 left,
       and the ID group finds 00_04 and 01_05 both at about 31 um. The mean of
       the ID group's pins lies west of the first grid column and north of
       00_04 and 01_05, where the Manhattan distances to the two are equal,
       exactly in database units, so the plan's rule picks neither.
     - low
     - The stage breaks ties by a stated order (the lower grid row, then the
       lower column) and logs each group's distances, so that a rebuilt base
       gets the same clusters.
     - The stage's log on the scratch copy and in the release build.
   * - E15
     - The spares after the change. The three groups and one hold buffer take
       20 spares, 8 in 00_05 and 6 each in 00_06 and 00_04. Release 1.2's
       checks/spares.py fails every one of them, since their inputs leave the
       ties and their outputs drive nets. Measured to the free spares alone,
       the largest distance from a function cell, near csr on the west edge,
       rises from 22.8 to 23.2 um to about 39.6 um (nand2), 39.3 um (aoi21),
       39.2 um (inv), 31.6 um (oai21), 30.7 um (buf), 29.2 um (nor2) and 28.2
       um (dff), on cell origins rather than centers.
     - medium
     - The spare check names the spares in use and measures the rest against a
       bound for a patched block. The specification's Spare cells gives 50 um
       to cells that a spare in use lies nearer to, 30 um elsewhere, and
       counts every spare, used or not, which these figures meet.
     - check-spares on the patched layout.
   * - E16
     - How the command's rtl, equiv and frozen items take the spare. It keeps
       its name, so equiv and rtl must match ``eco_spare_00_05_dff_0`` to
       ``error_more_q`` as a renamed register, which the command's help says it
       handles (not tried here). Renaming the instance instead would show in
       frozen as a cell removed and one added, and as a changed clock tree
       sink, where frozen matches cells by name. The [[inserted]] entry holds
       ``scan_en`` and ``test_mode`` at 0, so the spare's SI is not observed,
       nor are the 86 free spare flip-flops, whose QN feeds only the next SI.
       Cells added, removed, resized and moved stay 0. The nets whose pins
       change are 18 new, 15 function and 8 tie nets (41), and one more for
       each hold buffer, which bounds nets_rerouted before any DRT-1231
       reroute. ``eco_spare_00_05_tie_0`` loses all 8 loads and stays on its
       TIELO.
     - none
     - None in the plan. equiv must read the patched RTL's synthesis and rtl
       the patched copies, or both fail on bits 4, 8 and 9 together.
     - equiv, rtl and frozen of the revision's own configuration, structure and
       routing for the tie net left without a load.

The stage was first run on a scratch copy of release 1.2's layout (run
040-revision-2-trial) and then in the release build (run
041-release-1.2.1). Item E8's hold miss did not appear once the new nets
were routed (+19.4 ps on the trial's extraction), so the hold stage added no
buffer. Item E14's rule of ties is in the stage, and the release build took
00_04 for the ID group. The test patch holds the cases that items E1, E2,
E4 to E7 and E13 ask for (Testbench, section Revision 2).
