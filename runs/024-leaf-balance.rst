Leaf balance in the tree stage
==============================

The closure build of record 023 left 84.3 ps of register skew on clk at global route (SS,
global-route estimate), against the target of 50 ps, with a mean insertion of 428.4 ps. Its
leaf groups, the registers on one leaf net, had mean arrivals anywhere from 390 to 463 ps at the
tree stage. The earliest groups sat under clock gates whose subtrees the builder had balanced
coarsely, the latest behind the ungated registers' own delay buffers. Raising the ungated leaves
alone to the gated mean, as that build did, left the spread between gates as it was.

The tree stage now brings every leaf group, gated or not, that lies more than half a step
(10 ps) ahead of the median to the median with one BUFx4f at its leaf driver, in up to four
rounds. It runs after the SRAM taps, because an SRAM pin hung on a leaf net makes that leaf
later. A first trial before the taps reached 41.4 ps, and the taps then raised it to 63.1 ps.
BUFx4 in place of BUFx4f overshot to 48.2 ps before the taps, and a median that followed the
lengthened leaves kept rising from round to round, so the median is taken once.

The trial ran the tree stage and global route of this commit on the placement of record 023
(its 3_place.odb, flow of 38e6089), with 4 threads. It was not routed or signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - record 023
     - this trial
   * - leaf buffers
     - 92 on ungated leaves
     - 306 on all leaves
   * - clk at SS after the tree: min / mean / max / skew (ps)
     - 390.9 / 431.1 / 465.5 / 74.6
     - 418.2 / 434.2 / 465.5 / 47.3
   * - clk at global route, SS: min / mean / max / skew (ps)
     - 381.9 / 428.4 / 466.2 / 84.3
     - 411.2 / 431.5 / 459.7 / 48.5
   * - clk at global route, FF: skew (ps)
     - 49.7
     - 35.3
   * - SRAM clock ahead of its drivers, SS (ps)
     - 50.6 to 69.4
     - 62.9 to 83.0
   * - axil_clk mean against clk, SS at global route (ps)
     - +15.9
     - +12.8
   * - setup / hold WNS at global route, func (ps)
     - +2.7 / -2.4
     - +3.7 / -2.8
   * - hold repair after the tree
     - 2.67% of cell area
     - 2.67% of cell area
   * - tree stage time
     - 1,668 s on 8 threads
     - 1,653 s on 4 threads

Global route had no overflow. The insertion stays near 430 ps, against the target of 350 ps,
since the change only adds delay to early leaves. What sets the insertion is the path from
the pin buffer to the tree's root (about 100 ps at SS), five levels of the gates' H-tree, the
gate itself and two buffer levels below each gate, with the builder's delay buffers on the
shorter branches. Not run: detailed route, the ECO, extraction and sign-off on this tree.

The tree stage of fe607fc, which also repairs the enable and test_mode nets after the gate split
(record 023), was run the same way on 8 threads. Its design repair found 32 slew violations and
inserted 84 buffers in 31 nets. At global route clk read 411.4 / 431.5 / 459.7 ps (min, mean,
max) at SS, 48.3 ps of skew, and 35.3 ps at FF; setup was +9.4 ps and hold -2.8 ps in func,
with no overflow. Hold buffers were 2.68% of cell area. It was not routed either.
