run,level,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilisation_pct,slvt_pct,record
rate_part_place_1,rate_part,RTL first landing,place,-268.3,-357341.1,not run,not run,not run,33703,4313.5,52.9,6.3,rate_part_place_1.rst
matane_lane_place_1,matane_lane,top RTL with partition stubs,place,+11.9,0.0,not run,not run,not run,26867,3839.0,,2.8,flow_bringup.rst
coder_part_place_1,coder_part,RTL first landing,place,-477.2,-1987580.1,not run,not run,not run,72179,9534.6,50.2,10.6,coder_part_place_1.rst
rate_part_place_2,rate_part,RTL with rst_n at a pin flop,place,-163.3,-3540.1,not run,not run,not run,26913,3511.8,33.2,13.1,rate_part_place_2.rst
coder_part_place_2,coder_part,RTL as run 1 (72255 cells),place,-975.0,-4578025.0,not run,not run,not run,75628,9700.7,51.0,14.6,coder_part_place_2.rst
rate_part_place_3,rate_part,RTL timing rework (24499 cells),place,+53.8,0.0,not run,not run,not run,24296,3310.6,34.4,8.4,rate_part_place_3.rst
coder_part_place_3,coder_part,RTL with rst_n at a pin flop and one shared estimator (58948 cells),place,-10.0,-56.0,not run,not run,not run,51295,7069.2,50.1,12.2,coder_part_place_3.rst
coder_part_place_4,coder_part,RTL with clock gates on shared loads (52344 cells),place,-19.1,-172.3,not run,not run,not run,52018,7148.5,50.2,11.6,
rate_part_place_4,rate_part,later RTL revision (outline 311.4 um),place,+65.6,0.0,not run,not run,not run,24229,3303.4,34.3,8.4,
coder_part_place_5,coder_part,later RTL revision (52141 cells),place,+39.4,0.0,not run,not run,not run,51390,7082.0,50.0,12.4,
matane_lane_place_2,matane_lane,top on the partitions' placement views (commit 3716d02),place,-1177.1,-495361.7,not run,not run,not run,29015,4117.4,85.4,2.8,matane_lane_place_2.rst
matane_lane_place_2,matane_lane,top RTL on the partitions' placed views (coder run 5 and rate run 4),place,-1177.1,-495377.7,not run,not run,not run,29015,4117.4,,2.8,matane_lane_place_2.rst
matane_lane_place_3,matane_lane,top RTL 17b20a8 on the partitions' post-tree views (commit a9e29de),place,-46.3,-76.3,not run,not run,not run,28685,4074.4,85.3,2.6,matane_lane_place_3.rst
rate_part_route_2,rate_part,RTL a9e29de; signoff PASS (commit 8528982 flow),final,+30.8,0.0,+4.0,0,0,,3559.5,36.5,8.3,rate_part_route.rst
rate_part_route_3,rate_part,RTL a9e29de; flow with SRAM drivers at global route; signoff FAIL on slack,final,-7.4,-12.8,+2.9,0,0,,3569.5,,,rate_part_route.rst
rate_part_route_3_eco,rate_part,as rate_part_route_3 with the ECO stage at a 20 ps setup margin; signoff PASS,final,+12.7,0.0,+12.7,0,0,,3577.6,36.68,,rate_part_route.rst
coder_part_route_4,coder_part,RTL a9e29de rebuilt from synthesis; ECO stage stopped (RSZ-0074),route,-34.7,not read,+7.0,40 at global route,0,,8174.2 at global route,55.56 at global route,,coder_part_route.rst
matane_lane_route_1,matane_lane,top RTL on this pass's post-tree partition views; detailed routing unfinished,grt,-29.8,-39.4,+6.1,0,not run,,,,,matane_lane_route.rst
rate_part_route_4,rate_part,RTL a9e29de; ECO routed again from a full global route (flow 2873465); signoff PASS,final,+10.4,0.0,+11.4,0,0,,3593.3,,,fourth_pass.rst
coder_part_route_5a,coder_part,RTL a9e29de; ECO routed again with clock wires taken off (flow 2873465),final,-38.9,-1763.3,-28.9,0,6,,,,,fourth_pass.rst
coder_part_route_5,coder_part,RTL a9e29de; ECO routed again with unchanged clock wires kept; signoff FAIL (one open net),final,-16.7,-193.8,+2.7,0,0,,8176.0,,,fourth_pass.rst
matane_lane_route_2,matane_lane,top on coder_part_route_5a and rate_part_route_4 views; ECO unfinished,route,+8.3 at grt,0.0,+1.0 at grt,0,1,,,,,fourth_pass.rst
rate_part_route_5a,rate_part,RTL a9e29de; ECO keeps clock wires and repairs again on global routes (flow f65116c); signoff PASS,final,+20.6,0.0,+11.3,0,0,,3597.3,,,fifth_pass.rst
rate_part_route_5,rate_part,RTL a9e29de; ECO routes every wire again (flow 2621ef0); signoff PASS,final,+0.7,0.0,+12.4,0,0,,3598.1,,,fifth_pass.rst
coder_part_route_6a,coder_part,RTL a9e29de; ECO keeps clock wires with useful skew on misses (flow f65116c); signoff FAIL (open clk net; setup; shift hold),final,-5.3,-37.1,+9.5,0,0,,8193.5,,,fifth_pass.rst
coder_part_route_6,coder_part,RTL a9e29de; ECO routes every wire again with shift mode timed and useful skew under the margin (flow 91140cf); not judged whole,final,-7.2,-7.2,-11.4,0,0,,,,,fifth_pass.rst
matane_lane_route_6,matane_lane,RTL a9e29de; built on the coder partition's fifth-pass views (flow 6455589); signoff FAIL (dropped clock-gate pin; M6 short; shift hold; slew),final,+25.4,0.0,-16.3,0,1,,4663.5,,,sixth_pass.rst
coder_part_route_7,coder_part,RTL a9e29de; ECO routes every wire again then a closure round keeping untouched wires (clock split; detour repeater; setup 15 ps; hold 8 ps); signoff PASS,final,+4.8,0.0,+8.3,0,0,,8249.1,,,sixth_pass.rst
matane_lane_route_7,matane_lane,RTL a9e29de; built on the signed-off partition views; grid halo; modes read alone (flow 2ea13fd); signoff FAIL (hold FF; 3 slew pins; ir lumped),final,+17.7,0.0,-19.4,0,0,,,,,seventh_pass.rst
matane_lane_route_8a,matane_lane,RTL a9e29de; seventh pass's ECO database and its closure round (flow bae8857); signoff OPEN (ir lumped); flat setup -75.2 ps,final,+16.2,0.0,+5.0,0,0,,,,,eighth_pass.rst
matane_lane_route_8,matane_lane,RTL a9e29de; closure round with 30 partition output buffers; threshold swap at 5 and 50 ps (flow 4f52478); signoff OPEN (ir lumped); flat PASS,final,+16.2,0.0,+5.0,0,0,,4703.2,,,eighth_pass.rst
rate_part_grt_9a,rate_part,RTL a9e29de; revised floorplan (vertical strip 30.024 x 336.024 um); SRAMs 60 um either side of the middle,grt,+5.1,0.0,+8.5,221,not run,26456,,,,ninth_pass.rst
rate_part_route_9,rate_part,RTL a9e29de; revised floorplan with the SRAMs at the strip's ends; output port buffers; scan tails; eighth pass's tree stage; signoff FAIL on record only (figures moved with the floorplan),final,+14.6,0.0,+11.5,0,0,26576,3602.3,52.55,,ninth_pass.rst
coder_part_place_9,coder_part,RTL a9e29de; revised floorplan (141.144 x 162.024 um); output port buffers; scan tails,place,-65.1,-818.2,not run,not run,not run,51438,7060.6,49.0,,ninth_pass.rst
coder_part_cts_9a,coder_part,RTL a9e29de; revised floorplan; eighth pass's tree stage (97 balancing delay buffers; register mean 590 ps); stopped on DPL-0036,cts,not run,not run,not run,not run,not run,,,,,ninth_pass.rst
matane_lane_htree_3,matane_lane,revised top floorplan on stand-in partition views (new abstracts; eighth pass's timing models); H-tree pre-routed FIXED; tap spread 9.3 ps SS and 9.0 ps FF,grt,+8.4,0.0,-47.8,0,not run,,,,,matane_lane_htree_3.rst
coder_part_cts_9b,coder_part,RTL a9e29de; revised floorplan; tree stage second attempt (gates beside registers; builder delay buffers out; groups padded to 300 ps); window 82.3 ps SS 67.1 ps FF,cts,+9.3,0.0,+11.8,not run,not run,,,,,coder_part_cts_3.rst
coder_part_grt_9,coder_part,RTL a9e29de; revised floorplan; tree stage second attempt; global route legalisation at the tree stage's reach,grt,-38.2,-2648.3,+9.6,0,not run,58719,,,,ninth_pass.rst
rate_part_route_9b,rate_part,RTL a9e29de; revised floorplan; tree stage second attempt (window 41.5 ps SS 28.2 ps FF),final,+18.8,0.0,+10.3,0,0,,,,,ninth_pass.rst
coder_part_cts_9d,coder_part,RTL a9e29de; revised floorplan; tree stage third attempt (branches balanced to the leaves; SRAM taps); window 27.8 ps SS 27.0 ps FF,cts,+6.9,0.0,+10.7,not run,not run,,,,,coder_part_cts_4.rst
matane_lane_htree_4,matane_lane,revised top on the rate partition's routed views and coder stand-in views from its global route; taps 4.2 ps SS and FF; top leaves 448.7 to 492.9 ps SS in the window; stage stopped on first-route overflow near the H-tree,grt (stopped),-94.8 (repair),not kept,+10.0 (repair),485 (first route),not run,,,,,matane_lane_htree_4.rst
rate_part_final_10,rate_part,RTL a9e29de; revised floorplan; tree stage third attempt; closing run folder at d3e45e5 (same figures as the 0a7855f build),final,+5.6,0.0,+10.6,0,0,,3618.7,52.72,8.12,tenth_pass.rst
coder_part_final_10a,coder_part,RTL a9e29de; revised floorplan; tree stage third attempt; scan tail fault (function) and SRAM driver on the tree's first level (window 75.3 ps SS); sign-off FAIL,final,+0.2,0.0,+9.6,0,not run,,7998.3,53.45,12.62,tenth_pass.rst
matane_lane_grt_10,matane_lane,revised top on the routed partition views; taps 4.2 ps SS and FF; overflow beside the H-tree listed,grt,-80.7,-108.1,-2.1,70 (12 beside the H-tree),not run,,,,,tenth_pass.rst
rate_part_final_11,rate_part,RTL cad0645; closing run; sign-off PASS recorded,final,+5.2,0.0,+5.2,0,0,,3604.3,52.50,8.20,eleventh_pass.rst
coder_part_final_11,coder_part,RTL cad0645; closing run; closure round 2 cells; clock pins 266.6 to 295.9 ps SS,final,+18.6,0.0,+8.2,0,0,,8128.7,54.02,10.77,eleventh_pass.rst
matane_lane_cts_11,matane_lane,RTL cad0645; closing run; M5 pairs at 5.352 um; taps 4.0 ps SS; top leaves 426.4 to 471.2 ps SS,cts,-10.2,-26.0,-0.6,not run,not run,,,,,eleventh_pass.rst
coder_part_signoff_12,coder_part,RTL cad0645; closing run's final build (coder_part_final_11) judged with the steep_pass edge phases; 29 of 30 and 15 of 20 mutants; sign-off PASS recorded,final,+17.6,0.0,+8.2,0,0,,8128.7,54.02,10.77,twelfth_pass.rst
matane_lane_grt_12,matane_lane,RTL cad0645; closing run; local trees without non-default rules; repeaters every 120 um at the tree stage,grt,+3.7,0.0,-2.4,99 (19 beside the H-tree),not run,,,,,twelfth_pass.rst
matane_lane_final_12,matane_lane,RTL cad0645; closing run; closure round on the routed database; swap with slew and supply-pin repair; spacing stage beside the H-tree (flow 1446575); sign-off OPEN (ir tool row) recorded,final,+26.3,0.0,+3.4,99 (grt),0,,4721.7,,3.94,twelfth_pass.rst
matane_lane_leaf_13a,matane_lane,RTL cad0645; closing folder; spacing stage feeds the SRAM clock drivers one tree level lower; flat timing: SRAM pins 422.1 ps SS; skew 101.6 ps SS,final,+5.2 (flat),0.0,+1.5 (flat FF),99 (grt),not run,,,,,thirteenth_pass.rst
matane_lane_leaf_13b,matane_lane,RTL cad0645; closing folder; SRAM clock delay cells by trial at 8 ps of hold margin (3 and 3); flat timing: skew 94.8 ps SS; hold into an SRAM 4.0 ps FF,final,+5.2 (flat),0.0,+1.9 (flat FF),99 (grt),not run,,,,,thirteenth_pass.rst
matane_lane_leaf_13c,matane_lane,RTL cad0645; closing folder; SRAM clock delay cells by trial at 15 ps of hold margin (2 and 3; flow 89c3854); flat timing: skew 93.1 ps SS and 66.1 ps FF,final,+5.2 (flat),0.0,+0.8 (flat FF),99 (grt),not run,,,,,thirteenth_pass.rst
coder_part_signoff_13,coder_part,RTL cad0645; clean run of make signoff from an empty build folder (flow 89c3854); sign-off PASS 28 items,final,+17.6,0.0,+8.2,0,0,,8128.7,54.02,10.77,thirteenth_pass.rst
rate_part_signoff_13,rate_part,RTL cad0645; clean run of make signoff from an empty build folder (flow 89c3854); sign-off PASS 28 items,final,+5.2,0.0,+5.2,0,0,,3604.3,52.50,8.20,thirteenth_pass.rst
matane_lane_signoff_13,matane_lane,RTL cad0645; clean run of make signoff from an empty build folder (flow 89c3854); sign-off OPEN 28 items passed (ir tool row); clock targets met,final,+25.0,0.0,+0.8,99 (grt),0,,4722.1,86.34,3.94,thirteenth_pass.rst
