SRAM clock taps chosen at the pin (stopped)
===========================================

Record 011 chose each SRAM's tap by the arrival at the tap net's driver, and the wire and pin
behind it made every SRAM 15 to 60 ps later than intended, the Cr pair after its registers. This
run changed only that choice in flow/cts.tcl. Each SRAM was connected to a first choice, the
arrival at its clock pin was measured after a new placement estimate, and the difference was
taken off the target for a second choice. It started from a fresh copy of the same placed
database in build/cts012, with the same command as record 011.

The choice did not converge. The arrivals of the candidate nets were measured once, before any
SRAM was connected, so every SRAM after the first saw the nets unloaded, and four of the six went
to one leaf net::

    u_park_ctrl/u_park_cb_above/u_macro: 63 drivers, mean 591.5 ps, hung on clknet_leaf_34_clk, 533.4 ps at the pin, 19.3 um away
    u_park_ctrl/u_park_cb_left/u_macro: 63 drivers, mean 591.5 ps, hung on clknet_leaf_34_clk, 558.6 ps at the pin, 32.3 um away
    u_park_ctrl/u_park_cr_above/u_macro: 63 drivers, mean 591.5 ps, hung on clknet_leaf_34_clk, 553.7 ps at the pin, 24.8 um away
    u_park_ctrl/u_park_cr_left/u_macro: 63 drivers, mean 591.5 ps, hung on clknet_leaf_34_clk, 590.0 ps at the pin, 37.8 um away
    u_park_ctrl/u_park_y_above/u_macro: 103 drivers, mean 589.8 ps, hung on clknet_leaf_32_clk, 528.2 ps at the pin, 17.4 um away
    u_park_ctrl/u_park_y_left/u_macro: 103 drivers, mean 589.8 ps, hung on delaynet_17_clk, 523.7 ps at the pin, 18.2 um away

The Cr left SRAM came 1.5 ps ahead of its registers' mean at SS, against 60 ps wanted, and the
placement estimate with a full timing update for each of the twelve connections took about 7 of
the 8.7 minutes so far. The run was stopped there, before repair, and flow/cts.tcl was returned to
the version of record 011. No timing, area or routing figures came from it.

A tap should be chosen from nets that no SRAM uses yet, or through a buffer of its own placed
beside each SRAM, whose input then sits on a net at the target arrival less one buffer delay.
The arrival at the pin should be read with an incremental estimate of the one net rather than a
full one.
