run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,2026-12-19,7f12025+rtl:8c98d8c3,synth,-263.0,-51236.8,,,,22662.9,161603,ideal clocks and fan-out wires; 161026 logic cells against 156000 allowed
r01,2026-12-19,7f12025+rtl:8c98d8c3,floorplan,,,,,,22662.9,161603,core 318.38 x 231.12 um at 48.0%; 25848 flops swapped for scan flops
r01,2026-12-19,7f12025+rtl:8c98d8c3,global_place,,,,0.099,,,,flow-ci checks pass
r01,2026-12-19,7f12025+rtl:8c98d8c3,place,-75.1,-911.4,-4.8,,,25807.7,187043,SS with 5% derate and 30 ps uncertainty; cells and area include 7846 taps and about 18000 repair cells
r02,2026-12-19,7f12025+rtl:8c98d8c3,place,24.5,0.0,-2.6,0.099,,25252.8,186177,r01 netlist and floorplan with setup repair after detailed placement
r03,2026-12-19,7f12025+rtl:8c98d8c3,place,24.5,0.0,-2.6,0.099,,25252.8,186177,base flow with the setup repair adopted; same result as r02
r04,2026-12-19,7f12025+rtl:8c98d8c3,cts,17.5,0.0,-4.5,,,25564.0,188439,SRAM clocks 1 to 44 ps ahead of their registers at FF; hold into SRAMs +21.7 ps; latency 314 to 335 ps
r05,2026-12-19,7f12025+rtl:8c98d8c3,cts,17.5,0.0,-4.5,,,25564.0,188439,base flow with the clock tree hooks adopted; same result as r04
r06,2026-12-20,4b0ddc4,synth,,,,,,20589.5,144982,144730 logic cells against 156000 allowed; 24767 registers
r06,2026-12-20,4b0ddc4,place,18.9,0.0,-0.6,0.100,,22841.2,166212,-169.5 ps before the setup repair; normalizer select path worst
r06,2026-12-20,4b0ddc4,cts,14.3,0.0,9.7,,,23056.0,167095,SRAM clocks 33 to 68 ps ahead at FF; latency 311 to 327 ps with 16 ps skew
