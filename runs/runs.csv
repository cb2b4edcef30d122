run,rows,stage,synth_cells,std_cell_area_um2,core_um,utilization_pct,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,slvt_pct,record
r01,32,3_place (repair_design only),166048,19871,260.604 x 186.300,52.0,-381.3,-586.2,-292.9,not run,not run,18.3,r01_first_placement.rst
r02,32,3_place,170872,22641,263.844 x 188.730,52.8,-142.4,-89.8,-279.7,0,not run,18.0,r02_setup_repair.rst
r03,32,3_place,192048,25834,279.342 x 199.530,52.9,5.9,0.0,-294.1,0,not run,18.1,r03_timing_met.rst
r04a,32,1_synth,170394,21082,not run,not run,not run,not run,not run,not run,not run,not run,r04_rows_trial.rst
r04b,24,1_synth (ABC crashed),not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,r04_rows_trial.rst
r04c,24,1_synth (no dch),151588,18533,not run,not run,not run,not run,not run,not run,not run,not run,r04_rows_trial.rst
r05,24,3_place,131247,16239,236.628 x 169.020,52.9,3.5,0.0,not run,not run,not run,20.9,r05_rows24_placed.rst
r06a,24,4_cts (hold repair stopped after one round),131247,n/a,236.628 x 169.020,57,2.1,0.0,-63.7,not run,not run,not measured,r06_clock_tree.rst
r06b,24,4_cts,131247,n/a,236.628 x 169.020,59,2.2,0.0,5.7,not run,not run,not measured,r06_clock_tree.rst
r07,24,5_1_global_route,131247,n/a,236.628 x 169.020,n/a,0.1,0.0,10.0,0,30866 after the first pass,not measured,r07_global_route.rst
r08,24,6_final (flow timing; extracted SPEF),131247,20462,236.628 x 169.020,59.3,36.1,0.0,-3.1,0,0 (router),18.0,r08_detailed_route.rst
r09,24,full sign-off of r08 (FAIL: slack hold FF -3.1 ps; clock slew; 3 data slews),131239,20462,236.628 x 169.020,59.3,36.7,0.0,-3.1,0,0,18.0,r09_first_signoff.rst
r10,24,5_eco on the r08 database (stopped: DRT-1231 in four attempts),131239,n/a,236.628 x 169.020,n/a,25.1 (before repair),0.0,-3.1 (before repair),n/a,stopped,n/a,r10_routed_eco.rst
r11,24,power check on the r08 database (idle 34.5%; quarter 55.4% of full),131239,20462,236.628 x 169.020,59.3,n/a,n/a,n/a,n/a,n/a,18.0,r11_power.rst
r12,24,6_final (row-group gating; 5_vt_eco; extracted SPEF),129656,21481,235.332 x 168.480,62.4,18.5,0.0,7.3,0,0 (router),17.0,r12_group_gating.rst
r13,24,full sign-off of r12 with --record (FAIL: clock slew TT; port skew SS; three stale pending rows),129648,21481,235.332 x 168.480,62.4,18.5,0.0,7.3,0,0,17.0,r13_recorded_signoff.rst
r14,24,power check on the r12 database (idle 7.3%; quarter 45.8% of full),129648,21481,235.332 x 168.480,62.4,n/a,n/a,n/a,n/a,n/a,17.0,r14_power.rst
r13b,24,full sign-off of r12 with the updated pending list (OPEN: clocks),129648,21481,235.332 x 168.480,62.4,18.5,0.0,7.3,0,0,17.0,r13_recorded_signoff.rst
r15,24,6_final (clock tree rebuilt: far and port registers moved; SRAM clock lead; chains by leaf; hold margin 14 ps; leakage recovery),129648,19651,235.332 x 168.480,57.8,15.6,0.0,2.2,0,0 (router),0.3,r15_clock_tree_hold.rst
r16,24,full sign-off of r15 without --record (FAIL: port skew SS on the reset synchroniser; stale slew row; record),129648,19651,235.332 x 168.480,57.8,15.6,0.0,2.2,0,0,0.3,r15_clock_tree_hold.rst
r17,24,power check on the r15 database with its SPEF (idle 5.9%; quarter 45.1% of full),129648,19651,235.332 x 168.480,57.8,n/a,n/a,n/a,n/a,n/a,0.3,r17_power.rst
r18,24,clean checkout of 6ff391d: synthesis to views (final netlist identical to r15),129648,19651,235.332 x 168.480,57.8,15.6,0.0,2.2,0,0 (router),0.3,r19_recorded_signoff.rst
r19,24,make signoff --record in that checkout at de344ab (rebuilt from the clock tree; SIGNOFF PASS; own power check fails on the quarter ratio),129648,19651,235.332 x 168.480,57.8,16.4,0.0,1.2,0,0,0.28,r19_recorded_signoff.rst
r20,24,clean checkout of dc73fee: RTL power cuts with the release 1.0 tree; make power 42.3% quarter / 7.0% idle (not signed off; die 42009 um2 over its goal; hold at FF -8.3 ps on the node table SRAM),131956,20061,237.276 x 169.560,57.5,16.3,0.0,-8.3,0,0 (router),n/a,r20_power_cuts.rst
r21,24,clean checkout (cae0344 to 337b9d0): synthesis to views with the new tree stage and RTL freeze's outline; make power 41.1% quarter / 5.3% idle,131956,19904,235.332 x 168.480,58.4,23.6,0.0,5.6,0,0 (router),0.22,r21_release_build.rst
r22,24,make signoff --record in that checkout at 3c310bf (no stage rerun; SIGNOFF FAIL on clock slew 69.4 ps at TT; mutants open at 80%; own power check fails at 41.1%),131956,19904,235.332 x 168.480,58.4,23.6,0.0,5.6,0,0,0.22,r22_recorded_signoff.rst
r23,24,checkout of f1f1760 with run r21's build: routed clock ECO (one leaf moved; 74.3 to 54.2 ps of flop clock slew at SS) then the threshold-voltage ECO on its parasitics (one hold swap); make power 41.1% quarter / 5.3% idle,131956,19904,235.332 x 168.480,58.4,23.6,0.0,2.9,0,0 (router),0.22,r23_clock_eco.rst
r24,24,make signoff --record in that checkout at 56c6d64 (no stage rerun; SIGNOFF OPEN with 27 passed and mutants open at 80%; clock slew 47.3 ps at TT; own power check fails at 41.1%),131956,19904,235.332 x 168.480,58.4,23.6,0.0,2.9,0,0,0.22,r24_recorded_signoff.rst
r25,24,clean checkout of 56c6d64: make signoff --record from synthesis (databases and netlist identical to runs r21 and r23; SIGNOFF OPEN with 27 passed and mutants open; own power check fails at 41.1%),131956,19904,235.332 x 168.480,58.4,23.6,0.0,2.9,0,0,0.22,r25_clean_signoff.rst
r26,24,scratch checkout of 048cc11 with release 1.1's flow: synthesis to 6_final (chain walk through repair buffers added at 4_1); signoff --only timing fails port skew at SS (61.8 ps; job-queue entries behind their gates),133284,20258,235.332 x 168.480,58.9,28.0,0.0,4.9,0,0 (router),not counted,r26_first_layout.rst
r27,32,1_synth and 2_2_scan_swap of 048cc11 at SGA_ROWS = 32 (make size-report DESIGN=sga32; signoff --only size fails at 167680 against 159000),176265,23712,271.080 x 194.130,52.0,not run,not run,not run,not run,not run,not run,r27_sga32_synthesis.rst
r28,24,clean checkout beside the project: synthesis to the views of release 1.2 in four make invocations (clock ECO hangs the job-queue gates earlier: port skew 61.8 to 54.3 ps; threshold-voltage ECO slows two launching flops for hold: -0.2 to +6.4 ps),133284,20258,235.332 x 168.480,59.3,28.0,0.0,6.4,0,0 (router),0.15,r28_release_build.rst
r29,24,make signoff --record in that checkout at aa0144a (no stage rerun; SIGNOFF PASS with 29 passed and the lock judged; own power check fails at 41.6%),133284,20258,235.332 x 168.480,59.3,28.0,0.0,6.4,0,0,0.15,r29_recorded_signoff.rst
