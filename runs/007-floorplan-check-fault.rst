Floorplan check on a faulty database
====================================

``flow/check_floorplan.tcl`` was run once on a database known to be wrong. A copy of the placed
database of record 006 was made in a scratch session, with one flop moved onto the centre of
the keep-out's blockage::

    read_db build/flow/3_place.odb
    set block [ord::get_db_block]
    set box [[lindex [$block getBlockages] 0] getBBox]
    set victim [$block findInst {u_csr/clear_seen$_SDFF_PP0_}]
    $victim setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    write_db build/flow/scratch/bad_keepout.odb

The check, run on that copy with ``STAGE=scratch/bad_keepout``, stopped with exit status 1::

    FAIL keepout_cells: 1 instances over it {u_csr/clear_seen$_SDFF_PP0_}
    [ERROR FLW-0090] 1 floorplan checks failed

Every other item passed on the copy, as on the original, where all passed. The same
experiment on the database of record 004 gave the same result. No other fault (pin side,
orientation, chain, layer) was planted, so those items have been seen to pass but not to fail.

The flow checks of ``make ci-flow`` (``flow/ci_checks.tcl``) were run once the same way, on a
copy of the stitched database of record 006 with the VDD pin of that flop disconnected and
the bank u_park_cb_left unfixed and moved 5 um west, and with a copy of func.sdc that adds
``set_output_delay -clock clk 100 [get_ports m_pred_tdatum*]``::

    [WARNING FLW-0071] FAIL ../build/flow/scratch/bad constraints: 1 warnings while reading [WARNING STA-0366] port 'm_pred_tdatum*' not found.
    [WARNING FLW-0071] FAIL macros: 6 placed legally u_park_ctrl/u_park_cb_left/u_macro PLACED
    [WARNING FLW-0071] FAIL supplies: 1 supply pins off VDD and VSS {u_csr/clear_seen$_SDFF_PP0_/VDD}
    [ERROR FLW-0072] 3 flow checks failed

The moved bank still overlapped nothing and still covered vias of both supplies, so only its
placement status failed there; the floorplan check would have failed its channel. The wording
of the macro line was changed afterwards to "6 macros". The unconstrained-endpoint check was
seen to fail on a real fault in record 003.
