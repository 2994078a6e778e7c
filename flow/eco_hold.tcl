# Hold misses after the metal-only change, each mended by a spare buffer in front of the failing pin,
# nearest first. No cell is added, moved or resized.
source flow/corners.tcl
source flow/eco_metal.tcl
set ::clock_tree_built 1
set out $::env(OUT)
load_stage $::env(FROM) ""
foreach corner {SS FF} {
    read_spef -corner $corner $::env(EXTRACTION)/$corner.spef
}
set before [cell_places]
set clusters [free_spares]

# failing endpoints in either mode
# HOLD_MARGIN (ps) also mends paths that meet hold by less, which serves to try the stage on a
# layout that has no miss.
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0}]
set misses {}
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
        free_test_mode
    }
    set_propagated_clock [all_clocks]
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        puts [format "%s hold %.1f ps at %s" $mode $slack $pin]
        if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} { dict set misses $pin $slack }
    }
}
if {[dict size $misses] == 0} {
    utl::error FLW 221 "no hold miss to mend"
}

start_changes
set index 0
dict for {pin slack} $misses {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {![string match *dbITerm $iterm]} {
        utl::error FLW 222 "hold miss at $pin, which is no instance pin"
    }
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set spares [take_spares "hold at $pin" {buf 1} [list $iterm [driver_pin $net]]]
    set delayed [gate [dict get $spares buf] eco_hold_$index A $net]
    join_pin $inst $name $delayed
    incr index
}

route_changed $out
check_cells $before
write_db $flow_dir/$out.odb
