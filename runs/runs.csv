run,commit,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow,DRC,cells,cell area (um2),note
01,fd8d30d,synthesis,,,,,,52633,912935,first synthesis LANES=2 (55442 with ABC buffers); LANES=1 gives 45645
02,87e798e,detailed placement,-0.374,-1.916,-0.237 (ideal clocks),0 (trial global route),not routed,64036,1154873,clean clone at 8 threads; worst path fraction x peak in bpd_window
03,73732c6,mutants,,,,,,,,all draw 25/30 (bar 26) and control 17/20
04,6cebda6,detailed placement,-0.055,-0.329,-0.237 (ideal clocks),0 (trial global route),not routed,64035,1154866,final repair_design removed from the placement stage
