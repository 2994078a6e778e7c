First placement
===============

``make place`` on the RTL of 23:22, with the fixes of record 003: floorplan 3.7 minutes (of
which the power grid and its check took 162 s), timing-driven and routability-driven global
placement with legalization 539 s, scan stitching 14 s, repair 303 s and detailed placement
173 s, about 24.5 minutes in all with 8 threads. Timing below uses placement parasitics and
ideal clocks (no tree yet), 5% derates and the SDC's uncertainty.

Repair took the worst slack from -202 ps to -87 ps and left 116 endpoints failing::

    [INFO RSZ-0094] Found 574 endpoints with setup violations.
        final |   5 |   613 |  30 |  10 |  36 |  +0.1% | -87.192 | -66543.6 | -4915.4 | 116 | u_pred_out/slot_available$_SDFF_PP0_/D
    [INFO RSZ-0051] Resized 613 instances: 152 up, 0 up match, 0 down, 461 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - -87.8
     - -4,776
     - 22.1
     - 0
   * - func, FF
     - 102.9
     - 0
     - -7.6
     - -45
   * - shift, SS
     - 1,836
     - 0
     - 22.1
     - 0
   * - shift, FF
     - 2,187
     - 0
     - -7.6
     - -45

Worst paths
-----------

Every failing endpoint but four starts at an input port of the reference cache:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst (ps)
     - logic levels
   * - ref_req_ready (445 ps in)
     - u_pred_out/slot_available, reserved[4:1]
     - 6
     - -87.8
     - 12 to 13
   * - ref_req_ready
     - u_ref_fetch/u_request_walker/queue_fill, queue_read
     - 50
     - -72.4
     - up to 18
   * - ref_rsp_valid (485 ps in)
     - u_ref_fetch/label_* and u_data_walker/queue_fill
     - 56
     - -73.7
     - 11 to 13
   * - u_pred_out/read_pointer
     - m_pred_tdata[64] and three more outputs (400 ps out)
     - 4
     - -6.5
     - 12

The worst path, from the timing report (``reports/3_place_func_SS.txt``)::

    445.0  445.0 ^ input external delay
     11.0  456.0 ^ ref_req_ready (in)
     25.5  481.6 ^ input3/Y (BUFx12f_ASAP7_75t_L)
     49.6  531.2 ^ _19_/Y (AND2x4_ASAP7_75t_L)
     13.3  544.6 v u_ref_fetch/_1252_/Y (NOR2x2_ASAP7_75t_L)
    ...
     33.7  664.1 ^ u_pred_out/place6435/Y (BUFx10_ASAP7_75t_L)
    ...
     42.6  911.0 ^ u_pred_out/_10914_/Y (AND5x1_ASAP7_75t_L)
           -87.8   slack (VIOLATED)

Register to register, the worst slack is +1.2 ps (u_ref_fetch/u_data_walker/walk_pointer[1]
to unit_y[6]), and the worst path to an output other than m_pred is met.

Diagnosis
---------

The port budgets leave 889 - 445 - 25 (uncertainty) - 41 (setup) = 378 ps inside the block for
ref_req_ready, and 338 ps for ref_rsp_valid, of which the port buffer and the wire from the
north pins take 60 to 90 ps. The RTL uses both handshake inputs through 11 to 18 levels of
logic: the request accept in the top (``_19_``, an AND at the top level) goes into ref_fetch's
request walker and on into pred_out's output slot reservation, across the die from the north
pins to the east, and the reply valid drives the data walker's next-label logic and queue
counter. The plan assumes registered ports. The fix belongs in the RTL:

- ref_fetch: register ref_req_ready (or the accept) at the port and advance the request walker
  and the reservation from the registered accept, for example with a two-entry skid buffer on
  the request side;
- ref_fetch: precompute the data walker's next label so that ref_rsp_valid only enables the
  label and counter registers;
- pred_out: drive m_pred_tdata, m_pred_tuser and m_pred_tlast straight from registers, not
  from the FIFO's read multiplexer.

The FF hold misses (-7.6 ps worst) are crossings from clk to axil_clk in csr
(u_csr/clear_pulse to clear_seen), which carry the 58 ps of inter-clock hold uncertainty and
are repaired after the clock tree, which this pass does not build. The scan chains passed the
floorplan check after repair (12,266 flops on 16 chains, the last one of 57 flops on axil_clk).
