run,commit,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow,DRC,cells,cell area (um2),note
01,fd8d30d,synthesis,,,,,,52633,912935,first synthesis LANES=2 (55442 with ABC buffers); LANES=1 gives 45645
02,87e798e,detailed placement,-0.374,-1.916,-0.237 (ideal clocks),0 (trial global route),not routed,64036,1154873,clean clone at 8 threads; worst path fraction x peak in bpd_window
03,73732c6,mutants,,,,,,,,all draw 25/30 (bar 26) and control 17/20
04,6cebda6,detailed placement,-0.055,-0.329,-0.237 (ideal clocks),0 (trial global route),not routed,64035,1154866,final repair_design removed from the placement stage
05,790a955,clock trees (development build),-0.067,-0.082,-0.009 (placement estimate),,not routed,,1260317,scan stitched and SRAM branch with 0.68 ns lead; clock report skew 0.441 ns at slow
06,7b5117f,GDS and whole sign-off,-0.516,-4.18,-0.008 (func); -1.029 (shift),0,0,68824,1273642,clean clone at 8 threads; sign-off FAIL with slack electrical sdc open and mutants 25/30
07,f60d6fc,GDS and whole sign-off,+0.179,0,+0.021 (func); +0.079 (shift),0,0,70092,1295420,clean clone; resumed at 9a7c607 from the antenna stage; sign-off FAIL on 29 opens at antenna diodes (routing lvs parasitics electrical) and 28 antenna nets
08,42a01ec,antenna stage (stopped),-14.193,-137.146,+0.047 (routed repair; both corners),0,0 routing; 1 antenna net,74240,1346279,clean clone at 8 threads; pulled 5ea0e64 (antenna stage only) during the repair stage; 0.6 ns repair from placement on filled the input strip (55.1% after the routed repair) and the routed repair legalized its new cells far away; antenna stage 33 nets to 1 then stopped
09,6cf28ab,GDS and whole sign-off,-0.383,-6.376,+0.019 (func slow); +0.040 (func fast); +0.019 (shift),0,0,70158,1295863,clean clone at 8 threads; one make signoff with no pull; sign-off FAIL on setup (func slow) and open slew and load at pilot 0 and 2 pins; antenna 21 nets to 0 in one round; 0 opens; DRC 0; LVS clean
10,4d5558b,GDS and whole sign-off,+0.293,0,+0.080 (func fast); +0.080 (shift fast),0,0,69941,1297909,clean clone at 8 threads; cd9234b (pending rows and ECO stage only) pulled before the sign-off run; SIGNOFF PASS mesa_bpd; SRAM input diodes fixed before placement; pilot channel spacers; routed repair in two rounds with estimates and narrowed keep-outs; antenna 20 nets to 0 in one round
11,e315154,ECO stage and ECO sign-off on run 09's base,+0.254,0,-0.004 (func fast at 60 ps),0,0,,,trial at 4 threads on a base that is not signed off; 697 added 564 resized 269 moved; SIGNOFF FAIL mesa_bpd_eco on one input-port hold miss only; hold margin raised to 50 ps after it
12,f303005,ECO stage and ECO sign-off on run 10's base,+0.354,0,+0.073 (func fast at 60 ps),0,0,,1310964,clean clone of cd9234b with run 10's final files; ECO at 6 threads (5022 s) outside run 10's invocation; SIGNOFF PASS mesa_bpd_eco; 857 added (1.225%) 242 moved (0.346%) hold cells 1.109%
13,c61d6c7,both levels in one make signoff and --release on each,+0.293 (base); +0.354 (ECO),0,+0.080 (base func fast); +0.073 (ECO func fast at 60 ps),0,0,69941,1297909,clean clone at 8 threads with no pull; base database equal to run 10's and ECO database equal to run 12's byte for byte; SIGNOFF PASS mesa_bpd and mesa_bpd_eco in the invocation and with --release (30 and 31 passed); release 1.0
14,a6c60fb,clock tree power recovery (release 1.1 candidate): base to GDS and whole sign-off,+0.243,0,+0.016 (func fast),0,0,69347,1233591,working tree at 8 threads after a rebuild of release 1.0 (same final database as runs 10 and 13); SIGNOFF PASS mesa_bpd; power 61.5 mW against 78.1 mW; buf_4 leaves and buf_8 nodes in place of buf_16; antenna stage in three rounds (25 to 3 to 1 to 0 nets); ECO on the new base in progress at the record
15,0bd4798 (release attempt); this commit (SRAM branch),release invocation to base sign-off; ECO test on run 14's base; SRAM branch fix to detailed route,+0.234 (base); +0.301 (ECO test),0,+0.018 (base func fast); +0.062 (ECO test func fast at 60 ps),0,0,,1233000,clean clone of 0bd4798 at 8 threads: SIGNOFF PASS mesa_bpd (29 passed); stopped before the ECO once the ECO test (working tree; 4 threads) failed electrical at sram_clock_leaf_5/A 0.649 ns against 0.6 ns; ECO port reference fixed (hold at 60 ps +0.062 ns); SRAM branch at fanout 3 through detailed route (global route: no overflow; setup -0.199 hold +0.013 ns; worst branch pin 0.302 ns against 0.670 ns on the flow slow extraction); release 1.1 not made
16,6b78a19,both levels in one make signoff and --release on each (release 1.1),+0.257 (base); +0.287 (ECO),0,+0.002 (base func fast); +0.057 (ECO func fast at 60 ps),0,0,69368,1234405,clean clone of c5368a8 fast-forwarded to 6b78a19 during placement (signoff/pending only) at 8 threads; invocation 5 h 42 min; SIGNOFF PASS mesa_bpd (29) and mesa_bpd_eco (30) in the invocation; --release 30 passed (base) and 31 passed (ECO); power 61.8 mW base and 62.0 mW ECO against 78.1 and 78.3 mW; ECO 806 added 223 moved utilization 52.4%; base hand-off report on the kit Liberty -0.022 ns hold at in_i1[3]
17a,b1d3956 (groute.tcl as at 9a25287),base with spare cells to sign-off and views; ECO stage,+0.241 (base),0,+0.068 (base func fast),0,0,69370,1249024,from run 16's stitched placement at 8 threads; 82 spare clusters (738 spares 1.06% 14283 um2); signoff 29 passed and record failed on power 63.2 mW (+2.1%); hand-off reports clean (hold +0.050 ns kit Liberty); skew 0.738 ns clocks and 0.774 ns clock report; SRAM write setup +0.185 ns; scan flush and four-state check pass
17b,64c522e,tree balancing on run 17a's spares through the routed repair,+0.044 (routed before repair),,-0.018 (routed before repair),0,,,,routed skew 0.737 ns against run 17a's 0.771 ns on the flow extraction; SRAM lead up to 1.064 ns; repair not finished in the session
17c,a7ed586,both levels in one make signoff and --release on each (release 1.2),+0.290 (base); +0.250 (ECO),0,+0.064 (base func fast); +0.066 (ECO func fast at 60 ps),0,0,70441,1249104,clean clone at 8 threads; checkpoints to global route equal to run 17a; SIGNOFF PASS mesa_bpd (29) and mesa_bpd_eco (30) in the invocation; --release 30 passed (base) and 31 passed (ECO); invocation 4 h 51 min; power 63.2 mW base and 63.4 mW ECO; 82 spare clusters (738 spares 1.06% 14283 um2); ECO 795 added 232 moved utilization 52.8%; base hand-off reports 0 failing; skew 0.740 ns clocks and 0.776 ns clock report
17d,b85a7f2 (trials from 7cf3348 checkpoints),tree column pass and balancing on global-route parasitics to global route,-0.277 (global route stage after repair),,-0.064 (global route stage after repair),0,,,,register skew at global route 0.276 ns slow (clock report) against 0.668 ns with the release 1.2 flow on the same placement; 18 tree nets across an SRAM column after the builder; 0 after the pass; 13 buffers at the ways past a column; 85 leaf buffers for upper clock pins; 376 balancing cells; EST-0104 after incremental rounds fixed by a placement estimate ahead of the global-route estimate
17e,b85a7f2,both levels in one make signoff and --release on each (release 1.2.1),+0.285 (base); +0.303 (ECO),0,+0.074 (base func fast); +0.067 (ECO func fast at 60 ps),0,0,70665,1248598,clean clone at 8 threads; checkpoints to the tree stage equal to run 17d; SIGNOFF PASS mesa_bpd (29) and mesa_bpd_eco (30) in the invocation; --release 30 passed (base) and 31 passed (ECO); invocation 2 h 9 min; register skew 0.455 ns clocks and 0.470 ns clock report (slow); 0 tree nets across an SRAM column; power 63.75 mW base and 64.06 mW ECO; ECO 952 added 234 moved utilization 52.9%; hand-off reports of both levels 0 failing
18a,b85a7f2 (run 17e's databases),trace of stepping B's ECO hold cells,,,,,,,,308 hold cells of release 1.2.1: 246 for the ECO stage's 0.05 ns margin on endpoints met at 60 ps, 23 after the transition repair (2 real misses -0.028 and -0.012 ns), 39 in the closing pass; replay of round 1 gives the same 269 cells; about 80 of the 145 extra cells from the longer clock insertion
18b,4a32ad3 (layouts on run 17e's 15_eco.odb),stepping C patch through routing and sign-off,+0.301 (stepping C),,+0.067 (stepping C func fast at 60 ps),0,0,70675,1263300,16 spares; 40 nets rerouted with every other net held; first spare choice stopped on 4 outputs under stepping B's Metal2; a21oi_1 clear at 0.6146 ns replaced by nand2_1; equivalence against the resynthesised RTL pass; faults 4 of 4 on a build under 3 GB
18c,cb6a66b and 062f9fa,all three levels in one make signoff (release 1.3),+0.285 (A); +0.303 (B); +0.301 (C),0,+0.074 (A func fast); +0.067 (B and C func fast at 60 ps),0,0,70675,1263300,clean clone at 8 threads in 2 h 48 min; A and B databases equal run 17e's (SHA-256) and their GDS layer by layer; SIGNOFF PASS mesa_bpd (28) and mesa_bpd_eco (29); mesa_bpd_c failed faults (netlist missing from the command's copy) and passed (31) when repeated after 062f9fa; --release 30 (A) and 31 (B)
19a,8f00d89 to d104bec,RTL mends and their tests (no layout),,,,,,56224,945743,five design faults mended; 3 bench runs fail on the RTL before the mends and pass after; check-reset-cones fails 82 and 2 sources before and passes after; 7 planted faults caught; mutants 86.7% and 85.0%; CI of d104bec passed in 17 min 46 s
19b,4d1af89 brought to d104bec,base to GDS and its sign-off (release 2.0 candidate),+0.347,,+0.072 (worst over modes and corners),0,0,56214 at synthesis,1268280,clean clone at 8 threads; synthesis to GDS 3 h 31 min; SIGNOFF FAIL mesa_bpd 29 passed (electrical: 7 pins over 0.9 ns and 2 pilot SRAM outputs over 64 fF left by the routed repair); own checks pass; register skew 0.708 ns; ECO revision not finished when recorded
20a,3604e05,closing stage before the antenna stage and base sign-off,+0.348,,+0.072 (worst over modes and corners),0,0,56214 at synthesis,1268800,run 19b's build to the routed repair; closing stage 17.9 min (22 buffers on 5 nets routed round a macro); SIGNOFF FAIL mesa_bpd 29 passed (electrical: pilot SRAM 3 A_DOUT[51] 64.45 fF against 64); ECO stage stopped after its first detour pass (trial)
20b,1b7adce,closing stage after the antenna stage and base sign-off,+0.347,,+0.072 (worst over modes and corners),0,0,56214 at synthesis,1268800,run 19b's build to the antenna stage; closing stage two rounds; SIGNOFF FAIL mesa_bpd 29 passed (electrical: the same pin at 64.43 fF; OpenSTA's violator list left it out); ECO stage stopped in its first round
20c,d31731f brought to 0e51090,base and ECO revision (release 2.0),+0.347 (base); +0.352 (ECO),,+0.072 (base); +0.073 (ECO at 60 ps),0,0,56214 at synthesis,1268900 (base),run 19b's build to the antenna stage; closing stage 39.4 min in two rounds (25 buffers on 8 nets); SIGNOFF PASS mesa_bpd 30 passed; own checks pass (clock guards after 483c463); register skew 0.709 ns; SIGNOFF PASS mesa_bpd_eco 30 passed (1022 cells added incl. 24 route buffers, 248 moved); base --release 31 passed
21a,5e75255 to 8419477,RTL mend and tests (no layout),,,,,,56394,945890,window register holds at most 64; rule for 0x4 packets on one pilot SRAM; boundary fails on the RTL of 1383ef4 and passes after; the pilot_write stream parts pass on both (the mend is a rule); make prove-pilot-slots proves the write-slot bound by k-induction and fails without the rule
21b,5e75255 brought to 4aeb3ec (base sign-off) and f166b17 (ECO stage),base and ECO revision signed off,+0.124 (base); +0.204 (ECO),,+0.041 (base); +0.067 at 60 ps (ECO),0,0,56394 at synthesis,1269757 (base); 1286860 (ECO),"clean clone; placement at 8 threads and later stages at 12; synthesis to GDS 2 h 50 min; closing stage one round (17 buffers on 6 nets); SIGNOFF PASS mesa_bpd 30 passed, --release 31; own checks pass except the SRAM write setup of the clock report (-0.016 ns on the kit Liberty); register skew 0.569 ns; ECO stage stopped on antennas twice (a pin left after a single pass; a diode the router joined to the wrong part of a net) and passed at f166b17 in 94.8 min (1072 cells added, 1.49%); SIGNOFF PASS mesa_bpd_eco 30 passed, --release 31"
