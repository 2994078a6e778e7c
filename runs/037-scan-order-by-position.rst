Scan order by leaf and position
===============================

Record 035 built release 1.1's flow with the scan chains ordered by clock leaf (SCAN_REORDER=1).
Its hold buffers fell from 4,959 to 2,517, but its routed signal wire rose by 2.9%, from 430,864 to
443,290 um, which the record check refused. This run finds where that wire came from, changes
flow/scan_reorder.tcl to remove it, and makes the leaf order the flow's default.

Cause
-----

The routed wire of each net was summed on the final databases of records 033 and 035 (scripts run
with ``openroad -python`` on the databases, not kept in the repository). The nets that reach a scan
flop's SI pin, buffers on the way included, account for the whole change.

.. list-table:: Routed wire by net class (um)
   :header-rows: 1

   * - nets
     - record 033
     - record 035
     - change
   * - scan-path nets
     - 74,558
     - 87,033
     - +12,475
   * - of these, QN nets that also feed logic
     - 67,919
     - 82,723
     - +14,804
   * - of these, scan-only nets, hold buffers' nets among them
     - 6,639
     - 4,310
     - -2,329
   * - every other signal net
     - 315,893
     - 315,785
     - -108
   * - clock nets
     - 41,127
     - 41,172
     - +45

No other net took a detour, and the scan nets' routed wire per unit of bounding box fell from 1.12
to 1.10. The chains kept their flops and counts. Only 5 hops within one leaf were longer than
20 um. The straight-line length of the scan hops rose from 32,989 to 47,195 um because the chains
backtracked: each half of a chain took its leaves by mean height and each leaf's flops by height
alone, and since leaves overlap in height (a median leaf's half-perimeter is 13.4 um), a chain
walked the same rows once for every leaf. Distance travelled against the chain's direction went
from 129 to 10,403 um. Leaves on both halves of a chain were visited twice, 2,693 leaf changes
against a minimum of about 2,000. Hops between leaves gave about 9,900 um of the routed increase and
hops within a leaf about 2,500 um.

Change
------

Each chain keeps its flops, its first flop and its last flop. The flops between are grouped by leaf.
Leaves whose centre lies west of the chain's median x are visited northward and the others
southward, each leaf is walked by nearest neighbour from the previous flop, and a 2-opt pass then
reverses only runs that keep every leaf together. The step takes about 13 s.

Trial
-----

The tree stage ran with the new script on record 035's placement (4 threads, 9 minutes), followed by
global route.

.. list-table::
   :header-rows: 1

   * - figure
     - record 033, stitching order
     - record 035, leaf order
     - leaf and position order
   * - hops between two leaves
     - 9,812
     - 2,693
     - 2,007
   * - scan hop length, QN to SI (um)
     - 32,989
     - 47,195
     - 34,052
   * - scan-path nets, half-perimeter (um)
     - 66,233
     - 79,036
     - 67,220
   * - hold buffers inserted at the tree stage, functional and shift repair
     - 4,419 and 47
     - 2,475 and 47
     - 2,431 and 47
   * - global-route wire (um), overflow
     - 574,026, 0
     - 589,056, 0
     - 576,387, 0
   * - setup and hold at global route (ps)
     - -4.3, -13.1
     - +1.0, -12.9
     - +1.1, -12.9

``checks/scan_shift`` on the trial's tree database gave ``SCAN PASS: 16 chains, 891 shifts``, with
chains of 850 or 851 flops on clk and 57 on axil_clk. At the end of the tree stage the trial's setup
was -11.8 ps, on ref_rsp_valid into ref_fetch's label register, where record 035's repair had
reached -0.06 ps; at global route it was +1.1 ps. SCAN_REORDER now defaults to 1 in flow/flow.mk
and flow/cts.tcl. The routed wire of a full build with the new order is in record 039. Detailed
route, the ECO and sign-off were not run on this trial.
