run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-1,417b3f4 with local edits,global placement,-5.1,-,-,-,-,-
place-2,417b3f4 with local edits,detailed placement,33.9,0.0,-11.5,-,-,-
place-3,2d9ca0d with local edits,detailed placement,-41.8,-131.7,-15.1,not converged,-,13809
place-4,d425051 with local edits,detailed placement,77.8,0.0,-15.7,0,-,13421
place-5,858dfd4,detailed placement,77.8,0.0,-15.7,0,-,13348
place-6,de7527d,detailed placement,77.2,0.0,-15.3,0,-,12180
cts-1,de7527d,clock tree,19.7,0.0,-41.2,-,-,-
cts-2,de7527d,clock tree (RSZ-0060),-,-,-,-,-,-
cts-3,de7527d,clock tree (RSZ-0060),-,-,-,-,-,-
cts-4,de7527d,clock tree,31.3,0.0,11.7,-,-,-
route-1,de7527d,global route (stopped),-,-,-,not converged,-,-
route-2,de7527d,global route,6.1,0.0,9.8,0,-,13423
route-3,de7527d,detailed route,-26.8,-26.8,-26.1,0,6,13419
eco-1,de7527d,ECO detailed route (stopped),-,-,-,-,2349168,-
signoff-1,de7527d,sign-off (routed database without ECO),-26.8,-26.8,-231.8,0,18,13334
route-4,5e4897a,detailed route (commit 8fc8659),12.1,0.0,-5.3,0,0,-
eco-2,5e4897a,ECO detailed route (stopped in its third iteration),-,-,-,-,5618,-
ir-1,5e4897a,static drop of the first grid on the routed database; the new grid on the same database,-,-,-,0,-,-
route-5,5e4897a,detailed route with the grid of ir-1 (commit ae8393e),27.4,0.0,-1.4,0,0,13662
eco-3,5e4897a,ECO round on route-5,27.6,0.0,9.8,0,0,13691
signoff-2,5e4897a,sign-off from a clean checkout (final database after eco-3),27.6,0.0,9.8,0,0,13691
cts-5,5e4897a,clock tree with leaf buffers moved to their flops; judged at global route,38.4,0.0,9.7,0,-,13609
route-6,5e4897a,detailed route of the cts-5 tree (clock slew 54.2 ps at TT),25.5,0.0,-3.8,0,0,-
signoff-3,5e4897a,sign-off of the cts-5 tree (final database after its ECO round),24.6,0.0,9.3,0,0,-
eco-7,5e4897a,ECO stage with long routed wires split; on the route-6 database,24.8,0.0,9.4,0,0,-
signoff-4,5e4897a,clean-checkout make signoff at 3daa386 (SIGNOFF PASS),24.8,0.0,9.4,0,0,-
release-1.0,5e4897a,signoff-4 database with --release (SIGNOFF PASS) and every view read back,24.8,0.0,9.4,0,0,-
eco-8,5e4897a,planted ECO case on the signoff-4 database (routed in the first pass) and replay of the first ECO round (DRT-1231 recovered; 470 markers left),14.4,-,-6.1,-,470,-
signoff-5,5e4897a,clean-checkout make signoff at aa1a490 (SIGNOFF PASS; netlist and DEF equal signoff-4),24.8,0.0,9.4,0,0,-
release-1.0.1,5e4897a,signoff-5 database with --release (SIGNOFF PASS) and every view read back,24.8,0.0,9.4,0,0,-
analysis-1,5e4897a,measurements on the signoff-4 database for release 1.1,24.8,0.0,9.4,-,-,-
hold-1,5e4897a,global route from the release 1.0.1 stitched database: BUFx12f macro clock buffers, scan order by leaf net, split hold margins (6330 hold cells),50.6,0.0,5.2,0,-,13224
hold-2,5e4897a,global route as hold-1 with the macro clock fed one level up (4282 hold cells; utilization 52.6%),49.8,0.0,5.6,0,-,13073
hold-3,5e4897a,synthesis to global route with the core one step lower (221.4 x 110.16 um) and hold-2's settings (4943 hold cells),71.1,0.0,5.3,0,-,13093
hold-4,5e4897a,clock tree and global route on the hold-3 stitched database with the macro clock fed two levels up (3631 hold cells),39.5,0.0,5.0,0,-,12997
signoff-6,5e4897a,clean-checkout make signoff at 8f4553e (SIGNOFF PASS; 3804 hold cells against 10860),74.6,0.0,9.9,0,0,12927.5
release-1.1,5e4897a,signoff-6 database with --release (SIGNOFF PASS) and every view read back (Liberty early clock-to-output a listed miss),74.6,0.0,9.9,0,0,12927.5
hold-5,5e4897a,release 1.1 stitched database with the macro clock fed three levels up; routed and ECO (2906 hold cells; not signed off),57.5,0.0,9.9,0,0,-
signoff-7,5e4897a,clean-checkout make signoff at d708abd (SIGNOFF PASS; 2906 hold cells against 10860),78.7,0.0,3.3,0,0,12860.3
release-1.1.1,5e4897a,signoff-7 database with --release (SIGNOFF PASS) and every view read back (Liberty early clock-to-output a listed miss),78.7,0.0,3.3,0,0,12860.3
signoff-8,5e4897a,clean-checkout make signoff at 4a05c16 (SIGNOFF PASS; release 1.1.1's 6_final.v and 6_final.def),78.7,0.0,3.3,0,0,12860.3
release-1.1.2,5e4897a,signoff-8 database with --release (SIGNOFF PASS); early and late timing models read back at every corner with no arc outside its bound,78.7,0.0,3.3,0,0,12860.3
eco-9,5e4897a,planted ECO cases on release 1.1.1's layout: 40 and 451 cells without free sites and a pin under an obstruction; each routed clean in its first pass (recovery passes not reached),57.3,0.0,9.8,0,0,-
signoff-9,745d0e6,make signoff at db437e0 in the repository's checkout from an empty build folder (SIGNOFF PASS; 3913 hold cells; functional-only class over half of release 1.0's),43.3,0.0,5.9,0,0,12936.5
release-1.2,745d0e6,signoff-9 database with --release (SIGNOFF PASS); hand-off views read back with no failure; checks-bad and readback-bad all failed,43.3,0.0,5.9,0,0,12936.5
tree-1,745d0e6,clock tree stage on release 1.2's stitched database: tree builder's delay buffers removed and every branch raised to the latest by BUFx4 chains (3873 functional hold cells in the first pass; stopped),-,-,-,-,-,-
tree-2,745d0e6,tree-1 with the wide clock gates cloned (2968 functional hold cells in the first pass; stopped),-,-,-,-,-,-
tree-4,745d0e6,clock gates moved onto the register tree (median register 756.5 ps at SS; stopped),-,-,-,-,-,-
hold-6,745d0e6,clock tree and global route on release 1.2's stitched database with clock gates over 300 registers cloned (3073 functional hold cells),39.0,0.0,4.95,0,-,12970
hold-7,745d0e6,clock tree and global route on release 1.2's stitched database with macro clock pins under 65 ps fed one level up (2866 functional hold cells),31.4,0.0,5.95,0,-,12958
hold-8,745d0e6,hold-6 and hold-7 together (2729 functional hold cells at global route),32.6,0.0,5.37,0,-,12944
hold-9,745d0e6,hold-8 with clock gates over 150 registers cloned in groups of 120 (2692 functional hold cells at the tree stage; stopped),-,-,-,-,-,-
signoff-10,745d0e6,make signoff at 67d7bd8 on hold-8's clock tree and global route databases (SIGNOFF PASS; 3061 hold cells; functional-only class 2792),58.8,0.0,8.2,0,0,12872.5
signoff-11,745d0e6,make signoff at d66e8d5 in a fresh clone from an empty build folder at 8 threads (SIGNOFF PASS; every database equal to signoff-10's but the global route binary; 3061 hold cells),58.8,0.0,8.2,0,0,12872.5
release-1.3,745d0e6,signoff-11 database with --release (SIGNOFF PASS); hand-off views from signoff-11 read back with no failure; checks-bad and readback-bad all failed,58.8,0.0,8.2,0,0,12872.5
