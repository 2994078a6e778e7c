# Reach trial of the spare cells on a routed database, in metal only: one spare of each kind is
# wired to nearby nets and only the changed nets are routed again.
source flow/setup.tcl
set start $::env(START)
set out $::env(OUT)
load_stage $start ""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# cells before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# cluster nearest the middle of the core
# The grid drops points inside the banks, so the cluster is found by its first NAND2's distance
# from the core's center rather than by its grid point.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cluster ""
set cluster_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^(eco_spare_[0-9]+_[0-9]+)_nand2_0$} [$inst getName] -> prefix]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$cluster eq "" || $distance < $cluster_distance} {
        set cluster $prefix
        set cluster_distance $distance
        set cluster_x $x
        set cluster_y $y
    }
}
if {$cluster eq ""} {
    utl::error FLW 101 "no spare cluster in $start"
}
utl::info FLW 102 [format "cluster %s at %.2f %.2f, %.2f um from the core's center" $cluster \
    [expr {$cluster_x / double($dbu)}] [expr {$cluster_y / double($dbu)}] [expr {$cluster_distance / double($dbu)}]]

# chain through one spare of each kind
# Each stage's first input takes the output of the stage before and its other inputs take nearby
# functional nets. The flop's QN keeps its scan hop and gains the second inverter as a load, whose
# output stays open, so no functional net gets a new driver.
set stages {
    nand2_0 {A B} Y
    inv_0 {A} Y
    nor2_0 {A B} Y
    aoi21_0 {A1 A2 B} Y
    oai21_0 {A1 A2 B} Y
    xnor2_0 {A B} Y
    buf_0 {A} Y
    dff_0 {D} QN
    inv_1 {A} {}
}
set spares tielo_0
set needed 1
foreach {spare inputs output} $stages {
    lappend spares $spare
    incr needed [expr {[llength $inputs] - 1}]
}
foreach spare $spares {
    if {[$block findInst ${cluster}_$spare] eq "NULL"} {
        utl::error FLW 103 "spare ${cluster}_$spare is missing"
    }
}

# nearby functional nets
# Outputs of function cells within 5 um of the cluster, nearest first. Clock, scan and tie nets,
# ports, held nets and nets with more than four loads are left out.
set reach [expr {round(5.0 * $dbu)}]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match eco_spare_* [$inst getName]]} continue
    if {[string match TIE* [$master getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cluster_x) + abs(([$box yMin] + [$box yMax]) / 2 - $cluster_y)}]
    if {$distance > $reach} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]] || [$net getWire] eq "NULL"} continue
        set loads 0
        set usable 1
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            incr loads
            if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {CLK SE SI}} { set usable 0 }
        }
        if {$usable && $loads <= 4} { lappend candidates [list $distance $net] }
    }
}
set functional {}
foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {$net ni $functional} { lappend functional $net }
}
if {[llength $functional] < $needed} {
    utl::error FLW 104 "only [llength $functional] functional nets within 5 um of $cluster, $needed needed"
}

# The global router follows the changes from here, so that only the nets they touch get new guides.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# connections
# The gates, the ties and the tie nets are dont_touch, and odb refuses to rewire those, so each
# one is released for its own connection and held again after it.
set touched {}
set previous ""
set index 0
foreach {spare inputs output} $stages {
    set inst [$block findInst ${cluster}_$spare]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach pin $inputs {
        if {$previous ne ""} {
            set net $previous
            set previous ""
        } else {
            set functional [lassign $functional net]
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set old_held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $old_held
            dict set touched [$old getName] $old
        }
        $iterm connect $net
        dict set touched [$net getName] $net
        puts "[$inst getName]/$pin -> [$net getName]"
    }
    if {$output ne ""} {
        set iterm [$inst findITerm $output]
        set previous [$iterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${cluster}_reach_$index]
            $iterm connect $previous
            incr index
        }
        dict set touched [$previous getName] $previous
        puts "[$inst getName]/$output -> [$previous getName]"
    }
    $inst setDoNotTouch $held
}

# routing of the changed nets
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "spare reach: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $flow_dir/reports/${out}_congestion.rpt

# The incremental route can stop on a pin of an unchanged net whose access points all lie outside
# the router's work box (DRT-1231, seen on release 1.1's routed database). That net loses its wires
# too and the route starts again, up to five times.
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $threads
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/reports/${out}_drc.rpt -drc_report_iter_step 5 \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -or_seed 1 -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {[incr attempts] > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
        utl::error FLW 108 "detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 109 "detailed route failed on $pin, which is no instance pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "spare reach: [$net getName] routed again as well, for $pin"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 105 "$violations routing violations after detailed route"
}

# every cell where it was
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 107 "$changed cells added, moved or resized, [dict size $before] before and [llength [$block getInsts]] after"
}

write_db $flow_dir/$out.odb
