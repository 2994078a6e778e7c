Leaf-balance buffers sized like their leaf drivers
==================================================

The sign-off of record 025 failed its clocks check on clock slew at TT (67.3 ps against 60 ps on
21 of 13,658 clock pins). The slowest pins were park_ctrl registers on leaves that the tree
stage's leaf balance had lengthened with a BUFx4f at the leaf driver, so that the BUFx4f drove the
whole leaf of 12 to 15 registers. The leaf-balance buffer now takes the cell of the buffer that
drove the leaf before it (a BUFx4f where a clock gate drives the leaf itself), so the leaf keeps
the drive that the tree builder sized for it.

The trial ran the tree stage and global route of 62656dc on the placement of record 025 (its
3_place.odb, flow of 4910f94), with 8 threads. It was not routed or signed off. The flow's
constraints set no clock slew limit, so the slew was read in an STA session on each global-route
database and its global-route SPEF, at SS, with a limit of 60 ps set on every pin. At SS the
figures run higher than at TT, where the sign-off limit applies: on record 025's global route the
worst pin read 82.0 ps, against 91.2 ps at SS and 67.3 ps at TT on the sign-off extraction of the
final layout.

.. list-table::
   :header-rows: 1

   * - figure, global route of the same placement
     - record 025 (4910f94)
     - this trial (62656dc)
   * - leaf balance buffers
     - 306, all BUFx4f
     - 307, each the cell of its leaf's driver
   * - clock pins over 60 / 70 / 80 ps of slew at SS
     - 38 / 23 / 10 (worst u_park_ctrl/left_index_11[0], 82.0 ps)
     - 1 / 1 / 0 (g_lane[0].u_blend_lane/u_above_gate/u_icg/CLK, 76.3 ps)
   * - clk at SS: min / mean / max / skew (ps)
     - 411.4 / 431.5 / 459.7 / 48.3
     - 411.4 / 431.5 / 459.7 / 48.3
   * - axil_clk mean against clk, SS (ps)
     - +12.8
     - +12.8
   * - setup / hold WNS at global route, func (ps)
     - +9.4 / -2.8
     - +2.1 / -2.0
   * - hold repair after the tree
     - 2.68% of cell area
     - 2.53% of cell area
   * - tree stage time on 8 threads (s)
     - 1,390
     - 1,416

The one pin left over 60 ps at SS is a clock gate's CLK pin, which read 74.8 ps at SS on the
sign-off extraction of record 025 and was not among the 21 pins over the limit at TT there. The
tree's insertion and skew do not change. Not run: detailed route, the ECO, extraction and
sign-off on this tree, so the clocks check has not been seen to pass.

The ECO's check (flow/eco_check.tcl) now also fails when any clock pin reads more than 80 ps of
slew at SS, the sign-off limit of 60 ps at TT scaled by the ratio of record 025's worst pin (91.2
ps at SS against 67.3 ps at TT). Run on record 025's ECO result and its extraction, it failed as
it should::

    clock pin slew: worst 91.2 ps, 22 pins over 80 ps
    FAIL: 5_4_eco on its extraction: 22 clock pins over 80 ps of slew

It has not yet run on a routed result of this tree.

Record 027-clean-signoff built this tree from a new clone, routed it and signed it off: the worst
clock pin there reads 45.1 ps at TT on the sign-off extraction, and the clocks check passes.
