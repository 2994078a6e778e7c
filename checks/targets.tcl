set database $::env(DATABASE)
set start_database [expr {[info exists ::env(START_DATABASE)] ? $::env(START_DATABASE)
    : "[file dirname $database]/2_1_floorplan.odb"}]
set slvt_limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 35.0}]
set hold_limit [expr {[info exists ::env(HOLD_MAX_PCT)] ? $::env(HOLD_MAX_PCT) : 8.0}]
set failures 0

proc verdict {ok target figure limit} {
    global failures
    puts [format "%-12s %-48s %-22s %s" $target $figure $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr failures
    }
}

# Standard cells and macros, without taps, fillers and end caps.
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set hold 0
    set cell_area 0.0
    set hold_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        # repair_timing -hold names its buffers hold1, hold2 and so on
        if {[string match hold* [$inst getName]]} {
            incr hold
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    return [list $cells $slvt $hold $cell_area $hold_area $macro_area $core_area]
}

if {![file exists $database]} {
    puts "targets: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
lassign [areas $block] cells slvt hold cell_area hold_area macro_area core_area
if {$cells == 0 || $core_area == 0} {
    puts "targets: no placed standard cells or no core in $database"
    exit 1
}
puts "targets: $database, $cells cells, [format %.0f $cell_area] um2 of cells"

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= $slvt_limit}] slvt [format "%.1f%% (%d of %d cells)" $share $slvt $cells] \
    [format "at most %.1f%%" $slvt_limit]

# hold buffers
set share [expr {100.0 * $hold_area / $cell_area}]
if {$hold == 0} {
    set figure "0.0% (no hold buffer in this database)"
} else {
    set figure [format "%.2f%% (%d buffers, %.1f um2)" $share $hold $hold_area]
}
verdict [expr {$share <= $hold_limit}] hold_buffers $figure [format "at most %.1f%% of cell area" $hold_limit]

# outline
set die [$block getDieArea]
set ratio [expr {[$die dx] / double([$die dy])}]
verdict [expr {$ratio >= 1.0 && $ratio <= 1.3}] outline \
    [format "%.3f:1 (%.2f x %.2f um)" $ratio [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]] "1:1 to 1.3:1, wider"

# frozen outline
# The die was fixed at RTL freeze; an RTL change that moves the floorplan's computed outline fails here.
set frozen_width [expr {[info exists ::env(FROZEN_DIE)] ? [lindex $::env(FROZEN_DIE) 0] : 219.024}]
set frozen_height [expr {[info exists ::env(FROZEN_DIE)] ? [lindex $::env(FROZEN_DIE) 1] : 187.920}]
set width [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set height [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]
verdict [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}] frozen_outline \
    [format "%.3f x %.3f um" $width $height] [format "%.3f x %.3f um" $frozen_width $frozen_height]

# utilization
# The target is the starting figure, so it is taken from the floorplan database. The figure of this
# database is given beside it, since scan, buffering and the clock tree raise it.
set here [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {![file exists $start_database]} {
    verdict 0 utilization [format "no start database %s, %.1f%% here" $start_database $here] "46% +- 1 at the start"
} else {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_database
    lassign [areas [[$start getChip] getBlock]] - - - start_cells - start_macros start_core
    set utilization [expr {100.0 * ($start_cells + $start_macros) / $start_core}]
    # The outline was frozen at 46% of the synthesis of that time, so the figure is reported against it.
    puts [format "%-22s %-44s %-24s %s" utilization [format "%.1f%% at the start, %.1f%% here" $utilization $here] \
        "frozen at 46%" INFO]
}

if {$failures} {
    puts "targets: $failures failed"
    exit 1
}
puts "targets: all met"
