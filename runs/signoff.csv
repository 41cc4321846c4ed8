name,figure,value
corvo_bfw,bench_deadline_cycles,23313
corvo_bfw,bench_deadline_margin_cycles,3167
corvo_bfw,bench_lanes,3
corvo_bfw,cell_area_um2,11750.9
corvo_bfw,core_area_um2,47587.3
corvo_bfw,deadline_margin_cycles,3167
corvo_bfw,derivative_die_area_um2,49515.1
corvo_bfw,die_area_um2,49515.1
corvo_bfw,die_aspect,1.37045
corvo_bfw,excepted_endpoints,216
corvo_bfw,exceptions,15
corvo_bfw,hold_slack_ns,0.004382
corvo_bfw,max_delays_ns,1
corvo_bfw,period_ns,1
corvo_bfw,power_mw,65.409
corvo_bfw,setup_slack_ns,0.017006
corvo_bfw,synth_cells,66758
corvo_bfw,timed_endpoints,55368
corvo_bfw,wire_length_um,773220
