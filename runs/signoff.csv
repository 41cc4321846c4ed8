name,figure,value
corvo_bfw,bench_deadline_cycles,23229
corvo_bfw,bench_deadline_margin_cycles,3251
corvo_bfw,bench_lanes,3
corvo_bfw,cell_area_um2,13117
corvo_bfw,core_area_um2,51074.3
corvo_bfw,deadline_margin_cycles,3251
corvo_bfw,die_area_um2,53071.2
corvo_bfw,die_aspect,1.37363
corvo_bfw,excepted_endpoints,216
corvo_bfw,exceptions,15
corvo_bfw,hold_slack_ns,0.007344
corvo_bfw,logic_power_mw,25.6326
corvo_bfw,max_delays_ns,1
corvo_bfw,period_ns,1
corvo_bfw,power_mw,67.2515
corvo_bfw,setup_slack_ns,0.019123
corvo_bfw,synth_cells,74961
corvo_bfw,timed_endpoints,62184
corvo_bfw,wire_length_um,858637
