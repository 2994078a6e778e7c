# Revision 2 of the register map in metal alone: ERROR bit 4 on a spare flip-flop, and the design
# revision in ID bits 15:8, on release 1.2's final database
source flow/setup.tcl
source flow/eco_metal.tcl
set base $::env(BASE_DB)
set out $::env(OUT)
read_db $base
read_sdc constraints/func.sdc
set_flow_rc
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

set before [cell_places]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 201 "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 202 "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# the ERROR register
# The database keeps the netlist's escaped brackets in register names.
set error_qn {}
foreach bit {0 1 2 3} {
    set flop [find_inst "u_csr/error_q\\\[$bit\\\]\$_DFF_P_"]
    dict set terms next$bit [pin_net $flop D]
    lappend error_qn [pin_net $flop QN]
}

# set and zero terms
# The tag register's gate opens on (set && zero) || reset, an AO21 whose B input is the core reset.
set tag_enable [pin_net [find_inst u_csr/u_error_tag_gate/u_icg] ENA]
set tag_logic [[driver_pin $tag_enable] getInst]
if {![string match AO21* [[$tag_logic getMaster] getName]]} {
    utl::error FLW 204 "the tag gate's enable comes from [[$tag_logic getMaster] getName], not an AO21"
}
foreach pin {A1 A2} {
    set net [pin_net $tag_logic $pin]
    set sources [lsort [input_nets [[driver_pin $net] getInst]]]
    if {$sources eq [lsort $error_qn]} {
        dict set terms zero $net
    } else {
        dict set terms set $net
    }
}
if {![dict exists $terms zero] || ![dict exists $terms set]} {
    utl::error FLW 205 "the tag gate's enable has no separate set and zero terms"
}

# read multiplexer
foreach bit {4 8 9} {
    set flop [find_inst "u_csr/s_axil_rdata\\\[$bit\\\]\$_DFF_P_"]
    dict set flops data$bit $flop
    dict set terms data$bit [pin_net $flop D]
}

# The read enable (a mapped address, slave out of reset) is the one input that the drivers of bits 8
# and 9 share.
set shared {}
set inputs9 [input_nets [[driver_pin [dict get $terms data9]] getInst]]
foreach net [input_nets [[driver_pin [dict get $terms data8]] getInst]] {
    if {$net in $inputs9} { lappend shared $net }
}
if {[llength $shared] != 1} {
    utl::error FLW 206 "the drivers of read data bits 8 and 9 share [llength $shared] inputs, not one"
}
dict set terms enable [lindex $shared 0]

# address bits 4:2, after their input buffers, and the decoder's inverter of bit 4
foreach bit {2 3 4} {
    set port [$block findBTerm "s_axil_araddr\[$bit\]"]
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 207 "s_axil_araddr\[$bit\] does not reach the slave through one input buffer"
    }
    dict set terms address$bit [pin_net [[lindex $loads 0] getInst] Y]
}
foreach iterm [[dict get $terms address4] getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        dict set terms address4_n [pin_net $inst Y]
        break
    }
}
if {![dict exists $terms address4_n]} {
    utl::error FLW 208 "no inverter of s_axil_araddr\[4\] in the decoder"
}
dict for {term net} $terms {
    utl::info FLW 209 "$term: [$net getName]"
}

set clusters [free_spares]

proc driver_pins {nets} {
    set pins {}
    foreach net $nets { lappend pins [driver_pin $net] }
    return $pins
}

start_changes

# more: D = nonzero(next) && (more || (set && !zero)), stored true and read as more_n on QN
set pins [driver_pins [list [dict get $terms set] [dict get $terms zero]]]
foreach bit {0 1 2 3} { lappend pins {*}[[dict get $terms next$bit] getITerms] }
set spares [take_spares more {dff 1 nor2 2 nand2 2 inv 2 aoi21 1} $pins]
lassign [dict get $spares nor2] nor_low nor_high
lassign [dict get $spares nand2] nand_fail nand_more
lassign [dict get $spares inv] inv_zero inv_more
set flop [dict get $spares dff]
set more_n [pin_net $flop QN]

set next_low_zero [gate $nor_low eco_rev2_next_low_zero A [dict get $terms next0] B [dict get $terms next1]]
set next_high_zero [gate $nor_high eco_rev2_next_high_zero A [dict get $terms next2] B [dict get $terms next3]]
set nonzero [gate $inv_zero eco_rev2_error_nonzero A [dict get $terms zero]]
set new_fail_n [gate $nand_fail eco_rev2_new_fail_n A [dict get $terms set] B $nonzero]
set more_or_new [gate $nand_more eco_rev2_more_or_new A $more_n B $new_fail_n]
set neither [gate $inv_more eco_rev2_neither A $more_or_new]
set more_next [gate [dict get $spares aoi21] eco_rev2_more_next A1 $next_low_zero A2 $next_high_zero B $neither]
join_pin $flop D $more_next
utl::info FLW 212 "ERROR bit 4 is held by [$flop getName]"

# ERROR bit 4 on the read data, at 0x00C: D4 = old D4 || (a2 && a3 && !a4 && more && enable)
set pins [list [$flop findITerm QN] [[dict get $flops data4] findITerm D]]
lappend pins {*}[driver_pins [list [dict get $terms address2] [dict get $terms address3] [dict get $terms enable] [dict get $terms data4]]]
set spares [take_spares bit4 {nand2 2 nor2 1 inv 1 oai21 1} $pins]
lassign [dict get $spares nand2] nand_address nand_more
set address3_n [gate $nand_address eco_rev2_not_index3 A [dict get $terms address2] B [dict get $terms address3]]
set low_more [gate [dict get $spares nor2] eco_rev2_low_more A [dict get $terms address4] B $more_n]
set read_more_n [gate $nand_more eco_rev2_read_more_n A $low_more B [dict get $terms enable]]
set data4_n [gate [dict get $spares inv] eco_rev2_data4_n A [dict get $terms data4]]
set data4 [gate [dict get $spares oai21] eco_rev2_data4 A1 $address3_n A2 $read_more_n B $data4_n]
join_pin [dict get $flops data4] D $data4

# the revision in ID bits 15:8 at 0x000, 2 in place of 1
# D8 = old D8 && !index0; D9 = old D9 || (index0 && old D8), where old D8 is the read enable at 0x000
set pins [list [[dict get $flops data8] findITerm D] [[dict get $flops data9] findITerm D]]
lappend pins {*}[driver_pins [list [dict get $terms address2] [dict get $terms address3] [dict get $terms address4_n] \
    [dict get $terms data8] [dict get $terms data9]]]
set spares [take_spares id {nor2 1 nand2 1 inv 2 aoi21 1 oai21 1} $pins]
lassign [dict get $spares inv] inv8 inv9
set low_zero [gate [dict get $spares nor2] eco_rev2_low_zero A [dict get $terms address2] B [dict get $terms address3]]
set not_index0 [gate [dict get $spares nand2] eco_rev2_not_index0 A $low_zero B [dict get $terms address4_n]]
set data8_n [gate $inv8 eco_rev2_data8_n A [dict get $terms data8]]
set data9_n [gate $inv9 eco_rev2_data9_n A [dict get $terms data9]]
set data8 [gate [dict get $spares aoi21] eco_rev2_data8 A1 $low_zero A2 [dict get $terms address4_n] B $data8_n]
set data9 [gate [dict get $spares oai21] eco_rev2_data9 A1 $not_index0 A2 $data8_n B $data9_n]
join_pin [dict get $flops data8] D $data8
join_pin [dict get $flops data9] D $data9

route_changed $out
check_cells $before

write_db $flow_dir/$out.odb
