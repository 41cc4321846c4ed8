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
r07,2026-12-20,a0f8f22,place,16.5,0.0,-1.9,,,,,scan chains stitched by place: 16 of 1540 or 1541 flops on clk and 108 on ring_clk; shift test passes and catches a swapped pair
r08,2026-12-20,a0f8f22,cts,-30.4,-693.2,-21.3,,,,,r07 tree with scan_en free: register clock skew 70.6 ps at SS from SRAM branches on upper tree nets
r08,2026-12-20,a0f8f22,cts,17.2,0.0,6.0,,,,,skew bound 20 ps and SRAM clocks through a tap and a pin buffer: skew 19.3 ps at SS
r09,2026-12-20,a0f8f22,route,,,,3217,,,,platform reserve of a quarter; overflow at the east bank columns; detailed route clean at a tenth
r09,2026-12-20,7114563+rtl:67d44b66,route,,,,0,0,,,a tenth of M2 to M7 and none of M6 held back; soft blockage between the banks of each side
r10,2026-12-20,ceb1052+rtl:67d44b66,synth,,,,,,12416.1,87360,15630 registers; core 268.70 x 194.40 um at 48.0%
r10,2026-12-20,5d304bb+rtl:67d44b66,place,19.5,0.0,0.5,,,,,every port on a buffer of its own from global placement on; crossing flops paired by their timer names
r10,2026-12-20,5d304bb+rtl:67d44b66,cts,17.7,0.0,5.4,,,,,skew 15.5 ps by the tree builder; SRAM clocks 20 to 60 ps ahead at FF; 488 hold buffers
r10,2026-12-20,8335d23+rtl:67d44b66,route,,,,0,0,,,no overflow before or after the global route repairs with no reserve on M4 and M6; no antenna violation
r10,2026-12-20,8335d23+rtl:67d44b66,final,29.0,0.0,6.3,0,0,14138.0,101570,sign-off slack and electrical pass on its own extraction; worst hold at FF on a scan input; flow SS +17.6 ps
r11,2026-12-20,f5dc5e8+outline:d535b01,synth,,,,,,12434.7,87679,RTL after the second review; the derived core would be 269.136 um wide and the frozen 268.704 um is kept
r11,2026-12-20,f5dc5e8+outline:d535b01,final,29.7,0.0,7.9,0,0,,,flow's own SS and FF reports; 482 hold buffers at CTS; SLVT 8.7%
s04,2026-12-20,6967ac0+rtl:f5dc5e8,signoff,41.6,0.0,7.2,0,0,14051.9,87669,make signoff-record on a fresh clone; SIGNOFF PASS 29 passed; IR 1.73%; 95.5 mW; mutants 100/100%
p01,2026-12-20,75e931c+layout:61ec870,power,,,,,,,,sign-off power and ir on the workload at SS: 95.5 mW; IR 1.73% VDD and 1.65% VSS; TT 103.5 mW and FF 116.4 mW by power_corner.tcl on the same activity
r12,2026-12-20,25d2e9a+rtl:lanes,synth,,,,,,11959.3,84366,three lanes with the schedule-restricted vector store; 89251 cells with the first store
r12,2026-12-20,25d2e9a+rtl:lanes,final,61.2,0.0,7.3,0,0,,83152,trial 3 with the reset bypass cell; sign-off failed only rebuilt and record; setup +68.3 ps at SS
r13,2026-12-20,8f10628,synth,,,,,,11841.0,82838,RTL freeze at three lanes; core 265.68 x 192.24 um at 47.9%
r13,2026-12-20,8f10628,final,24.7,0.0,8.4,0,0,,,flow's own SS and FF reports; 370 hold buffers at CTS; SLVT 8.8%; 200 spare cells
s05,2026-12-20,8f10628,signoff,38.9,0.0,8.0,0,0,13463.3,82828,make signoff-record on a fresh clone; SIGNOFF PASS 30 passed; IR 1.07%; 92.4 mW at SS; mutants 93.3/95.0% with three survivors
p02,2026-12-20,8f1e1f1+layout:8f10628,power,,,,,,,,sign-off power and ir of s05 on the workload at SS: 92.4 mW; IR 0.80% VDD and 1.07% VSS; TT 99.8 mW and FF 111.7 mW by power_corner.tcl on the same activity
v1,2026-12-20,2b74888,signoff,38.9,0.0,8.0,0,0,13463.3,82828,release 1.0: make signoff with --release on a fresh clone; SIGNOFF PASS 31 passed; record 20 of 20; mutants 93.3/100%
e01,2026-12-20,fd46a9e,eco,38.9,0.0,8.0,0,0,13463.3,82828,release 1.1 ECO on the rebuilt release 1.0 database (equal to v1's); 3 registers changed; 18 spares in 5 clusters; 42 nets routed again; first plan of 38 spares failed slew on 145 pins
e02,2026-12-20,fd46a9e,signoff,38.9,0.0,8.0,0,0,13463.3,82683,make eco-all with --record in the working tree; SIGNOFF PASS corvo_bfw-eco 31 passed; 0 cells added moved or resized; IR 1.07%; 92.4 mW; mutants 93.3/100%
v11,2026-12-20,76ed5c5,signoff,38.9,0.0,8.0,0,0,13463.3,82683,release 1.1: make signoff with --release on a fresh clone; base SIGNOFF PASS 30 passed and equal to v1; ECO SIGNOFF PASS 31 passed; record 20 of 20 each; 0 cells added moved or resized; 42 nets routed again
p03,2026-12-20,a4be4ee+layout:76ed5c5,power,,,,,,,,v11 power at SS split by unit and register group with change and access shares from an RTL probe of the workload: SRAMs 59.4 of 92.4 mW; enable registers 6.14 mW changing on 5.0% of edges power-weighted; u_store idle 86.6% and u_normalizer 83.1% of edges; bank SRAMs accessed on 33.5 to 38.3%
g1,2026-12-20,d2372e7+rtl:sram-gates,signoff-power,20.4,0.0,7.0,,,,,gated RTL and synthesis gates (541 for 6527 bits); SRAM gate drives the pin; power 68.34 mW; logic 26.62 mW; sample buffer gate on the clock root (262 ps ahead at SS)
g2,2026-12-20,d2372e7+flow:gate-by-buffer,final,19.2,0.0,8.6,,,,,SRAM gate beside the pin buffer; 96 ps slew at its clock pin at TT; equivalence with release 1.1 proved with SRAMs as gates
g3,2026-12-20,d2372e7+rtl:sram-gates+flow:gate-by-tap,signoff-power,25.2,0.0,7.6,,,,,SRAM gate beside the tap; power 68.44 mW; logic 26.72 mW
g4,2026-12-20,d2372e7+rtl:sram-gates+flow:gate-by-tap+cts:mixed,signoff-power,17.2,0.0,7.1,,,,,g3 with a BUFx6f BUFx8 BUFx12 tree; skew 25.7 ps at SS; power 68.20 mW; logic 26.48 mW
g5,2026-12-20,bd3999f+cts:mixed,signoff-power,20.8,0.0,6.4,,,,,change gates on bank outputs and normalizer operands; mixed tree; power 68.75 mW; logic 27.16 mW
g6,2026-12-20,bd3999f,signoff-power,21.5,0.0,7.7,,,,,change gates; BUFx12 tree; power 68.09 mW; logic 26.49 mW
s06,2026-12-20,1e371b3,views,15.0,0.0,6.1,,,,,first make signoff of the gated design; model check failed at the sounding port by up to 11.05 ps (limit 2 ps) with the receiver's registers gated
s07,2026-12-20,2690324,signoff,13.5,0.0,6.1,,0,13208.8,74961,SIGNOFF FAIL 28 passed; frozen (start without cells; then pins 200 changes) rebuilt goals (logic power 25.661 mW over 24.8) record; power 67.34 mW
s08,2026-12-20,23cdb70,signoff,19.1,0.0,7.3,0,0,13117.0,74961,make signoff-record in the working tree; SIGNOFF FAIL 29 passed; rebuilt (views not yet committed) failed; goals open (logic power 25.633 mW); power 67.25 mW; frozen pins and outline kept; figures written to runs/signoff.csv
v12,2026-12-20,67693b2,signoff,19.1,0.0,7.3,0,0,13117.0,74961,release 1.2: make signoff with --release on a fresh clone; SIGNOFF FAIL 31 passed failed goals (logic power 25.633 mW over 24.8; open in pending); power 67.25 mW; DEF netlist SPEF equal to s08
ci12,2026-12-20,a3decfd,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 16.5 min (33.8 min on 67693b2 before the bench compile was split)
a01r,2026-12-21,acad071,route,-152.0,-323075.6,,,,,,release 1.2's routed database (run v12) timed at 833 ps in func at SS; shift has no failing endpoint
a01p,2026-12-21,acad071+netlist:67693b2,place,-67.3,-4537.4,0.6,,,,,release 1.2's netlist placed and repaired at 833 ps; six units fail (runs/a01_speed_analysis.rst)
a01s,2026-12-21,acad071,place,-87.8,-21974.6,-0.2,,,,76364,release 1.2's RTL synthesized and placed at 833 ps
q01,2026-12-21,05acc6c,equiv,,,,,,,,make equiv-units: 22 of 22 units that keep their registers equal to release 1.2 (67693b2) in 1.5 min on two one-thread jobs; planted read pointer reset in corvo_weight_tx caught (NOT EQUIVALENT)
i1,2026-12-21,bac4a5d,place,-76.7,-300.2,-0.5,,,,81121,receiver Zadoff-Chu descrambler IDFT and normalizer changes at 833 ps; only the lanes fail
i2,2026-12-21,bce7c0d,final,-78.6,-648.8,7.2,,,,82102,all six unit changes; synthesis built ripple adders (IDFT product 16 full adders); skew 42.1 ps
i3,2026-12-21,bce7c0d+synth-derate,final,-33.7,-218.2,7.1,,,,82305,synthesis to a 10% late derate: place +4.7 ps; normalizer operand gate enable -33.7 ps
i4,2026-12-21,bce7c0d+synth-derate-uncertainty,place,-137.0,-8718.2,-2.7,,,,90100,50 ps setup uncertainty in synthesis as well; rejected
i5,2026-12-21,51a7ecd+gate-split,final,11.9,0.0,8.1,,,,82763,operand gates split; 20 ps repair margin; clock buffers moved to the supply stacks: clock slew 65.9 ps at TT and skew 42.4 ps
i6,2026-12-21,b0e5a62+port-ready,final,5.0,0.0,6.7,,,,81780,buffer moves dropped; port ready fixed; skew 41.4 ps over the flow's 40
i7,2026-12-21,b0e5a62+port-ready,final,5.0,0.0,6.7,,,,81780,i6 with -max_skew 12: the same tree
i8,2026-12-21,b0e5a62+port-ready,final,7.8,0.0,6.8,,,,81780,i6 with a BUFx16f tree: skew 23.8 ps at SS; every flow check passes
p04,2026-12-21,2a6fa25,analysis,,,,,,,,release 1.2's VSS drop of 1.58%: 8.45 mV of the 9.92 mV from one BUFx12 clock buffer at a rail end fed from one side beside an SRAM keep-out (runs/p04_ir_rise.rst)
s13,2026-12-21,a9055db,signoff,15.1,0.0,7.1,0,0,14982.0,81770,make signoff in the working tree; SIGNOFF FAIL 31 passed failed record (release 1.2's figures); goals 8 of 8; power 81.99 mW; energy 7883 nJ; IR 1.40%; mutants 90.0%
s14,2026-12-21,214492e,signoff,15.1,0.0,7.1,0,0,14982.0,81770,make signoff-record in the working tree; SIGNOFF PASS 31 passed; figures equal to s13 and written to runs/signoff.csv
v13,2026-12-21,c1893f1,signoff,15.1,0.0,7.1,0,0,14982.0,81770,release 1.3: make signoff with --release on a fresh clone; SIGNOFF PASS 32 passed in 41 min; DEF and netlist equal to s13 and s14; power 81.99 mW; energy 7883 nJ
ci13,2026-12-21,c1893f1,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: pass in 20.0 min
ci13b,2026-12-21,d3ed032,ci,,,,,,,,.ci/run on a clean clone with an empty HOME, alone: pass in 17.8 min
a02v,2026-12-21,67693b2,synth,-328.6,-62864.5,,,,11357.8,74971,release 1.2's synthesized netlist (run v12) split by unit with overheads (runs/a02_area_analysis.rst)
a02h,2026-12-21,5a138a7,synth,-115.1,,,,,12732.2,81822,head RTL (release 1.3's units) synthesized at 1.0 GHz; die 276.480 x 198.720 um derived
a02e,2026-12-21,67693b2+synth:high,synth,-274.1,,,,,11168.9,72046,release 1.2's RTL at high synthesis effort
a02m,2026-12-21,67693b2+synth:max,synth,-220.8,,,,,11172.5,,release 1.2's RTL at max synthesis effort
a02g,2026-12-21,67693b2+synth:high+area,synth,,,,,,11187.3,,release 1.2's RTL at high effort with the area goal
a02p,2026-12-21,67693b2+synth:polarity,synth,-328.6,,,,,11357.8,74971,release 1.2's RTL without the same-polarity rule: the same netlist
n3,2026-12-21,838e5d3,synth,-322.4,,,,,10194.4,66768,the frozen RTL: 13634 registers; derived die 260.496 x 190.080 um (49515 um2)
f1,2026-12-21,d45ea5b+flow:f5560ef,final,15.0,0.0,5.4,0,0,,,derived die 266.112 x 192.240 um; power 67.81 mW; drop 0.85%; spare placer first failed (runs/l01_derivative_layout.rst)
f2,2026-12-21,838e5d3,final,12.3,0.0,7.3,0,0,,,frozen RTL in its derived die 260.496 x 190.080 um; power 66.20 mW; energy 7639 nJ; drop 1.39% at a rail end (no added strap reached the grid)
f3,2026-12-21,838e5d3+cts:BUFx12,final,12.2,0.0,7.3,0,0,,,f2 with a BUFx12 tree: skew 31.0 ps at SS; power 65.49 mW; clock 4.48 mW against 5.20
a02t,2026-12-21,c1893f1,synth,,,,,,12721.8,81770,release 1.3's RTL with its own synthesis at 833 ps and 10% late derate
n1,2026-12-21,d45ea5b,synth,,,,,,10957.8,72166,release 1.2's RTL at high effort with the normalizer change
n2,2026-12-21,b36a72e,synth,,,,,,10649.3,69790,and the weight transmitter and lane changes
s1,2026-12-21,4b7ffe5,signoff,19.8,0.0,5.0,0,0,11717.8,75530,make signoff in the working tree: SIGNOFF FAIL 30 passed failed rebuilt record (views and figures not yet written); power 65.11 mW; IR 0.79%; estimate buffer clock 122.7 ps ahead at SS, which the flow's clock report missed
f5,2026-12-21,5f26ecf,final,14.0,0.0,6.5,0,0,,,SRAM clock advance estimated at most 55 ps at FF: 30.5 to 111.5 ps at every corner; DEF equal to the base layout of s2
s2,2026-12-21,9282d35,signoff,17.0,0.0,4.4,0,0,11750.9,75597,make signoff-record in the working tree: SIGNOFF PASS 31 passed (record written); power 65.41 mW; energy 7548 nJ; IR 0.78% VDD / 0.73% VSS; mutants 93.3%
ci14,2026-12-21,a8ec058,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: pass in 22.1 min
v14,2026-12-21,a8ec058,signoff,17.0,0.0,4.4,0,0,11750.9,75597,release 1.4: make signoff with --release on a fresh clone; SIGNOFF PASS 32 passed in 47 min; DEF and netlists equal to s2's; power 65.41 mW; energy 7548 nJ; die 49515 um2
ci14b,2026-12-21,a8ec058,ci,,,,,,,,.ci/run on a clean clone with an empty HOME, alone: pass in 19.1 min
q1,2026-12-21,fbec160,synth,-258.1,-62318.7,,,,10538.3,68868,release 1.4's RTL at four lanes with release 1.4's synthesis settings; derived core 260.064 x 185.760 um and die 264.384 x 190.080 um (runs/a03_four_lanes.rst)
q1,2026-12-21,fbec160+outline:derive,final,14.8,0.0,6.0,0,0,,,first four-lane layout in its derived outline; tightest global-route area 107%; SRAM clock advance 24.8 to 86.9 ps; clock slew 52.4 ps at TT (runs/l02_four_lane_layout.rst)
r11b,2026-12-21,6967ac0,final,29.7,0.0,7.9,0,0,,,run r11's layout rebuilt for the congestion comparison: first routes 19715 tracks over on 4504 edges; tightest area 121% (runs/l02_four_lane_layout.rst)
t1,2026-12-21,0bbc1a9+reset-trace,signoff,21.4,0.0,6.0,0,0,12162.6,78068,make signoff in the working tree: SIGNOFF FAIL 30 passed failed rebuilt record (views and figures not yet written); DEF equal to q1's; power 69.40 mW; energy 5995 nJ; IR 0.71% VDD / 0.65% VSS; mutants 96.7%
s3,2026-12-21,3e03f5c,signoff,21.4,0.0,6.0,0,0,12162.6,78068,make signoff-record in the working tree: SIGNOFF PASS 31 passed (record written); figures equal to t1's but the bench's simulation time; power 69.40 mW; energy 5995 nJ; IR 0.71% VDD / 0.65% VSS; mutants 96.7%
v15,2026-12-21,6300a61,signoff,21.4,0.0,6.0,0,0,12162.6,78068,release 1.5: make signoff with --release on a fresh clone; SIGNOFF PASS 32 passed in 66 min beside CI run ci15; figures equal to s3's (record check 21 of 21); routed picture equal to t1's; power 69.40 mW; energy 5995 nJ; die 50254 um2
ci15,2026-12-21,6300a61,ci,,,,,,,,.ci/run on a clean clone with an empty HOME beside the release run: pass in 32.7 min
ci15b,2026-12-21,6300a61,ci,,,,,,,,.ci/run on a clean clone with an empty HOME, alone: pass in 23.7 min
p1,2026-12-21,025497e+items-1-2+sdc,final,9.5,0.0,7.3,0,0,,,trial layout of the single-update flag and the slot's user mask with the SRAM check derate (release 1.5's receiver); flow's final report: SRAM setup +41.1 ps at SS and hold +21.6 ps at FF (runs/r14_port_rules.rst)
p2,2026-12-21,756d3c4,final,8.7,0.0,7.5,0,0,,,trial layout of the whole release 1.6 RTL; worst setup a scan_in port path; routed DEF equal to s7's (runs/r14_port_rules.rst)
s6,2026-12-21,d9254a4+views,signoff,,,,,,,,make signoff-record with sixteen bench runs: design FAIL (bench/runs: 16 runs (at most 12)); stopped after gatesim
s7,2026-12-21,648c048,signoff,21.2,0.0,7.5,0,0,12253.8,78768,make signoff-record in the working tree: SIGNOFF PASS 31 passed (record written); power 70.00 mW; energy 6047 nJ; IR 0.62% VDD / 0.64% VSS; SRAM setup +42.9 ps (SS) and hold +23.6 ps (FF) at the pins (runs/r14_port_rules.rst)
v16,2026-12-21,6ce5109,signoff,21.2,0.0,7.5,0,0,12253.8,78768,release 1.6: make signoff with --release on a fresh clone; SIGNOFF PASS 32 passed in 26 min beside CI run ci16; record check 21 of 21 against s7; routed DEF equal to s7's (runs/v16_release.rst)
ci16,2026-12-21,6ce5109,ci,,,,,,,,.ci/run on a clean clone with an empty HOME and a bare environment beside the release run: pass in 13 min
