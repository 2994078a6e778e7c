RTL comparison: registers merged by synthesis
=============================================

In record 015 the command's comparison of the final netlist with the RTL (rtl) found
ref_req_valid and 7,532 register next states different, while equiv and every gate-level run
passed. The check was run alone on three databases, each from the project's root with a scratch
configuration outside the repository. It was a copy of signoff/cotillion_mc.toml whose
``files.synth`` and ``files.odb`` point at copies of the flow's files, without ``files.gds``::

    signoff run rtl.toml --only rtl --out OUT -j 4

The second and third runs shared the machine and were given ``-j 2``.

The synthesized and placed databases come from the flow of commit b2cedad, whose synthesis
inputs (the RTL of 67e5ab5, flow/config.mk, constraints/func.sdc and the cells left out) are
those of record 015.

.. list-table::
   :header-rows: 1

   * - figure
     - 1_synth.odb
     - 1_synth.odb, reset tree restored
     - 3_place.odb
   * - outputs that differ
     - 1 of 287 (ref_req_valid)
     - 0 of 287
     - 1 of 287 (ref_req_valid)
   * - registers whose next state differs
     - 7,532 of 12,289
     - 1,699 of 12,661
     - 7,535 of 12,289
   * - macro inputs that differ
     - 60 of 578
     - 60 of 578
     - 60 of 578
   * - registers without a partner, RTL and netlist
     - 942 and 841
     - 474 and 389
     - 960 and 868
   * - time (s)
     - 1,344
     - 1,355
     - 1,242

Clocks and resets passed in every run (12,198 of 12,198 registers). The synthesized netlist
already fails as the routed one does, so scan replacement, stitching and the held values of
``[[inserted]]`` play no part. The difference lies between the RTL and synthesis as the command
reads them.

Cause
-----

Synthesis merges flip-flops that have the same data input and clock. The reset tree's 18 unit
registers on clk (reset_job_queue to reset_blend[3], and reset_core_ports) all take
core_reset_root, and 17 of them are merged into ``reset_blend[0]``. reset_csr_axil is merged
into ``reset_axil_ports`` in the same way. The ``(* keep *)`` of the RTL keeps their names only
on buffers that drive nothing, and every unit's reset input is wired to the merged register.
The command gives the 18 RTL registers that are gone no partner. It then proves no register
whose next state reads a unit reset, nor any register fed by one of those. The smallest case
in points.txt is the six-stage shift register ``first_delay`` of filter_coeff, reset by
reset_coeff, which has all six bits under the same names on both sides::

    differs registers u_filter_coeff.first_delay
    only in the RTL: reset_coeff
    only in the RTL: u_filter_coeff.first_delay[1]
    only in the final netlist: u_filter_coeff.first_delay[1]

ref_req_valid is ``(queue_fill != 0) && core_ports_open``. Both of ref_fetch's queue_fill bits
lost their partners in this way, and core_ports_open reads reset_core_ports::

    unmatched outputs ref_req_valid
    unmatched registers core_ports_open
    only in the RTL: u_ref_fetch.queue_fill[0]
    only in the final netlist: u_ref_fetch.queue_fill[0]

To confirm this, a copy of the synthesized netlist was given the 18 registers back. Each buffer
that carried a kept name became a DFFHQNx1 and an inverter of that name. Each unit's reset
input and core_ports_open's gate were wired to their own register, as the RTL has them. The
copy was linked into a database with OpenROAD and compared in the same way (second column).
ref_req_valid then passes, and the failing registers fall from 7,532 to 1,699.

The remaining failures have the same cause. Every register still without a partner is one
that synthesis merged, recoded, renamed or removed:

* window_data copies. Adjacent lanes' windows overlap, so synthesis keeps 110 of the 320
  window_data bits, and the other 210 appear in the RTL under the names of lanes 0 to 2.
* Recoded state machines. The scoreboard's span states, 2 bits each in the RTL, become 4-bit
  one-hot codes (160 RTL bits against 320), and so do job_queue's expand_state and phase.
* Merged coefficient and table bits. These are 7 bits each of lane 0's h_coeff and
  v_products coefficient copies, and 4 bits of each of the 8 job table entries.
* blend_above_mask and blend_left_mask (35 bits). The RTL names them by the top-level net and
  the netlist by park_ctrl's register.
* Five single bits that the netlist no longer has (bit 12 of the strip walkers' queue
  entries, and ref_fetch's word_taken).
* park_ctrl's read and write stages. 16 RTL registers (above_read_10, left_read_10,
  bank_write_select[2], bits of above_index_10 and left_index_10, and others) have no
  partner, and the netlist has 28 registers on stage 11's clock gate with generated names
  (``_5086_`` to ``_5113_``). The SRAM addresses and enables read the first three (the 60
  macro inputs).

The command's help says that merged registers and recoded state machines are handled with no
setting, and ``[[retimed]]`` covers only registers that synthesis moves. The item therefore
stays open with a 'tool:' reason (signoff/pending). The comparison of the final netlist with
the synthesized one (equiv) passes, and the bench passes on the RTL and on both netlists (24
of 24 gate-level runs, record 015). These stand in for it.

The merge is also a weakness of the layout. The RTL asks for one reset register for each
unit. The netlist has one register for all units, which the repair then buffers.

Not done
--------

The 1,699 registers that remain were grouped by their unpartnered sources, not traced one by
one. No netlist with the state machines and the other merges restored was made. The restored
netlist was not simulated, because it was edited only to locate the cause.
