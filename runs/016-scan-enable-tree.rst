Scan enable and scan ports buffered (through placement)
=======================================================

The sign-off run of record 015 failed electrical because scan_en reached all 12,711 scan flops
from one BUFx4 (398 ns slew) and 13 scan ports met logic without a port buffer. Both
constraint files hold scan_en at a constant, and the resizer leaves a constant net alone. The
chains are stitched after global placement, after the ports were buffered, so scan_in and
scan_out had no buffers of their own.

flow/repair.tcl now frees scan_en (``free_scan_enable`` in flow/setup.tcl, with the shift
mode's 1 ns budget) for ``repair_design``, and sets it back to 0 before the timing repair, since
in functional mode its paths are static. It also buffers every scan_in with ``insert_buffer``
and gives every scan_out a buffer of its own at the pin, because a chain's last register also
feeds logic. The stage was run on a copy of the stitched database of record 015 in
build/next, followed by detailed placement::

    FLOW_DIR=build/next ... openroad -threads 4 flow/repair.tcl
    FLOW_DIR=build/next ... openroad -threads 4 flow/detail_place.tcl

.. list-table::
   :header-rows: 1

   * - figure
     - record 015
     - this run
   * - nets driving SE pins, most SE pins on one net
     - 1, 12,711
     - 215, 164
   * - buffers added by repair_design
     - 0 on scan_en
     - 226 in 10 nets
   * - scan ports without a buffer of their own
     - 13 (by the sign-off check)
     - 0
   * - setup WNS at SS after repair, placement estimate (ps)
     - +1.1
     - +0.1 after repair, +1.1 after detailed placement

checks/scan_shift passes on the repaired database (16 chains, 884 shifts), and the floorplan
check passes at detailed placement.

The clock tree and global route were then run on it with 6 threads (``make FLOW_DIR=build/next
FLOW_THREADS=6 -o build/next/3_place.odb build/next/5_1_global_route.odb``). The tree stage
added 3.13% of cell area in hold buffers and ended at -47.7 ps setup (record 015: -47.4).
Global route had no overflow. One corner a session on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - view
     - record 015
     - this run
   * - func, SS: setup WNS / TNS (ps)
     - -33.3 / -1,211
     - -32.8 / -1,101
   * - func, SS: hold WNS (ps)
     - -0.1
     - +10.5
   * - shift, FF: hold WNS / TNS (ps)
     - -9.0 / -642.5
     - -10.6 / -630.6

The label registers still bind setup. In shift mode at FF the worst hold path is now
``ref_rsp_data[2]`` into the shuffle's input register. The tree stage repairs hold in
functional mode only, so shift-mode hold misses of this size stand in both runs. Detailed routing and sign-off have not been
run on this database.
