name,figure,value
corvo_bfw,bench_deadline_cycles,17333
corvo_bfw,bench_deadline_margin_cycles,4027
corvo_bfw,bench_lanes,4
corvo_bfw,cell_area_um2,14051.9
corvo_bfw,core_area_um2,52236.1
corvo_bfw,deadline_margin_cycles,4027
corvo_bfw,die_area_um2,54255.3
corvo_bfw,die_aspect,1.37391
corvo_bfw,excepted_endpoints,2000
corvo_bfw,exceptions,15
corvo_bfw,hold_slack_ns,0.007219
corvo_bfw,max_delays_ns,1
corvo_bfw,period_ns,1
corvo_bfw,power_mw,95.5438
corvo_bfw,setup_slack_ns,0.041586
corvo_bfw,synth_cells,87669
corvo_bfw,timed_endpoints,65108
corvo_bfw,wire_length_um,888391
