source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# hierarchy
# Each unit keeps its boundary, so the reports and the layout picture find it by its instance name.
# The arithmetic leaves are flattened into their unit, because the constants at their ports would
# otherwise each take a tie cell.
setattr -mod -set keep_hierarchy 1 *
foreach module [env_var_or_empty ARITHMETIC_MODULES] {
  setattr -mod -unset keep_hierarchy *$module*
}

# registers
# The RTL's registers stay as written, among them the unit resets that share one source and the
# lanes' overlapping window copies. opt_merge leaves a pair of cells alone when both are marked keep,
# wreduce is kept off the registers, which it would cut where their data bits repeat, and opt_dff is
# not run, because it drops register bits whose input is constant once the arithmetic is flattened.
# The kit has no enable or synchronous-reset flip-flop for opt_dff to map to. The coefficient
# registers stay out of the filter table's read port (memory -nordff), and state machines keep their
# RTL encoding.
yosys proc
setattr -set keep 1 {t:$*dff*} {t:$*latch*}

# names
# A function's variables take the source file's path into their names, so they are hidden, and the
# source attributes are removed before the netlist is written. The netlist is then the same in
# every checkout.
yosys rename -hide {w:*$func$*}

# coarse
check
flatten
# A register takes the name of its unit's net rather than that of a flattened leaf's port.
yosys rename -hide w:* a:hdlname %i
opt_expr
opt_clean
check
opt -noff
wreduce {t:$*dff*} %n
peepopt
opt_clean
alumacc
share
opt -noff
memory -nomap -nordff
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine
opt -fast -full -noff
memory_map
opt -full -noff
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -noff
check
chformal -remove
delete {t:$print}
opt -purge -noff

# flip-flops
# Each flip-flop is named after the register bit it holds, which the comparison with the RTL matches.
techmap -map $::env(LATCH_MAP_FILE)
splitnets
yosys rename -wire {t:*DFF*}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
setattr -set keep 1 {t:*DFF*} {t:DHL*} {t:DLL*}
opt

# logic
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# ties and buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# reports and netlist
attrmap -remove src
attrmap -modattr -remove src
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
