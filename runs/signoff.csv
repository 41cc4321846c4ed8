name,figure,value
corvo_bfw,bench_deadline_cycles,23229
corvo_bfw,bench_deadline_margin_cycles,3251
corvo_bfw,bench_lanes,3
corvo_bfw,cell_area_um2,13463.3
corvo_bfw,core_area_um2,51074.3
corvo_bfw,deadline_margin_cycles,3251
corvo_bfw,die_area_um2,53071.2
corvo_bfw,die_aspect,1.37363
corvo_bfw,excepted_endpoints,216
corvo_bfw,exceptions,15
corvo_bfw,hold_slack_ns,0.00804
corvo_bfw,max_delays_ns,1
corvo_bfw,period_ns,1
corvo_bfw,power_mw,92.4361
corvo_bfw,setup_slack_ns,0.038898
corvo_bfw,synth_cells,82828
corvo_bfw,timed_endpoints,63904
corvo_bfw,wire_length_um,792746
corvo_bfw-eco,bench_deadline_cycles,23229
corvo_bfw-eco,bench_deadline_margin_cycles,3251
corvo_bfw-eco,bench_lanes,3
corvo_bfw-eco,cell_area_um2,13463.3
corvo_bfw-eco,core_area_um2,51074.3
corvo_bfw-eco,deadline_margin_cycles,3251
corvo_bfw-eco,die_area_um2,53071.2
corvo_bfw-eco,die_aspect,1.37363
corvo_bfw-eco,excepted_endpoints,216
corvo_bfw-eco,exceptions,15
corvo_bfw-eco,hold_slack_ns,0.00804
corvo_bfw-eco,max_delays_ns,1
corvo_bfw-eco,period_ns,1
corvo_bfw-eco,power_mw,92.4382
corvo_bfw-eco,setup_slack_ns,0.0389
corvo_bfw-eco,synth_cells,82683
corvo_bfw-eco,timed_endpoints,63904
corvo_bfw-eco,wire_length_um,794443
