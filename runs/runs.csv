run,block,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,record
t1-synth,sse_tile,06:40,synthesis,-82,,,,,15574,117027,tile_first_synthesis.rst
t1-synth-price07,sse_tile,06:47,synthesis,-56,,,,,15887,121283,tile_first_synthesis.rst
t1-floorplan,sse_tile,06:40,2_floorplan,-130.6,-18243,-10.1,,,16941,119729,tile_first_layout.rst
t1-place,sse_tile,06:40,3_place,-61.6,-58207,2.1,,,16976,128852,tile_first_layout.rst
t1-cts,sse_tile,06:40,4_cts,-34.5,-1270,0.9,,,17698,134188,tile_first_layout.rst
t1-route,sse_tile,06:40,5_route,0.5,0,1.2,none reported,0,23390,218218,tile_first_layout.rst
t1-eco,sse_tile,06:40,6_final,2.9,0,6.7,none reported,0,23390,218883,tile_first_layout.rst
t2-final,sse_tile,07:00,6_final,-11.8,-241,4.8,none reported,0,25553,224769,tile_first_layout.rst
t3-synth,sse_tile,07:50,synthesis,-105,,,,,11756,86317,tile_first_synthesis.rst
t3-place,sse_tile,07:50,3_place,-45.0,-1365,-2.6,,,13466,95499,tile_first_layout.rst
t3-cts,sse_tile,07:50,4_cts,11.2,0,4.9,,,14075,100355,tile_first_layout.rst
t3-route,sse_tile,07:50,5_route,-0.5,-0.5,1.9,none reported,0,17634,152642,tile_first_layout.rst
t3-final,sse_tile,07:50,6_final,1.5,0,3.1,none reported,0,17634,153067,tile_first_layout.rst
p1-synth,sse_top,07:50,synthesis,-61,,,,,30216,93603,
p1-place,sse_top,07:50,3_place,-378.1,-78918,-10.1,,,179373,117634,top_first_layout.rst
p1-cts,sse_top,07:50,4_cts,-189.4,-54163,0.9,,,180001,123102,top_first_layout.rst
p1-route,sse_top,07:50,global route failed,,,,18% of the die over capacity (354% peak),,,,top_first_layout.rst
p2-place,sse_top,08:40,3_place,-339.0,-18221,-4.8,,,191375,116484,top_first_layout.rst
p2-cts,sse_top,08:40,4_cts,-186.4,-14456,1.6,,,191847,119878,top_first_layout.rst
p2-route,sse_top,08:40,detailed route stopped at iteration 10,,,,global route passed,754,,,top_first_layout.rst
t7-final,sse_tile,09:10,6_final,-0.5,-0.5,4.5,none reported,0,19139,163189,tile_first_layout.rst
