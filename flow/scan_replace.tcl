source flow/setup.tcl
load_stage 2_4_pdn

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Every DFFHQN becomes the SDFH of its size and Vt, which keeps D, CLK and QN. A DFFHQ (Q output) gets
# an inverter after its SDFH. The reset synchronizers' flops stay off the chains, since their
# first stage may feed nothing but the second, and in test mode the reset pin bypasses them anyway.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge negated size vt]} {
        continue
    }
    if {[string match *_reset_sync/* [$inst getName]]} continue
    set scan_master [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 50 "no scan flop for $master_name"
    }
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$negated eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm SE] connect $scan_enable
    if {$output ne "NULL" && $negated eq "N"} {
        [$scan_flop findITerm QN] connect $output
    } elseif {$output ne "NULL"} {
        set inverted_output [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $inverted_output
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
        [$inverter findITerm A] connect $inverted_output
        [$inverter findITerm Y] connect $output
        incr inverted
    }
    incr swapped
}
utl::info FLW 51 "$swapped flops replaced by scan flops, $inverted of them with an output inverter"

global_connect
write_db $flow_dir/2_5_scan_replace.odb
