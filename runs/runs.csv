run,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
001-synthesis-settings,synthesis (filter_lane alone),291,0,n/a,n/a,n/a,1218
002-first-synthesis,synthesis,n/a,n/a,n/a,n/a,n/a,17803
003-ci-checks,global placement,-202.6,-24635,n/a,n/a,n/a,n/a
004-first-placement,detailed placement,-87.8,-4776,-7.6,n/a,n/a,18528
005-placement-current-rtl,detailed placement,-41.6,-938,-8.3,n/a,n/a,18513
006-reply-handshake-pins,detailed placement,-0.005,-0.005,-9.7,n/a,n/a,18496
007-floorplan-check-fault,floorplan check on a faulty copy of 006,n/a,n/a,n/a,n/a,n/a,n/a
008-keepout-rail,power grid (failed),n/a,n/a,n/a,n/a,n/a,n/a
009-placement-latest-rtl,detailed placement,1.8,0,-7.7,n/a,n/a,18438
010-lanes-sweep,synthesis at LANES 3/4/5,n/a,n/a,n/a,n/a,n/a,16698/17864/20675
011-clock-tree-global-route,global route,-162.8,-2906,-13.1,0,n/a,19489
012-sram-taps-by-pin,clock tree (stopped before repair),n/a,n/a,n/a,n/a,n/a,n/a
013-clock-gate-split,clock tree,-100.7,-5034,8.3,n/a,n/a,n/a
014-detailed-route-trial,detailed route (stopped in post-processing),n/a,n/a,n/a,0,2,n/a
015-first-full-pass,sign-off (routed),-19.0,-417.8,-12.6,0,0,19619
016-scan-enable-tree,detailed placement,1.1,0,n/a,n/a,n/a,n/a
017-netlist-checks-at-global-route,global route (netlist checks only),n/a,n/a,n/a,0,n/a,n/a
018-rtl-comparison,synthesis and placement (rtl check only),n/a,n/a,n/a,n/a,n/a,n/a
019-timing-eco,sign-off (routed; third ECO),-3.7,-9.9,5.6,0,0,14170
020-synthesis-registers,placement (rtl check on synthesis),1.9,0,n/a,n/a,n/a,12124
021-surviving-mutants,RTL (mutants check and proofs only),n/a,n/a,n/a,n/a,n/a,n/a
022-rc-correlation,RC correlation on record 019's routed database (no build),n/a,n/a,n/a,n/a,n/a,n/a
023-closure,timing ECO first round (WNS and hold on the extraction before it; its route ended with 2161 violations and the build stopped),-25.7,-483.1,-6.5,0,2161,13403
024-leaf-balance,global route (tree stage trial on record 023's placement),3.7,0,-2.8,0,n/a,13419
023-closure (ECO of c9dd559),timing ECO first round on its own extraction (second round not run),-13.9,-63.7,7.4,0,0,n/a
024-leaf-balance (fe607fc),global route (tree stage with the repair after the gate split),9.4,0,-2.8,0,n/a,n/a
025-signoff-build,full sign-off (SIGNOFF FAIL on clock slew at TT),5.0,0,8.0,0,0,13335
026-leaf-drive,global route (tree stage trial on record 025's placement),2.1,0,-2.0,0,n/a,n/a
027-clean-signoff,full sign-off (SIGNOFF PASS; clock tree targets missed),8.8,0,9.4,0,0,13359
028-release-1.0.1,views and release run on the layout of 027 (SIGNOFF PASS with --release),8.8,0,9.4,0,0,13359
029-rebuild-new-machine,make signoff from a new clone on another machine (SIGNOFF PASS; a different layout from the ECO on; not a release),4.6,0,8.8,0,0,13359
030-constant-registers,synthesis (rtl comparison passes),n/a,n/a,n/a,n/a,n/a,16320
031-power-by-group,global route of the gated SRAM clocks (0a05572 with the tree stage of fa6e6ad),3.9,0,-11.5,0,n/a,n/a
032-release-1.1-build,make signoff from a new clone of 0c9d08e (SIGNOFF PASS; 48.72 mW),4.8,0,5.4,0,0,12770
033-release-1.1,make signoff from a new clone of c3c5140 (SIGNOFF PASS; release run SIGNOFF PASS; views pass make check-views; release 1.1),4.8,0,5.4,0,0,12770
034-hold-buffers,tree stage and global route of 033's placement with the scan chains ordered by clock leaf (2522 hold buffers inserted against 4466),1.0,0,-12.9,0,n/a,12720
035-scan-order-build,make signoff SCAN_REORDER=1 from a new clone of 49ca49f (SIGNOFF FAIL on the record check alone: wire length +2.9% against release 1.1's record; 2517 hold buffers against 4959),5.1,0,5.1,0,0,12594
036-spare-cells,trial layouts of release 1.1's floorplan with the spare cells (first trial to detailed route with 0 violations and a metal-only reach of one spare of each kind passing the frozen check; second trial to global route),-0.1,n/a,-18.5,0,0,n/a
037-scan-order-by-position,tree stage and global route of 035's placement with each leaf ordered by position (scan hops 34052 um against 47195; global-route wire 576387 um),1.1,0,-12.9,0,n/a,n/a
038-input-port-hold,tree stage and global route of 033's placement with the input register clocked 25 ps earlier (1015 ref_rsp_data hold buffers against 1429; clk skew 48.7 ps against 40.1; not adopted),-4.3,n/a,-10.0,0,n/a,n/a
039-release-1.2,make signoff SIGNOFF_ARGS=--record from a new clone of d0d9bb0 (SIGNOFF PASS; with lock and record from a clone of a2527ad on the same build; release run SIGNOFF PASS; release 1.2),7.3,0,8.0,0,0,12529
040-revision-2-trial,revision 2 in metal on a scratch copy of 039's final database (41 nets rerouted; frozen 10 of 10; 29 sign-off checks passed and record not yet recorded; hold stage tried with a margin),7.3,0,7.9,0,0,12529
041-release-1.2.1,make signoff SIGNOFF_ARGS=--record on a rebuilt base from a new clone (base SIGNOFF PASS; revision 2 SIGNOFF PASS with 42 nets rerouted and no cell changed; release 1.2.1),9.3,0,7.5,0,0,12529
042-release-1.3,make signoff from an empty build folder on the flow inputs of f5e2a80 (SIGNOFF PASS with lock and faults; record and release runs; revision 2 in the RTL and two faults of release 1.2.1 mended; release 1.3),5.1,0,7.5,0,0,12532
043-release-1.3.1,make signoff from a new clone of e671ddc with an empty build folder (SIGNOFF FAIL on the record check alone: power 2.1% under release 1.3; record renewed and release run SIGNOFF PASS at df9ce81; clock trees clk 364.8 ps insertion and 52.5 ps skew; release 1.3.1),10.9,0,7.3,0,0,12474
044-span-base-test,make signoff from a new clone of cfaf2c8 with an empty build folder (SIGNOFF PASS with 30 checks and faults 3 of 3; the obmc run timed against the cycle model and span bases that never advance planted; RTL and flow inputs of release 1.3.1; the layout differs from routing on and is not a release),10.9,0,8.9,0,0,12474
