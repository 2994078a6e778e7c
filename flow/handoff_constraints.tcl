# In shift mode test_mode is driven from the tester 1,000 ps after the mean clock arrival, as in the
# flow's shift sessions, instead of being held at 1. With the kit's Liberty as installed, holding a
# clock gate's SE at 1 disables its unconditional CLK to GCLK arc, and the conditional arc that is left
# is combinational_fall only, so a timer would pass no rising edge to the registers behind the gates.
proc read_handoff_constraints {mode} {
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
        set_input_delay {*}[at_mean_arrival clk] 1000 [get_ports test_mode]
    }
}
