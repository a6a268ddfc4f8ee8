run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,utilization_pct,cells,note
001,2026-12-20,bed0d6c-dirty,place,36.6,0.0,-9.1,,,53.02,39713,scan swap and stitch; ideal clocks; placed area 5776 um2 sizes the outline
002,2026-12-20,bed0d6c-dirty,cts,22.5,0.0,10.0,,,53.90,41651,SRAM clocks on copies of the nearest leaf buffer; 41 ps early to 33 ps late
003,2026-12-20,bed0d6c-dirty,cts,24.2,0.0,10.0,,,53.96,41766,SRAM clock taken from the tree net whose arrival fits; within 7 ps of the mean
004,2026-12-20,bed0d6c-dirty,grt,19.5,0.0,10.0,0,,54.33,42424,old outline (FLOORPLAN_CELL_AREA 5754 with 3%); 2453 hold buffers
005,2026-12-20,8431955-dirty,cts,,,,,,,,failed: no tree net within 40 um of the north-west history SRAM
006,2026-12-20,8431955-dirty,grt,16.4,0.0,10.2,0,,54.21,42591,new outline (5776 um2 with 3.6%)
007,2026-12-20,8431955-dirty,final,24.6,0.0,5.8,0,1,54.21,42591,routed; sign-off setup +29.4 ps hold +4.9 ps; layout and timing pass; rule deck fails M7.W.2 and V6.S in the grid; router leaves 1 M4 spacing between abutted SRAMs
008,2026-12-20,8431955-dirty,final,30.9,0.0,8.0,0,1,53.95,42222,M7 strap pairs join M6 and M8; rule deck and all layout and timing groups pass; sign-off setup +35.9 ps hold +8.0 ps; router still leaves the M4 spacing
009,2026-12-20,8431955-dirty,final,31.6,0.0,8.9,0,0,53.93,42299,context SRAMs 0 and 1 set 74 nm apart; router clean; sign-off setup +35.4 ps hold +8.7 ps; rule deck and all layout and timing groups pass
010,2026-12-20,89f1bd0,final,30.2,0.0,9.4,0,0,53.92,42150,die widened to 3:2 (161.028 x 107.190 um); sign-off setup +35.6 ps hold +9.0 ps
011,2026-12-20,89f1bd0,signoff,35.6,0.0,9.0,0,0,53.92,42150,whole sign-off of run 010: SIGNOFF PASS; own measurements all met
012,2026-12-20,da7aba3,signoff,35.6,0.0,9.0,0,0,53.92,42150,make signoff from a clean checkout into an empty build folder: SIGNOFF PASS; record within 2%; own measurements all met
013,2026-12-20,d9ca1b5-dirty,eco,30.2,0.0,9.4,0,0,53.92,42150,ECO stage between route and final: nothing to repair so the routed database went on unchanged and the final DEF is identical; damaged copies repaired and rerouted with 0 router violations (setup -115.4 to +2.8 ps and hold -2.6 to +10.1 ps)
014,2026-12-20,9b4ddc2,signoff,35.6,0.0,9.0,0,0,53.92,42150,make signoff from a clean checkout with the ECO stage in the flow: ECO found nothing; SIGNOFF PASS; record within 2%; own measurements all met
015,2026-12-20,e6654ac,signoff,33.7,0.0,9.2,0,0,54.02,42519,scan_en timed as data in the shift mode; the flow repairs the shift mode after the tree (hold -43.9 to +10.0 ps); sign-off passes every group but the record (25435 timed endpoints against 20462)
016,2026-12-20,d8d0fcb,route,25.0,0.0,9.1,0,0,54.02,42519,18703 decap cells (3359.5 um2; about 61.8 pF) beside the clock gates and the combiner and update registers before detailed routing; router clean; slack unchanged
017,2026-12-20,d8d0fcb-dirty,final,29.2,0.0,8.8,1,0,54.01,42502,clock rule (double width M4-M7; double spacing) on all 176 nets that drive the tree: one overflowed M4 edge at global route; not kept
018,2026-12-20,d8d0fcb-dirty,final,27.7,0.0,8.5,1,0,54.02,42519,same 176 nets with the default width on M4: the same M4 overflow; not kept
019,2026-12-20,19b6b81,final,23.9,0.0,9.1,0,0,54.02,42510,clock rule on the 54 upper-level nets of the ungated tree: no overflow; skew at SS 26.3 to 24.2 ps; kept
020,2026-12-20,f705d99,signoff,33.0,0.0,9.1,0,0,54.02,40303,closure: make signoff from a clean checkout with scan_en timed in shift; decap and the clock rule; SIGNOFF PASS with the die area goal and the rebuilt views; record renewed; own measurements all met
021,2026-12-20,b082202,release,33.0,0.0,9.1,0,0,54.02,40303,release 1.0: make signoff from a clean clone gives SIGNOFF PASS (29 checks; record within 2%) and own measurements all met; signoff --release passes with nothing open; CI 7 passed in 192 s
022,2026-12-20,bdcde85,signoff,33.0,0.0,6.1,0,0,54.03,40312,release 1.1 ECO: seven SRAM clock gates on the 1.0 database; six ways of choosing their tree nets tried (record); no repair; SIGNOFF PASS for nleq-eco (30 checks; record written); block power 28.5% quarter and 3.7% known-state idle; overflow 0 from a fresh global route of the final placement (1.0: 1 edge)
023,2026-12-20,e01d857,release,33.0,0.0,6.1,,0,54.03,40312,release 1.1: make signoff from a clean clone gives SIGNOFF PASS for 1.0 (29 checks) and for the ECO (30 checks; record within 2%) with own measurements all met; signoff --release of the ECO passes with nothing open; ECO DEF equal to run 022
024,2026-12-21,12d6a63-dirty,timing,-64.0,,,,,54.03,40312,1.1's routed layout timed at 800 ps: 8086 cells in negative-slack cones (20.1%) and about 1957 that need SLVT; worst -64.0 ps in the slicer; no stage rebalanced; SLVT caps 1.25 times each unit's cone count (10080)
025,2026-12-21,12d6a63-dirty,route,26.3,0.0,8.0,27,0,54.74,43613,1.25 GHz grade first layout: 800 ps closes but utilization is over the band (placement repair upsized 2491 cells; 2520 hold buffers) and 27 edges overflow; not kept
026,2026-12-21,12d6a63-dirty,route,22.8,0.0,7.9,3,0,54.09,42424,placement repair only on a miss; scan chains grouped by clock leaf after the tree (1770 hold buffers); sign-off equivalence failed where the reorder moved a functional inverter; fixed; pins not 1.0's; not kept
027,2026-12-21,4599ef0-dirty,route,19.1,0.0,8.0,6,0,53.89,42191,combiner 1 held east of the south context SRAM during placement (crossing nets 255 to about 170); pins from 1.0's abstract; 6 edges left at a context SRAM's pin side; clock slew at TT failed with the region kept through the tree; not kept
028,2026-12-21,4599ef0-dirty,final,17.3,0.0,4.5,0,0,53.87,42003,soft blockages along the context SRAMs' pin sides; region out before the tree; global route with no overflow; router clean; kept
029,2026-12-21,3317179-dirty,signoff,22.0,0.0,7.5,0,0,53.87,39796,1.25 GHz grade sign-off of run 028: SIGNOFF PASS for nleq_fast (30 checks; record written); own measurements all met; SLVT 9.76%; block power 28.2% at quarter load and 3.4% at known-state idle
030,2026-12-21,94bff26,release,22.0,0.0,7.5,0,0,53.87,39796,release 1.2: make signoff from a clean clone gives SIGNOFF PASS for 1.0 (29 checks) and 1.1 (30) and for the 1.25 GHz grade (30; record within 2%) with own measurements all met; signoff --release of the grade passes with nothing open; DEFs equal to runs 020 022 and 029; CI 10 passed
031,2026-12-21,f363e8e,place,20.4,0.0,-7.3,,,53.08,40782,spare plan: 39 groups of 13 LVT cells (507 cells and 58.57 um2) on a 25 um grid and beside the update engine configuration status readback output and slicers; flops on the chains (615 or 616 long); floorplan check with spare rules passes and fails on a moved spare
032,2026-12-21,87bc773,signoff,29.0,0.0,7.7,0,0,54.44,40313,nleq_spare sign-off: SIGNOFF PASS (30 checks; record written); own measurements all met; the project's equivalence job accepts the spare flops unchanged; 1512 hold buffers; block power 28.8% at quarter load and 4.2% at known-state idle
033,2026-12-21,87bc773,eco,21.3,0.0,7.5,,0,54.44,40313,metal-only change: 2 flops and 12 gates of four spare groups on taps found by netlist simulation; 29 nets routed; no cell changed; masks V1 to V6 and M2 to M7 changed; sign-off's layer/M1 counts VIA12 (tool row); equivalence needs the register map
034,2026-12-21,87bc773,signoff,29.0,0.0,7.5,,0,54.44,40313,nleq_metal sign-off: SIGNOFF OPEN (29 passed; frozen layer/M1 open as a tool row); own measurements met after the scan order file was split from the stitch's; new endpoint clipped +21.3 ps at SS
035,2026-12-21,491d8eb,release,29.0,0.0,7.5,0,0,54.44,40313,release 1.3: make signoff from a clean clone beside the lock gives SIGNOFF PASS for 1.0 (30 checks) 1.1 (31) 1.2 (31) and nleq_spare (31) and SIGNOFF OPEN for nleq_metal (30 passed; frozen layer/M1 open as a tool row); own measurements all met; --release of nleq_metal fails on that row alone; DEFs equal to runs 020 022 029 032 034; CI 13 passed
036,2026-12-21,7342f8d,place,33.9,0.0,-5.2,,,52.03,39185,nleq_c128 first placement on the outline from 5732 um2 (die 14637.4 um2): 37 spare groups (481 cells and 55.56 um2); straps over the files at 0.378 to 0.432 um of M5 per mW; placed IR 1.686% VDD and 1.625% VSS with at most 0.517% over a file
037,2026-12-21,f4206b5,route,29.5,0.0,9.5,0,0,53.84,41735,nleq_c128 layout runs: pin channels 3 um; combiner 1 region; outline raised from 5653 to 5732 um2 (54.52% was over the band); router repair hook at file pins; M6 reserve 0.20 from global route on clears 3 overflowed M6 edges
038,2026-12-21,c8ea08b,signoff,38.0,0.0,7.6,0,0,53.84,39762,nleq_c128 sign-off: SIGNOFF PASS (31 checks) after a first run at 7342f8d failed on rebuilt frozen and record (views not committed; 1.0 not built; no record row); own measurements all met; equivalence at 256 contexts with 1.3 and of the routed netlist; IR 1.15% VDD and 1.27% VSS; block power 41.01 mW with 28.8% at quarter load and 4.1% at known idle
039,2026-12-21,555ba2d,release,38.0,0.0,7.6,0,0,53.84,39762,release 1.4: make signoff from a clean clone beside the lock gives SIGNOFF PASS for 1.0 1.1 1.2 nleq_spare and nleq_c128 and SIGNOFF OPEN for nleq_metal (frozen layer/M1 tool row); own measurements all met; --release of nleq_c128 passes with nothing open; DEFs of 1.0 1.1 and nleq_c128 equal the working build's; CI 16 passed
040,2026-12-21,663087f-dirty,proof,,,,,,,,F4: the project's equivalence job from reset on u_basis1.b5_valid stuck at 1 gives NOT-EQUIVALENT at lane 1's history write data after a reset in mid-traffic (stuck at 0 refuted too); survivor stays listed
041,2026-12-21,b0e5906,breakdown,24.0,0.0,6.5,,,54.03,40312,1.1's power by group (cells 28.111 mW; copies clocked 99.9% of cycles without a change); flow-to-sign-off gap largest 11.9 ps and hold buffer 45.3 ps at the 95th percentile give a 57 ps stop margin; recovery on 1.1 -0.022 mW; leaf order 730 to 114 scan hold buffers
042,2026-12-21,b0e5906,route,26.7,0.0,9.2,,0,53.90,44353,nleq_lp trials T0 to T3 in 1.0's outline budget the levers (leaf -0.13 enable -0.52 recovery -0.02 power goal -0.29 small cells -4.05 mW); outline sized at 5197 um2; attempt 1 82.3% of 1.1's cells and SIGNOFF PASS but its scan shift later failed on chain 0
043,2026-12-21,7529cf9,route,30.8,0.0,9.1,,,53.68,45411,synthesis made a clock gate with its test enable tied low; without it attempt 2 routed at 53.52% in the old outline; outline trial gives 5121 um2 and attempt 3 54.53% (over the band); attempt 4 at 5161 um2 routes at 53.68% in 15940.1 um2
044,2026-12-21,7529cf9,signoff,40.0,0.0,9.4,24,0,53.68,43382,nleq_lp sign-off: SIGNOFF PASS (30 checks) with --record; own measurements all met; cells 23.133 mW 82.3% of 1.1's 28.111 mW in one run; block 35.894 mW; die 15940.1 um2; two control mutants of the copy enable survive and the copy clocking monitor catches both
045,2026-12-21,e6094c8,release,40.0,0.0,9.4,24,0,53.68,43382,release 1.5: make signoff from a clean clone beside the lock gives SIGNOFF PASS for 1.0 1.1 1.2 nleq_spare nleq_c128 and nleq_lp and SIGNOFF OPEN for nleq_metal (frozen layer/M1 tool row); own measurements all met; --release of nleq_lp passes with nothing open; all seven final DEFs equal the earlier builds; CI 20 passed
046,2026-12-22,16e4ba5,trial,,,,,0,,,release 1.6 trial on nleq_spare: 1322 of 1326 spare pins landed (router check clean; landing check passes and fails on nleq_spare); router incremental mode moved access vias (33 V1 new/gone on four groups) and was dropped; scripted branches joined 33 pins with no V1 new or gone; status bit 18 D branch not found; not judged (a four-group scratch run passed frozen M1/V1 and routing)
047,2026-12-22,f905b54,trial,,,,,0,,,release 1.6 trial judged on nleq_spare: bit 18 gates near its register and unlanded D pins joined by branches; 37+2 branches with router check clean; V1 new 0 gone 0; scratch sign-off frozen 12 of 12 (M1 and V1 held) routing 6 of 6 drc 3 of 3 (38 of 187 windows); outcome (a); setup at 800 ps worst +11.2 ps
048,2026-12-22,5c8861b,signoff,37.0,0.0,8.7,,0,54.03,43675,nleq_lp_spare: 40 spare groups fixed and 1360 pins landed before detailed routing (group 2 landed again after recovery); tree on 1.0 buffer list 304 buffers and 203.2 ps mean at SS (nleq_lp 416 and 235.1 ps); SIGNOFF PASS with --record; cells 23.189 mW 82.5% of 1.1 in one run
049,2026-12-22,8bd98a0,signoff,36.3,0.0,8.7,,0,54.03,43675,nleq_lp_metal: clip flags on 18 spare gates and 2 spare flops of nleq_lp_spare; 46 branches and no V1 cut new or gone; strict tap search after a false switch-strobe tap failed gatesim; SIGNOFF PASS with frozen M1 and V1 held and no cell change; equivalence and own measurements pass
050,2026-12-22,8bd98a0,release,36.3,0.0,8.7,,0,54.03,43675,release 1.6: make signoff from a clean clone beside the lock gives SIGNOFF PASS for nleq nleq-eco nleq_fast nleq_spare nleq_c128 nleq_lp nleq_lp_spare and nleq_lp_metal and SIGNOFF OPEN for nleq_metal (frozen layer/M1 tool row retried with 1.6d); own measurements all met; --release of nleq_lp_metal passes with nothing open; 1.0 to 1.5 final DEFs equal run 045; CI 23 passed
051,2026-12-22,8bd98a0,signoff,,,,,0,,,nleq_metal tool row tried again with sign-off 1.6d on run 050 build: frozen layer/M1 same 28 VIA12 changes and all else passes; row stays; views read again: fast view has its own clock-to-output in every release
052,2026-12-22,b47fa93,trace,,,,,,,,F7 trace of port registers by group on 1.1 nleq_lp and nleq_lp_spare at SS TT FF: four scan-chain ends behind u_update.u_g1_gate +33.7 ps at SS (own extraction; sign-off 32.4); cause: six SRAM clock gates hung on two BUFx3 leaves that fed the gates u_g1_gate and u_gate_b1; fix chosen: hang gates on register-only leaves one per leaf
053,2026-12-22,a1559ce,signoff,38.4,0.0,6.1,,0,53.94,43554,nleq_lp_spare tree rebuilt from its tree stage (floorplan and placement kept): attempt 1 (gates on register leaves) stopped at global route with SRAM clocks 77-98 ps late; attempt 2 (a copy of the leaf buffer for each SRAM clock gate) port registers 11.1/8.1/8.0 ps at SS/TT/FF by sign-off (1.6: 32.4 at SS); 318 tree cells 0.803 mW; SIGNOFF PASS; N2 six taps lose over 10 ps in the data path not the tree
054,2026-12-22,a1559ce,check,,,,,,,,port-register check of the metrics on release 1.6 nleq_lp_spare: FAIL 33.7 ps at SS (limit 30; sign-off 32.4); TT 20.7 and FF 13.6 pass; scan_en hold in shift 23.4 SS 12.9 FF
055,2026-12-22,6066092,signoff,38.0,0.0,5.7,,0,53.94,43554,nleq_lp_metal remade on rebuilt nleq_lp_spare: same script and spares; 44+2 branches rule check clean after 3 tries; frozen 12/12 goals 0 nets_rerouted 42; worst tap Q carry +42.8 ps (1.6 +27.1); SIGNOFF PASS; reserve 101.7 ps (worst per-net loss 1.6 old_status18; gap -4.0 counted as 0); 6 tapped nets below it
056,2026-12-22,6066092,release,38.0,0.0,5.7,,0,53.94,43554,release 1.7: make signoff from a clean clone beside the lock gives SIGNOFF PASS for nleq nleq-eco nleq_fast nleq_spare nleq_c128 nleq_lp nleq_lp_spare and nleq_lp_metal and SIGNOFF OPEN for nleq_metal (frozen layer/M1 tool row; same 28 VIA12 changes with 1.6d); own measurements all met incl. port registers within 30 ps in every part (nleq_lp_spare 11.8/8.5/8.2 ps SS/TT/FF; sign-off 11.1); --release of nleq_lp_metal passes with nothing open; LOCK PASS; 1.0 to 1.5 final DEFs equal run 050; nleq_lp_metal views equal views/1.7; CI 23 passed in 551 s
057,2026-12-23,ba99f25,signoff,38.0,0.0,9.0,,0,53.76,39739,slicer COS[2] 3956 (eco/slicer_cosine.patch) with ring points in the modulation case (fails on the unmended RTL); nleq_c128 laid out again: SIGNOFF PASS but rebuilt run before the views were copied (--only rebuilt then 6/6); a ring_point run of its own had made 13 bench runs over sign-off's 12; port registers 19.4 ps sign-off (own 19.2); SIGNOFF PASS 30 checks with --record; abstract equals 1.4's
058,2026-12-23,ba99f25,signoff,43.3,0.0,8.0,,0,54.11,44009,nleq_lp_spare laid out again with the mend: first run stopped before detailed route (group 11 pin spare_11_oai22_0/B2 found no landing); landing retry with missing pins first; SIGNOFF PASS after --record (wire length 228870 vs 245483); port registers 5.9 ps own; 80.8% of 1.1 power; reserve 101.7 ps with 3 tapped nets below; tap-compare fails (N2)
059,2026-12-23,12ad748,signoff,45.9,0.0,5.7,,0,53.79,43576,nleq_lp_metal: metal change on the new nleq_lp_spare did not route in five tries (cut net with only a V1 cut; group 6 NAND2 inputs boxed in; I-lane carry pin boxed in; cap 3 the same); laid out afresh with nleq_lp's recipe: SIGNOFF PASS 30 checks; port registers 21.7 ps sign-off (own 20.9); 80.9% of 1.1 power; all own checks met
060,2026-12-23,82f9229,release,45.9,0.0,5.7,,0,53.79,43576,release 1.8: make signoff from a clean clone beside the lock (150 min) gives SIGNOFF PASS for nleq nleq-eco nleq_fast nleq_spare nleq_c128 nleq_lp nleq_lp_spare and nleq_lp_metal and SIGNOFF OPEN for nleq_metal (frozen layer/M1 tool row; same 28 VIA12 changes with 1.6d); own measurements all met; --release of nleq_lp_metal passes with nothing open; LOCK PASS; final DEFs of nleq nleq-eco nleq_c128 nleq_lp nleq_lp_spare nleq_lp_metal equal the working builds; views/1.8 equal; CI 25 passed in 15 min
061,2026-12-23,b27a087,signoff,38.4,0.0,6.1,,0,53.96,43677,nleq_lp_spare: release 1.7's layout rebuilt (clone of 6066092: final DEF MD5 f8a430a5...; landed DEF equal in both builds) and the slicer's mend made as a swap of both slicers' S3 stage on the landed layout (756+768 gates out; 775+774 in; 209 cells added 86 removed 71 moved; 0 router violations); a first try that rewired Booth selects failed the equivalence check and was not kept; SIGNOFF PASS 29 checks with --record; setup and hold equal release 1.7's part under sign-off 1.6d; every tap at release 1.7's slack (lp-spare-tap-keep passes; fails on 82f9229's part); N2 as in 1.7; six tapped nets below the 101.7 ps reserve (lowest 66.9 ps)
062,2026-12-23,10849c4,signoff,38.0,0.0,5.7,,0,53.96,43677,nleq_lp_metal: clip flags in metal again on the mended nleq_lp_spare with release 1.7's frozen table and four cell goals at 0 (the same table fails on 82f9229's parts: base_layers clock_tree layer/M1 layer/V1 and 2415/2848/41121/31828 cells); change routed as at 6066092 (3 tries); first sign-off failed only on rebuilt views; views/1.8/nleq_lp_metal updated; SIGNOFF PASS 30 checks with --record; tap slack after the change equals release 1.7's; M2-M5 V2-V5 changed and M1 V1 V7-M9 held
063,2026-12-23,634c10d,release,38.0,0.0,5.7,,0,53.96,43677,release 1.8 with the mended parts: clean build from an empty folder (clone of 10849c4; its first sign-off failed only on the record check since runs/signoff.csv was not yet committed) then clone of 634c10d beside the lock on the same build: make lp-spare-signoff and make lp-metal-signoff exit 0 (SIGNOFF PASS 30 and 31 checks; own checks all met); --release of nleq_lp_metal passes with nothing open; LOCK PASS; final DEFs equal runs 061/062; views equal views/1.8/nleq_lp_metal; other seven parts unchanged since 82f9229 (run 060 stands); nleq_metal tool row tried again: same 28 VIA12 changes; CI 23 passed on 10849c4 and 08a9a88
064,2026-12-24,b58aeaa,check,,,,,,,,fault at rtl/nleq_config_pipe.v:384 (step carry stages load from S2): passes all nine locked cases (no two step words under four cycles apart); new case test=step_words (model/gen_step_cases.py: pairs 1-3 beats apart; model check 70/48/43 words differ) catches it at cycle 63 in the simulator and in a Verilator build; make faults fails with test=config and passes with test=step_words; CI 24 passed; make signoff on an empty build: SIGNOFF PASS for all parts but nleq_metal (tool row); gatesim 20/20 with the case; mutants 30/30 and 20/20; DEFs equal runs 045 and 063
