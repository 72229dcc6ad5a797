run,date,N_CHAN,stage reached,cells,func WNS ps,func TNS ps,shift WNS ps,hold ps,overflow,DRC count,cell area um2,note
synth-01,2026-12-19,40,synthesized,70367,,,,,not routed,not routed,12926.6,first synthesis at 941 ps; 15594 registers
synth-02,2026-12-19,32,synthesized,60923,,,,,not routed,not routed,11614.3,13796 registers; N_CHAN set to 32
place-01,2026-12-19,32,placed,59571,-37.0,-69.1,-58.4,-2.7,not routed,not routed,8823.6,failing paths all start at core_rst_n; layout check flagged two reset synchronizers
place-02,2026-12-19,32,placed,59571,-3.0,-3.0,648.1,-2.8,not routed,not routed,8823.6,reset tree from a flop; resets held in shift; 828 breaks in reserved M6 tracks
place-03,2026-12-19,32,placed,59571,-3.0,-3.0,648.1,-2.8,not routed,not routed,8823.6,reserved tracks chosen per group of four; 0 breaks on M6 and M7; layout check 0 misses
cts-01,2026-12-20,32,clock tree,,+23.6,0.0,,+10.0,not routed,not routed,,hand trunk and H-tree with 32 taps; all gated nets buffered; slow-corner estimate 225 to 406 ps (skew 182)
cts-02,2026-12-20,32,clock tree,,-30.0,-369.5,,+8.1,not routed,not routed,,gates hung on own gate taps outside the builder; ICGx1 unsized; gated registers up to 546 ps
cts-03,2026-12-20,32,clock tree,,+24.1,0.0,,+8.4,not routed,not routed,,builder sizes gates; tap padding chased its own maximum; tap means 351 to 376 ps
cts-04,2026-12-20,32,clock tree,67892,+24.2,0.0,,+10.0,not routed,not routed,,gate taps on a second centre buffer; 20 spread gates buffered; 21 pads; estimate 240 to 290 ps; TT clock slew 48.6 ps
route-01,2026-12-20,32,detailed route,,+19.6,0.0,,+10.2,4 edges,5189,,stopped at fillers (no LVT filler named); 3560 markers on the M8 and V8 supply grid
route-02,2026-12-20,32,routed and filled,68818,+30.3,0.0,,+1.6 (fast),4 edges,5228,,extracted; clock-layer rule 23 violations on 3 nets; padding 0; reserved tracks 0; clock check SS insertion 149.7 skew 38.7
route-03,2026-12-20,32,routed and filled,68812,+25.0,0.0,+633.6,+2.1 (fast; shift +2.1),4 edges,0,,M8 straps mid-row; M5 blocked over register file pin columns; trunk detours rerouted (2 nets); clock-layer rule 0; padding 0; reserved tracks 0; sign-off routing pass; clock check SS insertion 306.7 skew 62.5
signoff-01,2026-12-20,32,signed-off run on route-02,68818,+41.3,0.0,,+2.6 (FF),n/a,1666 router / 1324 DRC,10783.4,SIGNOFF FAIL: 17 passed; scan output tie nets joined to chain ends; supply-grid and register-file pin markers
route-04,2026-12-20,32,routed and ECO pass-through,,+4.8,0.0,,+2.6 (FF),0,0,,RTL freeze outline; port buffers; reset race fix; clock check SS 297.9/64.5 TT 228.2/49.5 FF 188.5/41.1 ps; clock-layer rule 309 on 303 nets; padding 0; reserved tracks 0
place-04,2026-12-20,32,placed,59571,-34.3,-218.9,+665.5,+16.8,not routed,not routed,8800.7,frozen outline and port buffers; worst path the loop's multiplier (u_loop.s2_w2 to s3_product_low); met after the tree (route-04 +4.8)
synth-03,2026-12-20,32,synthesized,59257,,,,,not routed,not routed,11460.8,reset synchronizers with one pin-cleared flop and two plain flops (review case R15); 13801 registers
route-05,2026-12-20,32,routed and ECO,68656,+23.6,0.0,,+3.8 (FF),0,0,,macro stripes fed by own M8 straps; rail stack M6 patches one wire wide; ECO repaired 128 limit misses; gates beside registers; clock check SS 300.2/59.0 TT 225.0/42.3 FF 182.6/33.8 ps; clock-layer rule 0; padding 0; reserved tracks 0 with the spacing table
signoff-03,2026-12-20,32,signed-off run on route-05,68656,+35.4,0.0,,+5.7 (FF),0,0,10768.4,SIGNOFF PASS: 28 passed; IR 1.40% VDD 1.66% VSS (estimate); power 101.2 mW (estimate); own checks pass
synth-04,2026-12-20,32,synthesized with modules kept,66663,,,,,not routed,not routed,11824.1,cells by unit for the planned size; the flat netlist of the same RTL has 59257
ci-01,2026-12-20,32,CI,,,,,,,,,fresh-clone CI 1204 s serial to 821 s with the function checks beside the layout
route-06,2026-12-20,32,routed and ECO,69795,+31.4,0.0,,+10.5 (flow),0,0,,scan_en and reset trees built at the clock stage (0 limit misses before the ECO stage); supply shapes on tracks 4m+2; ECO hold floor 5 ps; clock check SS 293.4/46.4 TT 221.2/35.0 FF 180.3/28.7 ps; rules 0 with end of line
signoff-04,2026-12-20,32,signed-off run on route-06,69795,+47.8,0.0,,+9.9,0,0,10957.5,SIGNOFF PASS: 28 passed; outline goal met; IR 1.54% VDD 1.40% VSS (estimate); power 100.8 mW (estimate); mutants 28/30 and 20/20
trial-01,2026-12-20,32,integration trial,,,,,,,,,cross 1247/1247 on track and ends 248/248 with 0 router violations and 0 new deck markers on route-06; fails on route-05 and on the bloated abstract
release-1.0,2026-12-20,32,release run on route-06,69795,+47.8,0.0,,+9.9,0,0,10957.5,SIGNOFF PASS with --release: 29 passed; hand-off checks and integration trial pass with bad cases failing; cut from c52d3a6
loops-01,2026-12-20,32,wiring of route-06 read,69795,,,,,,0,,73 M1 loops on the route database and 72 on the ECO database; each is the router's V1 cut beside the clock gate's own V1 in an ICGx8DC CLK pin; no wiring fault
trial-02,2026-12-20,32,integration trial,,,,,,,,,cross 1247/1247 ends 248/248 and turns 960/960 with their V6 via at the crossing; 0 router violations and 0 new deck markers on route-06; 721 s at 3 threads
eco1-01,2026-12-20,32,ECO 1 layout on release 1.0,70188,+18.3,0.0,+675.6,+10.5 (FF),1 at first global route then rerouted,0,10999.0,403 cells added (status summary); 1630 fillers out; 1719 nets rerouted (403 new; 1240 with new pins; 76 neighbours; 0 clock); clock check SS 293.5/46.4 TT 221.3/35.0 FF 180.3/28.7 ps; rules 0; equivalent to the patched RTL
signoff-eco1-01,2026-12-20,32,sign-off --only frozen goals equiv routing placement on eco1-01,70188,,,,,0,0,10999.0,placement equiv routing pass; frozen pass after the filler except was dropped; goals cells_added 403 cells_moved 0 nets_rerouted 1719 met; bench goal not measured under --only
signoff-05,2026-12-20,32,signed-off run on eco1-01,70188,+33.6,0.0,,+9.0,0,0,10999.0,SIGNOFF PASS odtu_slice_eco1: 29 passed; frozen 403 added 0 moved 1719 rerouted; IR 1.54% VDD 1.40% VSS (estimate); power 100.8 mW (estimate); own checks and trial on the ECO abstract pass; figures recorded
mutants-01,2026-12-20,32,mutant draws on the RTL of release 1.0,,,,,,,,,default draw 28/30 and 20/20; seed 7 18/30 13/20 on the 1.0 bench to 24/30 14/20 on the new bench; bench 1.02 M to 1.26 M cycles (63 s to 60 s at load 12); coverage 99.2% and 97.8%
drc-01,2026-12-20,32,sign-off DRC on five draws of eco1-01,70188,,,,,,0,,default and seeds 7 11 13 17 each PASS with 0 violations; 165 of 260 windows covered together
mutants-02,2026-12-20,32,mutant draws of the final bench on the RTL of release 1.0,,,,,,,,,seed 7 25\/30 (fail) 16\/20; seed 23 (no test written against it) 22\/30 (fail) 17\/20
ci-02,2026-12-20,32,CI,,,,,,,,,fresh-clone CI with both configurations passed in 3875 s niced beside the release run (load 20 to 30); idle time not measured
ci-03,2026-12-20,32,CI,,,,,,,,,fresh-clone CI with both configurations passed in 1413 s beside release 1.0's half of the release run (load 12 to 25); mutants of release 1.1 the critical path
release-1.1,2026-12-20,32,release run of both configurations,70188,+33.6,0.0,,+9.0,0,0,10999.0,SIGNOFF PASS odtu_slice_eco1 (30) and odtu_slice (29) with --release from a clean checkout of 28622af in 135 min; own checks pass but the reset probes on a bench count mended in 6429848
mutants-03,2026-12-21,32,mutant draws of the release 1.2 bench on the RTL of release 1.0,,,,,,,,,seed 7 26\/30 17\/20; seed 23 25\/30 (fail) 18\/20; seed 29 24\/30 (fail) 19\/20; seed 101 27\/30 17\/20; seed 43 (measured once) 27\/30 16\/20
release-1.2,2026-12-21,32,release run of both configurations,70188,+33.6,0.0,,+9.0,0,0,10999.0,SIGNOFF PASS odtu_slice_eco1 (30) and odtu_slice (29) with --release from a clean checkout of 7b59b28 in 167 min; every own check passed; coverage 99.5 and 98.6%; default mutants 28\/30 and 20\/20 on both
ci-04,2026-12-21,32,CI,,,,,,,,,fresh-clone CI on an idle machine passed in 1224 s (24 s over the aim) with the release 1.2 bench; 13 cores for the function checks gave 1266 s and were undone
mutants-04,2026-12-21,32,mutant draws of the release 1.3 bench on the RTL of release 1.0,,,,,,,,,seed 7 26\/30 17\/20; seed 23 26\/30 18\/20; seed 29 26\/30 19\/20; seed 101 27\/30 19\/20; seed 43 28\/30 17\/20; seed 61 (measured once) 30\/30 18\/20; every draw passes both bars
release-1.3,2026-12-21,32,release run of both configurations,70188,+33.6,0.0,,+9.0,0,0,10999.0,SIGNOFF PASS odtu_slice_eco1 (30) and odtu_slice (29) with --release from a clean checkout of 06eecf9 in 161 min; every own check passed; coverage 99.5 and 98.6%; default mutants 28\/30 and 20\/20 on both
ci-05,2026-12-21,32,CI,,,,,,,,,fresh-clone CI on an idle machine passed in 1454 s (254 s over the aim) with the release 1.3 bench; coverage moved to the release 1.0 job did not shorten the mutant check
synth-n40-01,2026-12-21,40,synthesized,72034,,,,,not routed,not routed,13047.1,derivative odtu_slice_n40 with the function of release 1.1; 15599 registers; 79205 cells with modules kept; 3.6% above the plan's scaling of 69523
place-n40-01,2026-12-21,40,placed,78921,+17.3,0.0,+664.2,+17.9,not routed,not routed,11999.9,derivative odtu_slice_n40 on the netlist of synth-n40-01; die 209.088 x 130.680 um; 44 spare groups; read scheduler +37.3 ps with ideal clocks; release 1.0 DEF checksums unchanged
cts-n40-01,2026-12-21,40,clock tree,80642,+25.3,0.0,,+10.1,not routed,not routed,12638.7,resynthesized with the period patch (70508 cells); trunk run 151.9 um and centre buffer at 66.9 ps at SS (budget 110); read scheduler +25.3 ps at SS after the tree against +35.6 in release 1.0; spares held; no tree-builder stop at a marked flop
route-n40-01,2026-12-21,40,routed and ECO,82717,+40.6,0.0,+667.6 (sign-off),+10.4 (FF),6 edges at the first global route then 0,0,12804.5,sign-off slack and electrical pass (setup +50.6 hold +10.1); clock check SS 310.5/56.3 TT 233.0/33.8 FF 195.4/32.5 ps; rules 0; scan flush 16 chains; handoff and trial pass; placed and final netlists equivalent; whole sign-off not run
bench-n40-01,2026-12-21,40,bench at 32 and 40 channels,,,,,,,,,odtu_slice_n40 passes all 12 runs (period group 53 checks) after the pairs test left arrays of queues; releases 1.0 and 1.1 fail only the three pending runs on T; 1.59 M cycles at 32 and 1.67 M at 40 (54 and 104 s against 40 s); coverage of the derivative 99.7% and 98.8%; coverage of 1.0 and 1.1 not measured (pending)
eco1-02,2026-12-21,32,ECO 1 layout rerouted under the clock clearance rule,70188,+17.5,0.0,+675.6,+10.5 (FF),0,0,10999.0,DRT-9801 2 -> 0; own clock rule spacing check 2 -> 0; router iterations 226 45 9 3 1 0; 1724 nets rerouted (403 new; 1240 pins; 81 neighbours; 0 clock); clock check SS 293.5/46.5 TT 221.3/35.0 FF 180.3/28.7 ps; DEF 3df69206
signoff-06,2026-12-21,32,whole sign-off with --record on eco1-02,70188,+32.6,0.0,,+9.6,0,0,10999.0,SIGNOFF FAIL odtu_slice_eco1: 25 passed; coverage failed (row added to pending) and bench mutants gatesim open on the T misses; setup hold and wire length recorded anew
signoff-n40-01,2026-12-21,40,sign-off checks with --only on route-n40-01,82717,+50.6,0.0,,+10.1,0,0,12804.5,lock design size structure equiv crossings placement grid macros lvs routing slack electrical pass; rtl stopped for memory; no whole run
ci-06,2026-12-21,40,CI,,,,,,,,,fresh-clone CI with the derivative's function and placement checks passed in 2219 s beside the release 1.4 run (not idle); derivative mutant check the critical path
release-1.4,2026-12-21,32,release run of both configurations,70188,+32.6,0.0,,+9.6,0,0,10999.0,SIGNOFF FAIL under the release bars on both configurations (26 and 25 checks passed) with every failed item a pending row of the T erratum; lock frozen goals record pass; own checks pass; clean checkout of 532cc50 in 168 min; DEF 45dbb4bf and 3df69206
mutants-05,2026-12-21,40,mutant draws of the bench of bench-n40-01,,,,,,,,,derivative default 29\/30 20\/20; seed 61 29\/30 17\/20; seed 83 (never used) 24\/30 (fail) 17\/20; same source at 32 channels default 29\/30 20\/20
drc-02,2026-12-21,32,sign-off DRC on 29 more draws of the release 1.4 layout,70188,,,,,,0,,default and 29 seeds each PASS with 0 violations; 258 of 260 windows covered; the windows of column 8 in rows 0 and 1 drawn by no seed up to 133
repair-01,2026-12-22,32,sign-off checks with --only on the layout of the mended RTL,62063,+40.1,0.0,,+6.9,0,0,11423,release 2.0 RTL mends: size placement routing slack constrained exceptions sdc bench power pass at 4 threads; floorplan check fails at 51.1% fill (listed miss)
route-n40-02,2026-12-22,40,sign-off checks with --only on the derivative's layout of the mended RTL,71514,+43.6,0.0,,+9.7,0,0,13053.2,eco stage hold -4.3 to +10.0; size placement routing slack constrained exceptions sdc bench power pass at 4 threads
release-2.0,2026-12-22,32,release run of both configurations,62063,+40.1,0.0,+674.7,+6.9,0,0,11423,SIGNOFF PASS under the release bars on odtu_slice and odtu_slice_n40 (29 checks each; n40 setup +43.6 hold +9.7); own checks pass but the floorplan check of odtu_slice at 51.1% fill (listed miss); clean clone of 7ed6778 in 269 min; placed DEF da7bc3a4
ci-07,2026-12-22,40,CI,,,,,,,,,fresh-clone make ci of 7ed6778 passed in 3231 s beside the release 2.0 run (not idle); derivative coverage 99.7/98.8%, mutants 29/30 and 20/20; the CI job of the same commit passed in 3374 s
limits-n40-01,2026-12-23,40,lock and goals checks on the derivative's release 2.0 layout,,,,,,,,13053.2,lock and goals pass with the locked die-area goal (27323.62 um2 against at most 27323.7); bench and placement measured the goals' figures; clean clone of afd59c7 on release-2.0's n40 build
saturation-01,2026-12-23,40,own check on RTL,,,,,,,,,test event_saturation passes on both configurations (5235449 cycles) and fails on the mutant written as RTL at the 254th underflow of channel 31; outside the sign-off bench for its length
reenable-01,2026-12-23,32,bench test on RTL,,,,,,,,,test reenable_gap fails on the RTL (a channel enabled again between the Cm latch and the multiframe start starts at once); passes on a scratch copy that also needs the live GMP sync to start; needs a pause longer than the input rules allow; listed miss
release-2.1,2026-12-23,32,release run of both configurations,62063,+40.1,0.0,+674.7,+6.9,0,0,11423,SIGNOFF PASS under the release bars on odtu_slice and odtu_slice_n40 (29 checks each; n40 goals now with die area 27323.62 against 27323.7); release 2.0's databases (DEF checksums equal); own checks pass but the floorplan check of odtu_slice at 51.1% (listed miss); clean clone of 9fd9d3e in 252 min
ci-08,2026-12-23,40,CI,,,,,,,,,fresh-clone .ci/run of 720bdcd passed in 3568 s with the underflow saturation check and its bad case on the derivative's copy
report-01,2026-12-24,32,own checks on e6bacfc databases with the new report,,,,,,,,,make signoff-config with the sign-off command held to its lock check: odtu_slice 18 own checks pass and check-layout fails (51.1%; listed miss) and is named in the summary; odtu_slice_n40 23 pass; bad-case findings marked; fresh clones of e6bacfc with a54e601 make rules
release-2.2,2026-12-24,32,release run of both configurations,62063,+40.1,0.0,+674.7,+6.9,0,0,11423,SIGNOFF PASS under the release bars on odtu_slice and odtu_slice_n40 (29 checks each); release 2.0 databases (DEF checksums equal); own checks one line each: odtu_slice 18 pass and check-layout fails at 51.1% (listed miss) so make exits 2; n40 23 pass; clean clone of d523e2f in 151 min
ci-09,2026-12-24,40,CI,,,,,,,,,fresh-clone .ci/run of 7ec9ce6 passed in 1784 s with an empty home; bad cases end on PASS lines with marked findings
fill-01,2026-12-24,32,ECO stage of both configurations,61107,+29.3,0.0,,+9.9,0,0,9124.1,synthesis with -goal area: synthesized fill 50.8% (was 51.1%) so check-layout passes; n40 50.0% and +40.3/+6.9 ps; flow timer figures; 0 route markers and antennas; rules pass on both
release-2.3,2026-12-24,32,release run of both configurations,61107,+36.5,0.0,+674.7,+9.9,0,0,11447.1,SIGNOFF PASS under the release bars on odtu_slice and odtu_slice_n40 (29 checks each) and every own check passing (19 and 23) so make signoff exits 0; synthesis for area: fill 50.8% (check-layout passes); n40 +51.3/+5.5 ps 70504 cells; clean clone of f91a302 in 8984 s
ci-10,2026-12-24,40,CI,,,,,,,,,fresh-clone .ci/run of c4b4d14 (release 2.3) passed in 2311 s with env -i and an empty home; placed DEF of odtu_slice has release 2.3 checksum 1c75ba4d
