source flow/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# park banks
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_park_(y|cb|cr)_(above|left)} [$inst getName] -> plane side]} {
        set bank($plane,$side) $inst
    }
}
if {[array size bank] != 6} {
    utl::error FLW 20 "expected six park banks, found [array size bank]: [array names bank]"
}

# The banks stand in two pair columns in the south-east corner, luma to the west and Cb on Cr to the
# east. In each pair the above bank is mirrored so that both pin edges face the channel between them.
set channel 15.0
set pair_gap 2.16
# Cb stands 8 rows above Cr. Their first and last pins lie within 0.05 um of the banks' edges, and
# with the banks abutted a wire to one of them breaks M4 spacing to the other bank's obstruction.
set stack_gap 2.16
set bank_width [expr {[[$bank(y,above) getMaster] getWidth] / double($dbu)}]
set chroma_height [expr {[[$bank(cr,above) getMaster] getHeight] / double($dbu)}]
proc snap_down {value step} {
    return [expr {$step * floor($value / $step + 1e-6)}]
}
set base_y [expr {[$core yMin] / double($dbu)}]
set left_x [snap_down [expr {[$core xMax] / double($dbu) - $bank_width}] $site_width]
set above_x [snap_down [expr {$left_x - $channel - $bank_width}] $site_width]
foreach {plane y} [list cr $base_y cb [expr {$base_y + $chroma_height + $stack_gap}]] {
    place_macro -macro_name [$bank($plane,left) getName] -location [list $left_x $y] -orientation R0
    place_macro -macro_name [$bank($plane,above) getName] -location [list $above_x $y] -orientation MY
}
set left_x [snap_down [expr {$above_x - $pair_gap - $bank_width}] $site_width]
set above_x [snap_down [expr {$left_x - $channel - $bank_width}] $site_width]
place_macro -macro_name [$bank(y,left) getName] -location [list $left_x $base_y] -orientation R0
place_macro -macro_name [$bank(y,above) getName] -location [list $above_x $base_y] -orientation MY
foreach name [array names bank] {
    $bank($name) setPlacementStatus FIRM
}

# halos and taps
# Rows are cut 2 um around the banks, and taps stand every 25 um in each row.
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

write_db $flow_dir/2_2_macro_place.odb
