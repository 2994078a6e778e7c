RC correlation of the flow's estimates with the sign-off extraction
===================================================================

The flow times every stage before detailed routing on estimated parasitics: the placement estimate
(``estimate_parasitics -placement``, one wire RC for clock nets and one for signal nets) and, at
global route, the global-route estimate (per-layer RC on the global router's routes). Both took
their values from the platform's ``setRC.tcl``, with the clock wires at M5's values. The ECO of
record 019 read +7.8 ps of setup where sign-off then read -3.7 ps, and on that record's routed
database the placement estimate puts the core tree's mean 63 ps later than the sign-off
extraction does (below).

This run measures both estimates against the sign-off command's SPEF of the same routed database,
fits the flow's RC to it, and leaves the comparison as ``make rc-correlation``. Every figure below
is from the routed database of record 019 before the ECO (``5_2_route.odb``) and its sign-off
extraction (``eco_extraction/parasitics/SS.spef``), at SS in functional mode. The constraints
were read after the parasitics in every session, as in the ECO.

Method
------

``flow/rc_correlation.tcl`` runs one session for each source of parasitics:

.. list-table::
   :header-rows: 1

   * - source
     - session
   * - sign-off SPEF
     - ``read_spef`` for SS and FF
   * - placement estimate
     - ``estimate_parasitics -placement``
   * - global-route estimate
     - detailed wires removed, ``global_route`` with the layer adjustments of
       flow/global_route.tcl, then ``estimate_parasitics -global_routing``

Each session writes the SS clock arrival of every register and the setup slack of every register
data pin, SRAM input and output port. ``flow/rc_correlation.py`` then compares the sources:

- per layer, a least-squares fit of each net's SPEF capacitance and resistance (via resistance
  taken off at the platform's values) against its routed length on that layer, read from the DEF
  of the database;
- net by net, each estimate's total C and summed R over the SPEF's, for the nets of type CLOCK
  in the database and for the signal nets;
- the mean and skew of the register clock arrivals for clk and axil_clk;
- the setup slack at the SPEF's 20 worst endpoints.

It fails when an estimate's clk mean arrival or skew, or the mean slack over those 20 endpoints,
differs from the SPEF's by more than 10 ps. The run takes about 5 minutes with one thread a
session::

    make -j3 rc-correlation DATABASE=.../5_2_route.odb SPEF_SS=.../parasitics/SS.spef FLOW_THREADS=1

On the routed database, the estimate that followed ``global_route`` warned of missing routes to
pins (``EST-0026``, past its limit of 1,000 messages), and so did one on the flow's guide file
read back with ``read_guides``. The session therefore removes the detailed wires before routing,
after which no such warning was given. The global router wrote none of its usual log lines in
these sessions, so its overflow on this database was not read.

Extraction against the platform's values
----------------------------------------

The fit over 416,000 um of signal wire and 42,000 um of clock wire:

.. list-table::
   :header-rows: 1

   * - layer
     - extracted R (ohm/um)
     - platform R (ohm/um)
     - extracted C, signal / clock (fF/um)
     - platform C (fF/um)
   * - M2
     - 31.4
     - 46.2
     - 0.169 / 0.156
     - 0.185
   * - M3
     - 31.9
     - 36.3
     - 0.146 / 0.160
     - 0.154
   * - M4
     - 18.2
     - 20.3
     - 0.171 / 0.167
     - 0.189
   * - M5
     - 19.1
     - 19.3
     - 0.128 / 0.102
     - 0.172
   * - M6
     - 11.9
     - 11.9
     - 0.150 / 0.142
     - 0.176
   * - M7
     - 12.7
     - 12.5
     - 0.122 / n/a
     - 0.147

The platform's C is higher than the extraction's on every layer except M3 on clock nets, and
by 68% on the M5 clock wires. Averaged over routed length the extraction gives 0.158 fF/um on
signal nets and 0.155 fF/um on clock nets, with 61 and 51 ohm/um once the vias are counted.

Most of the late clock came from one net. The ``clk`` port reaches its two root buffers over
155 um, 93 um of it on M5. The SPEF gives that net 15.8 fF of wire. The placement estimate gave
it 26.6 fF, and the port's driving cell then took 24 ps longer on the estimate in trial B below
than on the SPEF, before the first buffer::

    SPEF        2   18.1  150.2   80.0   80.0 ^ clk (in)
    estimate    2   22.5  183.0  104.5  104.5 ^ clk (in)

Below the roots the two trees agreed within a few picoseconds at the same buffers.

Fit
---

The values were taken from the net ratios first, and then moved where the timing disagreed. Each
trial was one placement or global-route session on the same database.

.. list-table::
   :header-rows: 1

   * - trial
     - values
     - clk mean (ps)
     - worst 20 (ps)
   * - A, placement
     - clock R 25.2, C 0.156; signal R 47.5, C 0.162 (net ratios)
     - +52.4
     - -29.2
   * - B, placement
     - as A, clock C 0.130
     - +23.2
     - -23.0
   * - D, placement
     - clock R 25.2, C 0.109; signal R 32.3, C 0.162
     - -0.3
     - -9.6
   * - F, placement
     - as D, signal C 0.150
     - -0.5
     - -5.7
   * - C, global route
     - platform layers, R / 1.27 and C / 1.28 (net ratios)
     - +26.8
     - +0.7
   * - E, global route
     - as C, M4 to M7 C a further 0.84
     - +3.6
     - +7.4
   * - G, global route
     - as E, M4 C 0.136
     - +8.3
     - +7.1

Trial F's mean was better than D's only because its errors of both signs grew: the label
registers read 13 to 16 ps pessimistic and the filter and compound registers 40 to 42 ps
optimistic.
D and E went into flow/setup.tcl, where the values are in kohm/um and fF/um:

.. list-table::
   :header-rows: 1

   * - setting
     - R (ohm/um)
     - C (fF/um)
   * - ``set_wire_rc -clock``
     - 25.2
     - 0.109
   * - ``set_wire_rc -signal``
     - 32.3 (platform)
     - 0.162
   * - ``set_layer_rc`` M2, M3
     - 36.4, 28.6
     - 0.144, 0.120
   * - ``set_layer_rc`` M4, M5
     - 16.0, 15.2
     - 0.124, 0.113
   * - ``set_layer_rc`` M6, M7
     - 9.34, 9.87
     - 0.116, 0.097

The layer values are no longer physical wire values. The global router's routes are longer than
the detailed ones, so its layers carry less RC per micron than the extraction does.

Before and after
----------------

``make rc-correlation`` on the flow before (3ddcfda, which failed) and after (98b6f0f, which
passed), against the SPEF at clk 500.6 ps mean and 82.9 ps skew, axil_clk 491.3 ps, setup WNS
-7.2 ps and -3.8 ps mean over the 20 worst endpoints. Differences are the estimate's minus the
SPEF's.

.. list-table::
   :header-rows: 1

   * - figure
     - placement, before
     - placement, after
     - global route, before
     - global route, after
   * - clock nets: C / R ratio of sums
     - 1.10 / 0.77
     - 0.93 / 0.71
     - 1.26 / 1.27
     - 0.92 / 1.11
   * - signal nets: C / R ratio of sums
     - 1.07 / 0.68
     - 1.00 / 0.68
     - 1.30 / 1.28
     - 0.97 / 1.12
   * - clk mean arrival (ps)
     - +63.0
     - -0.3
     - +76.4
     - +3.6
   * - clk skew (ps)
     - +3.3
     - -3.1
     - +7.1
     - -2.1
   * - clk, worst register (ps)
     - 80.2
     - 14.4
     - 91.4
     - 16.3
   * - axil_clk mean arrival (ps)
     - +30.6
     - +1.3
     - +39.2
     - +8.7
   * - worst 20 endpoints, mean (ps)
     - -19.3
     - -9.6
     - -27.8
     - +7.4
   * - worst 20 endpoints, worst one (ps)
     - 29.7
     - 34.8
     - 32.4
     - 27.9
   * - setup WNS (ps)
     - -31.9
     - -21.8
     - -36.7
     - -0.7

The check failed before on the flow's own RC::

    FAIL placement: clk mean arrival +63.0 ps from the SPEF
    FAIL global_route: clk mean arrival +76.4 ps from the SPEF
    FAIL placement: worst 20 endpoints -19.3 ps from the SPEF on average
    FAIL global_route: worst 20 endpoints -27.8 ps from the SPEF on average
    make: *** [flow/flow.mk:223: rc-correlation] Error 1

and passed after::

    pass: clk arrivals and the worst 20 endpoints within 10 ps of the SPEF

Open points
-----------

- The placement estimate still reads the ``ref_rsp_valid`` paths into the label registers 16 to
  20 ps pessimistic, and its mean over the 20 endpoints (-9.6 ps) sits at the limit. In trial B
  the net of the port's input buffer carried 11.9 fF on the estimate against 7.6 fF on the SPEF.
  The estimate's WNS is 14.6 ps below the SPEF's.
- Three reg-to-reg endpoints in the filter lane and compound unit read 24 to 35 ps optimistic on
  both estimates. The mean over 20 endpoints hides them, and the check does not limit single
  endpoints.
- The net R ratios stay at 0.7 for the placement estimate, since it carries no via resistance
  beyond the pin vias.
- flow/cts.tcl aims the AXI4-Lite root 39 ps ahead of the core mean, and flow/repair.tcl
  repairs ``ref_rsp_valid`` with 75 ps of its budget held back. Both offsets were measured
  against the platform's RC (record 015). With the fitted RC the placement estimate puts the
  AXI4-Lite mean 7.7 ps ahead of the core mean, against 9.3 ps on the SPEF, so the 39 ps aim
  would now overshoot by about 37 ps. Both offsets need measuring again on the next build.
- The fit was made on one database and checked on the same one. Nothing has been rebuilt with it.

Not run
-------

- The FF corner, hold, and the shift mode were not compared.
- The final database (``6_final.odb``) and its sign-off SPEF were not compared.
- No flow stage was rerun with the new values, so their effect on the tree, repair and routing is
  unknown.
