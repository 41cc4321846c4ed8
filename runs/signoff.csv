name,figure,value
corvo_bfw,bench_deadline_cycles,17418
corvo_bfw,bench_deadline_margin_cycles,3942
corvo_bfw,bench_lanes,4
corvo_bfw,cell_area_um2,12253.8
corvo_bfw,core_area_um2,48309.5
corvo_bfw,deadline_margin_cycles,3942
corvo_bfw,die_area_um2,50254.1
corvo_bfw,die_aspect,1.39091
corvo_bfw,excepted_endpoints,216
corvo_bfw,exceptions,15
corvo_bfw,grade_die_area_um2,50254.1
corvo_bfw,hold_slack_ns,0.007532
corvo_bfw,max_delays_ns,1
corvo_bfw,period_ns,1
corvo_bfw,power_mw,69.9975
corvo_bfw,setup_slack_ns,0.021174
corvo_bfw,synth_cells,68951
corvo_bfw,timed_endpoints,56646
corvo_bfw,wire_length_um,758969
