run,commit,stage,lanes,synth_cells,placed_instances,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,utilisation_pct,note
01,before e11c14e,synthesis,6,132060,,-2820,,,,,,,first synthesis; lane state step of eight byte steps in series
02,ec4c1d3,placement,6,131097,164148,-3709,-5695662,,0,,63640,71.17,first full-size placement; taps 13454 of the instances; lane scan tables in the state loop
03,a5cbf21,placement,4,113321,140691,-107,-60260,8,0,,60903,71.10,pipelined lane scan; func mode at the slow corner; shift mode +608 ps
04,d6f9585,placement,4,113321,140936,-18.2,-2972,16.6,0,,60903,71.25,setup repair in func mode at placement; shift mode +607.9 ps
05,bddc240,ECO,4,113652,,+5.9,0,+10.1,0,0,60918,72.24,early idle write-back in the lane; placed func -24.6 ps and shift +510.0 ps; clock tree to ECO and GDS; flow's own slack at both corners
07,606c9d6,placement,4,116377,143334,-25.6,-6337.5,16.6,,,61605,71.24,pairing wait entries and two takes a cycle; histogram readout slot beside a record; shift mode +540.2 ps
08,90447ee,placement,4,120867,146708,-22.5,-703.5,15.8,,,62626.6,71.14,lane contexts and the distributor copy as third slot; rate 32.00 on 8 64 and mixed; shift mode +540.1 ps
09,061519c,placement,4,114959,141919,-0.3,-0.8,19.7,,,62263.9,71.40,rule 3 passes over the lane asked for a write-back; synthesis at high effort; rate 32.00 on four after mixed traffic; shift mode +537.8 ps
10,d2193a9,global route,4,113652,,,,,2,,60918,,grid for the strap-end feed; static drop estimated 2.88% VDD and 2.69% VSS on the placed layout; global route 2 tracks over at HG2's pin channel; not routed or signed off
11,6ff11e8,ECO,4,114959,142077,+5.1,0,+8.3,0,0,62263.9,71.41,strap-end grid routed: row straps out of pin channels and 3 um short of the band; global route shares lowered; SLVT 29.6% -> 23.0% of logic cells by slack in the ECO; placed func -2.2 ps and shift +533.0 ps
12,de99dcb,sign-off,4,114959,142077,+16.2,0,+7.3,0,0,62263.9,71.41,whole sign-off on run 11: 27 checks pass; ir fails only on stale pending rows at 2.69% VDD and 2.72% VSS; gatesim 24 of 24; mutants 27 of 30 and 18 of 20
13,c275b04,sign-off,4,114959,142077,+16.2,0,+7.3,0,0,62263.9,71.41,whole sign-off from a clean checkout: SIGNOFF PASS with every own check passing; layout of run 11 rebuilt unchanged; mutants 27 of 30 and 19 of 20
14,7237fba,sign-off,4,114959,142077,+16.2,0,+7.3,0,0,62263.9,71.41,whole sign-off from a clean checkout with the core reset release timed at 260 cycles: SIGNOFF PASS with every own check passing; mutants 28 of 30 and 19 of 20
15,b1af41d,bench,4,114959,,,,,,,,,bench checks on the frozen RTL: rate sweep of 4 to 64 connections in turn and a random interleaving; fabric reset release timed at the third hclk edge; histogram clock gate check catches mutant 106; lane probe of the contexts-full sections
16,10f87a3,ECO,4,115318,143823,+4.2,0,+8.2,0,0,62263.9,71.65,ask-back only toward a spare lane holding two connections fewer: 5 to 11 in turn at the fixed-assignment rate (20.00 to 29.33); placed func -21.3 ps; threshold recovery keeps the repaired slack; SLVT 23.0%
17,9c9cc08,sign-off,4,115318,143823,+14.6,0,+7.7,0,0,62263.9,71.65,whole sign-off from a clean checkout with the lane binding of run 16 and the 12-cycle core reset: SIGNOFF PASS with every own check passing; mutants 29 of 30 and 20 of 20; rate 20.00 to 29.33 on 5 to 11 in turn and 25.60 on 16
18,c1b96f6,sign-off (stopped),4,115318,143823,+4.2,0,+8.2,0,0,62263.9,71.65,clean checkout with the shift case on the scan flops' SE pins and every view check: layout equal to run 17; every own check and the 19 sign-off checks that reported passed; stopped before its verdict at the end of the session; flow figures
19,051c768,sign-off (timing only),4,115318,143823,+14.6,0,+7.7,0,0,62263.9,71.65,timing group with --record on the layout of runs 17 and 18: timed endpoints 111152 and excepted endpoints 372 written to the record; every timing check passed; partial run
20,43f0636,sign-off (release),4,115318,143823,+14.6,0,+7.7,0,0,62263.9,71.65,release 1.0: make signoff RELEASE=1 in a clean checkout; SIGNOFF PASS under the release bars with every own check passing; layout equal to run 17; make exited 1 on its own verdict test (corrected after)
21,f51483b,ECO,4,115318,,+5.1,0,+7.0,0,0,62263.9,71.66,pins placed in bus order from an ordered list per edge (own check make check-pins); flow at THREADS=8 through the ECO stage and check-route PASS; resets run stop traced to a race in the locked bench; lane probe self-test; vector sections for mutant 24 (5;5) and review rows B5 and B6; not signed off
22,cf0b859,ECO,5,108203,,-39.7,,+10.1,0,0,61157.4,66.03,three lane area attempts on a side branch: best lane 15832 cells at six lanes (engine 120145) against the 14870 needed; five lanes 108203 cells with every bench run passing; five-lane state loop -66.3 ps after placement repair and -39.7 ps after routing (SLVT 20.1%); LANES stays 4 in the design
23,41bb751,ECO,5,108062,118443,+3.6,0,+10.1,0,0,61157.4,71.31,five lanes in the design; synthesis at top effort closes the lane state loop (run 22: -39.7 ps); make ci at THREADS=8 passes but for the lane probe (contexts-full sections written for four lanes)
24,ea91aea,sign-off,5,108044,118443,+16.4,0,+8.9,0,0,61157.4,71.31,whole sign-off of the five-lane build with --record: SIGNOFF OPEN; 27 checks passed; goals open on seven rate figures (6; 7; 11; 16; interleaved; after a stop); bench; coverage and mutants again on the final vectors: 30 of 30 and 20 of 20 caught
25,e884df7,ECO,5,113803,125090,+0.2,0,+7.8,0,0,62263.9,71.85,six faults mended (reset edges; pairing halves and histogram bank queues for dense exchanges; fresh and old contexts and recent counts in the lane binding); outline back to 212.780 x 297.892; two rows cut at the macro rows' edges; make ci at THREADS=8 passes
26,e884df7,sign-off,5,113785,125090,+11.4,0,+7.8,0,0,62263.9,71.85,whole sign-off of the mended build with --record: SIGNOFF OPEN; 27 checks passed; goals open on eight rate figures (6; 7; 11; 16; 16 body beats; interleaved; after a stop; resumed); IR 2.59%; power 97.52 mW
27,dcc98ad,ECO,5,114107,125010,+0.7,0,+9.5,0,0,62811.8,71.32,pairing halves by slot with the behind mark and an eight-entry record FIFO; ask-back toward one connection fewer on the fourth beat in a row; core margin 0.54 um; M3 keeps back no global-route share; ECO swaps the worst paths to SLVT before sizing; make ci passes
28,dcc98ad,sign-off,5,114089,125010,+14.2,0,+7.8,0,0,62811.8,71.32,make signoff from a clean checkout (own checks all pass; signoff run -j 4 --record): SIGNOFF OPEN; 27 checks passed; goals open on ten rate figures (6; 7; 11; 16; 16 body beats; interleaved; after a stop; resumed; pairs with no gap; twelve in pairs); IR 2.63%; power 97.39 mW
29,f478441,ECO,5,118131,128957,+5.8,0,+10.0,0,0,63362.1,71.66,pairing events issue past a waiting s1 and a sixteen-entry record FIFO; watched move in the distributor; core at the die edge with M6 straps cut back 0.27 um from the side ports; ECO slew repair added after (commit 638a981; four pins repaired on this build; same slack)
30,ae82c6e,sign-off,5,118113,128957,+22.5,0,+4.3,0,0,63362.1,71.66,make signoff from a clean checkout (own checks all pass; signoff run -j 4 --record): SIGNOFF FAIL; 25 checks passed; electrical failed on four hold buffers over the slew limit; IR failed at 4.71% and 5.07% with the workload run made denser (power 151.52 mW); goals open on nine rate figures
