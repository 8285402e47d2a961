run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,utilization_pct,std_area_um2,core_area_um2,cells,note
channel-fifo16,dcu_channel,7_place,44.4,0.0,-,-,-,52.4,,8730.4,18883,"FIFO_DEPTH 16, die 95.904 x 93.36 um; superseded when the RTL default became 24"
channel-fifo24,dcu_channel,7_place,37.8,0.0,-,0,-,52.2,3027.8,9306.6,20434,"die 97.632 x 97.68 um; trial global route 0 overflow, WNS +26.1 ps; see channel_placement.rst"
top-first,dcu_top,7_place,-889.0,-3343.6,-,-,-,51.4,,,14198,"partition 95.904 x 93.36 um; all misses scan_en to cap_clkN through the partition view"
top-fifo24,dcu_top,7_place,-923.9,-3442.5,-,43886,-,49.9,1139.6,89994.4,14550,"partition 97.632 x 97.68 um; capture port buffers east of the column, their nets cross the partitions"
top-port-strip,dcu_top,7_place,-926.6,-3852.5,-,0,-,50.0,1224.5,89994.4,17541,"column 4.896 um from the west edge; misses all on scan_en; +114.9 ps without scan_en paths; see top_placement.rst"
top-scan-en,dcu_top,7_place,107.7,0.0,-,-,-,50.0,1225.5,89994.4,17561,"scan_en bounded to the 10 ns shift period; worst host_dn_ready input to the download registers; ring head east of the lowest store gap; see top_replacement.rst"
top-ring-fence-edge,dcu_top,6_resize,86.4,0.0,-,-,-,50.0,,89994.4,17591,"ring head fence with its west edge between sites; detailed placement check failed (DPL-0008, one fenced register)"
top-ring-head,dcu_top,7_place,96.3,0.0,-,0,-,50.0,1228.9,89994.4,17589,"ring head fenced in the south-east corner on the site grid; trial global route 0 overflow, WNS +63.0 ps; see top_replacement.rst"
channel-cts,dcu_channel,8_cts,-99.8,-3911.3,-,-,-,53.4,3143.9,9306.6,21109,"first clock tree, before the schedule; see channel_backend.rst"
channel-schedule,dcu_channel,8_schedule,-25.4,-1183.8,-79.5,-,-,53.4,3146.6,9306.6,21125,"skew schedule applied (rclk -80/-40 ps, capture store -60/-25 ps, capture port registers -100/-55 ps at SS/FF); FF hold -53.5 ps"
channel-repair,dcu_channel,9_repair,3.5,0.0,5.2,-,-,54.9,3280.8,9306.6,22967,"repair at SS and FF; 1843 hold buffers, 4.17% of cell area; FF setup +232.9 ps; hold column is the FF figure"
channel-grt,dcu_channel,10_grt,1.0,0.0,6.0,0,-,55.0,3292.8,9306.6,23127,"global route M1-M6, 0 overflow, SS hold +14.5 ps, FF setup +228.1 ps"
channel-route,dcu_channel,11_route,-,-,-,-,4,-,-,9306.6,23127,"detailed route not finished when recorded: 4 violations left from the 20th to the 38th iteration"
channel-make1,dcu_channel,final,15.5,0.0,6.2,0,0,55.7,3357.6,9306.6,24084,"first make run of the back end from 7_place (placed at 44.8 ps); sign-off parasitics; 2,872 hold buffers 6.34%; core_clk skew 80.3 ps at SS (one register on a branch net); IR 1.083%; see channel_routed.rst"
channel-make2,dcu_channel,10_grt,13.3,0.0,9.6,0,-,55.7,3357.0,9306.6,24076,"second make run from the tree, with registers moved off branch nets; stopped in detailed routing at the end of its session"
channel-clean,dcu_channel,final,13.4,0.0,6.7,0,0,55.7,3357.0,9306.6,24076,"make LEVEL=dcu_channel backend in a clone that started empty at bf7ffc9 (107 min, detailed route 81 min, 0 violations after 7 iterations); 2,864 hold buffers 6.33%; whole sign-off SIGNOFF PASS (IR 0.95%); see channel_routed.rst"
top-routed1,dcu_top,final,22.4,0.0,-37.3,0,0,50.1,1300.5,89994.4,18220,"first routed top on the first routed partition's views; 32 spine nets named as their buffers lost their parasitics; hold -37.3 ps SS, -11.4 ps FF; see top_routed.rst"
top-clean,dcu_top,final,55.2,0.0,2.3,0,0,50.1,1030.7,89994.4,19168,"make signoff from the empty-build clone at 0db82ed; hold buffers 7.75%; whole sign-off SIGNOFF FAIL: equiv and rtl (3 partition scan inputs rewired by stitching), ir VDD 2.85% VSS 4.91%; flat setup -3.3 ps; see top_routed.rst"
top-chain-end,dcu_top,final,55.7,0.0,-10.6,0,0,50.2,,89994.4,19210,"rerun from global placement with the top's scan flops after the last partition; equiv, rtl, crossings and structure pass; sign-off timing: hold FF -10.6 ps at 23 of the store's data inputs; hold buffers 7.94%; see top_routed.rst"
top-trial,dcu_top,final,28.2,0.0,7.3,0,0,50.2,1373.6,89994.4,19251,"from synthesis with the 80 ps flow margin on the host and sequencer inputs and the earlier grid, on the partition of channel-clean; flow extraction; flat timing +13.4 ps setup, +5.7 ps hold; hold buffers 8.15% at global route; see top_closure.rst"
top-grid,dcu_top,11_route,25.7,0.0,5.7,0,0,50.2,1373.6,89994.4,19251,"as top-trial with the new upper grid: global route identical (setup +20.5 ps, FF hold +19.7 ps), 0 markers, flow extraction before the ECO; ECO round 1 with the clock step: setup +37.7 ps, FF hold +0.1 ps at 26 endpoints under 4 ps, 34 cells added, 0 markers; stopped in round 2 to free the cores for channel-release and top-release"
channel-release,dcu_channel,final,19.9,0.0,6.3,0,0,55.7,3357.0,9306.6,24076,"make signoff from an empty build (route at e2242f5, ECO stage and sign-off at 804eebe..356a568): ECO changed nothing; SIGNOFF PASS, 28 checks; IR 0.84% VDD 0.71% VSS; see release.rst"
top-release,dcu_top,final,117.3,0.0,6.2,0,0,50.2,1386.3,89994.4,19405,"make signoff from an empty build with channel-release (90 min to GDS, ECO one round with the clock step, 0 markers); hold buffers 9.07%; SIGNOFF FAIL: gatesim (final netlist, test=readout), slack and ir only on stale open-item rows, 26 passed; IR 0.84% VDD 0.78% VSS; flat +19.9/+2.4 ps; store schedule row -132.4 ps SS; see release.rst"
top-eco-trials,dcu_top,12_eco,38.5,0.0,6.0,0,0,50.2,,89994.4,19403,"ECO stage trials on copies of top-release's routed database (flow extraction, 4 and 6 threads, outside make): with flavour steps the first round put the register means within 4.2 ps and the store pins within 8.1 ps of their targets; a trial cell and its undo misread u_ram0 by 8 ps, so cell moves are judged by the cell's own delay; a second round in a session of its own measured u_ram0 at -2.1 / +4.8 ps once routed; see top_closure.rst"
channel-1.0,dcu_channel,final,13.4,0.0,6.7,0,0,55.7,3357.0,9306.6,24076,"empty build at 7fd216d (120 min to GDS, detailed routing 95, 0 violations; ECO stage again at 8f62927, no repair); make signoff at 1a7bb16: SIGNOFF PASS, 28 checks; every own check passes; IR 0.84% VDD 0.71% VSS; see release_1_0.rst"
top-1.0,dcu_top,final,90.9,0.0,2.4,0,0,50.1,1354.5,89994.4,19085,"same build, to detailed routing at 8f62927 and ECO to GDS at da9b28b (86 min, detailed routing 30, ECO 29, one round, 0 markers); make signoff at 1a7bb16: SIGNOFF PASS, 29 checks; setup +128.4 ps func SS (+90.9 ps at an output), hold +2.4 ps FF at a host input; hold buffers 8.06%; IR 0.84% VDD 0.78% VSS; see release_1_0.rst"
top-1.1,dcu_top,final,77.3,0.0,5.1,0,0,50.1,1357.6,89994.4,19128,"release 1.0 build with the top again from its repair stage at bff6f44, its hold repair aiming 16 ps higher at the partition pins (93 min to GDS, detailed routing 30, ECO 49, two rounds, 0 markers); make signoff at bff6f44: SIGNOFF PASS both levels (29 and 28 checks), 25 of 25 steps pass; setup +142.3 ps registers (+77.3 ps at an output), hold +5.1 ps FF; flat setup +13.4, hold +5.1 ps; hold buffers 8.33%; IR 0.84% VDD 0.78% VSS; see release_1_1.rst"
channel-b7c1c0a,dcu_channel,10_grt,13.3,0.0,9.6,0,-,55.7,,9306.6,24074,"release 1.2 build from an empty folder at b7c1c0a, stopped short: detailed routing 80 min, 0 violations, repeated exactly by scripts/probes/stage_repeat.py from the clock stage to detailed routing; the ECO stage was still routing one hold buffer when recorded; see release_1_2.rst"
channel-1.2,dcu_channel,final,23.9,0.0,6.2,0,0,55.7,3299.2,9306.6,24074,"release 1.2 build from an empty folder (stages to detailed routing at f083c46, ECO and later at 2b68354 and 4b94d03; 158 min to GDS, detailed routing 119 beside a repeat, 0 violations; ECO one flop to RVT, nothing routed again); every stage repeated by scripts/probes/stage_repeat.py; make signoff --record: SIGNOFF PASS, 28 checks; make release: SIGNOFF PASS, 29 checks; setup +23.9 ps SS, hold +6.2 ps FF; see release_1_2.rst"
top-1.2,dcu_top,final,67.3,0.0,4.1,0,0,50.2,1043.7,89994.4,19220,"release 1.2 build with channel-1.2 (stages to views at 2b68354, ECO again at 4b94d03: 137 min to GDS, detailed routing 36, ECO 61 in two routed rounds, 0 markers; FF and TT views by hand at 4ca1d6c); make signoff --record: SIGNOFF PASS, 29 checks; setup +67.3 ps, hold +4.1 ps FF; flat setup +23.9, hold +6.2 ps; clock slew 73.9 ps; hold buffers 7.26%; views optimistic on one path (ring_out_valid, 3.8 ps); see release_1_2.rst"
channel-1.3,dcu_channel,final,65.2,0.0,6.1,0,0,56.0,3328.2,9306.6,24117,"release 1.3 build on the mended capture path, from an empty folder (stages at e194cea, d77c844, db2415b and 95cd320; detailed routing 91 min, 0 violations; ECO one capture branch buffer and 7 flops to another flavour, nothing routed again); make signoff --record at 95cd320: SIGNOFF FAIL, 27 checks passed, rtl failed after the scan swap, listed as a tool row, with which a second run gave SIGNOFF OPEN, 28 passed; every own check passes; setup +65.2 ps, hold +6.1 ps FF; see release_1_3.rst"
top-1.3,dcu_top,final,79.9,0.0,4.2,0,0,50.1,1032.6,89994.4,19113,"release 1.3 top on channel-1.3's views, from synthesis (stages to detailed routing at 95cd320, ECO and later at 5788e17; 103 min to GDS, detailed routing 30, ECO 52 in two routed rounds, 0 markers); sign-off with --record: SIGNOFF OPEN, 28 passed, levels open as the partition's run is; flat timing passes (hold +2.6 ps func FF); clock-path transition 82.8 ps at SS and the views check fail; see release_1_3.rst"
channel-1.3b,dcu_channel,final,39.2,0.0,6.3,0,0,56.2,3344.5,9306.6,24292,"release 1.3 partition again, synthesis keeping every register (19,030 cells), from an empty folder on the files of 2e1687c (224 min to GDS); detailed routing 53 min, 0 violations; ECO 150 min in two routed rounds: DRT-1231 in the first incremental route, then the full route of every signal net (0 markers, 32 pins over the slew limit), and one buffer whose incremental route cleared 390 M1 and M2 spacing markers in five iterations; sign-off with --record: SIGNOFF PASS, 27 checks, rtl 4,549 of 4,549 registers; every own check passes; see release_1_3.rst"
top-1.3b,dcu_top,final,91.3,0.0,4.3,0,0,50.2,1058.8,89994.4,19384,"release 1.3 top on channel-1.3b's views, from synthesis (stages to detailed routing at 2e1687c, ECO again from 11_route and later at efd9850, the same flow files; 126 min of stage time to GDS, detailed routing 34, ECO 66: the first incremental route ended with one marker and every signal net was routed again, 0 markers); make signoff --record at 385e634: SIGNOFF PASS at both levels (dcu_channel 28 checks, dcu_top 29), and the release runs pass; own checks pass but the partition's views (exp_req hold at FF, 2.4 ps optimistic); flat timing passes (hold +5.8 ps func FF) with the own session of 5ae0b4f; see release_1_3.rst"
channel-1.4,dcu_channel,final,39.2,0.0,6.3,0,0,56.2,3344.5,9306.6,24292,"release 1.4 partition: channel-1.3b's routed database, its views written again with each output measured also at no load (make -j4 LEVEL=dcu_channel views at e37e559; abstract, netlist and SPEF equal to channel-1.3b's); make signoff --record at e37e559: SIGNOFF PASS, 28 checks; release run SIGNOFF PASS, 29 checks; every own check passes; see release_1_4.rst"
top-1.4,dcu_top,final,99.4,0.0,4.7,0,0,50.2,1066.8,89994.4,19486,"release 1.4 top on channel-1.4's views, from its floorplan at e37e559 (synthesis unchanged; 94 min of stage time to GDS, detailed routing 24.5, ECO 49.6 in two rounds, 0 markers); make signoff --record at e37e559: SIGNOFF PASS, 29 checks; every own check passes, the partition's views included (0 of 1,000 optimistic at FF hold); flat timing setup +39.2 ps func SS, hold +5.8 ps func FF; release run SIGNOFF PASS, 30 checks; see release_1_4.rst"
channel-1.4c,dcu_channel,final,39.2,0.0,6.3,0,0,56.2,3344.5,9306.6,24292,"release 1.4 partition from a clean checkout: make -j3 signoff in a clean clone of b30ad4d with an empty build folder (92.5 min of stage time to GDS, detailed routing 25.1, ECO 57.3); every stage report equal to channel-1.3b's; SIGNOFF PASS, 29 checks, the record check among them; see release_1_4.rst"
top-1.4c,dcu_top,final,99.4,0.0,4.7,0,0,50.2,1066.8,89994.4,19486,"release 1.4 top from a clean checkout, in the same make -j3 signoff as channel-1.4c (46.5 min of stage time to GDS, detailed routing 12.0, ECO 22.6); every stage report equal to top-1.4's; SIGNOFF PASS, 30 checks, the record check among them; all 29 own steps pass; 181 min for the whole make; see release_1_4.rst"
channel-eco-driver,dcu_channel,12_eco,38.7,0.0,6.3,0,0,56.2,,9306.6,24292,"ECO stage alone at e36d8c9 under its driver, on a copy of channel-1.4c's build folder, beside top-eco-driver and the first hour of channel-1.4d: 8 processes one at a time (round 1 ended its incremental route on DRT-1231, then a full route, round 2, a final round with no repair), 71.8 min, largest process 11.4 GB; 12_eco.odb byte for byte equal to channel-1.4c's; see release_1_4.rst"
top-eco-driver,dcu_top,12_eco,36.2,0.0,4.7,0,0,50.2,,89994.4,19486,"ECO stage alone at e36d8c9 under its driver, on a copy of top-1.4c's build folder, beside channel-eco-driver: 7 processes one at a time, 27.7 min, largest process 14.1 GB; 12_eco.odb byte for byte equal to top-1.4c's, whose 12_eco report read setup +19.5 ps SS in the round's own process where the database read +36.2 ps, as its final stage did; see release_1_4.rst"
channel-1.4d,dcu_channel,final,39.2,0.0,6.3,0,0,56.2,3344.5,9306.6,24292,"release 1.4 partition from a clean checkout with the ECO stage's processes one at a time: make -j3 signoff in a clean clone of e36d8c9 with an empty build folder (109.5 min of stage time to GDS, detailed routing 29.9, ECO 66.5, the first hour beside channel-eco-driver and top-eco-driver); final database, DEF, netlist, abstract and timing views byte for byte equal to channel-1.4c's; SIGNOFF PASS, 29 checks, the record check among them; see release_1_4.rst"
top-1.4d,dcu_top,final,99.4,0.0,4.7,0,0,50.2,1066.8,89994.4,19486,"release 1.4 top from a clean checkout, in the same make -j3 signoff as channel-1.4d (59.5 min of stage time to GDS, detailed routing 15.4, ECO 29.8 in 7 processes one at a time, largest 14.4 GB); final database, DEF, netlist and timing views byte for byte equal to top-1.4c's; SIGNOFF PASS, 30 checks, the record check among them; all 29 own steps pass; 228 min for the whole make, peak 20.8 GB summed over its processes; see release_1_4.rst"
