First pass of the CI checks
===========================

``make ci-flow`` was run on the first database through global placement and scan stitching
(RTL of 23:22). The functional mode passed every check. Two checks failed.

Shift mode: gated registers untimed
-----------------------------------

The flow's own session of the shift mode reported::

    [WARNING FLW-0071] FAIL shift endpoints: check_setup Warning: There are 163 unconstrained endpoints.
      g_lane[0].u_blend_lane/u_above_gate/u_icg/SE
      g_lane[0].u_blend_lane/u_above_product_gate/u_icg/SE
      ...

The flow session had taken test_mode out of case analysis, because OpenSTA passes no clock
edge through an ICG whose SE is held at 1 and would then leave every gated register of the
shift mode unclocked. With test_mode free and given no input delay, the SE pins of the 163
clock gates became unconstrained endpoints. The fix (``free_test_mode`` in
``flow/setup.tcl``) also gives test_mode the tester's budget of 1,000 ps in that session. The
committed shift.sdc keeps its case analysis, which the sign-off command times correctly.

Keep-out: cells over it after global placement
----------------------------------------------

The floorplan check failed on the globally placed database::

    FAIL keepout_cells: 18 instances over it u_job_queue/_10859_ u_park_ctrl/place6076 ...

Global placement treats the hard blockage as density only, and 18 cells lay over it, some
3 um inside. Detailed placement moves them out, because the rows are cut at the keep-out. The
global placement stage now ends with ``detailed_placement``, so the scan chains are stitched
by legal positions and the check holds on the database that CI stops at.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - shift endpoints (check_setup)
     - 163 unconstrained
     - 0
   * - shift inputs without input delay
     - axil_rst_n, rst_n, test_mode
     - axil_rst_n, rst_n
   * - cells over the keep-out
     - 18
     - 0

Both fixes were confirmed by ``make ci-flow`` on the database of record 005, in which every
check passed.
