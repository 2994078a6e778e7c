source flow/setup.tcl
load_stage 1_synth

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# starting area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die was fixed at RTL freeze, from 46% starting utilization of that synthesis, and stays at
# 219.024 x 187.920 um. Core sides step by 8 rows (2.16 um, also 45 M4 tracks) and by 8 sites
# (0.432 um, also 9 M5 tracks), so rows, macro pins and tracks share one grid.
set margin 2.16
set core_width 214.704
set core_height 183.600
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 1 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# thermal monitor keep-out
set keepout_side 15.0
set keepout_x [expr {round((0.35 * $die_width - $keepout_side / 2) * $dbu)}]
set keepout_y [expr {round((0.30 * $die_height - $keepout_side / 2) * $dbu)}]
set keepout_end_x [expr {$keepout_x + round($keepout_side * $dbu)}]
set keepout_end_y [expr {$keepout_y + round($keepout_side * $dbu)}]
set keepout [list $keepout_x $keepout_y $keepout_end_x $keepout_end_y]
odb::dbBlockage_create $block {*}$keepout
# M6 and M7 stay free over it as well, grid straps included, so that the SoC can bring the
# monitor's wires down from M8 and M9 through the site.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# The rows are cut at the keep-out as well, because the tap inserter and the rails follow rows and
# ignore placement blockages. A row whose rail only grazes the keep-out is cut too, since the grid
# loses that rail over the keep-out and would leave the row's cells there unpowered.
set rail [expr {round(0.018 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail <= $keepout_y || [$box yMin] - $rail >= $keepout_end_y} {
        continue
    }
    set site [$row getSite]
    set site_step [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orientation [$row getOrient]
    set west_sites [expr {($keepout_x - $row_x) / $site_step}]
    set east_start [expr {($keepout_end_x - $row_x + $site_step - 1) / $site_step}]
    set east_sites [expr {[$row getSiteCount] - $east_start}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_step
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_start * $site_step}] $row_y $orientation \
        HORIZONTAL $east_sites $site_step
}

write_db $flow_dir/2_1_floorplan.odb
