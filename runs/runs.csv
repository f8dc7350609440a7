run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
flow-01,first full RTL (TAPS 4),3_place,-0.69,-31.70,n/a,n/a,n/a,1148349,no setup repair before the tree; slow corner; ideal clocks
flow-01,first full RTL (TAPS 4),4_cts,-0.211,-0.2,0.050,n/a,n/a,n/a,repair after the tree; 3002 hold buffers
flow-01,first full RTL (TAPS 4),5_1_grt,n/a,n/a,n/a,not converged,n/a,n/a,stopped after 25 min of overflow iterations; channels 34 to 71% filled with cells
flow-02,TAPS 3,3_place,0.08,0.00,n/a,n/a,n/a,1110921,setup repair after placement; slow corner; ideal clocks
flow-02,TAPS 3,4_cts,-0.013,-0.03,0.03,n/a,n/a,1283520,3250 hold buffers; macros 0.3 ns after the registers
flow-02,TAPS 3,5_1_grt,n/a,n/a,n/a,not converged,n/a,n/a,about 10000 overflowing gcells over the macros; stopped
flow-03,TAPS 3,4_cts,-0.09,-0.10,0.04,n/a,n/a,1261219,early macro tap (0.44 ns lead at slow); channel partial blockage turned soft after global placement; 2539 hold buffers
flow-03,TAPS 3,5_1_grt,n/a,n/a,n/a,not converged,n/a,n/a,read registers and BIST read logic pulled south of the column; A_DOUT crosses the lower macro
flow-04,TAPS 3,4_cts,-0.51,-1.38,0.01,n/a,n/a,1264436,region membership set without a group; placer ignored it for most cells; 2627 hold buffers
flow-04,TAPS 3,5_1_grt,n/a,n/a,n/a,not converged,n/a,n/a,stopped at iteration 13
flow-05,TAPS 3,3_place,0.00,0.00,n/a,n/a,n/a,1105547,macros 0.92 ns ahead at slow; partial channel blockage soft after global placement
flow-05,TAPS 3,4_cts,-0.08,-0.08,0.04,n/a,n/a,1245087,1551 hold buffers; worst path fft_valid to u_pilot.early_position
flow-05,TAPS 3,5_1_grt,n/a,n/a,n/a,13005 (5000 gcells),n/a,n/a,after 20 iterations; 10092 over the macros and 1327 in the channels; not converged
flow-06,BIST read registered per group,3_place,-0.00,-0.00,n/a,n/a,n/a,1113966,69349 cells without buffers; ci_check and check_floorplan pass; signoff --early PARTIAL
flow-06,BIST read registered per group,4_cts,-0.082,-0.35,0.05,n/a,n/a,1255832,1467 hold buffers; macros 0.98 ns ahead at slow; worst u_slope.round_k to slope_s_q
flow-06,BIST read registered per group,5_1_grt,n/a,n/a,n/a,10201 (4934 gcells),n/a,n/a,after 20 iterations; 8075 over the macros and 1109 in the channels; stopped
timing-01,rounding folded into the products,3_place,-0.04,-0.04,n/a,n/a,n/a,n/a,own copy of the flow; 145 violating endpoints before the RTL fixes and 1 after
booth-01,BIST read registered per group,1_synth,n/a,n/a,n/a,n/a,n/a,820248,Booth multipliers: 58713 cells against 69349; not adopted
booth-01,BIST read registered per group,4_cts,-0.84,-312.2,n/a,n/a,n/a,n/a,during repair; tracker m1 product stage slower with Booth; stopped
flow-07,BIST read registered per group,3_place,-0.07,-0.14,n/a,n/a,n/a,n/a,1011 group flip-flops placed FIRM in their channels
flow-07,BIST read registered per group,4_cts,-0.04,-0.07,0.03,n/a,n/a,n/a,2306 hold buffers
flow-07,BIST read registered per group,5_1_grt,n/a,n/a,n/a,10336 (8423 gcells),n/a,n/a,after 10 iterations; vertical over the column; captured buses to a tracker south of the column; stopped at 15
flow-08,BIST read registered per group,3_place,-2.64,-439,n/a,n/a,n/a,n/a,tracker and Doppler estimator held to a region between the channel mouths; repair stuck; stopped
judge-06,BIST read registered per group,3_3_place_gp,n/a,n/a,n/a,6788,n/a,n/a,global route of the globally placed database; column 3905 and third pair 2125
judge-07,BIST read registered per group,3_3_place_gp,n/a,n/a,n/a,7606,n/a,n/a,as judge-06 on flow-07; column 6492
judge-08,BIST read registered per group,3_3_place_gp,n/a,n/a,n/a,12761,n/a,n/a,as judge-06 on flow-08; column 9613
flow-09,column of three pairs,3_place,-0.04,-0.04,n/a,5086,n/a,n/a,69349 cells; overflow of the globally placed database routed with 15 iterations; vertical over the column on nets with loads in two pairs
flow-10,column; Booth in the stream units,3_place,-0.02,-0.04,n/a,5615,n/a,845961,61349 cells; overflow as flow-09
flow-11,mouth buffers (615); BIST pins east,3_place,-0.10,-0.16,n/a,0,n/a,n/a,overflow 2874 at Metal3/Metal5 adjustment 0.30/0.30 and 0 at 0.20/0.0 (15 iterations)
flow-11,mouth buffers (615); BIST pins east,4_cts,-0.04,-0.17,0.05,226,n/a,n/a,1593 hold buffers; rebuffer chains removed after repair; 226 overflow at the mouths (15 iterations)
flow-12,mouth buffers for gathering cells (807),3_place,-0.07,-0.42,n/a,n/a,n/a,n/a,check_floorplan passes; no signal net in two pairs
flow-12,mouth buffers for gathering cells (807),4_cts,-0.27,-1.67,0.05,n/a,n/a,n/a,first tree with repeaters every 100 um; 1550 hold buffers; macros 0.66 ns ahead at slow
flow-12,mouth buffers for gathering cells (807),5_1_grt,n/a,n/a,n/a,41,n/a,n/a,stock step on the first tree; 30 iterations; all at the three mouths; the stock step then stopped in its incremental reroute
flow-12,mouth buffers for gathering cells (807),4_cts,-0.05,-0.11,0.05,n/a,n/a,n/a,tree again with repeaters every 200 um; 1536 hold buffers; macros 0.48 ns ahead at slow
flow-12,mouth buffers for gathering cells (807),5_1_grt,-1.40,-131.09,n/a,3,n/a,n/a,own global route step; 100 iterations; timing on global-route parasitics
flow-12,mouth buffers for gathering cells (807),5_route,-1.018,-5.80,-0.165,n/a,0,n/a,detailed route 0 violations after antenna repair; timing on the ECO session's extraction; ECO repair to +0.03/+0.03 not routed (DRT-1010)
flow-13,RTL frozen (as flow-12),3_place,-0.07,-0.41,n/a,n/a,n/a,n/a,same floorplan and settings as flow-12; FLOORPLAN PASS
flow-13,RTL frozen (as flow-12),4_cts,-0.05,-0.10,0.05,n/a,n/a,n/a,1502 hold buffers; macros 0.47 ns ahead at slow
flow-13,RTL frozen (as flow-12),5_1_grt,-3.096,-189.41,-2.778,8,n/a,n/a,global route estimate; detours round the mouths read as clock latency; not repaired
flow-13,RTL frozen (as flow-12),5_route,-1.305,n/a,-0.437,n/a,0,1180000,sign-off of the unrepaired route (signoff-01); 130 setup endpoints; 0 router violations and 0 antennas
flow-13,RTL frozen (as flow-12),6_final,-0.249,-2.76,0.016,n/a,0,1186000,after the first ECO round on sign-off parasitics; sign-off FAIL on rtl slack electrical; drc and lvs run apart
signoff-01,RTL frozen (as flow-12),6_final,-1.305,n/a,-0.437,8,0,1180000,make signoff from a clean checkout without the ECO; SIGNOFF FAIL; drc and lvs pass; scan shift xcheck and gated pass; idle power 15.21% missed
flow-13,RTL frozen (as flow-12),6_final,-0.204,-1.36,0.042,n/a,0,1187521,after the second ECO round on the first round's sign-off parasitics; rtl slack electrical open; decks not run on this round
flow-14-s5,RTL frozen (as flow-12),4_cts,-0.22,-3.08,-0.09,n/a,n/a,n/a,trial: read-data loads moved beside their A_DOUT pins and buf_16 tree; global route stopped at 11199 congested gcells at iteration 20
flow-14-s6,RTL frozen (as flow-12),4_cts,-0.39,-1.57,0.05,n/a,n/a,n/a,trial: as s5 with a buf_8 tree; global route stopped
flow-14-s7,RTL frozen (as flow-12),5_1_grt,-0.45,-2.15,0.05,0,n/a,n/a,trial: placement as flow-13 with a buf_8 tree; WNS TNS and hold after the tree
flow-14-s10,RTL frozen (as flow-12),4_cts,-0.28,-5.07,-0.08,n/a,n/a,n/a,trial: s7's placement with a buf_16 tree
flow-14,RTL frozen (as flow-12),3_place,-0.03,-0.03,n/a,n/a,n/a,1053602,placed with scan flip-flops; standard-cell area (1954216 um2 with the macros)
flow-14,RTL frozen (as flow-12),5_1_grt,-0.00,-0.00,-0.08,0,n/a,n/a,flip-flops kept in synthesis; buf_8 tree with 10 delay buffers removed; WNS TNS and hold after the tree; 60734 cells 843581 um2 synthesized
flow-14,RTL frozen (as flow-12),5_route,-0.862,-39.42,-0.328,0,0,n/a,sign-off parasitics of the first route read in the ECO; 0 router violations and 0 antenna nets
flow-14,RTL frozen (as flow-12),6_final,-0.715,-13.02,0.028,0,14,1149809,after the ECO and the mouth move; SIGNOFF FAIL; 14 router shorts and 87 antenna nets left (52 and 86 before the move); rtl crossings ir pass; 19 slew and 30 capacitance pins; drc and lvs not run
flow-15-s13,tracker rebalanced,5_1_grt,n/a,n/a,n/a,n/a,n/a,n/a,trial: Metal4 barred over the macros in the main global route; stopped unconverged after about 160 iterations
flow-15-s14,tracker and stream units rebalanced,5_1_grt,n/a,n/a,n/a,n/a,n/a,n/a,trial: held grid predictions; 113 tracker cells in the middle channel; 837 congested gcells at iteration 40; stopped
flow-15-s16,as s14,5_1_grt,n/a,n/a,n/a,n/a,n/a,n/a,trial: tracker cells moved to the mouth and legalized back into the channel; 1338 congested gcells at iteration 40; stopped
flow-15-s20,final,5_1_grt,0.172,0.00,0.042,0,n/a,n/a,trial: s19's placement with a tree built without spacing rules; 454 and 603 hold cells
flow-15,final,3_place,-0.12,-0.68,n/a,n/a,n/a,1952018,s19; fitted wire models and a 0.3 ns placement margin; A_DOUT buffers at the pins; design area with the macros
flow-15,final,4_cts,0.21,0.00,n/a,n/a,n/a,2004015,no hold repair in the tree stage
flow-15,final,5_1_grt,0.20,0.00,0.035,0,n/a,2021562,setup repaired on the estimate (-0.624 to +0.198 ns); hold one corner at a time (418 and 691 delay cells); WNS and TNS of the stage report at slow; hold of the slow session
flow-15,final,5_route,-0.449,-1.81,0.078,0,0,n/a,sign-off parasitics of the route read in the ECO's slow session; fast session hold -0.139 ns at 140 endpoints; detailed route 0 violations and 0 antenna nets after three antenna rounds (440 39 and 3 nets)
flow-15,final,5_4_eco,-0.184,-0.18,n/a,0,0,n/a,the flow's own extraction after the ECO (310 cells added and 806 nets routed again); sign-off in runs/flow-15-closure.rst
flow-15,final,6_final,-0.886,-2.28,-0.124,0,n/a,1130549,sign-off of s19 after its ECO (build/signoff/flow15); routing and antenna pass; 20 slew and 10 capacitance pins on BIST write nets; hold at 8 endpoints (fast); ir 0.17%; drc and lvs not run
flow-16,final,6_final,-0.828,-2.15,-0.089,0,n/a,n/a,s21: flow-15's route with Metal4 barred only at the macros' pin edges and port buffers; rerouted nets still round the column's west end; 3 nets open (port buffers before the change snapshot); build/signoff/s21_timing
flow-16,final,6_final,-0.358,-1.28,-0.077,0,n/a,n/a,s22: Metal4 open and die-edge strips closed to the ECO's global route; 0 router violations without the fallback cover; nets still guided into the strip; build/signoff/s22_timing
flow-16,final,5_4_eco,n/a,n/a,n/a,n/a,n/a,n/a,s24 failed: nets with new cells kept on old guides; DRT-0218 on two split clock nets; rule reverted
flow-16,final,5_4_eco,0.347,0.00,n/a,0,0,n/a,s23: changed nets without new cells routed on their old guides (214 of 373); the flow's own extraction
flow-16,final,6_final,0.099,0.00,-0.090,0,0,1130500,s23 one ECO round; release run build/signoff/release_s23 (drc main deck and lvs pass); 11 slew and 11 capacitance pins on BIST write nets
flow-16,final,6_final,0.104,0.00,-0.003,0,0,n/a,s25 second ECO round on sign-off's parasitics of s23 (96 delay cells; 80 and 188 nets); slew and capacitance met; release run build/signoff/release_s25
flow-16,final,6_final,0.104,0.00,0.050,0,0,1132310,s26 third ECO round (7 delay cells; 13 nets); timing and electrical pass; release run build/signoff/release_s26
flow-17,final,5_3_fillcell,n/a,n/a,n/a,0,0,n/a,make signoff from a clean clone at f1a0b24; route equal to flow-15's (same SHA-256); stopped at the ECO on a Makefile fault (eco rule above ECO_STAGE's default); 1 h 42 min
flow-17,final,6_final,0.104,0.00,0.050,0,0,1132307,make signoff resumed at 3e44c47 and 4edd5be; three ECO rounds; final database equal to flow-16's s26; release run SIGNOFF FAIL (29 passed; mutants failed); own checks pass; 3 h 34 min in all
flow-18,mended (canceller sign; BIST take and reset),5_1_grt,0.201,0.00,0.039,0,n/a,849903,make signoff from a clean clone at 38d3213; global route after repair at slow; hold 0.046 ns at fast; synthesized area
flow-18,mended (canceller sign; BIST take and reset),5_3_fillcell,n/a,n/a,n/a,0,0,n/a,detailed route 0 violations and 0 antenna nets in 73 min; repeated after a change to eco_limits.tcl with the same SHA-256 (a925eb349526eda1)
flow-18,mended (canceller sign; BIST take and reset),5_4_eco,0.101,0.00,0.051,0,n/a,n/a,first ECO round on sign-off's parasitics (before -2.994 ns at 6 endpoints); stopped at DPL-0033 (FIRM mouth buffer sized up); fixed in efd0f1f
flow-18,mended (canceller sign; BIST take and reset),5_4_eco,0.101,0.00,0.051,0,3,n/a,second attempt at 7ae19aa; ECO route left a Metal4 short of clknet_leaf_2_hclk with a macro VDD! stripe (3 violations); guides fixed in 28bba47
flow-18,mended (canceller sign; BIST take and reset),5_4_eco,0.181,0.00,n/a,0,0,n/a,third attempt at 28bba47; 0 router violations and 0 antenna nets (268 diodes); flow's extraction; on sign-off's parasitics setup +0.097 ns and 14 hold endpoints before round 2; 73 min
flow-18,mended (canceller sign; BIST take and reset),5_5_eco,0.122,0.00,0.050,0,0,n/a,second ECO round on sign-off's parasitics of round 1 (before +0.097 ns; hold -0.111 ns at slow and -0.177 ns at 501 endpoints at fast); 693 cells added; 0 router violations and 0 antenna nets (30 diodes); 76 min
flow-18,mended (canceller sign; BIST take and reset),5_6_eco,0.092,0.00,0.050,0,0,n/a,third ECO round (before +0.092 ns and hold +0.008 ns at fast); 12 cells added; 28 nets routed again; 0 violations (8 diodes); 25 min
flow-18,mended (canceller sign; BIST take and reset),6_final,0.091,0.00,-0.012,0,0,1168740,signoff run --record (build/signoff/record_flow18): SIGNOFF FAIL; slack fails on output hold at 13 eq_ ports at fast (ECO read the SDC before the parasitics) and clocks on port skew 0.659 ns at 6 registers at slow; mutants open; drc with extra rules and lvs pass; own checks pass
flow-19,mended (canceller sign; BIST take and reset),5_4_eco,0.101,0.00,0.050,0,n/a,n/a,make signoff from flow-18's route at 0e5fb72 (SDC after the parasitics; output hold at port buffers; early port registers' clocks delayed); first round's repair: 12 clock buffers at 6 port registers and 58 output delay cells; 0 router violations and 0 antenna nets (229 diodes) in 94 min; on sign-off's parasitics of its finish setup +0.062 ns and port skew 0.42 ns at slow but hold -1.443 ns at 405 macro BIST pins at slow (clock_split_527371 drives 0.64 pF ahead of the macros' clock mux); second round stopped for the fix in f5001b5
flow-19,mended (canceller sign; BIST take and reset),5_4_eco,0.101,0.00,0.050,0,0,n/a,second attempt at f5001b5 (antenna diodes no clock loads; clock nets kept in their pins' box): 8 split buffers; 2 clock nets given guides over their box; 2123 cells added; 0 router violations and 0 antenna nets (222 diodes) in 49 min; on sign-off's parasitics of its finish setup +0.081 ns and hold -0.029 ns at 1 endpoint at slow
flow-19,mended (canceller sign; BIST take and reset),5_5_eco,0.081,0.00,0.050,0,0,n/a,second round: 783 cells added (19 port registers given a tree buffer); 0 violations (7 diodes); 31 min; on sign-off's parasitics of its finish setup -0.025 ns at 3 endpoints at slow and hold -0.057 ns at 3 endpoints at fast
flow-19,mended (canceller sign; BIST take and reset),5_6_eco,0.026,0.00,0.050,0,0,n/a,third round: 128 cells added and 5 resized; 0 violations (8 diodes); 21 min
flow-19,mended (canceller sign; BIST take and reset),6_final,0.022,0.00,0.007,0,0,1171890,make signoff checks stage at 75a73f1 (release): SIGNOFF FAIL; clocks fails on port skew 0.513 ns at slow (u_pilot.pilot_z_i[4]_reg late behind the detoured clk trunk net); slack fails only on its stale pending row; mutants open; hold +0.043 ns at fast and +0.007 ns at typical; own checks pass
flow-20,mended (canceller sign; BIST take and reset),5_4_eco,0.101,0.00,0.050,0,0,n/a,make signoff from flow-18's route at ccd32cf (clock nets routed out of their pins' box routed again inside it) on CPUs 6 to 11: 11 such nets plus 2 from the incremental global route; 2123 cells added; 0 router violations and 0 antenna nets (229 diodes) in 98 min; on sign-off's parasitics of its finish setup +0.113 ns and hold +0.001 ns at slow; port registers -0.326 to +0.343 ns from the clk mean (own session)
flow-20,mended (canceller sign; BIST take and reset),5_5_eco,0.113,0.00,0.051,0,0,n/a,second round: 88 cells added and 7 resized; no early port register; 0 router violations and 0 antenna nets (12 diodes) in 20 min; on sign-off's parasitics of its finish setup +0.113 ns and hold +0.169 ns at slow with 13 slew and 3 capacitance violators
flow-20,mended (canceller sign; BIST take and reset),5_6_eco,0.113,0.00,0.052,0,0,n/a,third round resumed at 022234e: 3 drivers sized up for 13 slew and 3 capacitance violators and 5 cells added; 0 router violations and 0 antenna nets (0 diodes) in 12 min
flow-20,mended (canceller sign; BIST take and reset),6_final,0.113,0.00,0.036,0,0,1159200,make signoff checks stage after views commit cc28763 (release): SIGNOFF FAIL on mutants and on the clocks pending row alone (port skew 0.343 ns at slow); hold +0.169/+0.096/+0.036 ns at slow/typ/fast; IR 0.083%; own checks pass (idle 13.08% and one-branch 57.35% of 55.98 mW; gated 95.34%)
flow-21,mended (canceller sign; BIST take and reset),5_1_grt,0.201,0.00,0.039,0,n/a,849903,make synth and make grt in a clean clone at a99f21b (the scripts of flow-20) on CPUs 6 to 11; synthesis through the tree byte for byte as flow-18's; global route with the same cells and guides and the same figures (file 28 bytes longer in internal order)
flow-21,mended (canceller sign; BIST take and reset),5_3_fillcell,n/a,n/a,n/a,0,0,n/a,make route at 12 threads on CPUs 6 to 14: 0 violations; 5_2_route.odb and 5_3_fillcell.odb byte for byte as flow-18's (a925eb349526eda1); ECO rounds not rerun
