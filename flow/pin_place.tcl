source flow/setup.tcl
load_stage 2_2_macro_place

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins of a group are spread evenly over their stretch of the edge in the order of the patterns, in
# name order within a pattern, alternating between the two layers of the edge and snapped to each
# layer's tracks.
proc spread_pins {patterns edge from to layers} {
    global block tech dbu die_width die_height
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
                lappend matches [$bterm getName]
            }
        }
        if {![llength $matches]} {
            utl::error FLW 30 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    set vertical [expr {$edge in {north south}}]
    set length [expr {$vertical ? $die_width : $die_height}]
    set step [expr {($to - $from) * $length / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set want [expr {round(($from * $length + ($index + 0.5) * $step) * $dbu)}]
        set position [lindex $tracks [lsearch -sorted -integer -bisect $tracks $want]]
        set width [expr {[$layer getWidth] / double($dbu)}]
        set pin_length 0.2
        switch $edge {
            north { set location [list [expr {$position / double($dbu)}] $die_height] }
            south { set location [list [expr {$position / double($dbu)}] 0] }
            east { set location [list $die_width [expr {$position / double($dbu)}]] }
            west { set location [list 0 [expr {$position / double($dbu)}]] }
        }
        set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
        place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
    utl::info FLW 31 "[llength $names] pins of $patterns on the $edge edge"
}

# north: reference cache
# The handshakes of the reply stand at the west end of its stretch, next to the request pins,
# because ref_fetch in the north-west uses them. The data spreads over the shuffle.
spread_pins {ref_req_valid ref_req_ready ref_req_addr*} north 0.05 0.28 {M5 M7}
spread_pins {ref_rsp_valid ref_rsp_credit ref_rsp_data*} north 0.30 0.75 {M5 M7}

# west: descriptors and registers
spread_pins {s_job_*} west 0.10 0.50 {M4 M6}
spread_pins {s_axil_* axil_clk axil_rst_n irq} west 0.55 0.95 {M4 M6}

# east: predictions, above the park banks
set park_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set park_top [expr {max($park_top, [[$inst getBBox] yMax])}]
    }
}
spread_pins {m_pred_*} east [expr {($park_top / double($dbu) + 5.0) / $die_height}] 0.95 {M4 M6}

# south: clock, reset and test
spread_pins {scan_in* rst_n clk scan_en test_mode scan_out*} south 0.05 0.45 {M5 M7}

write_db $flow_dir/2_3_pin_place.odb
