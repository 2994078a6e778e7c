set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

# libraries
# Repair after the tree sees setup at SS and hold at FF in one session. The macros have one view,
# which serves both corners.
source $platform/liberty_suppressions.tcl
define_corners SS FF
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach corner {SS FF} {
    foreach vt $::env(VT_LIST) {
        foreach {group release} $releases {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# setup.tcl reads a single corner as it is sourced, so its reads are skipped here and only its
# procedures are kept.
rename read_liberty read_liberty_by_corner
proc read_liberty {args} {}
source flow/setup.tcl
rename read_liberty {}
rename read_liberty_by_corner read_liberty
