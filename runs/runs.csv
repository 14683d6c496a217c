run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit_note
cluster_place_base,2026-12-19,cluster,6_place,-48.0,-140.0,,,,23745,14620,committed placement: no setup repair
cluster_place_repair,2026-12-19,cluster,6_place,118.7,0.0,,,,23788,14618,ports buffered and setup repaired with a 20 ps margin
cluster_sram_leaf_tap,2026-12-19,cluster,7_cts,34.2,0.0,10.0,,,,,SRAM clocks on leaf nets: 1000 of 1112 SRAM inputs missed hold before repair; 5291 hold buffers
cluster_sram_early_net,2026-12-19,cluster,7_cts,42.8,0.0,10.0,,,,15018,SRAM clocks on a tree net 100 ps early: 716 inputs missed; 3472 hold buffers
cluster_sram_root_net,2026-12-19,cluster,7_cts,48.6,0.0,10.0,,,,,SRAM clocks on the root net with one buffer: 472 inputs missed; 2826 hold buffers
cluster_sram_chain,2026-12-19,cluster,7_cts,43.6,0.0,7.0,,,,14759,SRAM clocks on repeater chains from the root: 5 inputs missed by 1.5 ps; 330 hold buffers (32 into SRAMs)
cluster_route_access,2026-12-19,cluster,9_detail_route,,,,0,,,,detailed route stopped: 2136 SRAM pins off the M4 tracks (DRT-0073); core cut to 412 rows
cluster_route_lvt_tree,2026-12-19,cluster,signoff,71.5,0.0,3.6,0,0,25849,14903,routed with an LVT clock tree: insertion 266.6 ps at SS over the 250 ps budget
cluster_route_slvt_tree,2026-12-19,cluster,signoff,43.3,0.0,6.4,0,0,25918,14892,routed with an SLVT clock tree: insertion 246.0/192.1/164.2 ps and skew 27.0/25.2/24.6 ps at SS/TT/FF
tile_place_shared_merge,2026-12-19,tile,6_place,-81.9,,,,,,,schedule SRAMs written from one shared merge of all five rows
tile_place_sram_merge,2026-12-19,tile,6_place,50.9,0.0,,,,,,each schedule SRAM merges its own row
tile_cts_sram_pairs,2026-12-19,tile,7_cts,45.7,0.0,5.8,,,,97765,SRAM clocks hung in pairs across the die on the tap and delay line: top register mean 547.1 ps against 494.0
tile_cts_sram_each,2026-12-19,tile,7_cts,86.0,0.0,5.1,,,,97891,each SRAM on its own tree net with the trunk and tap hidden: top register mean 486.3 ps against 494.0
tile_route_access,2026-12-19,tile,9_detail_route,,,,0,,,,detailed route stopped: 1335 SRAM pins off the M4 tracks (DRT-0073); SRAM row moved to y = 4.32 um
tile_route_first,2026-12-19,tile,signoff,,,-0.3,0,0,,,first tile timed by sign-off: 44 ports without a buffer; shift hold at FF -0.26 ps with the AXI registers 54 ps after the core registers
tile_route_ports,2026-12-19,tile,signoff,158.4,0.0,8.9,0,0,20892,98229,ports buffered and an SLVT delay line: slack electrical and clocks pass; flat shift hold at FF -9.1 ps on axi_rdata[3]
tile_route_scan_out,2026-12-20,tile,signoff,164.3,0.0,4.4,0,0,19862,98161,scan_out given a 100 ps budget in func mode: slack electrical clocks and sdc pass; flat timing and clock checks pass at SS TT FF
tile_route_final,2026-12-20,tile,signoff,118.9,0.0,10.2,0,0,18268,98047,network selects by index: slack electrical clocks and sdc pass; flat shift hold at FF -4.1 ps on axi_rdata[0]; ir 4.57% and levels open from the run before
cluster_signoff_pass,2026-12-20,cluster,signoff,43.3,0.0,6.4,0,0,25918,14892,whole sign-off run: SIGNOFF PASS
tile_ir_mesh,2026-12-20,tile,signoff,142.7,0.0,8.8,0,0,,98128,east VDD strap on M9 with bumps over SRAM 4; M7 stacks at each cluster's middle; M8 and M9 straps 2.0 um; clusters at 54.3 mW: ir 1.95% VDD and 1.90% VSS (was 4.57% and 3.58% without the clusters); slack electrical clocks and sdc pass
tile_flat_axi_hold,2026-12-20,tile,flat,,,7.4,,,,98128,AXI outputs held to a 45 ps margin in repair behind the tree and on global routes: flat timing passes at SS TT FF in both modes; shift hold at FF on axi_rdata[0] +20.6 ps (was -4.1)
tile_signoff_whole,2026-12-20,tile,signoff,142.7,0.0,8.8,0,,,98128,whole run stopped in drc at 26 of 337 windows after 29 min: ir levels and 19 other checks pass; equiv and rtl open on the four rewired u_cluster_0/scan_in pins; gatesim mutants goals faults and record unjudged
tile_drc_first,2026-12-20,tile,signoff,142.7,0.0,8.8,0,623,,98128,first whole tile drc (337 of 1681 windows): M6.W.2 617 in the M5 to M8 power stacks and V7.M7.EN.1 6 at band strap ends; 139776 stock markers not judged
clean_signoff_1,2026-12-20,both,signoff,142.7,0.0,8.8,0,623,,98128,make signoff from a clean checkout of 0e1dc75: cluster SIGNOFF PASS (28 checks); tile SIGNOFF FAIL on drc (the same 623 markers) and record (no tile row yet); equiv and rtl open on the pending rows; 26 checks pass incl. gatesim and mutants
tile_grid_max_rows,2026-12-20,tile,signoff,149.8,0.0,6.2,0,0,,,M5 to M8 power stacks held to six rows of cuts: drc passes; ir 1.95% VDD 1.90% VSS unchanged
clean_signoff_2,2026-12-20,both,signoff,149.8,0.0,6.2,0,0,18607,,make signoff from a clean checkout of aa4bd92 in 77 min: cluster SIGNOFF PASS (28 checks); tile SIGNOFF OPEN (28 passed; equiv and rtl open on the four rewired u_cluster_0/scan_in pins); own checks pass and fail on their damaged inputs
tile_scan_enable_repair,2026-12-20,tile,signoff,172.3,0.0,9.0,0,,18502,,restitched tile: 38 scan enable pins at 355 ps slew (limit 320) until the repairs ran with scan_en free; electrical and slack pass
clean_signoff_3,2026-12-20,both,signoff,172.3,0.0,9.0,0,0,18502,,make signoff from a clean checkout of b63935e in 86 min: SIGNOFF PASS for cluster (29 checks) tile (30) cluster_b (30) and tile_b (31); tile_b setup +40.9 ps hold +8.7 ps; 270 cells added and 0 moved by the tile changes; every own check and the three equivalence proofs pass
release_1_0,2026-12-20,both,release,172.3,0.0,9.0,0,0,18502,,make release on the clean build of b63935e in 70 min: SIGNOFF PASS under the release bars for cluster tile cluster_b and tile_b
grade_cluster_run1,2026-12-20,cluster_1g,final,28.1,0.0,6.6,0,,27521,,A's netlist and settings at 1.0 ns: flow setup at SS and hold at FF; SLVT 27.8%; 151 hold buffers on SRAM inputs (A 32); launch clock at FF 116.1 earliest 126.8 mean (A 122.2 128.7)
grade_cluster_run2,2026-12-20,cluster_1g,final,26.6,0.0,2.6,0,,27205,,cells that feed only SRAM inputs held from the setup repair: launch clock 105.3 / 117.2 ps and 181 SRAM hold buffers; failed review G4
grade_cluster_run3,2026-12-20,cluster_1g,final,24.7,0.0,5.7,0,,27059,,launch leaves under 128.7 ps at FF delayed in two rounds (75 leaves): launch clock 122.5 / 129.3 ps and 69 SRAM hold buffers; insertion 250.7 ps at SS over the cluster's 250
grade_cluster_run4,2026-12-20,cluster_1g,final,45.2,0.0,4.0,0,,27635,,and no delay on a leaf past 228 ps at SS (60 leaves): launch clock 122.3 / 131.2 ps; 86 SRAM hold buffers; insertion 247.2 ps; the grade's cluster
grade_tile_run1,2026-12-20,tile_1g,final,77.9,0.0,4.2,0,,,,A's settings with cluster run 1: top flow setup and hold; flat +61.6 ps at SS
grade_tile_run2,2026-12-20,tile_1g,final,80.8,0.0,13.5,0,,,,with cluster run 4: flat +55.9 ps at SS and +6.9 ps hold at FF; read data +118.7 ps in the base
grade_b_run1,2026-12-20,tile_b_1g,eco1,,,,,,,,failed: no single cell read all four fetch stage registers (repair had buffered stage_valid[2]); the gate binding now looks through buffers
grade_b_run2,2026-12-20,tile_b_1g,final,-84.0,-514.6,6.7,,,,,both changes on tile run 2: request address through the new decode to the new breakpoint registers on x1 cells; read data -47.4 ps
grade_tile_run3,2026-12-20,tile_1g,final,90.9,0.0,13.6,0,,17837,,base repaired with revision B's margin (read data 161 response 86 run 171 fetch stages 156 ps): read data +238.3 ps; the grade's tile
grade_b_run3,2026-12-20,tile_b_1g,eco1,,,,,,,,failed: the change's setup repair rebuilt a cell and the stage read a net it had removed; nets are now found by name
grade_b_run4,2026-12-20,tile_b_1g,final,90.6,0.0,7.2,,,18070,,change cells sized for setup in the change stage: read data +112.3 ps; 266 added 33 removed 0 moved
grade_signoff_records,2026-12-20,grade,signoff,105.0,0.0,7.3,0,0,17837,,record runs: SIGNOFF PASS for cluster_1g (28 checks) tile_1g (29) cluster_b_1g (29) tile_b_1g (30); cluster setup +37.1 ps hold +5.7 ps; tile setup +105.3 ps hold +8.5 ps; drop 0.43% and 2.17%
clean_signoff_4,2026-12-20,both grades,signoff,102.6,0.0,7.3,0,0,17837,,make signoff from a clean checkout of 704c1c7 in 186 min: SIGNOFF PASS for cluster (29 checks) tile (30) cluster_b (29) tile_b (30) cluster_1g (29) tile_1g (30) cluster_b_1g (30) tile_b_1g (31); B at 900 MHz recorded again (tile setup +102.6 ps); every own check the drop-in check and the six equivalence proofs pass; hand-off of both grades built
release_1_1,2026-12-20,both grades,release,102.6,0.0,7.3,0,0,17837,,make release on the clean build of 704c1c7 in 141 min: SIGNOFF PASS under the release bars for cluster tile cluster_b tile_b cluster_1g tile_1g cluster_b_1g and tile_b_1g; figures equal those of clean_signoff_4
clean_signoff_5,2026-12-21,both grades,signoff,48.8,0.0,4.3,0,0,18762,,make GRADE=1g signoff-grade from a clean checkout of a7f2812 in 89 min: SIGNOFF PASS with records renewed for cluster_1g (28 checks) tile_1g (29) cluster_b_1g (29) tile_b_1g (30) tile_c_1g (30); spare cells 264 in the cluster and 266 at the top; revision C 0 cells added removed or moved and 88 nets rerouted; every own check and the spare inventory pass; four change proofs pass; hand-off a_1g b_1g c_1g; then make GRADE= signoff-grade on the same checkout in 58 min: SIGNOFF PASS for cluster tile cluster_b tile_b against their records; all nine configurations in 147 min
release_1_2,2026-12-21,both grades,release,48.8,0.0,4.3,0,0,19002,,make release on the clean build of a7f2812 in 113 min: SIGNOFF PASS under the release bars for cluster tile cluster_b tile_b cluster_1g tile_1g cluster_b_1g tile_b_1g and tile_c_1g (tile_c_1g 31 checks); figures equal those of clean_signoff_5
revision_d_2,2026-12-21,tile_d_1g,finish,-320.9,,11.7,0,,19002,,metal-only change on revision C: the request decode read aborted or a pending reset through two OR2 and a weak NOR2 across 70 um; proof inconclusive (a shared term kept on aborted)
revision_d_6,2026-12-21,tile_d_1g,finish,39.1,0.0,11.7,0,0,19002,,metal-only change on revision C with 19 spares (3 flops): later reset stages and aborted from spare flops a cycle ahead; 0 cells added removed resized or moved; 58 nets rerouted; proof EQUIVALENT; sign-off on the working build 29 of 30 checks (levels needs the cluster's own run on the same build)
clean_signoff_6,2026-12-21,both grades,signoff,39.1,0.0,4.3,0,0,19002,,make signoff from a clean checkout of 2aa9e85 in 333 min on 14 cores: SIGNOFF PASS for cluster (29 checks) tile (30) cluster_b (30) tile_b (31) cluster_1g (29) tile_1g (30) cluster_b_1g (30) tile_b_1g (31) tile_c_1g (31) and tile_d_1g (31) against their records; release 1.2 checksums 27 of 27 equal and the comparison failing on one changed byte; five change proofs EQUIVALENT; every own check and the spare inventory pass; revision C misses as listed; hand-off a b a_1g b_1g c_1g d_1g; make release not run
revision_d_7,2026-12-22,tile_d_1g,finish,-22.5,,,0,,19002,,metal-only change with aborted set at the start of every rst_n pulse with the request seen: the core reset reached aborted through three gates from islands 58 to 81 um away and the answer's void lost the engine's OAI22 (response -1.7 ps); flow extraction
revision_d_8,2026-12-22,tile_d_1g,finish,9.4,,,0,,19002,,core reset into aborted through its last gate alone and the new gates taken last; the start term's NAND2 loaded the synchronized net's BUFx2 to 29.6 fF (read data 9.4 ps); flow extraction
revision_d_9,2026-12-22,tile_d_1g,finish,15.5,,,0,,19002,,start term read from reset_early; blocked_late_n's data through five gates across three islands (spare flops 15.5 ps); flow extraction
revision_d_10,2026-12-22,tile_d_1g,finish,30.6,0.0,12.2,0,,19002,,blocked stage on an OAI22 of its own without the start term; 25 spares (4 flops) of 8 islands; 0 cells added removed resized or moved; 62 nets rerouted; proof EQUIVALENT; flow extraction
signoff_7,2026-12-22,both grades,signoff,38.5,0.0,4.3,0,0,19002,,sign-off of 736edc7 on the working build (empty at the start) with the SRAM's setup and hold checks derated: the sign-off command one configuration at a time with --record from 23:45 to 04:48 on 12 cores: SIGNOFF PASS cluster (28 checks and record) tile (29) cluster_b (29) tile_b (30) cluster_1g (28) tile_1g (29) cluster_b_1g (29) tile_b_1g (30) tile_c_1g (30) tile_d_1g (30); only tile_d_1g's figures moved; first runs of cluster_b and tile_b failed before revision B's sources were made; release 1.2 checksums 27 of 27; eight change proofs EQUIVALENT; every own check and the spare inventory pass; SRAM input slack worst +10.8 ps hold at FF; hand-off a b a_1g b_1g c_1g d_1g
