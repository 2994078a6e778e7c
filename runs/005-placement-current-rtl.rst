Placement of the revised RTL
============================

The RTL was revised after record 004 (ref_fetch, pred_out, park_ctrl, compound, the top and
others; the run's input record lists the SHA-1 of each file, for example ref_fetch.v
6b84d91e and pred_out.v daed35b3). ``make place`` ran from synthesis with the flow of
records 003 and 004 unchanged.

Run times with 8 threads: synthesis 211 s, floorplan, macros, pins and scan replacement 51 s,
power grid 158 s, global placement with legalization 584 s, stitching 11 s, repair 171 s and
detailed placement 208 s, 23 minutes in all.

Repair now ends 3 ps from the goal::

    [INFO RSZ-0094] Found 218 endpoints with setup violations.
        final |  1 |  173 |  9 |  7 | 12 | +0.0% | -42.760 | -66417.8 | -936.1 | 41 | u_ref_fetch/outstanding\[11\]$_SDFFE_PP0P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - -41.6
     - -938
     - 24.2
     - 0
   * - func, FF
     - 132.0
     - 0
     - -8.3
     - -33
   * - shift, SS
     - 2,075
     - 0
     - 24.2
     - 0
   * - shift, FF
     - 2,410
     - 0
     - -8.3
     - -33

The paths from ref_req_ready and to m_pred of record 004 are gone. All 41 failing endpoints
start at ref_rsp_valid (485 ps in) and end in ref_fetch: outstanding[11:0] through 8 to 9
levels, and the data walker's label registers (label_column, label_unit_row, label_last_row,
label_desc_last, label_emit, label_last) through 11. Register to register the worst slack is
+2.4 ps (into u_pred_out/head_data[150]), and to outputs +12.3 ps (m_pred_tvalid).

The worst path::

    485.0  485.0 v input external delay
      9.8  494.8 v ref_rsp_valid (in)
     27.7  522.5 v input264/Y (BUFx12f_ASAP7_75t_L)
     89.7  612.2 v _20_/Y (AND2x4_ASAP7_75t_L)
     24.6  636.7 ^ u_ref_fetch/_2140_/Y (NAND2x2_ASAP7_75t_L)
    ...
     22.0  865.2 ^ u_ref_fetch/_2692_/Y (AND2x2_ASAP7_75t_L)
           -41.6   slack (VIOLATED)

The 90 ps of the top-level AND (``_20_``) are mostly wire: the port buffer sat at x = 163 um
by the pin, and the AND at x = 68 um beside ref_fetch, because the pin placement put
ref_rsp_valid at the east end of the ref_rsp stretch (name order). Record 006 moves the
reply's handshake pins to the west end of the stretch.

Placed: 86,829 instances (4,770 of them taps), 18,513 um2 with the SRAMs, 47.8% of the core;
34.0% LVT, 66.0% RVT, no SLVT. The CI checks and the floorplan check passed on this run,
the latter with 12,450 flops on 16 chains.
