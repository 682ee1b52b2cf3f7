run,date,source,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
place-1,2026-12-23,RTL of d7ac56b with TRACKER_DEPTH 32,detailed placement (ideal clocks),+129.4,0,-11,,,3926 (synthesis),51.1,place-1.rst
synth-48,2026-12-23,RTL of b9516d2 with TRACKER_DEPTH 48,synthesis,+4 (estimate),,,,,4567 (synthesis),,place-1.rst
route-1,2026-12-23,RTL of b26d1cc (working tree of 22:52),routed and extracted,+30.1,0,+5.9 (FF),0,0,5865,54.0,route-1.rst
signoff-1,2026-12-23,layout of route-1,sign-off (FAIL),+47,0,+8.5 (FF),0,0,,54.0,route-1.rst
signoff-2,2026-12-23,RTL of 7f7a755 (working tree of 23:15),sign-off (FAIL),+98.5,0,+12.3 (FF),0,0,5865,54.2,signoff-3.rst
signoff-3,2026-12-24,RTL of e5d0aac,sign-off (FAIL),+45.0,0,+10.5 (FF),0,0,5863,54.2,signoff-3.rst
signoff-4,2026-12-24,RTL of 8fdcb1d (frozen) with the flow of 22fe80d,sign-off (PASS),+52.9,0,+12.3 (FF),0,0,5994,55.0,signoff-4.rst
signoff-5,2026-12-24,RTL of 8fdcb1d (frozen) with the flow of b573d3f,sign-off (PASS),+49.2,0,+12.6 (FF),0,0,5984,54.9,signoff-5.rst
signoff-6,2026-12-24,release 1.0: commit 7f51cc7 (RTL 8fdcb1d),make signoff and sign-off --release (PASS),+49.2,0,+12.6 (FF),0,0,5984,54.9,signoff-6.rst
eco-1,2026-12-24,commit 8c0df9f: revision B as an ECO on the layout of signoff-6,ECO routed and extracted; frozen and equivalence pass,+35.6 (flow),0,+13.4 (flow),0,0,,,eco-1.rst
signoff-7,2026-12-24,release 1.1 (revision B): make signoff of 8e6190f and --release on 8853b14,make signoff over both revisions and sign-off --release (PASS),+49.2,0,+12.6 (FF),0,0,5987,54.9,signoff-7.rst
recovery-1,2026-12-24,commit 3c31d97: recovery of revision B's layout (signoff-7),ECO routed and extracted; sign-off (PASS) and --release on bb7b470 (PASS),+49.1,0,+1.6 (FF),0,0,5787,53.7,recovery-1.rst
signoff-8,2026-12-24,releases 1.0 to 1.2: make signoff of 3c31d97 from a clean clone,make signoff over the three layouts,+49.1,0,+1.6 (FF),0,0,5787,53.7,signoff-8.rst
speed-1,2026-12-25,revision B's routed layout (signoff-7) and synthesized netlist at the 900 MHz grade's constraints,timing by path group (no change),-98.1,-10698,+32.7 (FF; register-file inputs),,,5987,,speed-1.rst
speed-2,2026-12-25,commit c8cedc0: the grade's first layout,routed; sign-off structure failed (8 loops and fighting drivers),+29.2 (flow),0,+8.8 (flow),,0,5794,53.7,speed-2.rst
speed-3,2026-12-25,commits 34d71ac and a2ffddb: delay cells from the tree on; 45 ps aimed from placement; routed ECO,routed and signed off: power and IR not run then IR 2.403% VDD over the limit,+65.1,0,+10.0 (FF),,0,5737,53.4,speed-3.rst
speed-4,2026-12-25,commit fef0e0e: grid from the drop map; delay cells out of the tree; lockup latches kept,routed; IR 2.01% VDD; three tries on the tree's skew,+67.7 (flow),0,+5.3 (flow),183,0,5756,53.5,speed-4.rst
speed-5,2026-12-25,commit fef0e0e: the 900 MHz grade's layout (release 1.3),routed and extracted; sign-off --record (PASS) and --release on 1fe9df6 (PASS),+66.2,0,+4.9 (FF),183,0,5756,53.5,speed-5.rst
signoff-9,2026-12-25,releases 1.0 to 1.3: make signoff of 1fe9df6 from a clean clone,make signoff over the four layouts and sign-off --release of the grade (PASS),+66.2,0,+4.9 (FF),183,0,5756,53.5,signoff-9.rst
speed-6,2026-12-25,commit 8dcf7d9 and its trials on speed-5's placement: tree aimed at 30 ps; register-file branch sized for its edges,four trials routed from the tree on; layout figures of each,+85.7 (flow; trial T4),0,+5.2 (flow; T4),140,0,5775,53.6,speed-6.rst
speed-7,2026-12-25,commit c90c62e: the 900 MHz grade's layout with clock edges within 60 ps (release 1.3),routed and extracted; sign-off --record (PASS),+83.3,0,+5.2 (FF),140,0,5775,53.6,speed-7.rst
signoff-10,2026-12-25,releases 1.0 to 1.3: make signoff of 408e8d5 from a clean clone,make signoff over the four layouts and sign-off --release of the grade (PASS),+83.3,0,+5.2 (FF),140,0,5775,53.6,signoff-10.rst
clock-1,2026-12-25,release 1.2's routed layout (9c28182c5d89) and again release 1.4's: make clock-branch-diagnosis,diagnosis (routed and extracted),+36.5 (open timer; sign-off +49.1),0,+3.4 (FF; sign-off +1.6),,0,5787,53.7,clock-1.rst
clock-2,2026-12-25,commits aaa3c1f to b4f2845: the register-file clock branch rebuilt by ECO on release 1.2's routed database (ten attempts),routed and extracted; layout figures,,0,,,0,5790,53.7,clock-2.rst
clock-3,2026-12-25,commit b4f2845 with the configuration of 0e601ca: release 1.4's layout (9fa9c670a7e3),sign-off --record (PASS),+49.1,0,+2.3 (FF),,0,5790,53.7,clock-3.rst
signoff-11,2026-12-25,releases 1.0 to 1.4: make signoff of 1acc9da from a clean clone,make signoff over the five layouts and sign-off --release of release 1.4 (PASS),+49.1,0,+2.3 (FF),,0,5790,53.7,signoff-11.rst
spares-1,2026-12-25,commits fa814cf to 2132f25 and their work tree: release 1.5 laid out with spare islands (five layouts),routed and extracted; layout figures,+95.1 (flow),0,+6.3 (flow),26 gcell edges (free tracks),0,5792,53.7,spares-1.rst
spares-2,2026-12-25,layout 5 of spares-1 (49d55c2bda75) with the configuration of 2132f25,sign-off (FAIL: record only; hold +4.6 ps at FF under the release's 5 ps),+95.6,0,+4.6 (FF),,0,5792,53.7,spares-2.rst
spares-3,2026-12-25,commit fadaab3: release 1.5's layout (afa55cc3b65d),sign-off --record (PASS),+95.6,0,+6.6 (FF),,0,5792,53.7,spares-3.rst
revc-1,2026-12-25,commit fe34dec: revision C sources (eco/revc) and bench,bench on revision C and on revision B; 18 mutants of the new logic,,,,,,,,revc-1.rst
revc-2,2026-12-25,release 1.5 final netlist and DEF (afa55cc3b65d) and revision C synthesized with its settings: a study of the metal-only change,netlist study (nets proved by exhaustive simulation; patched copy by simulation and the equivalence checker); no layout,,,,,,,,revc-2.rst
revc-3,2026-12-25,release 1.5 (afa55cc3b65d) and the plan of revc-2: the metal-only ECO of revision C,ECO routed and extracted; sign-off --only (FAIL: structure and frozen),+95.1 (flow),0,+7.8 (flow),,0,5792,53.7,revc-3.rst
signoff-12,2026-12-25,releases 1.0 to 1.5: make signoff of 807d267 from a clean clone,make signoff over the six layouts and sign-off --release of release 1.5 (PASS),+95.6,0,+6.6 (FF),,0,5792,53.7,signoff-12.rst
revc-4,2026-12-25,the ECO and checks of 89c2120 and 790e726: release 1.6's ECO with the changed nets on M2-M4 (c36ec7b645c1),ECO routed and extracted; project checks; full sign-off without the record (PASS but record),+95.7,0,+7.4 (FF),,0,5792,53.7,revc-4.rst
revc-5,2026-12-25,commit 790e726: release 1.6's layout (c36ec7b645c1),sign-off --record (PASS),+95.7,0,+7.4 (FF),,0,5792,53.7,revc-5.rst
signoff-13,2026-12-25,releases 1.0 to 1.6: make signoff of cd56e05 from a clean clone,make signoff over the seven layouts and sign-off --release of release 1.6 (PASS),+95.7,0,+7.4 (FF),,0,5792,53.7,signoff-13.rst
tall-1,2026-12-26,commit 3f31935: revision C in the tall outline (103.68 x 165.888 um),floorplan tries at placement; first routed layout; sign-off (FAIL: ir 2.50% VSS and one unbuffered scan input),+91.7,0,+6.6 (FF),12 gcell edges one track over at global route,0,5812,49.58,tall-1.rst
tall-2,2026-12-26,commits 6e852de and e665851: grid from the tall drop maps and clock-tree and scan-input fixes,eleven whole layouts; kept layout to GDS with project checks and the drop at eight bump phases (worst 2.77% at 1.25 times),+94.2 (flow),0,+9.0 (flow),,0,5873,49.93,tall-2.rst
tall-3,2026-12-26,commit e665851: release 1.7's layout (9b665d2b5e86),sign-off --record (PASS),+102.8,0,+8.8 (FF),,0,5873,49.93,tall-3.rst
signoff-14,2026-12-26,releases 1.0 to 1.7: make signoff of b939274 from a clean clone,eight layouts byte for byte; sign-off in all eight (PASS) and every project check; sign-off --release of release 1.7 (PASS),+102.8,0,+8.8 (FF),,0,5873,49.93,signoff-14.rst
revd-1,2026-12-26,revision D's RTL and bench (eco/revd) on commits 758e6da to 04b231f,bench: five tests that fail on revision C and pass on revision D; 36 hand-made mutants (30 caught),,,,,,,,revd-1.rst
revd-2,2026-12-26,revision D's layouts in both outlines on commits e8b034f to 88e3a7b,restitch fault found and mended; fifteen whole layouts judged on their clock trees; kept db9f4e5f06ce and 7f847ae368d8,+81.0 / +95.3 (sign-off),0,+8.6 / +11.4 (FF),,0,5823 / 5884,49.64 / 50.00,revd-2.rst
revd-3,2026-12-26,commit 88e3a7b (layouts) and 04b231f (bench): releases 1.8 and 1.9,sign-off --record of both (PASS) and of the final bench (PASS); project checks with listed misses,+81.0 / +95.3,0,+8.6 / +11.4 (FF),,0,5823 / 5884,49.64 / 50.00,revd-3.rst
signoff-15,2026-12-26,commit 055cbc6: the eight layouts of make signoff from a clean clone; --release of releases 1.8 and 1.9,eight layouts byte for byte; sign-off --release of both (PASS),+81.0 / +95.3,0,+8.6 / +11.4 (FF),,0,5823 / 5884,49.64 / 50.00,signoff-15.rst
