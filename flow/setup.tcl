set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# libraries
source $platform/liberty_suppressions.tcl
# The releases are the platform's own, since some corners ship two.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $::env(VT_LIST) {
    foreach {group release} $releases {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

proc set_flow_rc {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # The estimates are fitted to the sign-off extraction of a routed database (runs/022). The
    # global-route layers are the platform's divided by that estimate's net sums over the
    # extraction, 1.27 for R and 1.28 for C. M4 to M7 carry the tree's trunks and lose another
    # 16% of C, without which the clock arrivals read 27 ps late.
    set_layer_rc -layer M2 -resistance 0.0364 -capacitance 0.1442
    set_layer_rc -layer M3 -resistance 0.0286 -capacitance 0.1203
    set_layer_rc -layer M4 -resistance 0.01599 -capacitance 0.1243
    set_layer_rc -layer M5 -resistance 0.0152 -capacitance 0.1126
    set_layer_rc -layer M6 -resistance 0.00934 -capacitance 0.1156
    set_layer_rc -layer M7 -resistance 0.009867 -capacitance 0.09652
    # Placement clock C is near that of the extraction's M5 clock wires (0.10 fF/um), which carry
    # the port net to the roots and most of the latency. Clock R is M5's divided by the net sums (0.77).
    set_wire_rc -clock -resistance 0.0252 -capacitance 0.109
    # Signal C is the platform's divided by the net sums (1.07). Signal R stays the platform's,
    # because the estimate carries only the pin vias and the summed ratio (0.68) made paths 10 ps
    # slower than the extraction.
    set_wire_rc -signal -resistance 0.0323151 -capacitance 0.1618
}

proc load_stage {name {mode func}} {
    global flow_dir platform
    read_db $flow_dir/$name.odb
    if {$mode ne ""} {
        read_sdc constraints/$mode.sdc
    }
    set_flow_rc
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*}
}

# The design repair sized a spare flip-flop up for a long scan hop, and it overlapped its FIRM
# neighbor. A dont_touch flop would refuse the scan enable's buffer tree, so the repair sizes no
# scan flop up at all, and a long hop gets a buffer.
proc repair_design_fixed_flops {args} {
    set flops {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
    set_dont_use $flops
    repair_design {*}$args
    unset_dont_use $flops
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every gated
# register of the shift mode untimed, so flow sessions in shift mode drive test_mode from the tester
# like any other input.
proc free_test_mode {} {
    unset_case_analysis [get_ports test_mode]
    set_input_delay {*}[at_mean_arrival clk] 1000 [get_ports test_mode]
}

# Both modes hold scan_en at a constant, and the resizer leaves a constant net alone, so sessions
# that repair the design free it for its buffer tree to be built, with the shift mode's 1 ns budget.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 1000 [get_ports scan_en]
}
