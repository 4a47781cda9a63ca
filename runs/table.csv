run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth-open-rows,2026-12-20,32e271e,morlaix_slice,synthesis,-95,,,,,4927,26037,runs/synth-open-rows.rst
place-1,2026-12-20,96f1ba7,morlaix_slice,detailed placement,26.1,0,-9.3,,,5694,26810,runs/place-1.rst
place-1,2026-12-20,96f1ba7,morlaix,detailed placement,28.3,0,-6.7,,,,22257,runs/place-1.rst
slice-signoff-1,2026-12-20,cb013de,morlaix_slice,sign-off,4.6,0,-10.5,0,0,4363,26805,runs/slice-signoff-1.rst
mutants-1,2026-12-20,a3f9e9f,morlaix,mutants,,,,,,,,runs/mutants-1.rst
slice-signoff-3,2026-12-20,cb013de,morlaix_slice,sign-off,0.6,0,1.6,0,0,4338,26805,runs/slice-signoff-3.rst
checks-final-1,2026-12-20,,both,own checks,53,,24,,,,,runs/checks-final-1.rst
top-signoff-2,2026-12-20,60264b0,morlaix,sign-off,88.7,0,10.1,0,74848,,22488,runs/top-signoff-2.rst
mutants-2,2026-12-20,16557e6,morlaix,mutants,,,,,,,,runs/mutants-1.rst
mutants-3,2026-12-20,9b1d8a4,morlaix_slice,mutants,,,,,,,,runs/mutants-1.rst
clamps-1,2026-12-20,9531f14,morlaix,final,-75.8,-14144,8.3,,,,,runs/clamps-1.rst
clamps-2,2026-12-20,c1d3b0d,morlaix,final,84.0,0,11.4,,,,,runs/clamps-1.rst
slice-signoff-6,2026-12-20,4e50a0b,morlaix_slice,sign-off,0.56,0,1.64,0,0,4338,26805,runs/slice-signoff-6.rst
grid-1,2026-12-21,3726a96,morlaix,final,84.0,0,11.4,,0,,,runs/grid-1.rst
top-signoff-3,2026-12-21,76ff085,morlaix,sign-off,69.8,0,7.6,0,0,3862,22389,runs/top-signoff-3.rst
top-signoff-4,2026-12-21,a60056d,morlaix,sign-off (stopped at DRC),,,,0,,,,runs/top-signoff-3.rst
checks-final-4,2026-12-21,1367235,both,own checks,61,,9,,,,,runs/checks-final-4.rst
top-signoff-5,2026-12-21,1367235,morlaix,sign-off,75.2,0,7.6,0,0,3862,22389,runs/top-signoff-3.rst
slice-signoff-4,2026-12-20,5874de8,morlaix_slice,sign-off (layout rewritten during the run),0.56,0,1.64,0,0,4338,26805,runs/slice-signoff-6.rst
slice-signoff-5,2026-12-20,c2eca64,morlaix_slice,sign-off (--record),0.56,0,1.64,0,0,4338,26805,runs/slice-signoff-6.rst
checks-final-2,2026-12-20,4e50a0b,both,own checks (flat timing on a stale SPEF),-195,,-28,,,,,runs/checks-final-4.rst
checks-final-3,2026-12-21,76ff085,both,own checks (chain search too shallow),,,,,,,,runs/checks-final-4.rst
signoff-clean-1,2026-12-21,18b57aa,morlaix_slice,make signoff from a clean checkout,0.56,0,1.64,0,0,4338,26805,runs/signoff-clean-2.rst
signoff-clean-1,2026-12-21,18b57aa,morlaix,make signoff from a clean checkout,75.2,0,7.6,0,0,3862,22389,runs/signoff-clean-2.rst
signoff-clean-2,2026-12-21,46a05f7,morlaix_slice,make signoff from a clean checkout,0.56,0,1.64,0,0,4338,26805,runs/signoff-clean-2.rst
signoff-clean-2,2026-12-21,46a05f7,morlaix,make signoff from a clean checkout,75.2,0,7.6,0,0,3862,22389,runs/signoff-clean-2.rst
drc-seed-2,2026-12-21,18b57aa,morlaix_slice,DRC only (second draw of windows),,,,,0,,,runs/signoff-clean-2.rst
drc-seed-2,2026-12-21,18b57aa,morlaix,DRC only (second draw of windows),,,,,0,,,runs/signoff-clean-2.rst
ci-4,2026-12-21,c83035d,both,CI from a clean clone (through placement),,,,,,,,runs/signoff-clean-2.rst
ci-5,2026-12-21,e6da950,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
mutants-4,2026-12-21,3a1a29d,both,"bench, coverage, mutants, gate-level runs",,,,,,,,runs/mutants-1.rst
mutants-5,2026-12-21,5f0f0a1,both,"bench, coverage, mutants, gate-level runs",,,,,,,,runs/mutants-1.rst
ci-6,2026-12-21,43c20f2,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
signoff-clean-4,2026-12-21,bb9d42a,morlaix_slice,make signoff from a clean checkout,0.56,0,1.64,0,0,4338,26805,runs/signoff-clean-4.rst
signoff-clean-4,2026-12-21,bb9d42a,morlaix,make signoff from a clean checkout,75.2,0,7.6,0,0,3862,22389,runs/signoff-clean-4.rst
ci-7,2026-12-21,ceb0e15,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
drc-seeds-4,2026-12-21,bb9d42a,morlaix_slice,"DRC only (draws 2, 3, 4 and 5 of windows)",,,,,0,,,runs/signoff-clean-4.rst
drc-seeds-4,2026-12-21,bb9d42a,morlaix,"DRC only (draws 3, 4, 5 and 6 of windows)",,,,,0,,,runs/signoff-clean-4.rst
ci-8,2026-12-21,e04ad6d,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
abstract-1,2026-12-21,245451d,morlaix,"hand-off abstract, SS session on the signoff-clean-4 database",,,,,,,,runs/abstract-1.rst
release-1.0,2026-12-21,9ace648,morlaix_slice,make release from a clean checkout (release bars),0.56,0,1.64,0,0,4338,26805,runs/release-1.0.rst
release-1.0,2026-12-21,9ace648,morlaix,make release from a clean checkout (release bars),75.2,0,7.6,0,0,3862,22389,runs/release-1.0.rst
ci-9,2026-12-21,6051354,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
drc-seeds-5,2026-12-21,9ace648,morlaix_slice,"DRC only (draws 6, 7 and 8 of windows)",,,,,0,,,runs/release-1.0.rst
drc-seeds-5,2026-12-21,9ace648,morlaix,"DRC only (draws 7 and 8 of windows)",,,,,0,,,runs/release-1.0.rst
ci-10,2026-12-21,d54e6cd,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
grade-base,2026-12-22,bc0aa96,morlaix_slice,release 1.0 layout timed at 1.0 GHz (timing only),-27.5,-61.6,,,,,,runs/grade-1.rst
grade-base,2026-12-22,bc0aa96,morlaix,release 1.0 layout timed at 1.0 GHz (timing only),-37.1,,7.6,,,,,runs/grade-1.rst
grade-1,2026-12-22,bc0aa96,morlaix_slice,routed at 1.0 GHz (timing only),1.2,0,-1.5,,,,,runs/grade-1.rst
grade-1,2026-12-22,bc0aa96,morlaix,routed at 1.0 GHz (timing only),5.7,0,9.9,,,,,runs/grade-1.rst
grade-2,2026-12-22,90a76cd,morlaix_slice,routed at 1.0 GHz (timing only; slew misses),3.1,0,12.3,,,,,runs/grade-2.rst
grade-2,2026-12-22,90a76cd,morlaix,routed at 1.0 GHz (timing only),21.4,0,12.5,,,,,runs/grade-2.rst
grade-3,2026-12-22,2c4da7d,morlaix_slice,routed at 1.0 GHz (timing only),3.1,0,12.3,,,,,runs/grade-2.rst
grid-2,2026-12-22,2c4da7d,morlaix_slice,full sign-off at 900 MHz (static drop 0.798% of 0.8%),3.1,0,12.3,0,0,10916,29789,runs/grid-2.rst
power-1ghz-1,2026-12-22,70d5ae6,morlaix_slice,power and ir at 1.0 GHz,,,,,,,,runs/grid-2.rst
grades-1,2026-12-22,92c8026,morlaix_slice,full sign-off at 900 MHz (SIGNOFF PASS),15.4,0,10.9,0,0,10916,29733,runs/grades-1.rst
grades-1,2026-12-22,92c8026,morlaix_slice,full sign-off at 1.0 GHz (SIGNOFF PASS),15.4,0,10.9,0,0,10916,29733,runs/grades-1.rst
grades-1,2026-12-22,92c8026,morlaix,full sign-off at 1.0 GHz (fail: clock slew 64.07 ps at TT),3.9,0,10.1,0,0,142841,30338,runs/grades-1.rst
drc-seeds-6,2026-12-22,92c8026,morlaix_slice,"DRC only (draws 2, 3 and 4 of windows)",,,,,0,,,runs/grades-1.rst
grades-2,2026-12-22,3362a75,morlaix,sign-off at 900 MHz without decks and bench-only checks,115.3,0,10.1,0,,142841,30338,runs/grades-1.rst
grades-2,2026-12-22,3362a75,morlaix,full sign-off at 1.0 GHz (PASS; build folder rebuilt during the run),4.3,0,10.1,0,0,142841,30338,runs/grades-1.rst
checks-grades-1,2026-12-22,92c8026,both,"own checks: upf, clamps, power-down, BIST, scan (pass)",,,,,,,,runs/grades-1.rst
checks-grades-1,2026-12-22,3362a75,both,"own checks: flat timing (fail: FF hold -3 ps), targets (pass)",5,,-3,,,,,runs/grades-1.rst
flat-2,2026-12-22,f268b44,morlaix,"timing sign-off at 1.0 GHz (pass), power/ir/levels at 900 MHz (pass), flat FF hold at 900 MHz",4.3,0,-1,,,,,runs/grades-1.rst
flat-3,2026-12-22,9010ddd,both,"timing sign-off of the top at 1.0 GHz, flat timing at both grades (pass)",5,0,0.1,,,,,runs/grades-1.rst
ci-11,2026-12-22,082900f,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
ci-12,2026-12-22,9335733,both,CI from a clean clone (three make jobs),,,,,,,,runs/mutants-1.rst
release-1.1-attempt-1,2026-12-22,9ef7678,morlaix_slice,make release: SIGNOFF PASS at 900 MHz and 1.0 GHz (release fail: two reports),15.4,0,10.9,0,0,10916,29733,runs/release-1.1.rst
release-1.1-attempt-1,2026-12-22,9ef7678,morlaix,make release: SIGNOFF PASS at 900 MHz (+115.3) and 1.0 GHz (+4.3) (release fail: two reports),4.3,0,10.1,0,0,142841,30852,runs/release-1.1.rst
ci-13,2026-12-22,d5ce3ff,both,CI from a clean clone with an empty home (pass in 487 s),,,,,,,,runs/release-1.1.rst
release-1.1,2026-12-22,918a497,morlaix_slice,make release: SIGNOFF PASS at 900 MHz and 1.0 GHz (release pass),15.4,0,10.9,0,0,10916,29733,runs/release-1.1.rst
release-1.1,2026-12-22,918a497,morlaix,make release: SIGNOFF PASS at 900 MHz (+115.3) and 1.0 GHz (+4.3) (release pass),4.3,0,10.1,0,0,142841,30852,runs/release-1.1.rst
drc-seeds-7,2026-12-22,918a497,morlaix_slice,"DRC only (draws 2 and 3 of windows)",,,,,0,,,runs/release-1.1.rst
ci-14,2026-12-22,918a497,both,CI from a clean clone with an empty home (pass in 563 s beside two DRC draws),,,,,,,,runs/release-1.1.rst
drc-seeds-7,2026-12-22,918a497,morlaix,"DRC only (draws 2 and 3 of windows)",,,,,0,,,runs/release-1.1.rst
ci-15,2026-12-22,602f0ac,both,CI from a clean clone with an empty home (pass in 1081 s beside two DRC draws),,,,,,,,runs/release-1.1.rst
ci-16,2026-12-22,8dc0de0,both,CI from a clean clone with an empty home (pass in 471 s),,,,,,,,runs/release-1.1.rst
flat-4,2026-12-23,ead23c4,both,"flat timing at 900 MHz on the release 1.1 layouts with the unrounded check (pass, FF hold +0.1 ps)",115.6,,0.1,,,,,runs/mend-1.rst
timing-mend-1,2026-12-23,b7976c5,morlaix_slice,"timing sign-off at 1.0 GHz (pass)",5.2,0,13.5,,,,,runs/mend-1.rst
timing-mend-1,2026-12-23,b7976c5,morlaix,"timing sign-off at 1.0 GHz (pass), flat timing at 1.0 GHz (pass, FF hold +8.7 ps)",10.7,0,8.7,,,,,runs/mend-1.rst
signoff-mend-1,2026-12-23,b7976c5,morlaix_slice,make signoff: SIGNOFF PASS at 900 MHz and 1.0 GHz,5.2,0,13.5,0,0,10905,29642,runs/mend-1.rst
signoff-mend-1,2026-12-23,b7976c5,morlaix,"make signoff: SIGNOFF FAIL at 900 MHz on the record check (excepted endpoints 21,996 against 21,920); 1.0 GHz not run",121.7,0,8.7,0,0,142581,29554,runs/mend-1.rst
signoff-mend-2,2026-12-23,ecfe709,morlaix_slice,"make signoff: SIGNOFF PASS at 900 MHz and 1.0 GHz (two mutant survivors, later caught)",5.2,0,13.5,0,0,10905,29642,runs/mend-1.rst
signoff-mend-2,2026-12-23,ecfe709,morlaix,"make signoff: SIGNOFF PASS at 900 MHz (+121.7) and 1.0 GHz (+10.7), own checks pass",10.7,0,8.7,0,0,142581,29554,runs/mend-1.rst
ci-17,2026-12-23,ecfe709,both,CI from a clean clone with an empty home (pass in 321 s beside run signoff-mend-2),,,,,,,,runs/mend-1.rst
signoff-mend-3,2026-12-23,2e20eeb,morlaix_slice,make signoff: SIGNOFF PASS at 900 MHz and 1.0 GHz (mutants 30 of 30),5.2,0,13.5,0,0,10905,29642,runs/mend-1.rst
signoff-mend-3,2026-12-23,2e20eeb,morlaix,"make signoff: SIGNOFF PASS at 900 MHz (+121.7) and 1.0 GHz (+10.7), own checks pass",10.7,0,8.7,0,0,142581,29554,runs/mend-1.rst
ci-18,2026-12-23,8d4dafc,both,CI from a clean clone with an empty home (pass in 284 s),,,,,,,,runs/mend-1.rst
ci-19,2026-12-23,466652b,both,CI from a clean clone with an empty home (pass in 319 s),,,,,,,,runs/release-1.2.rst
release-1.2,2026-12-23,466652b,morlaix_slice,make release: SIGNOFF PASS at 900 MHz and 1.0 GHz (release pass),5.2,0,13.5,0,0,10905,29642,runs/release-1.2.rst
release-1.2,2026-12-23,466652b,morlaix,make release: SIGNOFF PASS at 900 MHz (+121.7) and 1.0 GHz (+10.7) (release pass),10.7,0,8.7,0,0,142581,29554,runs/release-1.2.rst
drc-seeds-8,2026-12-23,466652b,morlaix_slice,"DRC only (draws 2 and 3 of windows)",,,,,0,,,runs/release-1.2.rst
drc-seeds-8,2026-12-23,466652b,morlaix,"DRC only (draws 2 and 3 of windows)",,,,,0,,,runs/release-1.2.rst
ci-20,2026-12-23,07865cf,both,CI from a clean clone with an empty home (pass in 324 s),,,,,,,,runs/release-1.2.rst
drc-seeds-9,2026-12-23,466652b,morlaix_slice,"DRC only (draws 4 to 7 of windows)",,,,,0,,,runs/release-1.2.rst
drc-seeds-9,2026-12-23,466652b,morlaix,"DRC only (draws 4 and 5 of windows)",,,,,0,,,runs/release-1.2.rst
ci-21,2026-12-23,326f192,both,CI from a clean clone with an empty home (pass in 369 s),,,,,,,,runs/release-1.2.rst
ci-22,2026-12-23,16c6c87,both,CI from a clean clone with an empty home (pass in 372 s),,,,,,,,runs/release-1.2.rst
bench-base,2026-12-24,fbbea04,morlaix,"lock, design, bench, coverage, mutants",,,,,,,,runs/stream-bench.rst
bench-stream,2026-12-24,712c572,morlaix,"lock, design, bench, coverage, mutants with the stream testbench",,,,,,,,runs/stream-bench.rst
fault,2026-12-24,712c572,morlaix,"bench, mutants on a copy with a 39-bit next line address (fails, as it should)",,,,,,,,runs/stream-bench.rst
stream-fault-sim,2026-12-24,cfe7f78,morlaix,"stream testbench alone, clean and with the fault (fails, as it should)",,,,,,,,runs/stream-bench.rst
ci-23,2026-12-24,c1ab730,both,CI from a clean clone with an empty home (pass in 465 s),,,,,,,,runs/stream-bench.rst
bench-stream-2,2026-12-24,ec990ba,morlaix,"lock, design, bench, coverage, mutants with the stream testbench on the reference package and channel model",,,,,,,,runs/stream-bench.rst
ci-24,2026-12-24,ec990ba,both,CI from a clean clone with an empty home (pass in 482 s),,,,,,,,runs/stream-bench.rst
