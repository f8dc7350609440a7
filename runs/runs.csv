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
