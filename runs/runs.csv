run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
bank_floorplan_grid,floorplan (grid step killed),,,,,,,bank_floorplan_grid.rst
bank_detail_place,global placement (detailed placement failed),,,,,,,bank_detail_place.rst
bank_place_shift,detailed placement (shift unconstrained),-1540 (shift),-4349 (shift),11.1,,,1631,bank_place_shift.rst
bank_place,detailed placement,0,0,11.4,,,1635,bank_place.rst
ray_grid_width,floorplan (grid step stopped: M4 strap width),,,,,,,vhm_ray_place.rst
ray_grid_channels,floorplan (grid step stopped: M4 strap channels),,,,,,,vhm_ray_place.rst
ray_place_points575,detailed placement (points ports below the partition budget),-14.5,-79.3,12.7,,,6250,vhm_ray_place.rst
ray_place,detailed placement,-36.1,-274.8,12.7,,,6248,vhm_ray_place.rst
top_place_first,detailed placement (48 unconstrained endpoints),0,0,17.6,,,3511,vhm_top_place.rst
top_place_tied,detailed placement,0,0,17.8,,,3511,vhm_top_place.rst
top_place,detailed placement,0,0,15.9,,,3512,vhm_top_place.rst
bank_cts,clock tree (both corners),0,0,14.3,,,1777,bank_clock_tree.rst
bank_grt,global route,0,0,14.6,0,,1787,bank_clock_tree.rst
bank_route_first,sign-off (6 checks failed),184,0,8.1,0,0,1787,bank_route.rst
bank_route_second,sign-off (netlist unreadable: name clash),,,,0,0,1809,bank_route.rst
bank_route,sign-off (crossings and record open),180,0,9.4,0,0,1809,bank_route.rst
ray_clock_tree,clock tree (placement parasitics; func slow/fast),4.4,0,11.0,,,6572,vhm_ray_route.rst
ray_global_route,global route (flow SDC),0.1,0,15.0,0,,6660,vhm_ray_route.rst
ray_route,detailed route and GDS (flow SDC; final report),22.6,0,2.6,0,0,6660,vhm_ray_route.rst
top_clock_placed_views,clock tree (stopped in DPL-0036: block views from placed databases),,,,,,,vhm_top_route.rst
top_clock_hold_limit,clock tree (stopped in RSZ-0060 at 4884 hold buffers),,,-86.2,,,,vhm_top_route.rst
top_clock_tree,clock tree (placement parasitics; flow SDC),151.0,0,6.3,,,4776,vhm_top_route.rst
top_global_route,global route (flow SDC),92.4,0,5.8,0,,4776,vhm_top_route.rst
ray_signoff,sign-off (structure crossings record failed),22.6,0,9.5,0,0,6596,vhm_ray_route.rst
top_detail_route,detailed route (stopped in the second pass: 3416 markers),,,,0,3416,4776,vhm_top_route.rst
ray_signoff,sign-off (SIGNOFF PASS; recorded),22.6,0,9.5,0,0,6596,vhm_ray_route.rst
bank_signoff,sign-off (SIGNOFF PASS; recorded),180,0,9.4,0,0,1809,bank_route.rst
top_detail_route_8,detailed route to GDS (final report; flow SDC),121.7,0,-9.9,0,0,4776,vhm_top_route.rst
top_signoff_timing,sign-off timing and layout on the final database,188.2,0,-10.7,,0,4526,vhm_top_route.rst
top_route_repair,repair on the routed database (stopped in DRT-1231: 1002 markers after the second pass),,,,,1002,,vhm_top_route.rst
top_signoff,sign-off (SIGNOFF FAIL: hold -10.7 ps; slew; port skew; crossings; record),188.2,0,-10.7,,0,4526,vhm_top_route.rst
ray_rebuild_signoff,RAY rebuilt from its floorplan; sign-off (SIGNOFF PASS; record matches),22.6,0,9.5,0,0,6596,vhm_top_eco.rst
top_eco_first_try3,ECO on the first routed top; sign-off slack/clocks/electrical (hold -18.6 ps at FF; slew and port skew met),189.8,0,-18.6,,0,,vhm_top_eco.rst
top2_cts,top rebuilt: clock tree (flow SDC),86.4,0,2.9,,,,vhm_top_eco.rst
top2_grt,top rebuilt: global route with hold repair past the buffer limit,27.0,0,9.8,0,,,vhm_top_eco.rst
top2_route,top rebuilt: detailed route (final report; flow SDC),49.9,0,-15.1,0,0,,vhm_top_eco.rst
top2_eco_partial,ECO on the rebuilt top routing changed nets only (stopped in DRT-1231 in three tries),,,,,670,,vhm_top_eco.rst
top2_eco_round1,ECO round 1 on the rebuilt top (319 hold and 4 slew buffers; every wire routed again; flow timing),40.0,0,-16.5,,0,,vhm_top_eco.rst
top2_eco_round2,ECO round 2 (15 hold buffers; changed nets only; stopped in DRT-1231 after 750 and 576 markers),,,,,576,,vhm_top_eco.rst
top2_eco_swap,ECO on the rebuilt top: round 1 as top2_eco_round1; round 2 five threshold-voltage swaps; whole sign-off (clock-pin slew 80.1 ps at TT on one register),34.8,0,3.3,0,0,4587.3,vhm_top_eco.rst
top3_eco,ECO with clock-pin buffers: round 1 (1 clock-pin; 4 slew and 319 hold buffers; every wire routed again); round 2 five swaps; whole sign-off (SIGNOFF PASS; recorded),34.2,0,3.2,0,0,4587.5,vhm_top_eco.rst
top3_signoff_check,final top: whole sign-off after --record (SIGNOFF PASS; 30 passed; record matches),34.2,0,3.2,0,0,4587.5,vhm_top_eco.rst
top3_swap_margin6,swap round at a 6 ps hold margin on top3_eco's routed round (10 swaps; flow timing; flat check -1.9 ps at SS; not kept),38.5,0,6.0,0,0,,vhm_top_eco.rst
top_tree_stock_blocks_off,clock tree trial: stock tree with the blocks' pins off (flow estimate; top registers 346 to 460 ps at SS),,,,,,,vhm_top_clock.rst
top_tree_trunk_taps,clock tree trial: own trunk and region taps (top registers 270 to 519 ps before balance; dropped),,,,,,,vhm_top_clock.rst
top_tree_branches,clock tree trial: block branches by depth and leaf balance (7151 hold buffers),133.8,0,8.9,,,,vhm_top_clock.rst
top_tree_restitch,clock tree trial: and chains stitched along the tree (852 hold buffers),134.0,0,10.0,,,,vhm_top_clock.rst
top_tree_route_trial,trial route of the branched tree without the restitch (old views; setup -711.8 at global route on a merge output with a 110 um scan hop),-460.4,-1239.3,,0,,,vhm_top_clock.rst
bank_rebuild_signoff,BANK rebuilt from synthesis; sign-off (SIGNOFF PASS; record matches),180,0,9.4,0,0,1809,vhm_top_clock.rst
ray_rebuild_signoff,RAY rebuilt from synthesis; sign-off (SIGNOFF PASS; record matches),22.6,0,9.5,0,0,6596,vhm_top_clock.rst
top4_cts,top rebuilt from synthesis with the new tree and derated views: clock tree (flow estimate; 1444 hold buffers),214.3,0,10.0,,,,vhm_top_clock.rst
top4_grt,top4: global route with hold repair (flow estimate),198.4,0,7.8,0,,,vhm_top_clock.rst
top4_route,top4: detailed route to the final report (flow SDC); sign-off parasitics failed on 184 nets named after their buffers,227.3,0,-9.0,0,0,3896,vhm_top_clock.rst
top5_grt,top5 (nets renamed; hop buffers beside the launching flop) from the clock tree: global route with hold repair (flow estimate),190.5,0,7.5,0,,,vhm_top_clock.rst
top5_route,top5: detailed route (final report 217.8 / +0.2 ps); sign-off slack clocks parasitics pass and electrical fails on 8 slew pins (sign-off figures),200.9,0,1.0,0,0,3909,vhm_top_clock.rst
top5_eco,"top5: ECO stage (routed round: 29 cells; every wire routed again, 0 markers; swap round: no swap needed; flow extraction)",227.9,0,8.5,0,0,,vhm_top_clock.rst
top5_signoff,top5 after its ECO: whole sign-off with --record (SIGNOFF PASS; 29 passed),200.3,0,9.4,0,0,3911.5,vhm_top_clock.rst
clean_bank_signoff,clean make signoff from an empty build: BANK whole sign-off (SIGNOFF PASS; 29 passed; record matches),180.4,0,9.4,0,0,1809.2,clean_rebuild.rst
clean_ray_signoff,clean make signoff from an empty build: RAY whole sign-off (SIGNOFF PASS; 29 passed; record matches),22.6,0,9.5,0,0,,clean_rebuild.rst
clean_top_signoff,clean make signoff from an empty build: top (late-leaf branches) whole sign-off (SIGNOFF FAIL: electrical on one scan_out buffer at 337.7 ps; 29 passed; record matches),200.5,0,7.4,0,0,3879.0,clean_rebuild.rst
eco_bank_patch,"revision 2 patch of the BANK against its routed database (1,745 cells to add; 1,196 removed; 0 base cells moved)",,,,,,,clean_rebuild.rst
eco_ray_patch,revision 2 patch of RAY against its routed database (806 cells to add; 321 removed),,,,,,,clean_rebuild.rst
eco_bank_route,"revision 2 ECO of the BANK: 1,745 cells placed (base cells locked; 0 moved); full detailed route stopped at iteration 6 with 957 markers (6 to 7 minutes an iteration)",,,,,957,,clean_rebuild.rst
top_fix1,top of the clean rebuild from its ECO stage with the port-buffer fix: sign-off stopped after electrical failed on a clock gate enable at 322.3 ps (slack and 20 other checks passed),,,,0,,,clean_rebuild.rst
top_fix2,top of the clean rebuild from its ECO stage with a 10% slew margin in the routed round: whole sign-off (SIGNOFF PASS; 30 passed; record matches),199.0,0,7.4,0,0,3879.8,clean_rebuild.rst
eco_bank_patch3,"revision 2 patch of the BANK with counterexamples, rectification and area mapping (1,408 cells to add; 1,120 removed; 1,598 pins of 961 base cells moved to other nets)",,,,,,,revision2_eco.rst
eco_ray_patch3,"revision 2 patch of RAY with counterexamples, rectification and area mapping (484 cells to add; 111 removed; 218 pins of 149 base cells moved to other nets)",,,,,,,revision2_eco.rst
eco_top_patch,revision 2 patch of the top (13 cells to add; 8 removed; 8 pins of 5 base cells moved),,,,,,,revision2_eco.rst
eco_ray_route3,"revision 2 ECO of RAY (484 cells; base cells locked, 0 moved): every wire routed again to 0 DRC markers; stopped by its timing check (setup -339.6 ps at SS, hold -89.5 ps at SS and -78.4 ps at FF; 171 SE pins over 320 ps)",-339.6,,-78.4,,0,,revision2_eco.rst
eco_bank_route3,"revision 2 ECO of the BANK (1,408 cells; 0 base cells moved): full detailed route stopped after 3 iterations at 3,337 markers",,,,,3337,,revision2_eco.rst
eco_ray_route4,"revision 2 ECO of RAY with the route stage's repair, area-mapped patch (484 cells and 118 from the repair): 0 DRC markers; setup -29.4 ps at SS on the dropped-point counter",-29.4,,,,0,,revision2_eco.rst
eco_bank_route4,"revision 2 ECO of the BANK with the route stage's repair, area-mapped patch (1,408 cells and 173 from the repair): stopped after 7 passes at 1,833 markers",,,,,1833,,revision2_eco.rst
eco_ray_route5,"revision 2 ECO of RAY with the route stage's repair, delay-mapped patch (558 cells and 132 from the repair): 0 DRC markers; setup -9.4 ps at SS; 74 pins over the slew limit",-9.4,,,,0,,revision2_eco.rst
clean2_bank_signoff,second clean make signoff from an empty build: BANK whole sign-off (SIGNOFF PASS; 30 passed with rebuilt; record matches),180.4,0,9.4,0,0,1809.2,clean_rebuild2.rst
clean2_ray_signoff,second clean make signoff from an empty build: RAY whole sign-off (SIGNOFF PASS; 30 passed with rebuilt; record matches),22.6,0,9.5,0,0,,clean_rebuild2.rst
clean2_top_signoff,second clean make signoff from an empty build: top whole sign-off (SIGNOFF PASS; 30 passed; record matches; database equal to top_fix2's),199.0,0,7.4,0,0,3879.8,clean_rebuild2.rst
eco_bank_repair1,"revision 2 of the BANK with the spread placement and the repair stage (1,743 + 194 + 26 cells): 0 markers, setup +25.2 ps; sign-off FAIL on routing and DRC, the database written after an in-session extraction had lost the router's minimum-area patches",25.2,,9.9,,0,,revision2_eco.rst
eco_ray_repair1,"revision 2 of RAY with the spread placement and the repair stage (558 + 138 + 10 cells): stopped by the stage's check at -32.2 ps on scan_en to a ring_clk SE pin in the flow's constraints (+23.5 ps in function mode)",-32.2,,8.7,,0,,revision2_eco.rst
eco_ray_signoff1,"revision 2 of RAY as eco_ray_repair1 with setup judged in function mode: SIGNOFF FAIL on clocks (11 clock pins up to 82.3 ps at TT), electrical (9 ports without buffer) and rtl",23.5,,8.7,,0,6678.4,revision2_eco.rst
eco_bank_signoff,"revision 2 of the BANK (1,743 + 192 + 20 cells, 0 moved, 1 resized; registers beside their leaf): SIGNOFF OPEN, 28 checks pass, cells_added 1,955 open",6.2,,9.0,,0,1892.8,revision2_eco.rst
eco_ray_signoff,"revision 2 of RAY (558 + 121 + 11 cells, 2 moved, 3 resized; registers beside their leaf, port loads behind the buffers): SIGNOFF OPEN, 28 checks pass, cells_added 690 and rtl open",25.6,,6.6,,0,,revision2_eco.rst
eco_top_signoff,"revision 2 of the top on the blocks' revision 2 views (13 + 3 cells, 0 moved; every wire routed again, 0 markers; routed repair changed nothing): SIGNOFF OPEN, 29 checks pass, levels open through the blocks' reports",198.0,,1.4,,0,,revision2_eco.rst
release_bank,"signoff run --release on the base BANK: SIGNOFF PASS, 30 checks, record 18 of 18",180.4,,9.4,,0,1809.2,revision2_eco2.rst
release_ray,"signoff run --release on the base RAY: SIGNOFF PASS, 30 checks, record 18 of 18",22.6,,9.5,,0,6596.2,revision2_eco2.rst
release_top,"signoff run --release on the base top: SIGNOFF PASS, 30 checks, record 18 of 18",199.0,,7.4,,0,3879.8,revision2_eco2.rst
eco9_bank_signoff,"revision 2 of the BANK built again (same patch, 1,743 + 192 + 20 cells, 0 moved, 1 resized) with its views committed: SIGNOFF OPEN, 29 checks pass (rebuilt included), cells_added 1,955 open",6.2,,9.0,,0,1892.7,revision2_eco2.rst
eco9_ray_signoff,"revision 2 of RAY with 11 base registers renamed as the revision 2 synthesis names them (558 + 121 + 11 cells, 2 moved, 3 resized): SIGNOFF OPEN, 29 checks pass (rtl and rebuilt included), cells_added 701 open",25.6,,6.6,,0,6677.4,revision2_eco2.rst
eco9_top_signoff,"revision 2 of the top on the eco9 blocks' views (13 + 3 cells, 0 moved; every wire routed again but the 1,207 untouched clock nets, 0 markers): SIGNOFF OPEN, 29 checks pass, levels open through the blocks' reports; own clock check still 20.1 to 20.3 ps at the BANKs' clk pins",198.1,,8.0,,0,3880.3,revision2_eco2.rst
eco9b_bank,"revision 2 of the BANK keeping the wires of its 2 clock port nets (1,743 + 192 + 20 cells, 0 markers): its view's clk pin 12.84 fF (base 11.84, eco9 12.75), coupling of the clk net 2.8 fF at SS (base 1.3); not signed off, not taken to the top",5.8,,5.7,,0,,revision2_eco2.rst
eco10_bank,"revision 2 of the BANK with six times the spacing on M5 and M6 for its clock port nets (1,743 + 192 + 20 cells added, 1 resized, 0 moved, 0 markers): clk net coupling 1.72 fF at SS (eco9 2.62), its view's clk pin 12.41 fF (eco9 12.75)",4.6,,6.3,,0,1892.7,revision2_eco3.rst
eco10_bank_signoff,"signoff run on eco10_bank with its views committed: SIGNOFF OPEN, 29 checks pass (rebuilt included), cells_added open",4.6,,6.3,,0,1892.7,revision2_eco3.rst
clean3_bank_signoff,"third clean rebuild, base BANK: SIGNOFF PASS, 29 checks (no lock in the clone), record matching; database equal to the second clean rebuild's",180.4,,9.4,,0,1809.2,clean_rebuild3.rst
clean3_ray_signoff,"third clean rebuild, base RAY: SIGNOFF PASS, 29 checks, record matching; database equal to the second clean rebuild's",22.6,,9.5,,0,6596.2,clean_rebuild3.rst
clean3_top_signoff,"third clean rebuild, base top: SIGNOFF PASS, 29 checks, record matching; database equal to run top_fix2's",199.0,,7.4,,0,3879.8,clean_rebuild3.rst
clean3_bank_eco_signoff,"third clean rebuild, revision 2 of the BANK: SIGNOFF OPEN, 29 checks pass (rebuilt, record), cells_added 1,955 open; database equal to eco10_bank's",4.6,,6.3,,0,1892.7,clean_rebuild3.rst
clean3_ray_eco_signoff,"third clean rebuild, revision 2 of RAY: SIGNOFF OPEN, 29 checks pass (rtl, rebuilt, record), cells_added 701 open; database equal to eco9_ray's",25.6,,6.6,,0,6677.4,clean_rebuild3.rst
clean3_top_eco_signoff,"third clean rebuild, revision 2 of the top on the eco10 BANK views (13 + 3 cells, 0 moved): SIGNOFF OPEN, 29 checks pass (record), levels open through the blocks' reports; make signoff-own-eco passes every script, BANK clk pins 19.4 to 19.9 ps at SS",198.1,,8.0,,0,3880.3,clean_rebuild3.rst
eco11_ray,"ECO of RAY's revision 2 with base reuse, area mapping and the crossing rules (commit 8bb8a18): patch 406, repair 52 and 17, 0 markers; function-mode setup at SS, hold at FF with scan_en free",24.4,,2.8,,0,,revision2_eco4.rst
eco11_ray_signoff,"revision 2 of RAY: SIGNOFF PASS, 30 checks; cells_added 486 of 500, cells_moved_pct 0.014",24.4,,5.2,,0,6668.0,revision2_eco4.rst
release_ray_eco,"signoff run --release on RAY's revision 2: SIGNOFF PASS, 31 checks, record 19 of 19",24.4,,5.2,,0,6668.0,revision2_eco4.rst
eco11_bank_signoff,"revision 2 of the BANK built again at 8bb8a18, database equal to eco10_bank's: SIGNOFF OPEN, 29 checks pass, cells_added 1,955 open",4.6,,6.3,,0,1892.7,revision2_eco4.rst
eco11_top,"ECO of the top's revision 2 on the eco11 RAY view: patch 13, repair 3 and 0, 0 moved, 0 markers",245.4,,2.5,,0,,revision2_eco4.rst
eco11_top_signoff,"revision 2 of the top on the eco11 views: SIGNOFF OPEN, 29 checks pass, levels open through the BANK's report; worst hold scan_in[7] to RAY's scan_in[3]",199.1,,3.5,,0,3880.3,revision2_eco4.rst
clean4_bank_signoff,"fourth clean rebuild, base BANK: SIGNOFF PASS, 29 checks (no lock in the clone), record matching; database equal to the project's",180.4,,9.4,,0,1809.2,clean_rebuild4.rst
clean4_ray_signoff,"fourth clean rebuild, base RAY: SIGNOFF PASS, 29 checks, record matching; database equal to the project's",22.6,,9.5,,0,6596.2,clean_rebuild4.rst
clean4_top_signoff,"fourth clean rebuild, base top: SIGNOFF PASS, 29 checks, record matching; database equal to run top_fix2's",199.0,,7.4,,0,3879.8,clean_rebuild4.rst
clean4_bank_eco_signoff,"fourth clean rebuild, revision 2 of the BANK: SIGNOFF OPEN, 29 checks pass (rebuilt, record), cells_added 1,955 open; database equal to eco10_bank's",4.6,,6.3,,0,1892.7,clean_rebuild4.rst
clean4_ray_eco_signoff,"fourth clean rebuild, revision 2 of RAY: SIGNOFF PASS, 30 checks (rebuilt, record), cells_added 486, moved 0.014%; database equal to eco11_ray's",24.4,,5.2,,0,6668.0,clean_rebuild4.rst
clean4_top_eco_signoff,"fourth clean rebuild, revision 2 of the top (16 cells added, 0 moved): SIGNOFF OPEN, 29 checks pass (record), levels open through the BANK's report; database equal to eco11_top's; make signoff-own-eco passes every script",199.1,,3.5,,0,3880.3,clean_rebuild4.rst
release_bank_eco,"--release on revision 2 of the BANK (eco11 database): SIGNOFF FAIL, 30 checks pass, goals fail on cells_added 1,955",4.6,,6.3,,0,1892.7,clean_rebuild4.rst
release_top_eco,"--release on revision 2 of the top (eco11 database): SIGNOFF FAIL, 30 checks pass, levels fails on the BANK's open report",199.1,,3.5,,0,3880.3,clean_rebuild4.rst
eco12_bank,"revision 2 of the BANK, trial with an RTL and patch matching shaped for the ECO (neither kept): patch 383 cells with change points and the LRU state compared on one-hot codes, routed in a scratch build, 421 cells added in sign-off's count, equiv and rtl FAIL (one-hot comparison); 486 before repair without it",3.1,,9.7,,0,,revision2_eco5.rst
eco12_bank_cut4,"revision 2 of the BANK, fourth cut of trial eco12_bank (window eviction started like any claim, change points with the LRU write enable and address, no one-hot comparison), routed in a scratch build: 394 cells added in sign-off's count (patch 357, repairs 25 and 6), 2 moved, 3 resized; equiv, rtl, frozen, structure and slack pass; not the specified revision 2, other checks not run",4.0,,8.2,,0,,revision2_eco5.rst
