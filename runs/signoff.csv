name,figure,value
corvo_bfw,bench_deadline_cycles,23230
corvo_bfw,bench_deadline_margin_cycles,3250
corvo_bfw,bench_lanes,3
corvo_bfw,cell_area_um2,14982
corvo_bfw,core_area_um2,51074.3
corvo_bfw,deadline_margin_cycles,3250
corvo_bfw,die_area_um2,53071.2
corvo_bfw,die_aspect,1.37363
corvo_bfw,excepted_endpoints,216
corvo_bfw,exceptions,15
corvo_bfw,hold_slack_ns,0.007146
corvo_bfw,max_delays_ns,0.833
corvo_bfw,period_ns,0.833
corvo_bfw,power_mw,81.9885
corvo_bfw,setup_slack_ns,0.015141
corvo_bfw,synth_cells,81770
corvo_bfw,timed_endpoints,71944
corvo_bfw,wire_length_um,940520
