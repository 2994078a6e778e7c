# Spare cells for metal-only fixes, on a regular grid of clusters over the standard-cell rows.
# Sourced by the global placement stage, after the port buffers and before the placer, which
# places the function's cells around them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents, in two rows
set spare_rows {
    {SDFHx1_ASAP7_75t_R dff 1 TIELOx1_ASAP7_75t_R tielo 1 INVx1_ASAP7_75t_R inv 2}
    {NAND2x1_ASAP7_75t_R nand2 2 NOR2x1_ASAP7_75t_R nor2 2 AOI21x1_ASAP7_75t_R aoi21 1
        OAI21x1_ASAP7_75t_R oai21 1 XNOR2x1_ASAP7_75t_R xnor2 1 BUFx2_ASAP7_75t_R buf 1
        TIELOx1_ASAP7_75t_R tielo 2}
}
set spare_pitch 20.0
set search_radius [expr {$spare_pitch / 2}]
set tie_fanout 8

# The flops take the scan enable behind its port buffer, from the function's flops.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable eq "" || [llength [$scan_enable getBTerms]]} {
    utl::error FLW 84 "no buffered scan enable for the spare flops"
}

# free stretches of each row
# Taps, end caps and macros are placed by now. Rows are kept by their y, cut rows as several
# stretches.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend row_stretches($y) [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
    set row_orient($y) [$row getOrient]
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set y [expr {[$box yMin] - ([$box yMin] % $row_height)}]
    for {} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

# a stretch [x, x + width) in the row at y is legal if the row covers it and nothing sits there
proc stretch_free {y x width} {
    global row_stretches occupied
    if {![info exists row_stretches($y)]} { return 0 }
    set covered 0
    foreach stretch $row_stretches($y) {
        if {$x >= [lindex $stretch 0] && $x + $width <= [lindex $stretch 1]} { set covered 1 }
    }
    if {!$covered || ![info exists occupied($y)]} { return $covered }
    foreach interval $occupied($y) {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} { return 0 }
    }
    return 1
}

# widths of the two cluster rows
set cluster_widths {}
foreach cells $spare_rows {
    set width 0
    foreach {master_name kind count} $cells {
        incr width [expr {[[$db findMaster $master_name] getWidth] * $count}]
    }
    lappend cluster_widths $width
}

# the nearest legal origin for a cluster, searched outward from the grid point by rows and sites
proc cluster_origin {point_x point_y} {
    global site_width row_height cluster_widths search_radius dbu block
    set core [$block getCoreArea]
    set radius [expr {round($search_radius * $dbu)}]
    set best ""
    set best_distance [expr {$radius + 1}]
    set point_row [expr {$point_y - ($point_y % $row_height)}]
    set point_site [expr {[$core xMin] + $site_width * (($point_x - [$core xMin]) / $site_width)}]
    for {set dy [expr {-$radius / $row_height}]} {$dy <= $radius / $row_height} {incr dy} {
        set y [expr {$point_row + $dy * $row_height}]
        for {set step 0} {$step <= $radius / $site_width} {incr step} {
            if {abs($y - $point_y) + $step * $site_width >= $best_distance} break
            foreach x [list [expr {$point_site + $step * $site_width}] [expr {$point_site - $step * $site_width}]] {
                set fits 1
                set row_offset 0
                foreach width $cluster_widths {
                    if {![stretch_free [expr {$y + $row_offset * $row_height}] $x $width]} { set fits 0 }
                    incr row_offset
                }
                if {$fits} {
                    set best [list $x $y]
                    set best_distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
                    break
                }
            }
        }
    }
    return $best
}

# grid points
# Points start half a pitch inside the core. A point whose cluster finds no room within half a
# pitch, as inside a bank, is dropped, and so is a moved cluster that lands within half a pitch of
# one already placed, as two points beside one bank channel would.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set grid_rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set clusters {}
for {set row 0} {$row <= $grid_rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
        set point_x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
        set point_y [expr {[$core yMin] + $pitch / 2 + $row * $pitch}]
        if {$point_x >= [$core xMax] || $point_y >= [$core yMax]} continue
        set origin [cluster_origin $point_x $point_y]
        if {$origin eq ""} {
            utl::info FLW 80 [format "spare point %d,%d at %.2f %.2f dropped: no room" $column $row \
                [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
            continue
        }
        lassign $origin x y
        set near 0
        foreach cluster $clusters {
            if {abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y) < $pitch / 2} { set near 1 }
        }
        if {$near} {
            utl::info FLW 81 "spare point $column,$row dropped: its cluster would stand beside another"
            continue
        }
        lappend clusters [list $column $row $x $y]
        foreach width $cluster_widths row_offset {0 1} {
            lappend occupied([expr {$y + $row_offset * $row_height}]) [list $x [expr {$x + $width}]]
        }
    }
}

# cells
# Every input but the flops' scan pins is tied low. The flops hang on the ungated clock and the
# scan enable, so that the chains take them like any other register and a flop put to use needs
# metal only. The gates and ties are dont_touch, so the resizer leaves them alone; the flops are
# not, since the tree builder and the scan order must still connect their pins.
set spare_count 0
set held {}
foreach cluster $clusters {
    lassign $cluster column row x y
    set prefix [format "eco_spare_%02d_%02d" $column $row]
    set loads {}
    set ties {}
    set gates {}
    array unset kind_count
    set row_offset 0
    foreach cells $spare_rows {
        set row_y [expr {$y + $row_offset * $row_height}]
        set cursor $x
        foreach {master_name kind count} $cells {
            set master [$db findMaster $master_name]
            for {set index 0} {$index < $count} {incr index} {
                set number [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]
                set kind_count($kind) [expr {$number + 1}]
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
                $inst setOrient $row_orient($row_y)
                $inst setLocation $cursor $row_y
                $inst setPlacementStatus FIRM
                set cursor [expr {$cursor + [$master getWidth]}]
                incr spare_count
                if {$kind eq "tielo"} {
                    lappend ties $inst
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $clock_net }
                        SE { $iterm connect $scan_enable }
                        SI { }
                        default { lappend loads $iterm }
                    }
                }
                if {$kind ne "dff"} { lappend gates $inst }
            }
        }
        incr row_offset
    }

    # tie nets of at most tie_fanout loads each
    if {[llength $loads] > [llength $ties] * $tie_fanout} {
        utl::error FLW 82 "$prefix has [llength $loads] tied inputs, more than its ties may drive"
    }
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $loads [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr tie_index
    }
    lappend held {*}$gates {*}$ties
}

# The supply pins are joined before the cells are held, since global_connect skips dont_touch cells.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
    if {[string match *_tielo_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}
utl::info FLW 83 "spare cells: $spare_count in [llength $clusters] clusters, pitch $spare_pitch um"
