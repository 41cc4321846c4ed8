run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,2026-12-19,7f12025+rtl:8c98d8c3,synth,-263.0,-51236.8,,,,22662.9,161603,ideal clocks and fan-out wires; 161026 logic cells against 156000 allowed
r01,2026-12-19,7f12025+rtl:8c98d8c3,floorplan,,,,,,22662.9,161603,core 318.38 x 231.12 um at 48.0%; 25848 flops swapped for scan flops
r01,2026-12-19,7f12025+rtl:8c98d8c3,global_place,,,,0.099,,,,flow-ci checks pass
r01,2026-12-19,7f12025+rtl:8c98d8c3,place,-75.1,-911.4,-4.8,,,25807.7,187043,SS with 5% derate and 30 ps uncertainty; cells and area include 7846 taps and about 18000 repair cells
r02,2026-12-19,7f12025+rtl:8c98d8c3,place,24.5,0.0,-2.6,0.099,,25252.8,186177,r01 netlist and floorplan with setup repair after detailed placement
r03,2026-12-19,7f12025+rtl:8c98d8c3,place,24.5,0.0,-2.6,0.099,,25252.8,186177,base flow with the setup repair adopted; same result as r02
