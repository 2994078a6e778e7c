Netlist checks on the global-route database
===========================================

While the first full pass was routing, the sign-off checks that read only the netlist were run
on the global-route database of record 015 (same netlist as the routed one, no fill), with a
scratch configuration under build/ that differed from signoff/cotillion_mc.toml only in
``files.odb``::

    signoff run build/scratch/gr.toml --only gatesim,equiv,rtl,structure,crossings --out build/signoff_gr -j 6

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what it decided
   * - structure
     - 19 constant outputs and 134 unread inputs not listed
     - [[allow]] entries with reasons: ref_req_addr[47:31] and the low bit of the AXI4-Lite
       responses are zero by the interface; samples 26 to 31 of a reference word lie past the
       last tap; s_job_tdata[127:85] is reserved; only four write-data bits and one strobe are
       used
   * - crossings
     - 146 unlisted crossings
     - related_clocks for clk and axil_clk (divided, rising edges aligned, every path timed),
       and reset entries for the two synchronizers
   * - equiv
     - pass in 163 s
     - its pending row removed
   * - gatesim
     - 12 of 24: every run failed from one random start, with "unit ... sent with no job
       outstanding (cycle 1)"
     - the bench judged m_pred before the first reset had closed the ports, which with the
       synchronized reset now takes three edges; it now waits for that, as the specification's
       reset timing states. A rebuilt gate-level run from the same start then passed
   * - rtl
     - ref_req_valid and 7,532 register next states differ, 1,371 s
     - listed as open; the full run gave the same

In the full run of record 015 structure, crossings, equiv and gatesim (24 of 24) pass.
