Hold buffers by path and mode, and scan chains ordered by clock leaf
====================================================================

``make hold-buffers`` (flow/hold_buffer_report.tcl, 49ca49f) classes every hold buffer of a
database (the cells that ``repair_timing -hold`` names hold1, hold2 and so on) by the buffer chain it
sits on: the chain is followed forward through buffers to its sink pins and backward to its driver.
It then reads each sink's hold slack in the functional and the shift mode, at FF, and names the
mode in which the slack is lower, or both where the two lie within 1 ps.

Release build (record 033)
--------------------------

On the final database of record 033 (6_final.odb, SHA-256 c938f56d...), with the FF SPEF of its
sign-off run (about 2 minutes on 4 threads)::

    hold_buffers: 4959 buffers in /var/cache/release11/flow/6_final.odb
    class              func    shift     both  untimed    total   share
    functional         1717        0      175        0     1892   38.2%
    scan input           38        0     3029        0     3067   61.8%
    reset                 0        0        0        0        0    0.0%
    SRAM input            0        0        0        0        0    0.0%
    clock gate            0        0        0        0        0    0.0%
    output port           0        0        0        0        0    0.0%
    scan enable           0        0        0        0        0    0.0%
    drivers by class:
      functional     flop                    144
      functional     logic                    32
      functional     port ref_rsp_data      1430
      functional     port s_axil_awaddr        1
      functional     port s_axil_wdata         3
      functional     port s_job_tdata        279
      functional     port s_job_tlast          3
      scan input     flop                   3029
      scan input     port scan_in             38

.. list-table:: Hold buffers of record 033 by path
   :header-rows: 1

   * - path
     - buffers
     - share
   * - scan input: a flop's QN or a scan_in port to the next flop's SI
     - 3,067 (2,224 SI pins: 1,587 with one buffer, 442 with two, 184 with three, 11 with four)
     - 61.8%
   * - functional, from an input port
     - 1,716 (1,430 from ref_rsp_data into the shuffle's input register, 170 bits with four and
       150 with five; 279 from s_job_tdata into the job queue's intake; 7 on the other ports)
     - 34.6%
   * - functional, from a register or its logic
     - 176
     - 3.5%
   * - reset, SRAM input, clock gate enable, output port, scan enable
     - 0
     - 0%

By mode, the flow's sessions inserted them as follows (the logs of the tree stage and the ECO):
the tree stage's functional repair 4,419, its shift repair 47, the ECO's functional repair 663 and
its shift repair none; later setup repair removed 170 of those 5,129. The functional sessions
therefore inserted 99.1%. That says little about the cause, because both modes time the same
paths with the same clocks: the sign-off and the flow time the SI pins' hold in the functional mode
too, where scan_en at 0 leaves them unused, and the input ports have the same hold budget in both
modes (0 ps after the mean register arrival). The slack at the sinks tells the same: the scan
buffers' sinks lie within 1 ps in both modes, and the functional buffers' 1,717 sinks marked func
lie lower there by a few ps, from the functional mode's drivers on the input ports.

Causes
------

**Scan hops (61.8%).** flow/scan_stitch.tcl orders each chain by location at global placement,
before any tree exists: each of 15 upright bands runs north through its west half and south
through its east half. Registers of different clock gates and leaves lie mixed along a band, so
neighbours on a chain hang on different branches. In the tree stage's database, 9,812 of the
12,797 hops from one flop to the next join two different leaf nets. Where the capturing flop's
clock arrives after the launching flop's by more than clock-to-QN less the SI hold time and
the 8 ps of hold uncertainty, the hop needs buffers. An example from the final database at FF:
u_csr/bresp_error, behind the write-response gate, is clocked at 218.1 ps, and its chain
successor u_csr/s_axil_arready, on the ungated register tree, at 253.0 ps; the hop has one buffer
and 17.1 ps of slack.

**Input ports (34.6%).** constraints/func.sdc and constraints/shift.sdc give each input a minimum
delay of 0 ps after the register nearest the mean clock arrival (the sign-off command's SDC procedure
at_mean_arrival), and the registers that take ref_rsp_data and s_job_tdata are clocked later than
that register. At FF, ref_rsp_data[56] starts at 234.9 ps and its register
u_ref_shuffle/input_word[56] is clocked at 280.0 ps; with 8 ps of uncertainty and 2.7 ps of hold
time the path needs about 56 ps, which five BUFx2 give. The shuffle's input register and both
rotation stages share one branch of the tree (flow/cts.tcl, reference shuffle branch), which the
leaf balance lengthens to the register median. Clocking that register earlier would move the
hold need to its paths into the rotation stages, which are short in logic, so this cause was not
changed here.

Scan chains by clock leaf: trial at the tree stage
--------------------------------------------------

flow/scan_reorder.tcl (SCAN_REORDER=1, off by default) runs in the tree stage after the tree and
its repair, before the hold repair. It traces each chain from scan_in to scan_out, keeps its first
and last flop, and orders each half of the rest again by leaf net: the leaves of a half in the order
of their mean position along the run, and each leaf's flops by position. It checks that every chain
is traced again with its length unchanged. The tree stage was run with it on the 3_place.odb of
record 033, in a folder of its own on 3 threads, and then global routing. Its first attempt
stopped in the reorder (FLW-0072, chain 0 reaches no SI from scan_in[0]), because the scan ports
are buffered and the trace looked only at the port's own net; the trace now follows buffers from
each port and from each QN, and the second attempt gave:

.. list-table:: Tree stage and global route of record 033's placement
   :header-rows: 1

   * - figure
     - record 033
     - ordered by leaf
   * - hops between two leaf nets
     - 9,812 of 12,797
     - 2,693
   * - hold buffers inserted, functional and shift repair
     - 4,419 and 47
     - 2,475 and 47
   * - hold buffers in the tree stage's database (make hold-buffers, placement estimates)
     - 4,369: 2,502 scan input, 1,867 functional
     - 2,378: 605 scan input, 1,773 functional
   * - hold repair area, standard-cell area after the stage (um2)
     - 325.6, 12,861.5
     - 183.9, 12,719.7
   * - global route wire length (um), overflow
     - 574,026, 0
     - 589,056 (+2.6%), 0
   * - worst setup and hold at global route, before the ECO (ps)
     - -4.3, -13.1
     - +1.0, -12.9

checks/scan_shift on the ordered tree stage's database traced 16 chains (850 or 851 flops on clk,
57 on axil_clk, as before) and passed 891 shifts through each. The scan hops' buffers fell by
three quarters; the extra 2.6% of wire is the cost of visiting each leaf's flops together.

The order is not in the release 1.1 layout (record 033), which was built with the option off. A
full build with it on is record 035.
