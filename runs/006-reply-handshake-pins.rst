Reply handshake pins beside ref_fetch
=====================================

Record 005 left 41 endpoints failing, all from ref_rsp_valid into ref_fetch, with 90 ps of the
path in the wire from the pin's buffer (x = 163 um) to the top-level AND beside ref_fetch
(x = 68 um). ``spread_pins`` in ``flow/pin_place.tcl`` placed a group's pins in name order, so
ref_rsp_valid and ref_rsp_credit came last, at the east end of the reply's stretch (x 0.30 to
0.75 of the width). The procedure now takes its patterns in order, and the reply group is
``ref_rsp_valid ref_rsp_credit ref_rsp_data*``, which puts both handshakes at the west end of
the stretch, next to the request pins and over ref_fetch. The request group is ordered alike.

The run restarted from the pin stage on the database of record 005 (same synthesized
netlist): pins 10 s, power grid 135 s, scan replacement 14 s, global placement 424 s,
stitching 11 s, repair 111 s and detailed placement 166 s, 14.5 minutes.

Repair now ends with no failing endpoint::

    [INFO RSZ-0094] Found 561 endpoints with setup violations.
        final |  0 |  60 |  1 |  5 |  6 | +0.0% | 0.368 | -66375.0 | 0.0 | 0 | u_pred_out/g_entry\[10\].data\[109\]$_DFF_P_/D

and detailed placement leaves one endpoint 5 fs short (u_pred_out/head_tag[14]).

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps), 005
     - setup WNS (ps), 006
     - setup TNS (ps), 006
     - hold WNS (ps), 006
   * - func, SS
     - -41.6
     - -0.005
     - -0.005
     - 26.2
   * - func, FF
     - 132.0
     - 180.2
     - 0
     - -9.7
   * - shift, SS
     - 2,075
     - 1,996
     - 0
     - 26.2
   * - shift, FF
     - 2,410
     - 2,330
     - 0
     - -9.7

The register-to-register paths into pred_out's output FIFO (g_entry[*].data, head_tag) now
bound the slack at 0 to 0.4 ps, so repair stops at the goal with no margin. The clock tree,
routing and extracted parasitics will move these paths; a setup margin in repair_timing
should be set when those stages are added, and this pass has not measured it.

Hold at FF misses by up to 9.7 ps (TNS -67 ps) on clk to axil_clk paths in csr
(u_csr/clear_pulse to clear_seen, error_tag_q to rdata_q), which carry 58 ps of inter-clock
hold uncertainty. Hold is not repaired before the clock tree, which this pass does not build.

Placed: 86,648 instances (4,770 taps), 18,496 um2 with the SRAMs, 47.8% of the core, 34.0%
LVT and 66.0% RVT. ``make ci-flow`` and ``make check-floorplan`` passed on this run, with
12,450 flops on 16 chains (57 of them on axil_clk).
