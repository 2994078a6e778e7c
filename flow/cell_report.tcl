source flow/setup.tcl
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set count {}
set total_area {}
set flops {}
set vt_count {}

# Cells are counted by the unit instance at the top of their name, and lanes by the unit they belong to.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    regsub {^.*\.} $unit {} unit
    set master_name [$master getName]
    if {[$master isBlock]} {
        set unit "(park SRAMs)"
    } elseif {[string match TAPCELL* $master_name]} {
        set unit "(taps)"
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr count $unit
    dict set total_area $unit [expr {[dict exists $total_area $unit] ? [dict get $total_area $unit] + $area : $area}]
    if {[regexp {^(DFF|SDF)} $master_name]} {
        dict incr flops $unit
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt
    if {[info exists vt]} {
        dict incr vt_count $vt
        unset vt
    }
}

set report [open $flow_dir/reports/cells_$stage.txt w]
set total_cells 0
set total 0.0
puts $report [format "%-24s %8s %8s %10s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $count]] {
    set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts $report [format "%-24s %8d %8d %10.1f" $unit [dict get $count $unit] $unit_flops [dict get $total_area $unit]]
    incr total_cells [dict get $count $unit]
    set total [expr {$total + [dict get $total_area $unit]}]
}
puts $report [format "%-24s %8d %8s %10.1f" total $total_cells "" $total]
foreach vt [lsort [dict keys $vt_count]] {
    puts $report [format "Vt %-4s %8d cells, %.1f%%" $vt [dict get $vt_count $vt] \
        [expr {100.0 * [dict get $vt_count $vt] / $total_cells}]]
}
close $report
puts [exec cat $flow_dir/reports/cells_$stage.txt]
