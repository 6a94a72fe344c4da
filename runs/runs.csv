run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),commit
p01,2026-12-25,wdec_partition,detailed placement,+31.9,0,,0.099 (placement density),,10254,45d2838 + working tree
t01,2026-12-25,auklet_wdec,detailed placement (check failed),-237.9,,,0.099 (placement density),,,45d2838 + working tree
t02,2026-12-25,auklet_wdec,detailed placement,+119.0,0,,0.099 (placement density),,124239,45d2838 + working tree
p02,2026-12-25,wdec_partition,detailed placement,+33.1,0,,0.099 (placement density),,10245,45d2838 + working tree
t03,2026-12-25,auklet_wdec,detailed placement,+95.0,0,,0.100 (placement density),,124225,45d2838 + working tree
p03,2026-12-25,wdec_partition,detailed placement,+42.6,0,,0.099 (placement density),,10176,ca27ef1 + working tree
t04,2026-12-25,auklet_wdec,detailed placement,+84.7,0,,0.099 (placement density),,124223,ca27ef1 + working tree
p04,2026-12-25,wdec_partition,detailed placement,+37.1,0,,0.099 (placement density),,10473,b608f1f + working tree
p05,2026-12-25,wdec_partition,detailed placement,func +24.7 / bist -46.7,bist -402.6,,0.099 (placement density),,10198,b608f1f + working tree
p06,2026-12-25,wdec_partition,detailed placement,+49.4,0,,0.099 (placement density),,10272,b608f1f + working tree
t06,2026-12-25,auklet_wdec,detailed placement,-14.2,-41.0,,0.099 (placement density),,124207,b608f1f + working tree
p07,2026-12-25,wdec_partition,detailed placement,+28.5,0,,0.099 (placement density),,10205,b608f1f + working tree
t07,2026-12-25,auklet_wdec,detailed placement,+90.8,0,,0.099 (placement density),,124206,b608f1f + working tree
p08,2026-12-25,wdec_partition,detailed placement,+20.2,0,,0.099 (placement density),,10187,b608f1f + working tree
t08,2026-12-25,auklet_wdec,detailed placement,+85.6,0,,0.099 (placement density),,124375,b608f1f + working tree
pr01,2026-12-25,wdec_partition,global route (overflow; stopped),-97.0 (at global route),,+8.4 (FF after tree),7199,,10266,9ab30af + working tree
pr02,2026-12-25,wdec_partition,final (taller core in a scratch copy of the settings),+8.7,0,+11.3 (FF),0,0,10424,9ab30af + working tree
tr01,2026-12-25,auklet_wdec,final (scratch; on pr02's views),+44.4,0,+12.5 (FF),0,1,124595,9ab30af + working tree
ps01,2026-12-25,wdec_partition,sign-off timing/layout/decks on pr02 (FAIL: electrical; power and ir not measured),+18.4,0,+10.9,0,0,10424,9ab30af + working tree
pr03,2026-12-25,wdec_partition,final (make; ECO repaired setup -24.8 to +0.9),+0.9,0,+10.8 (FF),0,0,10244,5f72375 + working tree
tr02,2026-12-25,auklet_wdec,final (make),+74.9,0,+15.0 (FF),0,0,124411,5f72375 + working tree
pr04,2026-12-25,wdec_partition,global route (stopped at the gate),-123.4 (at global route),,+10.5 (FF),0,,10593,3b0f9ec + working tree
pr05,2026-12-25,wdec_partition,detailed route (markers left),-52.6 (at global route),,+10.4 (FF),0,1178,10766,3b0f9ec + working tree
pr06,2026-12-25,wdec_partition,final (make),+8.1,0,+10.1 (FF),0,0,10705,3b0f9ec + working tree
tr03,2026-12-25,auklet_wdec,final (make; on pr06's views),+73.6,0,+12.1 (FF),0,0,124379,3b0f9ec + working tree
tr04,2026-12-25,auklet_wdec,final (make; channels 2.4 um; on pr06's views),+52.6,0,+14.5 (FF),0,0,144510 (die),2cf002d
ps02,2026-12-25,wdec_partition,sign-off on pr06 (FAIL: record only),+18.3,0,+9.9,0,0,10705,3b0f9ec + working tree
ts01,2026-12-25,auklet_wdec,sign-off on tr04 (FAIL: lvs drc ir crossings mutants levels record),+67.8,0,+13.1,0,1 (cells) + 11 rules,144510 (die),2cf002d + working tree
ts02,2026-12-25,auklet_wdec,sign-off decks on tr04 with the fixed GDS (lvs pass; drc V6.S.1-2-3 only),+67.8,0,+13.1,0,1 rule,144510 (die),0710f03 + working tree
ps03,2026-12-25,wdec_partition,sign-off on pr06 with --record (FAIL: only the stale pending row of record),+18.3,0,+9.9,0,0,10705,f335c41
tr05,2026-12-25,auklet_wdec,final (make; M2-M7 grid vias at 78 nm cut pitch),+72.7,0,+14.2 (FF),0,0,144510 (die),0e143b5
ts03,2026-12-25,auklet_wdec,sign-off decks on tr05 (drc and lvs pass),+72.7,0,+14.2 (FF),0,0,144510 (die),0e143b5
ps04,2026-12-25,wdec_partition,whole sign-off on pr06 (SIGNOFF PASS: 28 passed),+18.3,0,+9.9,0,0,10705,6ff4dd0
pr07,2026-12-25,wdec_partition,final (make; macro margin held after the tree),+18.9,0,+10.3 (FF),0,0,10716,6531dcc
tr06,2026-12-25,auklet_wdec,final (make; grid pairs on the centre line; on pr07's views),+24.0,0,+10.8 (FF),0,0,144510 (die),939c1cb
ps05,2026-12-25,wdec_partition,whole sign-off on pr07 (SIGNOFF PASS: 27 passed),+23.9,0,+9.7,0,0,10716,6531dcc
ts04,2026-12-25,auklet_wdec,whole sign-off on tr06 (SIGNOFF PASS: 29 passed),+23.2,0,+10.7,0,0,144510 (die),b01f920
ps06,2026-12-25,wdec_partition,whole sign-off on pr07 with the bench of b01f920 (SIGNOFF PASS: 27 passed),+23.9,0,+9.7,0,0,10716,aa6548b
ts05,2026-12-26,auklet_wdec,whole sign-off on tr06 repeated (SIGNOFF PASS: 29 passed),+23.2,0,+10.7,0,0,144510 (die),aa6548b
cs01,2026-12-26,both,make signoff from a clean clone (both SIGNOFF PASS; own checks pass),+23.2,0,+9.7,0,0,144510 (die),2ba85e4
eq01,2026-12-26,wdec_partition,equivalence of the lane count guard with the signed-off netlist (equal; synthesis byte for byte the same),,,,,,10716,0594e1c
ps07,2026-12-26,wdec_partition,whole sign-off on pr07 with the outline goal and the bist_fault runs (SIGNOFF PASS: 28 passed),+23.9,0,+9.7,0,0,10716,0594e1c
ts06,2026-12-26,auklet_wdec,whole sign-off on tr06 with the outline goal and the bist_fault runs (SIGNOFF PASS: 29 passed),+23.2,0,+10.7,0,0,144510 (die),0594e1c
ci02,2026-12-26,both,.ci/run on a clean clone with the parts side by side (exit 0 in 28 min; 70 min before),,,,,,,69e6b6c
cs02,2026-12-26,both,make signoff from a clean clone of the release (both SIGNOFF PASS; own checks pass; layouts byte for byte),+23.2,0,+9.7,0,0,144510 (die),f3ae6a1
ho01,2026-12-26,both,make handoff from the clean build of cs02 (25 files),,,,,,,f3ae6a1
rl01,2026-12-26,both,signoff run --release at both levels (SIGNOFF PASS: 28 and 29 passed; nothing open),+23.2,0,+9.7,0,0,144510 (die),f3ae6a1
ci03,2026-12-26,both,.ci/run on a clean clone after the release records (exit 0 in 31 min),,,,,,,69bc436
sv01,2026-12-26,both,shift views at SS TT FF and the top's shift timing through them against flat timing (within 2.0 ps at the partition pins),,,,,,,e9750c1
hs01,2026-12-26,both,hand-off constraints checked against the project's (132 timed group checks within 0.354 ps; both planted faults caught),,,,,,,a6509ed
ci04,2026-12-26,both,.ci/run on a clean clone with the hand-off check (exit 0 in 31 min; layouts byte for byte those of release 1.0),,,,,,,e031a2f
fp01,2026-12-26,wdec_context,make check-formal: proofs of mutants 101 and 29 and of branch 459 pass and the four weakened runs fail (exit 0 in 12.6 min),,,,,,,219b94d
cs03,2026-12-26,both,make signoff from a clean clone of release 1.0.1 beside the lock (both SIGNOFF PASS; own checks and hand-off check pass; layouts byte for byte),+23.2,0,+9.7,0,0,144510 (die),40bf8ae
ho02,2026-12-26,both,make handoff from the clean build of cs03 (29 files with manifest),,,,,,,40bf8ae
rl02,2026-12-26,both,signoff run --release at both levels (SIGNOFF PASS: 29 and 30 passed; lock compared; nothing open),+23.2,0,+9.7,0,0,144510 (die),40bf8ae
ci05,2026-12-26,both,".ci/run on a clean clone after the release records, with the proofs (exit 0 in 39 min)",,,,,,,a08e408
pl01,2026-12-26,wdec_partition_l2,final (seven heights from 184 to 156 rows; all routed with no overflow or violation),+11.7 (156 rows),0,+8.8,0,0,9571 (core at 156 rows),88597c0 + trial settings
eq02,2026-12-26,both (four lanes),synthesis from the shared bodies (netlists byte for byte those of release 1.0.1),,,,,,,bcf137c
pd01,2026-12-26,wdec_partition_l2,whole sign-off (SIGNOFF PASS: 27 passed),+29.4,0,+8.4,0,0,9910 (die),81bfd64 + bench bcf137c
td01,2026-12-26,auklet_wdec_l2,whole sign-off (SIGNOFF PASS: 29 passed; lock compared; goals met),+52.8,0,+10.8,0,0,106308 (die),81bfd64 + bench bcf137c
ci06,2026-12-26,both products,.ci/run on a clean clone (make ci ci-l2; every part passes in 48 min 22 s; release GDS byte for byte),,,,,,,8d57b12
cs04,2026-12-26,both (derivative),make signoff PRODUCT=l2 on a clean clone (every step passes in 38 min; SIGNOFF PASS: 27 and 29 passed; layouts byte for byte those of pd01 and td01),+29.4 and +52.8,0,+8.4 and +10.8,0,0,9910 and 106308 (die),5adc3c3
ci07,2026-12-26,both products,.ci/run on a clean clone (make ci ci-l2; every part passes; exit 0 in 46 min 23 s; release GDS byte for byte),,,,,,,a20fd56
pf03,2026-12-27,both products,make check-bench-faults (clean RTL passes; each planted fault fails the bubble check),,,,,,,138b516
pd02,2026-12-27,wdec_partition_l2,whole sign-off with the outline goal (SIGNOFF PASS: 28 passed; lock compared; goal met),+29.4,0,+8.4,0,0,9910 (die),dbf175e + layout of cs04
ci10,2026-12-27,both products,.ci/run on a clean clone beside two sign-off runs (make ci ci-l2; every part passes; exit 0 in 73 min 4 s; release GDS byte for byte),,,,,,,1378319
td02,2026-12-27,auklet_wdec_l2,whole sign-off with the outline goal (SIGNOFF PASS: 29 passed; lock compared; goals met),+52.8,0,+10.8,0,0,106308 (die),1378319 + layout of cs04
cs05,2026-12-27,both (release),make signoff SIGNOFF_RUN=--release on a clean clone (every step passes in 85 min; SIGNOFF PASS: 29 and 30 passed with the release bars; layouts byte for byte those of release 1.0.1),+23.9 and +23.2,0,+9.7 and +10.7,0,0,14889 and 144510 (die),4749577
cs06,2026-12-27,both (derivative),make signoff PRODUCT=l2 SIGNOFF_RUN=--release on the clean clone of cs05 (every step passes in 65 min; SIGNOFF PASS: 29 and 30 passed with the release bars; layouts byte for byte those of cs04),+29.4 and +52.8,0,+8.4 and +10.8,0,0,9910 and 106308 (die),4749577 then c60eb75
rt01,2026-12-27,auklet_wdec,bench +test=rates through scripts/bench_rates.py (BENCH PASS; rate figures in doc/verification.rst),,,,,,,759fd82
rt02,2026-12-27,auklet_wdec_l2,bench +test=rates through scripts/bench_rates.py (BENCH PASS; rate figures in doc/verification.rst),,,,,,,759fd82
pl02,2026-12-27,wdec_partition_l2,flow with the builder fenced (60 to 96 um: global route clean but 135 router violations; 40 to 76 um: routed with no violation; runs/pl02_l2_builder_fence.rst),+19.1,0,+7.5,0,0,,c0141a5
ps08,2026-12-27,wdec_partition,whole sign-off with the port gates and scan_en timed in shift (SIGNOFF PASS: 28 passed; lock compared; goals met),+33.0,0,+9.0,0,0,14889 (die),c0141a5 layout; bench of c2910d2
ts07,2026-12-27,auklet_wdec,whole sign-off with the port gates and scan_en timed in shift (SIGNOFF PASS: 29 passed; lock compared; goals met),+62.8,0,+13.8,0,0,144510 (die),c0141a5 layout; bench of c2910d2
cs07,2026-12-27,both (release),make signoff SIGNOFF_CLEAN=0 (ps08 and ts07 pass; own checks pass once the scan map was written again; hand-off within 0.328 ps),+33.0 and +62.8,0,+9.0 and +13.8,0,0,14889 and 144510 (die),c0141a5 layout; c2910d2 tree
pd03,2026-12-27,wdec_partition_l2,whole sign-off with the port gates and the builder fence (SIGNOFF PASS: 28 passed; lock compared; goals met),+25.5,0,+7.5,0,0,9910 (die),c0141a5 layout; bench of c2910d2
td03,2026-12-27,auklet_wdec_l2,whole sign-off with the port gates and the builder fence (SIGNOFF PASS: 29 passed; lock compared; goals met; run again after an out-of-memory kill),+58.9,0,+10.6,0,0,106308 (die),c0141a5 layout; bench of c2910d2
cs08,2026-12-27,both (derivative),make signoff PRODUCT=l2 SIGNOFF_CLEAN=0 (pd03 and td03 pass; check-ir-bist FAILS at the partition: 1.42% VDD in BIST; hand-off within 0.127 ps),+25.5 and +58.9,0,+7.5 and +10.6,0,0,9910 and 106308 (die),c0141a5 layout; c2910d2 tree
ci11,2026-12-27,both,.ci/run on a clean clone (make ci ci-l2: every part passes with exit 0 in 186 min beside both sign-offs; the derivative's layout floorplan and equivalence checks among them),,,,,,,c2910d2
pl03,2026-12-27,all four (both products),layout from the floorplan with a strap pair at every row end beside a macro (routes clean; BIST drop of the two-lane partition 0.48% from 1.42%),+20.5 +44.1 +22.6 +27.2 (flow extraction),0,+8.6 +12.0 +9.0 +13.0,0,0,,57283b3
pd04,2026-12-27,wdec_partition_l2,whole sign-off on the layout of pl03 with power from the workload run alone (SIGNOFF PASS: 28 passed; lock compared; goals met),+27.5,0,+8.6,0,0,9910 (die),57283b3 layout; bench of 9350c78
td04,2026-12-27,auklet_wdec_l2,whole sign-off on the layout of pl03 with power from the workload run alone (SIGNOFF PASS: 29 passed; lock compared; goals met),+26.4,0,+12.8,0,0,106308 (die),57283b3 layout; bench of 9350c78
cs10,2026-12-27,both (derivative),make signoff PRODUCT=l2 SIGNOFF_CLEAN=0 (pd04 and td04 pass; every own check passes; BIST drop 0.48% partition; hand-off within 0.118 ps),+27.5 and +26.4,0,+8.6 and +12.8,0,0,9910 and 106308 (die),57283b3 layout; 1b5ed00 tree
ps09,2026-12-28,wdec_partition,whole sign-off on the layout of pl03 with power from the workload run alone (SIGNOFF PASS: 28 passed; lock compared; goals met),+27.5,0,+8.5,0,0,14889 (die),57283b3 layout; bench of 9350c78
ts08,2026-12-28,auklet_wdec,whole sign-off on the layout of pl03 with power from the workload run alone (SIGNOFF PASS: 29 passed; lock compared; goals met),+42.9,0,+11.9,0,0,144510 (die),57283b3 layout; bench of 9350c78
cs09,2026-12-28,both (release),make signoff SIGNOFF_CLEAN=0 (ps09 and ts08 pass; every own check passes; hand-off within 0.140 ps at a clean tree),+27.5 and +42.9,0,+8.5 and +11.9,0,0,14889 and 144510 (die),57283b3 layout; 52d97b2 tree
ci12,2026-12-27,both,.ci/run on a clean clone (release function checks pass: bench coverage and mutants of both levels; the proofs then timed out after a 12-minute pause for memory beside the sign-off and the run was stopped),,,,,,,1b5ed00
ci13,2026-12-28,both,"make ci parts on a clean clone at THREADS=4: both products' layouts, early, routed (placement macros grid routing sdc constrained slack), floorplan and equivalence checks and the release hand-off check all pass; layouts give the flow figures of pl03",,,,,,,52d97b2
rs01,2026-12-28,both (RTL),"make rate-scan at both lane counts: 254 points and 11,160 draws each, RATE SCAN PASS at both; the check fails against a listing without the 0.02 margin",,,,,,,9652c2c
pf04,2026-12-28,both (RTL),"make check-bench-faults: the clean RTL passes every run at both lane counts, each planted fault fails as expected (as pf03)",,,,,,,36f0b03
ci14,2026-12-28,both,"function checks (lock design bench coverage mutants) on a clean clone: wdec_partition, auklet_wdec and wdec_partition_l2 pass; survivors as before",,,,,,,8357492
ci15,2026-12-28,both,".ci/run on a clean clone with an empty HOME: every part passes (31 verdicts), 129 minutes alone on the machine",,,,,,,10f146f
