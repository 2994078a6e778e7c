source flow/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 60 "no clock port behind [[$iterm getInst] getName]"
}

# The net on an output, made if the output had none.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# scan flops by domain
set flops(clk) {}
set flops(axil_clk) {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
        continue
    }
    if {![string match SDFH* $master_name]} {
        utl::error FLW 61 "[$inst getName] ($master_name) shifts on the falling edge and would need a lockup latch"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        utl::error FLW 62 "[$inst getName] is clocked from port $port"
    }
    lassign [$inst getLocation] x y
    lappend flops($port) [list $inst $x $y]
}

# chains by location
# The core domain is cut into 15 upright bands of equal count, west to east, and the AXI4-Lite domain
# is the last chain. A chain runs north through the west half of its band and back south through the
# east half, so that both ends lie near the scan pins on the south edge.
set chain_count 16
set core_chains 15
set bands {}
set core_flops [lsort -integer -index 1 $flops(clk)]
set band_size [expr {double([llength $core_flops]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $band_size)}]
    set last [expr {round(($chain + 1) * $band_size) - 1}]
    lappend bands [lrange $core_flops $first $last]
}
lappend bands [lsort -integer -index 1 $flops(axil_clk)]

set chain 0
foreach band $bands {
    set middle [expr {[llength $band] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $band 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $middle end]]]

    # A spare flop's output is constant in functional mode, so no chain ends on one.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![string match eco_spare_* [[lindex $order $last 0] getName]]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # the RTL ties scan_out low until the chain takes it over
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 63 "chain $chain: [llength $order] flops"
    incr chain
}

write_db $flow_dir/3_2_scan_stitch.odb
