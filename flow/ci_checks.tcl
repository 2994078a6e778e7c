source flow/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage ""
set block [ord::get_db_block]
set failures 0

proc verdict {ok item detail} {
    global failures
    if {$ok} {
        utl::info FLW 70 "pass $item: $detail"
    } else {
        utl::warn FLW 71 "FAIL $item: $detail"
        incr failures
    }
}

# constraints that match nothing
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-.*$} $messages]
verdict [expr {![llength $unmatched]}] "$mode constraints" "[llength $unmatched] warnings while reading [join $unmatched {; }]"

if {$mode eq "shift"} {
    free_test_mode
}

# unconstrained endpoints
# check_setup counts a set_max_delay from an unclocked port as no constraint, so the first stages of
# the two reset synchronizers are listed. They pass here only if that bound reaches them.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set messages [string trim [utl::teeStringEnd]]
set others {}
foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {![regexp {^u_(core|axil)_reset_sync/stage1_n\S*/D$} $line -> domain]} {
        if {$line ne "" && ![string match "Warning: There are * unconstrained endpoints." $line]} { lappend others $line }
        continue
    }
    set port [expr {$domain eq "core" ? "rst_n" : "axil_rst_n"}]
    set bounded [find_timing_paths -from [get_ports $port] -to [get_pins [string map {[ \\[ ] \\]} $line]] -path_delay max]
    if {![llength $bounded]} { lappend others "$line (no bound from $port)" }
}
verdict [expr {![llength $others]}] "$mode endpoints" "check_setup, besides the bounded synchronizer inputs: [string range [join $others] 0 400]"

# Only the two asynchronous resets may lack an input delay.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set messages [utl::teeStringEnd]
set undelayed [lsort [regexp -all -line -inline {^  \S+$} $messages]]
set undelayed [lmap name $undelayed {string trim $name}]
verdict [expr {$undelayed eq {axil_rst_n rst_n}}] "$mode input delays" "without one: $undelayed"

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name off the grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            lappend macro_faults "$name overlaps another macro"
        }
    }
    lappend boxes $box

    # each supply pin of the bank must carry vias of its own net from the grid above
    foreach supply {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            lappend macro_faults "$name $supply not reached"
        }
    }
}
verdict [expr {![llength $macro_faults]}] macros "[llength $boxes] macros [join $macro_faults {; }]"

# supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$kind eq "POWER" ? "VDD" : "VSS"}]} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict [expr {![llength $floating]}] supplies "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 4]"
foreach supply {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $supply -floorplanning} message]}] "$supply grid" $message
}

if {$failures} {
    utl::error FLW 72 "$failures flow checks failed"
}
