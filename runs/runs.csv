run,block,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,record
t1-synth,sse_tile,uncommitted RTL of 06:40,synthesis,-82,,,,,15574,117027,tile_first_synthesis.rst
t1-synth-price07,sse_tile,uncommitted RTL of 06:47,synthesis,-56,,,,,15887,121283,tile_first_synthesis.rst
t1-floorplan,sse_tile,uncommitted RTL of 06:40,2_floorplan,-130.6,-18243,-10.1,,,16941,119729,tile_first_layout.rst
t1-place,sse_tile,uncommitted RTL of 06:40,3_place,-61.6,-58207,2.1,,,16976,128852,tile_first_layout.rst
t1-cts,sse_tile,uncommitted RTL of 06:40,4_cts,-34.5,-1270,0.9,,,17698,134188,tile_first_layout.rst
t1-route,sse_tile,uncommitted RTL of 06:40,5_route,0.5,0,1.2,none reported,0,23390,218218,tile_first_layout.rst
t1-eco,sse_tile,uncommitted RTL of 06:40,6_final,2.9,0,6.7,none reported,0,23390,218883,tile_first_layout.rst
t2-final,sse_tile,uncommitted RTL of 07:00,6_final,-11.8,-241,4.8,none reported,0,25553,224769,tile_first_layout.rst
t3-synth,sse_tile,uncommitted RTL of 07:50,synthesis,-105,,,,,11756,86317,tile_first_synthesis.rst
t3-place,sse_tile,uncommitted RTL of 07:50,3_place,-45.0,-1365,-2.6,,,13466,95499,tile_first_layout.rst
t3-cts,sse_tile,uncommitted RTL of 07:50,4_cts,11.2,0,4.9,,,14075,100355,tile_first_layout.rst
t3-route,sse_tile,uncommitted RTL of 07:50,5_route,-0.5,-0.5,1.9,none reported,0,17634,152642,tile_first_layout.rst
t3-final,sse_tile,uncommitted RTL of 07:50,6_final,1.5,0,3.1,none reported,0,17634,153067,tile_first_layout.rst
p1-synth,sse_top,uncommitted RTL of 07:50,synthesis,-61,,,,,30216,93603,
p1-place,sse_top,uncommitted RTL of 07:50,3_place,-378.1,-78918,-10.1,,,179373,117634,top_first_layout.rst
p1-cts,sse_top,uncommitted RTL of 07:50,4_cts,-189.4,-54163,0.9,,,180001,123102,top_first_layout.rst
p1-route,sse_top,uncommitted RTL of 07:50,global route failed,,,,18% of the die over capacity (354% peak),,,,top_first_layout.rst
p2-place,sse_top,uncommitted RTL of 08:40,3_place,-339.0,-18221,-4.8,,,191375,116484,top_first_layout.rst
p2-cts,sse_top,uncommitted RTL of 08:40,4_cts,-186.4,-14456,1.6,,,191847,119878,top_first_layout.rst
p2-route,sse_top,uncommitted RTL of 08:40,detailed route stopped at iteration 10,,,,global route passed,754,,,top_first_layout.rst
t7-final,sse_tile,uncommitted RTL of 09:10,6_final,-0.5,-0.5,4.5,none reported,0,19139,163189,tile_first_layout.rst
p3-route,sse_top,uncommitted RTL of 09:15,detailed route stopped at iteration 8,,,,global route passed,757,,,top_first_layout.rst
t8-synth,sse_tile,uncommitted RTL of 09:40,synthesis,-52,,,,,11729,83633,tile_first_synthesis.rst
t8-place,sse_tile,uncommitted RTL of 09:40,3_place,-46.1,-217,1.5,,,13319,91792,tile_first_layout.rst
t8-cts,sse_tile,uncommitted RTL of 09:40,4_cts,10.0,0,1.1,,,13823,96033,tile_first_layout.rst
t8-route,sse_tile,uncommitted RTL of 09:40,5_route,3.2,0,-1.9,none reported,0,19338,166582,tile_first_layout.rst
t8-final,sse_tile,uncommitted RTL of 09:40,6_final,1.5,0,-0.3,none reported,0,19338,167098,tile_first_layout.rst
p4-place,sse_top,uncommitted RTL of 09:40,3_place,-209.5,-9597,-5.0,,,191342,104219,top_first_layout.rst
p4-cts,sse_top,uncommitted RTL of 09:40,4_cts,-183.0,-21280,2.6,,,191790,108064,top_first_layout.rst
p5-place,sse_top,uncommitted RTL of 09:55,3_place,-290.9,-12716,-4.8,,,191389,104563,top_first_layout.rst
p5-cts,sse_top,uncommitted RTL of 09:55,4_cts,-168.6,-18497,3.2,,,191954,109509,top_first_layout.rst
p5-route,sse_top,uncommitted RTL of 09:55,5_route,-98.4,-98.4,1.8,none reported,0,234989,326101,top_first_layout.rst
p5-final,sse_top,uncommitted RTL of 09:55,6_final,-63.2,-70.8,6.9,none reported,0,234989,327162,top_first_layout.rst
t9-final,sse_tile,uncommitted RTL of 09:40,6_final (extracted for timing),-3.0,-5.1,-4.4,none reported,0,19338,167098,tile_first_layout.rst
t8-signoff,sse_tile,uncommitted RTL of 09:40,sign-off slack and clocks (clocks pass),-10.3,-19.5,-2.9,,,,,tile_first_layout.rst
p6-route,sse_top,uncommitted RTL of 09:55,5_route,-182.4,-6581,2.9,none reported,0,234989,328665,top_first_layout.rst
p6-final,sse_top,uncommitted RTL of 09:55,6_final (extracted for timing),-132.3,-5963,6.7,none reported,0,234989,329192,top_first_layout.rst
p6-signoff,sse_top,uncommitted RTL of 09:55,sign-off slack on p6-final,-143.1,-3733,5.9,,,,,top_first_layout.rst
t11-place,sse_tile,f57e970,3_place,-46.1,-216.7,1.5,,,13319.0,91792,tile_port_band.rst
t11-final,sse_tile,f57e970,6_final,-3.0,-5.1,-4.4,none reported,0,19337.6,167098,tile_port_band.rst
p7-place,sse_top,f57e970,3_place,-274.0,-12485.3,-5.0,,,191406.6,104930,top_timing_closure.rst
p7-cts,sse_top,f57e970,4_cts,-225.0,-24966.3,1.5,,,191906.5,108604,top_timing_closure.rst
p7-final,sse_top,f57e970,6_final,-132.3,-5963.4,6.7,none reported,0,234988.7,329192,top_timing_closure.rst
t12-place,sse_tile,b416911,3_place,-23.1,-50.3,8.7,,,13318.5,91790,tile_port_band.rst
t12-cts,sse_tile,b416911,4_cts,13.7,0,5.1,,,13720.9,95068,tile_port_band.rst
t12-final,sse_tile,b416911,6_final,14.8,0,6.0,none reported,0,19337.6,158818,tile_port_band.rst
t12-signoff,sse_tile,b416911,sign-off slack clocks electrical (all pass),18.6,,4.3,,,,,tile_port_band.rst
p8-place,sse_top,working tree after f57e970,3_place,-146.6,-10242.4,-5.1,,,191320.6,103859,top_timing_closure.rst
p9-place,sse_top,working tree after 107a820,3_place,-346.4,-27643.3,-3.2,,,191519.3,106116,top_timing_closure.rst
p10-place,sse_top,working tree after c79bc3d,3_place,-276.0,-3793.2,-3.5,,,191359.0,105019,top_timing_closure.rst
p11-place,sse_top,working tree after c79bc3d,3_place,-862.1,-817088.3,-4.8,,,192556.9,119090,top_timing_closure.rst
p12-place,sse_top,working tree after c79bc3d,3_place,-371.5,-16389.0,-5.0,,,191368.5,105229,top_timing_closure.rst
p13-place,sse_top,working tree after c79bc3d,3_place,-151.8,-5582.5,-4.2,,,191384.4,105581,top_timing_closure.rst
p14-place,sse_top,working tree after c79bc3d,3_place,-115.9,-3738.1,-4.0,,,191363.5,105477,top_timing_closure.rst
p14-cts,sse_top,working tree after c79bc3d,4_cts,-27.5,-213.9,3.1,,,192071.2,111004,top_timing_closure.rst
p14-final,sse_top,working tree after c79bc3d,6_final,23.9,0,0.7,none reported,0,234988.7,332059,top_timing_closure.rst
p15-place,sse_top,working tree after 011957e,3_place,-265.8,-19413.0,-3.8,,,191360.7,104932,top_timing_closure.rst
p15-cts,sse_top,working tree after 011957e,4_cts,-5.2,-14.9,2.5,,,192101.5,111058,top_timing_closure.rst
p15-final,sse_top,working tree after 011957e,6_final,20.6,0,1.9,none reported,0,234988.7,335417,top_timing_closure.rst
ci-3daa-tile,sse_tile,3daadb8,6_final,14.8,0,6.0,none reported,0,19337.6,158818,tile_port_band.rst
ci-3daa-place,sse_top,3daadb8,3_place,-194.9,-5276.9,-4.4,,,191353.3,104916,top_timing_closure.rst
ci-3daa-cts,sse_top,3daadb8,4_cts,-78.5,-9268.8,1.1,,,192236.4,112730,top_timing_closure.rst
ci-3daa-final,sse_top,3daadb8,6_final,-23.9,-41.4,-1.1,none reported,0,234988.7,336434,top_timing_closure.rst
p16-place,sse_top,9fbd7b2,3_place,-170.8,-10177.5,-3.8,,,191469.8,106626,top_timing_closure.rst
p16-cts,sse_top,9fbd7b2,4_cts,12.3,0,5.0,,,192149.7,112247,top_timing_closure.rst
p16-final,sse_top,9fbd7b2,6_final,5.9,0,5.7,none reported,0,234988.7,335526,top_timing_closure.rst
so-tile1,sse_tile,3daadb8,whole sign-off (fails structure: 11 unread inputs),18.6,0,4.3,,0,19337.6,,signoff_tile.rst
so-tile2,sse_tile,106d1a2 (layout of 3daadb8),whole sign-off (SIGNOFF PASS),18.6,0,4.3,,0,19337.6,,signoff_tile.rst
so-top2,sse_top,0d7700f (p17),whole sign-off (SIGNOFF FAIL: electrical clocks ir; setup and hold pass),,,,,,,,signoff_top.rst
p18-final,sse_top,0154e6e,6_final (post-route round on p17's route),11.5,0,7.7,none reported,0,234988.7,336330,signoff_top.rst
so-top-eco,sse_top,0154e6e (p18),sign-off electrical and slack (both pass),18.1,0,0.5,,,,,signoff_top.rst
p19-cts,sse_top,0154e6e + clock tree -max_sink_slew 70,4_cts,12.6,0,10.0,,,192080.1,111002,signoff_top.rst
p19-final,sse_top,0154e6e + clock tree -max_sink_slew 70,6_final (flat setup -16.2),9.2,0,4.7,none reported,0,234988.7,339289,signoff_top.rst
top-levels,sse_top,8b2b639 (layout p17),sign-off levels check alone (pass),,,,,,,,signoff_top.rst
drop1,sse_top,uncommitted grid (bump columns; M8 and M9 meshes of 1.6 um at 5.88 um a net),3_place drop estimate (VDD 1.08% VSS 2.02%),,,,,,,,top_power_grid.rst
drop2,sse_top,uncommitted grid (checkerboard bumps; meshes of 2.0 um at 6.25 um a net),2_floorplan drop estimate (VDD 0.89% VSS 1.46%),,,,,,,,top_power_grid.rst
drop3,sse_top,9f6d571,2_floorplan drop estimate (VDD 0.99% VSS 1.17%),,,,,,,,top_power_grid.rst
p20-cts,sse_top,9f6d571 + clock tree -max_sink_slew 70,4_cts,12.9,0,10.0,,,192069.7,111056,top_clock_tree.rst
p20-final,sse_top,9f6d571 + clock tree -max_sink_slew 70,6_final (flat +1.9 / +6.0),19.4,0,9.7,none reported,0,234988.7,341247,top_clock_tree.rst
p20-timing,sse_top,p20,sign-off slack and electrical pass; clocks 63.7 ps on 64 pins at TT,31.9,0,9.4,,,,,top_clock_tree.rst
p21-final,sse_top,cf70bf6 with the earlier post-route round,6_final (12 nets over a slew limit),16.0,0,7.8,none reported,0,234988.7,343197,top_clock_tree.rst
p21c-final,sse_top,8abe030,6_final (83 2 2 0 nets over a limit by round),16.0,0,7.8,none reported,0,234988.7,343384,top_clock_tree.rst
so-tile3,sse_tile,5b677f9 (layout of so-tile2),whole sign-off at full load (SIGNOFF PASS; 56.96 mW; drop 0.28%),18.6,0,4.3,,,19946,158818,signoff_tile.rst
p21-timing,sse_top,p21,sign-off clocks: slew 46.7 ps at TT; port skew 47.0 ps at SS on one input flop,15.7,0,6.6,,,,,top_clock_tree.rst
p22-final,sse_top,d76c822,6_final (flat setup -0.07 on res_out_ready),10.5,0,7.0,none reported,0,234988.7,338688,top_clock_tree.rst
p23-final,sse_top,105dd11,6_final (flat +1.8 / +6.0; skew 116.0; insertion 631.0),13.7,0,7.1,none reported,0,234988.7,338779,top_clock_tree.rst
eq-top-paired,sse_top,0154e6e netlist,equivalence by register name (undecided),,,,,,,,top_equivalence.rst
eq-top-split,sse_top,0154e6e netlist,equivalence split at the synthesized netlist (undecided RTL side),,,,,,,,top_equivalence.rst
eq-top-dontcare,sse_top,a2d2d18,equivalence with the RTL's x as don't-cares (EQUIVALENT),,,,,,,,top_equivalence.rst
pw-p23,both,105dd11 (p23 with the tile of so-tile3),power at TT: idle 3.1% and quarter 31.8% of 506.4 mW cells,,,,,,,,power_first.rst
so-top3,sse_top,105dd11 (p23),whole sign-off; ended by the out-of-memory killer after bench beside a power run,,,,,,,,signoff_top.rst
so-top4,sse_top,105dd11 (p23),whole sign-off; stopped after electrical failed on one pin at 320.5 ps (SS),,,,,,,,signoff_top.rst
p24-final,sse_top,105dd11 + rounds held to 310 ps,6_final (5 nets left over 310 ps; not taken),14.1,0,6.8,none reported,,234988.7,338772,top_clock_tree.rst
p25-final,sse_top,26b4e6d,6_final (rounds 117 12 2 0; flat +1.9 / +6.0; skew 115.9),13.7,0,7.1,none reported,0,234988.7,338776,top_clock_tree.rst
so-top5,sse_top,26b4e6d (p25),whole sign-off (FAIL: ir 2.26% / 2.30%; clocks and mutants only on stale pending rows; DRC and LVS pass),12.2,0,8.6,,,249249.5,338776,signoff_top.rst
p26-final,sse_top,0627888 (trial build),6_final (drop 1.53% / 1.67% by make drop-top; flat +1.9 / +6.0; skew 103.1),16.5,0,2.3,none reported,0,234988.7,334905,top_power_grid.rst
p26-timing,sse_top,0627888 (trial build),sign-off slack and electrical pass,,,,,,,,top_power_grid.rst
p26-clocks,sse_top,0627888 (trial build),sign-off clocks: port skew 47.2 ps at SS on u_snap_in.beat_data[30]; slew passes,,,,,,,,top_clock_tree.rst
p27-final,sse_top,6f73a88 (trial build),6_final (all five late input flops moved; flat +1.9 / +6.0; skew 99.7),14.2,0,9.4,none reported,0,234988.7,334641,top_clock_tree.rst
p27-timing,sse_top,6f73a88 (trial build),"sign-off slack, electrical and clocks pass (port skew 21.7 ps at SS, slew 45.7 ps)",6.6,,9.3,,,,,top_clock_tree.rst
so-tile4,sse_tile,6f73a88 (clean checkout),whole sign-off in make signoff (SIGNOFF PASS),18.6,0,4.3,,,19945.8,93957,signoff_tile.rst
so-top6,sse_top,6f73a88 (clean checkout; layout = p27),whole sign-off in make signoff (SIGNOFF PASS; drop 1.54% / 1.68%; port skew 21.7 ps),6.6,0,9.3,,,249249.5,334641,signoff_top.rst
pw-p27,sse_top,6f73a88 (clean checkout),make power in make signoff (idle 3.1% and quarter 31.8% of 505.4 mW cells; 521.5 mW with SRAMs estimated),,,,,,,,power_first.rst
ho-p27,both,6f73a88 (clean checkout),make handoff (14 of 14 read-back checks pass),,,,,,,,
so-tile4-release,sse_tile,6f73a88 (clean checkout),signoff run --release (SIGNOFF PASS; record 26 of 26),18.6,0,4.3,,,19945.8,93957,signoff_tile.rst
so-top6-release,sse_top,6f73a88 (clean checkout),signoff run --release (FAIL on mutants alone: 23 of 30 by the main bench; record 27 of 27),6.6,0,9.3,,,249249.5,334641,signoff_top.rst
drc-seed2,sse_top,6f73a88 (trial build p27),sign-off drc on another draw of 512 windows (--seed 2): pass,,,,,,,,signoff_top.rst
b101,both,166956d (clean checkout),make final-tile views-tile gds-tile final-top gds-top at 4 threads: DEFs and netlists as runs/layouts_1.0.sha256,,,,,,,,handoff_constraints.rst
slack-b101,both,166956d (clean checkout b101),signoff run --only slack at each level: tile 30 of 30 and top 42 of 42 items pass,,,,,,,,handoff_constraints.rst
ho-b101,both,b101 with the hand-off scripts of release 1.0.1 before their commit,make handoff: 18 of 18 read-back checks; every port group equal to slack-b101 at SS within 0.001 ps; handoff-bad catches 7 of 7,,,,,,,,handoff_constraints.rst
fn-b101-tile,sse_tile,b101 with the testbench of release 1.0.1 before its commit,signoff run --only bench gatesim coverage mutants record: 5 of 5 pass (mutants 27 of 30 and 19 of 20; coverage 99.52 / 99.49%),,,,,,,,bench_engines.rst
fn-b101-top,sse_top,b101 with the testbench of release 1.0.1 before its commit,signoff run --only bench gatesim coverage mutants record: 5 of 5 pass (mutants 27 of 30 and 17 of 20; 23 of 30 by the main bench; coverage 99.52 / 99.23%),,,,,,,,bench_engines.rst
so-c11e6a1,both,c11e6a1 (clean checkout),make signoff beside the CI dry run: the tile's sign-off killed by the kernel for memory after its slack check; top FAIL on levels (no tile verdict) and record (power 145.44 against 601.12 mW); all other top checks pass,,,,,,,,release_1.0.1.rst
ci-c11e6a1,both,c11e6a1 (clean clone; empty HOME),.ci/run dry run: every step passed in 65 minutes beside make signoff; layout hashes of release 1.0 at 8 threads,,,,,,,,release_1.0.1.rst
so-tile5,sse_tile,43961f3 (clean checkout; layout hashes of release 1.0),make signoff: SIGNOFF PASS (28 checks; record 26 of 26),18.6,0,4.3,,0,19945.8,93957,release_1.0.1.rst
so-top7,sse_top,43961f3 (clean checkout; layout hashes of release 1.0),make signoff: SIGNOFF PASS (30 checks; drop 1.54% / 1.68%; port skew 21.7 ps),6.6,0,9.3,,0,249249.5,334641,release_1.0.1.rst
pw-43961f3,sse_top,43961f3 (clean checkout),make power in make signoff (idle 3.1% and quarter 31.8% of 505.4 mW cells; 521.5 mW with SRAMs estimated),,,,,,,,release_1.0.1.rst
ho-43961f3,both,43961f3 (clean checkout),make handoff: 18 of 18 read-back checks; port groups equal to so-tile5 and so-top7 at SS; handoff-bad 7 of 7 and layout-hashes-bad caught,,,,,,,,release_1.0.1.rst
et-rtl,sse_top,RTL of 43961f3 with tests/engines,make engines-trace ENGINES=2 3 4 on the RTL: 2 and 3 pass (0 of 130560 writes differ); 4 fails (95053 differ; first at cell 16 entry (0 0); 646 row moves late),,,,,,,,bench_engines.rst
syn-e4-base,sse_tile,86e7ce7 (ENGINES=4),synthesis at release settings: 119571 cells (size check sz-e4-base 119150 logic cells against 105000); internal paths +2.6 ps by the estimate,-59,,,,,16637.0,119571,tile_e4_area.rst
syn-e4-a1,sse_tile,86e7ce7 (ENGINES=4),synthesis attempt 1: effort high and goal area: 113645 cells; internal -0.9 ps,-62,,,,,16267.6,113645,tile_e4_area.rst
syn-e4-a2,sse_tile,86e7ce7 (ENGINES=4),synthesis attempt 2: attempt 1 and register policy free: 108550 cells; internal -0.6 ps,-46,,,,,15600.4,108550,tile_e4_area.rst
syn-e4-a3,sse_tile,86e7ce7 (ENGINES=4),synthesis attempt 3: attempt 2 at effort max: 107727 cells (107202 logic); internal +0.9 ps; above the 105000 gate,-46,,,,,15527.8,107727,tile_e4_area.rst
syn-e3-base,sse_tile,86e7ce7 (ENGINES=3),synthesis at release settings: 101308 cells; size check sz-e3-base passes; internal +0.2 ps,-56,,,,,14258.9,101308,tile_e4_area.rst
fl-e3-t0,sse_tile,bc5f77f (ENGINES=3; 8 scan ports),flow to final: routed with no marker; floorplan check fails chains of 2205 flops,7.6,0,5.7,,0,23581.2,194664,grade_e3.rst
fl-e3-p0,sse_top,52d5121 (ENGINES=3; on the tile of fl-e3-t0),flow to routing: one M6 short left by the router; the ECO's extraction refused it; cleared by the ECO's reroute of marked nets (1d408ab),3.0,0,-15.9,,1,275804.4,356927,grade_e3.rst
fl-e3,sse_tile,f50f50f RTL and 1d408ab flow (ENGINES=3; 6 threads),flow to final and GDS: no router marker,7.0,0,5.0,,0,23656.7,199631,grade_e3.rst
fl-e3,sse_top,f50f50f RTL and 1d408ab flow (ENGINES=3; 8 threads),flow to final and GDS: no router marker; two ECO rounds,13.6,0,3.7,,0,276514.3,358448,grade_e3.rst
so-e3-tile1,sse_tile,fl-e3,signoff run (whole): 26 checks pass; FAIL on record only (no row for sse_tile_e3 yet); drop 0.256%; 77.74 mW,10.8,0,1.2,,0,24327.7,114317,grade_e3.rst
ms-e3,both,fl-e3,flat timing +7.0 / +5.0 ps; insertion 642.8 ps; skew 96.7 ps; gated 99.26%; SLVT 13.7%; scan 96 chains longest 1765; reset-x pass,7.0,0,5.0,,,,,grade_e3.rst
pw-e3,sse_top,fl-e3,make power: full 683.9 mW cells (705.0 with SRAMs estimated); idle 2.3%; quarter 32.1%; no SRAM enabled at idle,,,,,,,,grade_e3.rst
so-e3-top1,sse_top,fl-e3,signoff run --record (whole): 27 checks pass; FAIL ir (VDD 2.254% at a clock buffer cluster in bank B's channel; tiles up to 2.14%) and levels (tile record); 777.0 mW; mutants 90% / 85%,12.1,0,8.8,,0,291760.8,111054,grade_e3.rst
gd-e3-base,sse_top,fl-e3 placed,make drop-top with so-e3-top1 powers: release 1.x grid: VDD 2.11% VSS 1.95%,,,,,,,,grade_e3.rst
gd-e3-b,sse_top,trial grid on fl-e3,make drop-top: full M7 to M8 cut arrays: VDD 2.04% VSS 1.86%,,,,,,,,grade_e3.rst
gd-e3-a,sse_top,trial grid on fl-e3,make drop-top: full M7 to M8 arrays and 0.8 um M7 (outside the width table; dropped): VDD 1.95% VSS 1.81%,,,,,,,,grade_e3.rst
gd-e3-d,sse_top,trial grid on fl-e3,make drop-top: full M7 to M8 and M8 to M9 arrays: VDD 1.79% VSS 1.62%,,,,,,,,grade_e3.rst
fl-e3-d,sse_top,trial of the grid now in flow/sse_top (ENGINES=3),flow to final and GDS: no router marker; two ECO rounds,9.5,0,1.4,,0,276514.3,361902,grade_e3.rst
so-e3-gridd,sse_top,fl-e3-d,signoff run --only power ir drc: all pass (VDD 1.81% VSS 1.65% at u_tile3; DRC on 594 windows),,,,,,,,grade_e3.rst
ci-bf4aca7,both,bf4aca7 (clean clone; empty HOME),.ci/run: all 55 steps pass in 99 min; two-engine layout hashes equal release 1.0; faster grade tile and top equal to fl-e3 and fl-e3-d,9.5,0,1.4,,0,,,grade_e3.rst
rel2,both,c96b51a (clean checkout; make signoff; faster grade at 8 threads),release 1.x and faster grade to GDS: release 1.x layout hashes equal release 1.0; faster grade DEFs equal fl-e3 (tile) and fl-e3-d (top); 136 min,9.5,0,1.4,,0,276514.3,361902,release_2.0.rst
so-e3-tile2,sse_tile,c96b51a (clean checkout; build rel2),make signoff --record: SIGNOFF PASS (26 checks; first record rows); drop 0.256%; 77.74 mW,10.8,0,1.2,,0,24327.7,114317,release_2.0.rst
so-e3-top2,sse_top,c96b51a (clean checkout; build rel2),make signoff --record: SIGNOFF PASS (29 checks; drop 1.81% / 1.65%; port skew 21.7 ps; 777.7 mW),16.1,0,9.0,,0,291760.8,113346,release_2.0.rst
ms-c96b51a,both,rel2,make signoff own checks: flat +7.0 / +5.0 ps; insertion 641.2 ps; skew 95.9 ps; gated 99.26%; SLVT 14.0%; scan 96 chains longest 1765; reset-x pass,7.0,0,5.0,,,,,release_2.0.rst
pw-c96b51a,sse_top,rel2,make power in make signoff: idle 2.35% and quarter 32.1% of 684.7 mW cells; 705.8 mW with SRAMs estimated; no SRAM enabled at idle,,,,,,,,release_2.0.rst
ho-e3-29b3cf1,both,rel2 (checkout moved to 29b3cf1),make ENGINES=3 handoff: 18 of 18 read-back checks; port groups within 0.5 ps of so-e3-tile2 and so-e3-top2 at SS,,,,,,,,release_2.0.rst
so-e3-tile2-release,sse_tile,rel2,signoff run --release: SIGNOFF PASS (27 checks; record 26 of 26),10.8,0,1.2,,0,24327.7,114317,release_2.0.rst
hb-e3-29b3cf1,sse_tile,rel2,make ENGINES=3 handoff-bad: 7 of 7 damaged copies caught,,,,,,,,release_2.0.rst
ho-29b3cf1,both,rel2 (release 1.x),signoff --only slack at both levels then make handoff: 18 of 18 read-back checks pass with the grade-aware hand-off environment,,,,,,,,release_2.0.rst
syn-e3-round1,sse_tile,uncommitted RTL before 3da0674 (ENGINES=3),synthesis of the first rounding RTL (second micro-rotation's terms from x1): 105945 cells; internal -90.6 ps; above the 105000 bar,-179,,,,,,105945,arithmetic_bias.rst
syn-e3-round,sse_tile,3da0674 (ENGINES=3),synthesis of the rounding RTL (second terms from the stage's inputs): 100283 cells; internal +0.9 ps,-109,,,,,14224.0,100283,arithmetic_bias.rst
syn-e2-round,sse_tile,3da0674,synthesis of the rounding RTL: 79873 cells; internal +1.8 ps,-102,,,,,11403.8,79873,arithmetic_bias.rst
fl-c0413ba,sse_tile,c0413ba,flow to final and GDS; no router marker,15.6,0,5.0,,0,18799.2,144768,release_2.1.rst
fl-c0413ba,sse_top,c0413ba,flow to final and GDS; no router marker; one post-route round,16.7,0,9.1,,0,229774.0,338133,release_2.1.rst
so-tile6,sse_tile,8d39250 layouts (final DEF equal to fl-c0413ba and rel11),signoff run --record: SIGNOFF PASS (27 checks; drop 0.282%; 56.57 mW; port skew 18.6 ps; clock slew 39.3 ps),16.0,0,3.4,,0,19399.0,91148,release_2.1.rst
so-e3-tile-c0413ba,sse_tile,c0413ba (ENGINES=3),signoff run: SIGNOFF FAIL on slack alone: hold -4.8 ps at SS from snap_data[61] to snap_data_q[61],,,-4.8,,0,,,release_2.1.rst
fl-e3-737e04a,sse_tile,737e04a (ENGINES=3),flow to final and GDS; no router marker; buffers only ahead of extraction-hold-failing endpoints,4.1,0,2.4,,0,23513.4,189448,release_2.1.rst
fl-e3-737e04a,sse_top,737e04a (ENGINES=3),flow to final and GDS; no router marker; one post-route round,15.0,0,10.0,,0,275162.3,369283,release_2.1.rst
rel11,both,ab4195e (build lost with the machine; rebuilt at 8 threads),release 1.x to GDS: 4 files equal runs/layouts_1.1.sha256 of c0413ba; clock check FAIL: insertion 701.1 ps; skew 148.6 ps; mean arrival of the top +27.7 ps from the block's; block pin to tile pin 376.4 ps,16.7,0,9.1,,0,229774.0,338133,release_2.1.rst
ck-a,sse_top,rel11 placement,tree alone at the flow's settings: latency 350.4 to 734.2 ps; tree skew 127.0 ps,,,,,,,,release_2.1.rst
ck-b,sse_top,rel11 placement,tree alone with -sink_buffer_max_cap_derate 0.25: unchanged (734.2 ps),,,,,,,,release_2.1.rst
ck-c,sse_top,rel11 placement,tree alone with BUFx16f in the cells: latency 307.4 to 596.6 ps; tree skew 66.6 ps,,,,,,,,release_2.1.rst
ck-d,sse_top,rel11 placement,tree alone with -max_slew 60: latency 313.6 to 668.5 ps; tree skew 111.8 ps,,,,,,,,release_2.1.rst
ck-e3-c,sse_top,rel21 placement (ENGINES=3),tree alone with BUFx16f in the cells: latency 396.8 to 693.8 ps against 339.7 to 635.2 at the flow's settings; not taken,,,,,,,,release_2.1.rst
fl-e2-16f,sse_top,uncommitted (BUFx16f at two engines),flow from the tree to final: clock check passes (567.0 ps; skew 69.3 ps); flat setup -2.2 ps from res_out_ready to u_res_out.stored[0],1.8,0,9.7,,0,229774.0,335993,release_2.1.rst
fl-95d2331,sse_top,95d2331,flow from the tree to final and GDS: rounds 2 and 3 at +1.6 ps; 8 threshold swaps; no router marker,11.1,0,9.7,,0,229774.0,336124,release_2.1.rst
ms-rel11,both,rel11 (top of 95d2331),own checks: flat +5.7 / +5.0 ps; insertion 567.0 ps; skew 69.3 ps; mean arrivals 9.2 ps apart; gated 99.11%; SLVT 15.1%; scan 80 chains longest 1796; reset-x pass,5.7,0,5.0,,,,,release_2.1.rst
rel21,both,ab4195e (ENGINES=3; top's final rebuilt at 95d2331 to the same DEF),faster grade to GDS: tile and top no router marker,4.1,0,2.4,,0,23513.4,189448,release_2.1.rst
ms-rel21,both,rel21,own checks: flat +4.1 / +2.4 ps; insertion 603.8 ps; skew 84.1 ps; mean arrivals 1.4 ps apart; gated 99.26%; SLVT 13.0%; scan 96 chains longest 1765; reset-x pass,4.1,0,2.4,,,,,release_2.1.rst
so-e3-tile3,sse_tile,rel21,signoff run --record: SIGNOFF PASS (26 checks; drop 0.219% / 0.216%; 77.51 mW; port skew 16.6 ps; clock slew 32.7 ps),10.6,0,1.3,,0,24182.4,113215,release_2.1.rst
mu-rel11,sse_top,rel11 RTL,signoff run --only mutants: 27 of 30 and 17 of 20 caught (76.7% by the main bench alone),,,,,,,,release_2.1.rst
mu-rel21,sse_top,rel21 RTL (ENGINES=3),signoff run --only mutants: 27 of 30 and 17 of 20 caught (76.7% by the main bench alone),,,,,,,,release_2.1.rst
so-top8,sse_top,rel11 (top of 95d2331),signoff run --record: SIGNOFF FAIL on levels alone (no run of this machine had judged the tile's GDS); 28 checks pass; its power (146.0 mW) and drop (1.47% / 1.57%) leave out the tiles,23.7,0,6.7,,0,243906.5,108742,release_2.1.rst
so-e3-top3,sse_top,rel21,signoff run --record: SIGNOFF PASS (29 checks; drop 1.82% / 1.71%; 776.7 mW; port skew 34.5 ps; clock slew 36.6 ps),9.1,0,9.6,,0,290378.1,115568,release_2.1.rst
pw-rel11,sse_top,rel11,make power: idle 3.18% and quarter 31.8% of 507.5 mW cells; 523.7 mW with SRAMs estimated; no SRAM enabled at idle,,,,,,,,release_2.1.rst
pw-rel21,sse_top,rel21,make ENGINES=3 power: idle 2.32% and quarter 31.9% of 689.6 mW cells; 710.7 mW with SRAMs estimated; no SRAM enabled at idle,,,,,,,,release_2.1.rst
so-tile7,sse_tile,rel11,signoff run --record: SIGNOFF PASS (27 checks; every recorded figure equal to so-tile6; drop 0.282% / 0.224%; mutants 26 of 30 and 19 of 20),16.0,0,3.4,,0,19399.0,91148,release_2.1.rst
so-top8-levels,sse_top,rel11 (top of 95d2331),signoff run --only levels;power;ir --record after so-tile7: SIGNOFF PARTIAL; levels power ir pass; 598.6 mW; drop 1.70% / 1.71%,,,,,,,,release_2.1.rst
ho-rel11,both,rel11,make handoff: 18 of 18 read-back checks pass,,,,,,,,release_2.1.rst
un-quiet,sse_top,107a80f,scheduler unit bench: solve run +quiet with norm exponents -13 and -12 passes; the search that stops only below the threshold fails this run alone,,,,,,,,arithmetic_bias.rst
cc11,both,1559f5d (clean clone),make ENGINES=2 THREADS=8 to GDS: layouts equal runs/layouts_1.1.sha256,5.7,0,5.0,,0,243906.5,108742,release_2.1.rst
so-tile8,sse_tile,cc11,signoff run --record in make signoff-grade: SIGNOFF PASS (26 checks; lock not applicable in the clone; figures equal so-tile7),16.0,0,3.4,,0,19399.0,91148,release_2.1.rst
pw-cc11,sse_top,cc11,make power beside so-tile8: idle 3.18% and quarter 31.8% of 507.5 mW cells; 523.7 mW with SRAMs estimated; no SRAM enabled at idle,,,,,,,,release_2.1.rst
so-top9,sse_top,cc11,signoff run --record after so-tile8: SIGNOFF FAIL on the pending row sse_top:levels alone (nothing failed under it); 27 checks pass; 598.57 mW; drop 1.70% / 1.71%; port skew 20.3 ps,23.7,0,6.7,,0,243906.5,108742,release_2.1.rst
ms-cc11,both,cc11,own checks in make signoff-grade: flat +5.7 / +5.0 ps; insertion 567.0 ps; skew 69.3 ps; mean arrivals 9.2 ps apart; gated 99.11%; SLVT 15.1%; scan 80 chains longest 1796; reset-x pass,5.7,0,5.0,,,,,release_2.1.rst
mu-tile-adfd1d5,sse_tile,adfd1d5 RTL,signoff run --only mutants with the gate checks as extra bench: 27 of 30 and 20 of 20 caught (86.7% by the main bench alone),,,,,,,,mutant_tests.rst
mu-e3-tile-adfd1d5,sse_tile,adfd1d5 RTL (ENGINES=3),signoff run --only mutants with the gate checks as extra bench: 28 of 30 and 20 of 20 caught (90.0% by the main bench alone),,,,,,,,mutant_tests.rst
bb-ring,sse_top,0037898,signoff run --only lock;design;bench with the new ring case: 11 runs pass,,,,,,,,mutant_tests.rst
bb-e3-ring,sse_top,0037898 (ENGINES=3),signoff run --only lock;design;bench with the new ring case: 11 runs pass,,,,,,,,mutant_tests.rst
so-top10,sse_top,cc11 (73788fb),signoff run --record after so-tile8: SIGNOFF PASS (28 checks; lock not applicable in the clone; 598.57 mW; drop 1.70% / 1.71%; port skew 20.3 ps),23.7,0,6.7,,0,243906.5,108742,release_2.1.rst
