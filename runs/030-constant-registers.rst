Registers that the RTL writes with a constant
=============================================

The synthesis of record 020 keeps every register of the RTL and no longer runs opt_dff, so a
register bit whose next state is constant stays a flip-flop with a tie cell on D and a toggling
clock pin. flow/constant_registers.py finds these flip-flops in a netlist. It evaluates the netlist
flat through the kept hierarchy from the cells' Liberty functions, takes a flip-flop with a
constant D as constant from the first clock edge on, and groups the flip-flops by the register
names that synthesis gives them, or by the RTL line where a name was generated::

    python3 flow/constant_registers.py build/flow/1_synth.v --functional

On the synthesized netlist of the RTL of bf3b9f2 (79,742 cells, 13,658 flip-flops) it found 694
flip-flops with a constant D, which are the 694 tie loads on D pins of record 020, and 32 more
that copy one of them. 421 of the 694 are read by nothing. On the final netlist of the same RTL
all 726 are constant once scan_en is 0, so scan insertion keeps them and only adds a scan mux.

Cause
-----

Most of the flip-flops are not registers of the RTL at all. Yosys's Verilog front end adds a
register for every array element that a clocked block reads or writes by a variable index, and for
the local variables of a function that a clocked block calls. The data of these registers is
undefined, so synthesis ties it to 0 (or to 1 for a write enable), and nothing reads them. The
other groups are bits that the RTL registers but that never change: the low bits of a carry row,
the empty top bits of a partial-product row, the top bits of two filter taps that are the same in
every table entry, and the six padding bits of each 16-bit park sample.

.. list-table::
   :header-rows: 1

   * - register (module, RTL line)
     - cause
     - flip-flops before
     - after
   * - job_queue 796, item selection
     - front-end registers of the reads ``n_*[above_slot]``, ``n_*[left_slot]`` and ``c_*[item]``
     - 243
     - 0
   * - job_queue 966, park base per plane
     - front-end registers of the writes ``above_base[p]`` and ``left_base[plane_index]``, the
       loop variable p and an unused fourth entry of each array
     - 84 (24 constant after reset)
     - 0
   * - job_queue 386, d_center_end and d_above_end
     - top bits 4:3 and 4 of the beat counts, never set
     - 3
     - 0
   * - ref_fetch 313, reference request queue
     - front-end registers of the write ``queue_entry[queue_write]``
     - 63 (31 constant)
     - 0
   * - filter_lane 83 and 216, h_partial and v_partial (four lanes)
     - carry-save rows, low bits of the carry rows and top bits of the low-weight rows
     - 168
     - 0
   * - filter_lane 105 and 238, h_reduced and v_reduced (four lanes)
     - bits 2:0 of the carry row
     - 24
     - 0
   * - park_ctrl 300, 351, 569, function locals
     - front-end registers of bank_address, span_rotate and obmc_mask called in clocked blocks
     - 147
     - 147
   * - park_ctrl 387 and 415, pair_even and bank_write_data
     - padding bits 15:10 of each park sample
     - 48 and 24 that copy them
     - 48 and 24
   * - blend_lane 57 and 114, product carry rows (four lanes)
     - bits 2:0 of the carry row
     - 24
     - 24
   * - compound 158, weighted
     - bits 1:0 of each lane's carry row
     - 8
     - 8
   * - filter_coeff 302 and 359, h_coeff and v_coeff
     - tap 3 is never negative and tap 4 never exceeds 127
     - 6
     - 6

Of the 585 flip-flops removed, 469 had a constant D or copied one, and 116 were front-end
registers that nothing read. None of these is a register that the specification names. Every change keeps the ports and the
values seen at them. The arrays are read through wires outside the clocked blocks, the park base
and the request queue are written as separate registers, and the constant bits of the other
registers are left out of the register and put back as constants where the register is read.
The registers of park_ctrl, blend_lane, compound and filter_coeff were not changed here, and they
hold the 257 constant flip-flops that are left.

Results
-------

Both netlists were made by ``make synth FLOW_THREADS=4`` and counted with the script above and
the synthesis report (1_synth_stat.txt, area with the SRAMs).

.. list-table::
   :header-rows: 1

   * - figure
     - bf3b9f2
     - constants removed
   * - synthesized cells
     - 79,742
     - 77,922
   * - flip-flops
     - 13,658
     - 13,073
   * - flip-flops with a constant D, and copies of them
     - 694, 32
     - 233, 24
   * - tie cells, tie load pins
     - 16, 729
     - 10, 268
   * - synthesized area (um2)
     - 16,636
     - 16,320

The bench, coverage and the comparison of the new synthesized netlist with the RTL passed::

    signoff run signoff/cotillion_mc.toml --only lock,design,bench,coverage --out OUT -j 4
    signoff run signoff/cotillion_mc.toml --only rtl -D flow=build/flow -D layout=1_synth --out OUT -j 4

    PASS  bench        16 of 16 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  rtl          6 of 6 items passed, 166 s

Coverage is 1,351 of 1,358 lines and 758 of 769 branches, and the rtl check proved 12,689 of
12,689 registers' next states equal to the RTL. The mutants check
(``--only lock,design,bench,mutants``) passed in 370 s with the two survivors of record 021, the
first of them now on line 683 of job_queue. checks/mutants/mutate.py and checks/README.rst follow
the new line numbers, and ``make mutant-proofs`` ended with ``PASS mutant proofs: 10 of 10 as
expected``.

The lower bits of h_reduced_sum (1:0) and v_reduced_sum (2:0) in each lane are now read by nothing,
because the carry row's zero bits reach the final adder as constants. These 20 flip-flops are not
constant and were left in.

Not run
-------

No proof compares the new RTL with the old one. The bench, coverage and mutants stand for it.
Placement, the clock tree, routing and sign-off were not run with this RTL, so the saving in
placed cells, clock power and timing is not measured. The script's count was not compared with
OpenROAD's.
