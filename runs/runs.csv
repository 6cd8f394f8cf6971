run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth1,145dc4c,synthesis,,,,,,84634,18830,first full synthesis at 889 ps; LANES = 2 kept
bench1,9d4fe46,bench,,,,,,,,12 of 12 runs pass; pass_cycles 52804; coverage 99.6/99.1; mutants 86.7/90.0
place1,26454d7,placement,-31.3,-1476.1,-16.4,,,89082,19590,ideal clocks; no scan flops; scan_en unbuffered
bench2,a17b903,bench,,,,,,,,mutants 28/30 and 18/20 (default seed); 27/30 and 16/20 (seed 2)
place2,0d48093,placement (scan),-39.5,-2412.2,-12.3,,,,20639,ideal clocks; SDFH scan flops; ABC ripple carries on the worst paths
cts1,84e9851,clock tree,-244.7,-19645.7,-12.4,,,,22503,worst setup at a scan-in pin; 12581 hold buffers; unit gates at the root
ci1,b7442ba,CI from a clean clone (global placement),-115.8,-89543.5,,,,,,bash .ci/run with empty HOME: rc=0 in 51 min; bench/coverage/mutants PASS; early PARTIAL with 4 passed; check_floorplan pass
synth2,efe3d8f,global placement (wrapped operators),-57.5,-12894.3,,,,84404,20944,experiment: SYNTH_WRAPPED_OPERATORS = 1; before timing repair
ci2,5a40ec1,CI from a clean clone (global placement; wrapped operators),-57.5,-12894.3,,,,84404,,bash .ci/run with empty HOME: rc=0 in 67 min; bench/coverage/mutants PASS; early PARTIAL with 4 passed; check_floorplan pass
route0,84e9851,global and first detailed-route pass (cts1 database),-258.0,-36176.1,13.3,0,22204,,,stopped by the session end after the first detailed-route pass; 15677 markers on M2
place3,fff2bcd,placement (scan; wrapped operators),10.1,0.0,-14.5,,,84404,20939,ideal clocks; 50 min from synthesis; hold before repair
cts2,e55efbe,clock tree + leaf-ordered scan + repair,-38.2,-398.6,13.3,,,,22235,5426 hold buffers (cts1 12581); 62% utilization; worst path a quantizer product
bench3,6303539,bench (mutants seed 2),,,,,,,,12 of 12 runs; seed 2 mutants 29/30 and 18/20; default 28/30 and 18/20; coverage 99.6/99.1
route1,e55efbe,global + detailed route (cts2 database),-104.8,-26520.1,14.7,0,0,,,global-route figures after repair; detailed route 0 markers after 5 iterations (2 h 9 min) but no database written (script replaced mid-run); shared TIELO net of 1630 loads found
route2,0fb889d,global route + repair (tie fix; build/cqi_tie),-39.4,-803.5,12.6,0,,,22283,repair_tie_fanout: 1645 TIELO + 751 TIEHI; setup reached +10.0 ps before hold repair; worst now rpt_ready port paths; detailed route started 04:50
early2,0fb889d,signoff --early on the route2 global-route database,,,,,,,,lock placement exceptions constrained sdc PASS (SIGNOFF PARTIAL); timed_endpoints 54018
scan2,a782eba,scan shift check on the route2 global-route netlist,,,,,,,,16 chains; PASS; netlist written from grouted.odb (not the final netlist)
vt1,6437ae3,Vt recovery trial on the route2 global-route database,-39.3,,12.7,,,,,RVT 7.23% -> 41.83%; SLVT 0.78%; setup and hold unchanged; not yet a flow stage
idle2,afe51d4,idle-ratio check on the route2 global-route netlist,,,,,,,,FAIL: STA-0169 on SAIF net names with a slash (wrapped operators); no figure
route2dr,0fb889d,detailed route + final views (tie fix; build/cqi_tie),,,,0,0,,,0 markers after 7 iterations (2 h 10 min); GDS written without the eco stage; whole sign-off run started
scan3,dbd4bb7,own checks on the route2 final netlist,,,,,,,,scan shift PASS (16 chains); Vt mix FAIL 7.23% RVT
signoff1,bc29613,whole sign-off run on route2 (not ended when recorded),,,-7.4,,,,,setup PASS both modes SS/TT/FF; hold/FF -7.4 ps on 7 endpoints; lvs gatesim power electrical equiv PASS; structure and crossings FAIL (configuration)
logic1,a02afcb,signoff --only structure crossings on the route2 final views,,,,,,,,structure PASS (test_mode listed as unread); crossings PASS 9/9 with the reset synchronizers named as in the netlist
idle3,f2a6b81,idle-ratio check on the route2 final views,,,,,,,,first try 88.14% of pins annotated (cells with a slash in their names) so FAIL; with nets and cells renamed alike PASS 4.15% with 100% annotated
clocks1,a02afcb,signoff --only clocks routing antenna on the route2 final views,,,,,,,,routing PASS 6/6 (52 min); clocks FAIL: port skew 72.7 ps at SS on u_ingress.wake (limit 44.45; 3 of 369 registers); clock slew 88.8 ps at TT on 14 pins (limit 60); antenna N/A
eco1,60cc327,hold ECO by buffers on route2 route.odb (its script was replaced before commit; runs/eco1.rst),7.4,0.0,-7.5,,,,,5 hold buffers; detailed router rerouted every window: 34 GB at 20% of its first pass and killed by the kernel (47 GB machine)
eco2,522452a,hold ECO by Vt swaps on route2 route.odb,7.4,0.0,5.0,,,,,49 cells LVT->RVT on hold paths under 5 ps; no rerouting
vt2,2601ba3,Vt recovery stage on eco2's database,8.0,0.0,4.7,,,104034,,RVT 7.27% -> 41.88% (9 batches of 4000); clock network and registers left out; Vt mix PASS
signoff2,2601ba3,whole sign-off run on the eco/vt final views (stopped after 34 min),7.0,,3.8,,,,,slack 36/36 PASS (setup +7.0 ps SS; hold +3.8 ps FF); lvs FAIL gds/wires 13 M2 shapes (DEF from an extracted database); stopped
signoff3,300f31c,whole sign-off run on the final views (eco + vt masters on route2's routing),7.0,,3.8,0,0,104034,14458,26 checks PASS incl. slack 36/36 lvs drc routing ir power mutants; FAIL rtl (2783 of 12973 registers unproved) and clocks (port skew 72.7 ps; slew 88.8 ps at TT); 47 min
own3,300f31c,own checks on the signoff3 final views,,,,,,,,idle ratio PASS 4.07% (100% annotated); Vt mix PASS 41.88% RVT 0.78% SLVT; scan shift PASS (16 chains)
rtl1,22cdd64,signoff --only rtl on synthesized netlists (floorplan databases),,,,,,,,committed synthesis 2783 of 12937 registers unproved (306 s; same as signoff3); with flops renamed after their bits ahead of flop mapping 1187 of 12993 (371 s); not in the flow
ci3,22cdd64,CI from a clean clone (global placement),,,,,,,,bash .ci/run with empty HOME: rc=0 in 28.6 min (NUM_CORES 4; beside the flow run on 10 threads); bench/coverage/mutants PASS; early PARTIAL with 4 passed; check_floorplan pass
clocks2,22cdd64,clock tree (leaf repair and port-register taps),,,,,,,,placed database: 6 leaves split (10 buffers) and 4 port-register taps; worst leaf slew 135.7 -> 49.7 ps and clk port registers 88.1 -> 28.6 ps from the mean (flow estimates at SS)
route3,22cdd64,whole flow from an empty build folder (10 threads),10.8,0.0,5.6,0,0,104152,14468,synth to final in 2 h 33 min; repair -48.9/+9.1; groute -40.2/+13.7 TNS -837 overflow 0; route 0 markers (56 min) +11.0/-4.7 extracted; eco 53 swaps +11.0/+5.6; vt RVT 41.93%
signoff5,22cdd64,whole sign-off run on route3's final views,9.2,,4.7,0,0,104152,14468,27 PASS incl. slack 36/36 lvs drc routing ir power mutants and clock slew 44.9 ps; FAIL clocks port skew 59.2 ps at SS on u_pass.u_done_tx.toggle (first flop of chain 8; 1 of 369); OPEN rtl (2783 unproved); 25 min
own4,22cdd64,own checks on signoff5's final views,,,,,,,,reset check PASS; floorplan PASS; scan shift PASS (16 chains); Vt mix PASS 41.93% RVT 0.73% SLVT; idle ratio PASS 4.14%
rtl2,f41bca1,signoff --only rtl crossings structure on route4's repaired database (new synthesis),,,,,,,,rtl: every register proved (fails only on the stale pending row); crossings PASS 9/9 with the renamed entries; structure PASS
route4,9ca89e5,flow of the new synthesis (f41bca1) through repair (10 threads; stopped),-70.0,-26265.8,13.1,,,,,placement +10.3 ps 20781 um2; one-register port taps made the worst port register 191.8 ps from the mean (estimate) and repair ended at -70.0 ps; stopped; taps rewritten in 10fae89 (94.3 ps by estimate)
route5,10fae89,new synthesis with grouped port taps through global route (10 threads),-7.2,-7.2,15.0,0,,,21987,repair -8.9/+13.1 TNS -8.9 (route3 -48.9/-1442); port registers after repair-stage taps 94.8 ps SS / 82.6 FF from the mean by estimate (chain ends behind the late gate _000358_)
signoff6,10fae89,whole sign-off run on route5's final views (new synthesis),18.2,,0.6,0,0,101451,14153,27 PASS incl. rtl (every register proved) and slack 36/36; FAIL clocks (slew 73.6 ps on 3 pins from a port tap; port skew 80.7 ps on 6 chain ends behind gate _000358_) and record (area and endpoints moved with the netlist); route5 detailed route 0 markers; eco 56 swaps; vt RVT 41.68%
own6,10fae89,own checks on route5 final views (make targets; every stage found unchanged at HEAD),,,,,,,,reset check PASS (140 samples); floorplan PASS; idle ratio PASS 4.19% (100% annotated); Vt mix PASS 41.68% RVT 0.76% SLVT; scan shift PASS (16 chains)
route6,5a633eb,chain ends chosen by clock arrival; synthesis to tree kept from route5 (10 threads),17.2,,-0.7,0,0,,21978,repair -18.9/+13.1; groute -10.3 TNS -134.1 ovf 0; route 0 markers (42.5 min); eco 53 swaps; vt RVT 41.51%
signoff7,d70791e,make signoff on route6's final views (empty pending),23.4,,-29.7,0,0,101158,14133,25 PASS incl. rtl lvs drc crossings power 67.22 mW; FAIL slack (input hold -29.7 ps SS: the flow chose the SDC's reference register without parasitics); clocks (port skew 44.8 ps on last_sent after a repair tap; slew 76.5 ps on a 88 um tree-stage tap); electrical (3 scan_in without input buffer; FF data slew 0.325 ns on one 116-load net); own checks all PASS
route7,d7c6c3c,SDC read on parasitics; chain ends within 80 um; scan_in buffers; measured repair taps (10 threads),5.0,,5.4,0,0,,21997,repair -26.0/+13.1; groute +9.7/+15.0 TNS 0 ovf 0 (route6 -10.3 TNS -134.1); route 0 markers (40.4 min); eco 30 swaps; vt RVT 41.69%
signoff8,d7c6c3c,make signoff on route7's final views (empty pending),10.1,,7.2,0,0,101488,14154,27 PASS incl. slack 36/36 electrical 13/13 clock slew 45.6 ps; FAIL clocks port skew 46.3 ps SS on the 11 registers of one tree-stage tap (sign-off's mean is that of all registers; the flow aimed at the port registers' own mean 21.7 ps earlier); own checks all PASS
route7-eco,204745a,vt and final stages again: port tap rpt_data[5] LVT to RVT by the all-register mean,5.0,,5.4,,,,,port registers 46.1 ps early (flow; sign-off 46.3) to 38.9 ps; RVT 41.70%
signoff9,204745a,make signoff on route7-eco's final views (empty pending; --record),10.1,,7.2,0,0,101488,14154,SIGNOFF PASS: 28 passed (record N/A: written); port skew 39.0 ps; clock slew 45.6 ps; power 67.23 mW; IR 1.11%/1.00%; own checks all PASS (idle 4.18%; Vt 41.70% RVT 0.71% SLVT; scan shift 16 chains; floorplan; reset)
ci4,204745a,CI from a clean clone (global placement),,,,,,,,bash .ci/run with an empty HOME: rc=0 in 25.7 min (NUM_CORES 4; beside the vt stage and signoff9); bench/coverage/mutants PASS; early PARTIAL with 4 passed; check_floorplan pass
lead1,7af5d5e,SRAM clock lead on route7 final views with signoff9 parasitics (make sram-lead),,,14.6,,,,,SRAM branches 50.1 to 77.5 ps early at FF (u_fac1 77.5); worst SRAM input hold +14.6 ps at FF (u_ch0; project SDC without OCV); no hold buffer on an SRAM input at repair
signoff10,1057d3d,make signoff from a clean checkout (empty build folder; every stage rebuilt),10.1,,7.2,0,0,101488,14154,SIGNOFF PASS: 28 passed incl. record 20 of 20; databases from synthesis to final the same as route7; own checks all PASS; status 0 in 2 h 19 min
route8,7d5a2f5 with runs/route8.patch,port registers aimed at the mean of all registers in the tree/scan/repair stages; from a clean checkout,9.1,0.0,15.0,0,0,,,repair -16.0/+13.1; groute +9.1/+15.0 TNS 0; route 0 markers (43 min); eco +8.9/+7.1; vt RVT 41.74%; port registers 25.9 ps from the mean by estimate at groute and 43.2 ps late extracted (rst)
signoff11,7d5a2f5 with runs/route8.patch,make signoff on route8 (same folder),13.0,,7.4,0,0,101557,14160,SIGNOFF PASS: 28 passed incl. record 20 of 20; port skew 43.2 ps (rst late; signoff10 39.0); own checks all PASS; not taken: port-skew margin 1.3 ps against 5.5
ci5,978b51b,CI from a clean clone (global placement),,,,,,,,bash .ci/run with an empty HOME: rc=0 in 27.8 min (NUM_CORES 4); reset check PASS; bench/coverage/mutants PASS; early PARTIAL with 4 passed; check_floorplan pass
signoff12,7c8099e,make signoff from a clean checkout (folded procedures; die goal),10.1,,7.2,0,0,101488,14154,SIGNOFF PASS: 28 passed incl. goals 2 of 2 (die 37324 um2 at most 37330) and record 20 of 20; figures equal signoff10; own checks all PASS; status 0 in 2 h 10 min
release1,36db37d,make signoff + make handoff + signoff run --release + make handoff-check from a clean checkout beside the lock,10.1,,7.2,0,0,101488,14154,SIGNOFF PASS 29 passed (lock 2 of 2; goals 2 of 2; record 20 of 20) in make signoff and in --release; own checks all PASS; handoff and handoff-check status 0; 2 h 27 min
ci6,7c8099e,CI from a clean clone (global placement),,,,,,,,bash .ci/run with an empty HOME: rc=0 in 25.1 min (NUM_CORES 4); trial with bench beside synthesis 22.4 min
eco3,signoff12 final database,listed hold buffers routed in place (flow/eco_edits.tcl),,,,,,,,gcd: 6 nets rerouted, 0 markers; cqi_engine: stopped by a 12 GB guard while the router loaded 946178 guides; no after figures
views1,36db37d,hand-off views tried on signoff12 final views,,,,,,,,SDC same worst slacks at SS; Liberty within 2.0 ps without derates; LEF pass
bench4,2b07a60,bench (mutants default seed) and local proofs,,,,,,,,12 of 12 runs; default mutants 28/30 and 18/20 (survivors 12 18 95 107 remain); seed 2 29/30 and 18/20; gate-idle check PASS and FAIL on a forced-open mapper gate; proofs: off_done_check PASS; off_done_miter PASS (k-induction; port step open); clamp_diagonal PASS; clamp_off_diagonal UNDECIDED 900 s; mapper_idle PASS (block-level quiet not proved)
base10,2b07a60,global route (1.0 flow repeated in a worktree),9.7,0,15.0,0,,,,repeats route7 exactly (repair -26.0 ps; 4571 hold buffers); port registers 51.8 ps from the mean at SS by the global-route estimate
pins1,889d936 (working copy),global route (pin spans from the data flow),-44.7,-83.7,11.9,0,,,,flush tapped 31 ps early; six hold buffers on the clock-gate enable paths; 5307 hold buffers
pins2,889d936 (working copy),global route (pins1; taps aimed at the mean of all registers),-50.4,-1335.5,11.8,0,,,,port registers within 23.2 ps; rpt_ready and flush paths miss
pins3,889d936 (working copy),global route (pins1; gate-enable registers left untapped),-95.0,-2951.6,11.8,0,,,,egress registers early; rpt_ready paths miss
pins4,889d936,global route (fixed order at the 1.0 spans),-12.9,-262.4,15.0,0,,,,setup pass +10.1 ps; hold pass with setup violations allowed took it to -12.9 on rpt_ready paths
pins5,dea9f9d,global route (pins4; hold pass keeps setup),-0.3,-0.3,15.0,0,,,,same 172 hold buffers; port registers 33.3 ps from the mean at SS (estimate)
release2,7aa9b5f,make signoff + make handoff + make handoff-check + signoff run --release from a clean checkout beside the lock,25.1,0,5.6,0,0,101792,14174,SIGNOFF PASS 29 (lock 2 of 2; goals 2 of 2; record 20 of 20); own checks all PASS; port skew 25.3 ps; handoff status 0; handoff-check status 2 (LEF: scan_in[7] and scan_out[7] 8 um from their strip centre; Liberty all PASS); 123 min for make signoff
views2,7aa9b5f,hand-off views of release2 tried as a chip takes them,,,,,,,,Liberty func and shift at SS and FF: 580 arcs each; 0 optimistic; pessimistic at most 39.7 ps; edited arc fails (4.9 ps); LEF 2 misses (chain 7 pair)
ci7,ee6aa41,CI from a clean clone (global placement),,,,,,,,bash .ci/run with an empty HOME: status 0 in 20.3 min (NUM_CORES 4); bench 16 of 16; mutants 2 of 2; check_floorplan pass; early run 4 passed
abc1,3a13774,synthesis in a scratch folder (cause of ABC status 134),,,,,,,,ABC aborts in &verify after writing its mapping (box logic out of line); netlist is ABC complete result; abc9.verify 0 gives a byte-identical netlist; not applied
factor1,9c4c436,formal proofs (tests/formal/run_proofs.sh; runs/bench4.rst section 7),,,,,,,,factor_latency PASS 14 s; factor_miter PASS 371 s (k-induction 2); both wrong-property runs FAIL; clamp_off_diagonal UNDECIDED 1800 s (status 1)
quiet1,1a97979,formal proof over the whole block (runs/bench4.rst section 8),,,,,,,,quiet_gate (mapper gate closed implies quiet; survivor 12) UNDECIDED at 2640 s (abc pdr frame 64); wrong property FAIL step 5; 35 of 68 outputs proved separately
release3,3a13774,make signoff + make handoff + make handoff-check + signoff run --release from a clean checkout beside the lock,23.9,0,5.4,0,0,102790,14246,SIGNOFF PASS 29 (lock 2 of 2; goals 2 of 2; record 20 of 20); own checks all PASS; port skew 23.8 ps; IR 1.25/1.17%; handoff status 0; handoff-check status 0 (Liberty 580 arcs x 4 none optimistic; LEF 0 misses); --release SIGNOFF PASS; 146 min for make signoff
ci8,c91e765,CI from a clean clone (global placement),,,,,,,,bash .ci/run with an empty HOME: status 0 in 24.7 min (NUM_CORES 4; an 8-thread ECO run shared the machine); bench 16 of 16; mutants 2 of 2; check_floorplan pass (296 pins); early run 4 passed
eco4,85bcf18,eco-edits (5 listed hold buffers) on release3's final database,,,,,,,,stopped by a 30 GB memory guard at 31.5 GB in the router's first pass
eco5,85bcf18,eco-edits on release3's final database (40 GB guard),,,,,969,,,first pass 969 markers (17 min); second 966; DRT-1231 retry; stopped as not converging
eco6,85bcf18,eco-edits copy keeping every net's guides,,,,,,,,400 markers at 30% of the first pass as eco5; stopped
eco7,85bcf18,eco-edits copy stopping after two router passes,23.9,0,5.4,,966,,,listed endpoints' hold +11 to +19 ps; 102136 of 102469 untouched nets kept wires; 966 M1/M2 spacing markers (885 clock net to rail) over the whole die; status 1
eco8,85bcf18,one detailed-router pass on release3 final database without edits (fill removed),,,,,966,,,the same 966 markers as eco7 (matched by type nets and box): the edits add none; 15 min at 30 GB
eco9,85bcf18,one detailed-router pass on release3 route.odb without edits (fill removed),,,,,966,,,the same 966 markers as eco8 on a database whose detailed route ended with 0: the markers appear on reading back routed wires; not from the Vt swaps
eco10,3c30fa6,eco-edits on release3's final database with rule nets held to LEF spacing,23.9,0,5.4,,0,,,0 markers after 2 passes (3 then 0); 102469 of 102469 untouched nets kept wires; 333 rules and wires restored; 31 min at 31.8 GB; not taken to sign-off
ci9,41f46f5,CI from a clean clone (global placement),,,,,,,,.ci/run with an empty HOME and PATH /usr/local/bin:/usr/bin:/bin: python3-pytest installed from apt; status 0 in 18.9 min (NUM_CORES 4; formal runs shared the machine); bench 16 of 16; mutants 2 of 2; check_floorplan pass; early run 4 passed
proofs1,7a33de7,proofs (survivors 12 95 107; PROOF_ONLY; 6 jobs),,,,,,,,16 tasks as expected: gram_factor_miter PASS 1642 s (k-induction 3); halves 644 s and 93 s; off_done_miter 566 s; factor_miter 310 s; wrong twins FAIL; PORTS PASS; runner was the copy before the clamp tasks were added
proofs2,7a33de7,proofs (survivor 18; PROOF_ONLY; 4 jobs),,,,,,,,clamp_off_bound PASS 40 s; clamp_lane PASS 319 s; clamp_compress 3 trees PASS; clamp_rows PASS 2^24 pairs 166 s; clamp_bound 10 of 10 unsat; 7 wrong twins FAIL; clamp_off_diagonal UNDECIDED 1800 s; status 1
proofs3,b05a3fe,proofs (survivor 12; PROOF_ONLY; 8 jobs),,,,,,,,quiet_group1-5 PASS (35-348 s; k-induction 2); quiet_group_wrong FAIL step 5; quiet_gate_wrong FAIL step 5; quiet_gate UNDECIDED 1800 s; status 1
bench6,f04ff8f,revision 2 bench on the patched copy and on release 1.1's RTL,,,,,,,,patched copy: 16 of 16; coverage 99.6% 99.1%; mutants 28 of 30 and 18 of 20 (survivors 13 18 95 107); release 1.1 RTL with the new bench: 0 of 12 runs pass; misses on ID and bad_sigma0 only
eco11,bddb68d,revision 2 ECO trial on release3's final database,23.9,,,,0,,,217 cells added 114 swept 454 changed nets 136 neighbours rewired; 0 markers after 4 passes; 31.5 min at 32.3 GB; sign-off timing: slack 36 of 36 but slew 64 pins over (worst 376 ps on reg_addr[1] with 51 new loads); frozen placement listed the 114 swept cells
sdc1,draft,scripts/compare_sdc.py on release 1.1's views (release3) before the committed side took the shift don't-care,,,,,,,,SDC COMPARE FAIL: func SS clk interfaces up to 2.7 ps over the 2 ps tolerance; shift mode without the don't-care on the committed side untimed gated registers (hand-off hold -5.07 ps at scan_out[3] FF); a copy with one budget moved 10 ps fails
release4,d81ba6d,release 1.2: base rebuilt and revision 2 ECO (make final eco1 signoff-base signoff-eco1 handoff handoff-check sdc-compare eco1-sram-lead; --release on both),23.8,0,2.7,,0,102901,,base SIGNOFF PASS 29 (release run); ECO SIGNOFF PASS 30 (release run; the first ECO release run lost coverage to a remade copy) with frozen 7 of 7 and goals 6 of 6; 225 added 114 removed 0 moved 588 nets rerouted; ECO stage 26.2 min at 33.1 GB; Liberty 580 arcs x4 pass; LEF pass and equal to release3's; SDC compare pass; base hold +5.4 ps
ci10,d81ba6d,CI from a clean clone (global placement; base and ECO groups),,,,,,,,.ci/run with an empty HOME and PATH /usr/local/bin:/usr/bin:/bin: status 0 in 22.9 min (NUM_CORES 4; a 4-job sign-off run shared the machine); base bench 16 of 16 mutants 2 of 2; ECO model test reset check bench 16 of 16 coverage mutants 2 of 2; check_floorplan pass; early run 4 passed
hold1,ff2cdd5,hold buffers by endpoint kind; repair rebuilt for 1.0 (36db37d) and release2 (7aa9b5f); repair and global route at 8 ps margin,,,,,,,,repair 4571 / 4532 / 5593 hold buffers (1.0 / release2 / 1.1); final database 5853 (2044 SI 4037 D 0 SRAM 0 port) 426.7 um2 0.49 uW TT; rise in u_gram D (155 to 880) behind 131 ps of skew; 8 ps margin: 3839 + 236 buffers (1778 fewer) global route hold +6.7 setup +5.2
shift1,c75857c,shift-mode hold at the hand-off on release 1.2's ECO database rebuilt (sign-off reports; hand-off SDC of 1.2; committed SDC with SE don't-care after and before reading; SE held),,,2.7,,,,,hand-off 1.2: clk -7.215 ps at scan_out[3] FF (reference pass_busy 39 ps after the mean of all registers); all four misses scan_out ports on the reference pin; sign-off times gated registers (reference u_mapper.wb_reg[0][30]); fixed views: clk +2.749 FF +12.666 SS equal to sign-off; no ECO built
dev5,c75857c,this session's build: base and revision 2 rebuilt from synthesis (flow and RTL as at d81ba6d); make signoff-eco1 and signoff-base; views rewritten with the fixed shift SDC,23.8,0,2.7,,0,102901,,ECO SIGNOFF PASS 30 (frozen 7 of 7 goals 6 of 6 record 20 of 20) and base SIGNOFF PASS 29 (lock 2 of 2 record 20 of 20); every own check passes on both; handoff-check Liberty 4 x 580 arcs pass and LEF pass (equal to 1.2's script's); sdc-compare PASS 0 misses and FAIL with 851 misses on 1.2's shift SDC; base to GDS 2 h 0 min at 8 threads; ECO 38 min; sign-off command 18 min; peak memory beside CI 24 GB during signoff-base
ci11,f466eea,CI from a clean clone (global placement; base and ECO groups; eco_source.sh),,,,,,,,.ci/run with an empty HOME and PATH /usr/local/bin:/usr/bin:/bin: status 0 in 19.8 min (NUM_CORES 4) beside a 6-job sign-off run
release5,734e953,release 1.3 from a clean checkout at one commit (no pull); base and revision 2 ECO rebuilt; make signoff; views with the corrected shift SDC; --release on both,23.8,0,2.7,,0,102901,,ECO SIGNOFF PASS 30 (frozen 7 of 7 goals 6 of 6 lock 2 of 2 record 20 of 20) and base SIGNOFF PASS 29 (lock 2 of 2 record 20 of 20) in --release runs and in make signoff; every own check passes on both; handoff-check Liberty 4 x 580 arcs and LEF pass; sdc-compare PASS 0 misses (shift clk hold +2.75 FF +12.67 SS equal to sign-off); SRAM lead 66.9 to 92.9 ps FF; DEF and netlist byte-identical to dev5; base to GDS 2 h 7 min at 8 threads; ECO 28 min 33.1 GB peak; whole run 4 h 20 min; ECO hold loss traced to 2.65 fF coupling of sigma2[5] QN to clknet_0_clk_regs
dev6,6875f09,revision 3 laid out by the base flow from synthesis to GDS in the working checkout (make final; make signoff with --record; make handoff),25.5,0,5.6,0,0,103952,14347.9,SIGNOFF FAIL 26 passed: clocks (port skew clk 58.9 ps SS and 48.6 ps TT on u_ingress.wake against 44.45) and goals (die 37357 um2 against 37330); groute +4.3 ps setup +14.4 ps hold no overflow; route 0 markers; eco +23.7 / +5.2; vt RVT 42.03% SLVT 0.71%; bench 16 of 16; mutants 28 of 30 and 18 of 20; IR 1.06%; power 67.66 mW; make final 3 h 53 min at 8 threads (detailed route 2 h 0 min 30.6 GB)
proofs4,6d32932,proofs on revision 3's RTL (make proofs; 4 jobs; every task),,,,,,,,42 of 44 as expected: 21 proofs PASS (gram_factor_miter 2416 s; off_done_miter 1062 s; factor_miter 773 s; clamp_lane 559 s; clamp_rows 449 s; quiet_group1-5 88-778 s) and PORTS PASS gram_factor; 20 wrong twins FAIL; clamp_off_diagonal and quiet_gate UNDECIDED at 1800 s as on release 1.1's RTL; status 1
dev7,12364be,revision 3 on the frozen outline from the floorplan to GDS in the working checkout (make final from the tree stage; vt and final again; make signoff with --record; make handoff; handoff-check; sdc-compare; sram-lead),12.9,0,4.0,0,0,103274,14304.6,every sign-off check passed (make signoff verdict FAIL only on the two stale pending rows); port skew clk 19.1/20.1/20.8 ps SS/TT/FF; die 37324 um2; groute +4.6 / +15.0 no overflow; route 0 markers after 8 passes (1 h 57 min 30.7 GB); eco +10.1 / -0.2 (109 cells to RVT); vt RVT 41.73% SLVT 0.89% and s_tag[1] leaf to RVT: hold +4.0; clock slew 38.6 ps; IR 0.96%/1.37%; power 67.68 mW; idle 4.67%; handoff-check pass 4 x 580 arcs LEF 0 misses; sdc-compare PASS 0 misses; SRAM lead FF 58.8-91.4 ps
release6,7a1536a,release 1.4: revision 3 from a clean checkout at one commit (make final; signoff --release; make handoff; project checks; sram-lead; handoff-check; sdc-compare),12.9,0,4.0,0,0,103274,14304.6,SIGNOFF PASS 29 passed in a --release run (lock 2 of 2 record 20 of 20 goals 2 of 2 nothing unrun); every saved database and the final DEF and netlist byte-identical to dev7 and the hand-off netlist LEF Liberty and SDC too; every own check passes; handoff-check Liberty 4 x 580 arcs and LEF pass; sdc-compare PASS 0 misses; SRAM lead FF 58.8-91.4 ps; make final 3 h 53 min at 8 threads (detailed route 1 h 53 min 30274 MB peak); whole run 5 h 13 min
rate1,f515552,make pass-rate (bench pass_rate test under the frame probe; bench and probe of 68a2f1a) before the mend (21178ba) and after it,,,,,,,,after: 48 of 48 points within 52875 cycles (52717 to 52819) BENCH PASS PROBE PASS no frame lost factor phase at a SINR start all 16 values; before: 44 of 48 (SB_SIZE 16 105127; SB_SIZE 15 held 6 22 23 cycles 105139) all at factor phase 9 and 13080 SINR frames lost; factor count tried on a half-rate factor loop copy: PROBE FAIL 138549 frames; 230 s for 3.1 million cycles
proofs5,f515552,proofs on the RTL with the factor store read mend (make proofs; 4 jobs beside the dev8 layout),,,,,,,,20 proofs PASS (gram_factor_miter 2460 s; off_done_miter 1162 s; quiet_group3 904 s; factor_miter 696 s; clamp_lane 642 s) and PORTS PASS gram_factor; 20 wrong twins FAIL; clamp_off_diagonal quiet_gate and gram_factor_gram UNDECIDED at 1800 s; status 1
proofs5b,f515552,gram_factor_gram alone (PROOF_ONLY=gram_factor_gram FORMAL_SECONDS=5400; 1 job beside the dev8 layout and sign-off),,,,,,,,PROOF PASS gram_factor_gram 2525 s
dev8,f515552,revision 3 with the factor store read mend laid out by the base flow from synthesis to GDS in the working checkout (make final; make signoff with --record; make handoff; handoff-check; sdc-compare; sram-lead),9.2,0,5.1,0,0,103059,14278.9,SIGNOFF PASS 28 passed (record written); every own check passes (reset 140 samples; gate idle; floorplan 296 pins; scan; idle 4.41%; Vt RVT 41.30% SLVT 1.06%); groute +3.9 / +15.0 no overflow; route 0 markers after 5 passes (1 h 45 min 30.7 GB peak); eco +9.1 / +5.4 (85 cells to RVT); port skew clk 22.9/18.6/18.8 ps SS/TT/FF; die 37324 um2; power 67.54 mW; IR 1.13%/1.07%; handoff-check 4 x 580 arcs and LEF pass; sdc-compare PASS 0 misses; SRAM lead FF 52.3-94.6 ps; make final 3 h 55 min at 8 threads
