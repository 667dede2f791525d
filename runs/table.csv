run,level,stage reached,WNS (ps),functional WNS (ps),scan WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
first synthesis,pim_partition,synth,,,,,,,,11798,partition_first_synthesis.rst
regions under the interior blockage,pim_partition,global placement (GPL-0301),,,,,,,,,partition_regions.rst
two-box release region,pim_partition,detailed placement (DPL-0017),,,,,,,,,partition_regions.rst
setup repair at placement,pim_partition,place (stopped in repair_timing),-710,,,-289770,not run,not run,not run,,partition_setup_repair.rst
single-box regions,pim_partition,place,-966,,,-315739,not run,not run,not run,12061,partition_release_placement.rst
updated RTL,pim_partition,place,-1005,,,-346022,not run,not run,not run,11234,partition_release_placement.rst
dispatcher region,pim_top,global placement (GPL-0305),,,,,,,,,top_dispatcher_region.rst
restructured RTL (26387ab),pim_partition,detailed placement (DPL-0036),,,,,,,,,partition_restructured_placement.rst
restructured RTL (26387ab) regions for global placement only,pim_partition,place,-291,,,-510528,not run,not run,not run,11730,partition_restructured_placement.rst
pins by the pin placer,pim_top,place,-103,,,-1162,not run,not run,not run,200806,top_pin_alignment.rst
restructured RTL (26387ab) buffers joining regions,pim_partition,place,-291,,,-510813,not run,not run,not run,11730,partition_restructured_placement.rst
pins over the partition pins,pim_top,place,-154,,,-4244,not run,not run,not run,200818,top_pin_alignment.rst
port buffers at their pins,pim_partition,place,-286,,,-268918,not run,not run,not run,11683,port_buffers_at_pins.rst
port buffers at their pins,pim_top,place,-164,,,-5226,not run,not run,not run,200822,port_buffers_at_pins.rst
"tree, every move (a85854f; no scan)",pim_partition,cts (stopped in repair_timing),-414,,,,not run,not run,not run,,tree_stage_repair.rst
"tree, sizing and threshold swaps (a85854f; no scan)",pim_partition,cts repair experiment,-14,,,-127,not run,not run,not run,12276,tree_stage_repair.rst
first full pass (83bf4bd),pim_partition,place,-253,,,,not run,not run,not run,13439,first_full_pass.rst
first full pass (83bf4bd),pim_partition,cts,-17,,,-708,-3,not run,not run,15027,first_full_pass.rst
first full pass (83bf4bd),pim_partition,grt,-97,,,-5013,-38,about 183 cells over by 1 or 2,not run,15054,first_full_pass.rst
first full pass (83bf4bd),pim_top,place,-210,,,-6775,not run,not run,not run,202345,first_full_pass.rst
first full pass (83bf4bd),pim_top,cts,-129,,,-11217,-90,not run,not run,204115,first_full_pass.rst
first full pass (83bf4bd),pim_top,grt,-160,,,-22829,-177,2651 cells over,not run,204133,first_full_pass.rst
second full pass (83bf4bd; flow 49779e8),pim_partition,place,-87,,,-23192,not run,not run,not run,13433,second_full_pass.rst
second full pass (83bf4bd; flow 49779e8),pim_partition,cts (restitched chains),-47,,,-566,5,not run,not run,,second_full_pass.rst
second full pass (83bf4bd; flow 49779e8),pim_partition,grt,-65,,,-22217,-40,388 cells over by 1 or 2,not run,14407,second_full_pass.rst
second full pass (83bf4bd; flow 1fc247d),pim_partition,route and fill (extracted),-111,,,-35538,-33,0,0 router violations,14407,second_full_pass.rst
second full pass (83bf4bd; flow 49779e8),pim_top,place,-166,,,-5835,not run,not run,not run,202338,second_full_pass.rst
second full pass (83bf4bd; flow 015266e),pim_top,cts (trunk),-689,,,-10043,-47,not run,not run,203318,second_full_pass.rst
second full pass (83bf4bd; flow 015266e),pim_top,grt,-171,,,-60485,-81,936 cells over,not run,203340,second_full_pass.rst
second full pass (83bf4bd; flow b9b8db0),pim_top,grt (feed in the west channel),-93,,,-5800,-118,not read,not run,,second_full_pass.rst
second pass ECO (83bf4bd; flow 9be4338),pim_partition,final (1375 threshold swaps; sign-off),-29,,,-41,-32,0,0 router violations,14407,second_pass_eco.rst
second pass (83bf4bd; flow fbac538),pim_top,route,,,,,,0,0 router violations,,second_pass_eco.rst
third pass (83bf4bd; macro straps 1.08 um),pim_partition,grt,-47,,,-5491,-28,660 cells over,not run,,third_pass.rst
third pass (83bf4bd; flow f293e21),pim_partition,cts,-44,,,-3872,-8,not run,not run,14870,third_pass.rst
third pass (83bf4bd; flow f293e21),pim_partition,grt (hold repaired),-48,,,-7715,13,497 cells over,not run,15031,third_pass.rst
third pass (83bf4bd; flow f293e21),pim_partition,route (extracted),-117,,,-40145,6,497 cells over,0 router violations,15031,third_pass.rst
third pass (83bf4bd; flow f293e21),pim_partition,final (1070 threshold swaps; sign-off),-30,,,-30,-11,497 cells over,0 router violations,15031,third_pass.rst
third pass (83bf4bd; flow e78e778; final partition views),pim_top,place,-199,,,-5905,not run,not run,not run,202337,third_pass.rst
third pass (83bf4bd; flow e78e778; final partition views),pim_top,cts (trunk),-735,,,,-72,not run,not run,203459,third_pass.rst
third pass (83bf4bd; flow e78e778; final partition views),pim_top,grt (hold repaired),-272,,,-8409,-95,0 (no congestion reported),not run,203638,third_pass.rst
fourth-pass trial (83bf4bd; trunk line of BUFx12 and wire),pim_top,grt (hold repaired),-128,,,-6175,-46,0 (no congestion reported),not run,203358,fourth_pass_trials.rst
fourth-pass trial (83bf4bd; trunk line and scan input buffers),pim_top,place,-859,,,-6681,not run,not run,not run,,fourth_pass_trials.rst
fourth-pass trial (83bf4bd; trunk line and scan input buffers),pim_top,grt (hold repaired),-102,,,-6490,-34,0 (no congestion reported),not run,203468,fourth_pass_trials.rst
fourth-pass trial (83bf4bd; hold margin 25 ps),pim_partition,cts,-38,,,-469,-44,not run,not run,15612,fourth_pass_trials.rst
fourth-pass trial (83bf4bd; slide inputs at 600 ps),pim_partition,grt (hold repaired; route stopped),-244,,,-3174,10,congested,not run,14981,fourth_pass_trials.rst
fourth-pass trial (83bf4bd; third pass's tree with final electrical repair),pim_partition,grt (hold repaired),-56,,,-12229,13,congested,not run,15049,fourth_pass_trials.rst
third pass (83bf4bd; flow e78e778; final partition views),pim_top,route,not extracted,,,,,0 (no congestion reported),1 router violation (M3 short),203638,third_pass.rst
third pass (83bf4bd; flow e78e778; final partition views),pim_top,final (746 threshold swaps; sign-off),-65,,,-115,-106,0 (no congestion reported),1 short,203638,third_pass.rst
fourth pass (83bf4bd; flow 206df2d),pim_partition,grt (hold repaired),-41,,,-4167,4,congested,not run,15043,fourth_pass_trials.rst
fourth pass (83bf4bd; flow 97b25c4),pim_partition,final (660 threshold swaps; sign-off),-22,,,-43,2,congested,0 router violations,15043,fourth_pass_trials.rst
make signoff (83bf4bd; flow 1e59749; timed run),pim_partition,grt (hold repaired),-41,,,-4167,4,congested,not run,15043,make_signoff.rst
make signoff (83bf4bd; flow 1e59749; timed run),pim_partition,final (496 threshold swaps; sign-off),-19,,,-51,-1,congested,0 router violations,15043,make_signoff.rst
fifth-pass trial (83bf4bd; flow 559aa1d; fourth pass's placement),pim_partition,grt (hold repaired),-24,,,-128,9,congested,not run,,fifth_pass_trials.rst
fifth-pass trial (83bf4bd; flow 9d7fb9d; from the grid stage),pim_partition,grt (hold repaired),-27,,,-454,9,congested,not run,,fifth_pass_trials.rst
make signoff (83bf4bd; flow 1e59749; timed run),pim_top,place,-861,,,-7375,,,,,make_signoff.rst
make signoff (83bf4bd; flow 1e59749; timed run),pim_top,grt (hold repaired),-150,,,-13701,-25,0 (no congestion reported),not run,203340,make_signoff.rst
make signoff (83bf4bd; flow 1e59749; timed run),pim_top,final (988 threshold swaps; sign-off),-79,,,-3423,-34,0 (no congestion reported),0 router violations,203340,make_signoff.rst
fifth pass (83bf4bd; flow 9d7fb9d),pim_partition,place,-87,,,-23199,,,,13431,fifth_pass.rst
fifth pass (83bf4bd; flow 9d7fb9d),pim_partition,cts (hold repaired),-13,,,-61,9,,,14804,fifth_pass.rst
fifth pass (83bf4bd; flow 9d7fb9d),pim_partition,grt (hold repaired),-17,,,-157,8,533 congested cells,not run,14958,fifth_pass.rst
fifth pass (83bf4bd; flow 9d7fb9d),pim_partition,final (127 threshold swaps; sign-off),-18,,,-31,7,533 congested cells at grt,0 router violations,14958,fifth_pass.rst
fifth pass (307d8d4),pim_top,place,-1424 (-24 functional),,,-2106,,,,202011,fifth_pass.rst
fifth pass (307d8d4),pim_top,grt (hold repair stopped on RSZ-3009),-110,,,-7819,-173,not run,not run,203152,fifth_pass.rst
fifth pass (307d8d4),pim_top,route,,,,,,,3 router violations (M3 shorts) at iteration 40,203152,fifth_pass.rst
fifth pass (307d8d4),pim_top,final (122 threshold swaps),-137,,,-7836,-177,,3 router violations,203152,fifth_pass.rst
sixth pass (15686fd),pim_partition,place,-18,,,-336,,,,13422,sixth_pass.rst
sixth pass (15686fd),pim_partition,tree,-21,,,-492,9,,,,sixth_pass.rst
sixth pass (15686fd),pim_partition,grt,-71,,,-3643,12,615 congested cells,,14953,sixth_pass.rst
sixth pass (15686fd),pim_partition,route,-91,,,-27787,7,,0 router violations,14953,sixth_pass.rst
sixth pass (15686fd),pim_partition,final (876 threshold swaps; sign-off),2,,,0,7,,0 router violations; deck windows clean,14953,sixth_pass.rst
seventh pass (flow a360f9b),pim_partition,place,-18,,,-336,,,,13422,seventh_pass.rst
seventh pass (flow a360f9b),pim_partition,tree,-21,,,-450,9,,,,seventh_pass.rst
seventh pass (flow a360f9b),pim_partition,grt,-19,,,-459,2,537 congested cells,,,seventh_pass.rst
seventh pass (flow a360f9b),pim_partition,route,-66,,,-7883,-1,,0 router violations,,seventh_pass.rst
seventh pass (flow a360f9b),pim_partition,final (161 threshold swaps; sign-off),-2,,,-2,1,,0 router violations; deck clean,13300,seventh_pass.rst
seventh pass trial top (flow a360f9b; tree-stage partition views),pim_top,place,-659 (-67 functional),,,-2809,,,,202015,seventh_pass.rst
seventh pass trial top (flow a360f9b; tree-stage partition views),pim_top,tree,-963 (scan input),,,-9743,-33,,,203013,seventh_pass.rst
seventh pass trial top (flow a360f9b; tree-stage partition views),pim_top,grt,-108,,,-9424,-45,14 congested cells,,203214,seventh_pass.rst
seventh pass trial top (flow a360f9b; tree-stage partition views),pim_top,route,-99,,,-18446,,,0 router violations,203214,seventh_pass.rst
seventh pass trial top (flow a360f9b; final partition views),pim_top,final (801 swaps; ECO rebalance and repair; sign-off),-96,,,-3727,-0.1,,0 router violations; 5 shorts into partitions (lvs),203287,seventh_pass.rst
top base (flow 6635bf9; final partition views of the seventh-pass flow),pim_top,place,-1193,3,-1193,-1584,not judged,,,202016,top_reset_and_leaves.rst
top base (flow 6635bf9; final partition views of the seventh-pass flow),pim_top,tree,-804,-143,-800,-9422,-40.6,,,202969,top_reset_and_leaves.rst
top core reset synchronizer by its fan-out (051cb83),pim_top,place,-1193,3,-1193,-1584,not judged,,,202020,top_reset_and_leaves.rst
top core reset synchronizer by its fan-out (051cb83),pim_top,tree,-921,-139,-921,-6792,-37.0,,,202968,top_reset_and_leaves.rst
top leaf drivers beside their registers (4ce7837),pim_top,tree,-941,-139,-941,-6603,-37.0,,,202965,top_reset_and_leaves.rst
top leaf drivers beside their registers (4ce7837),pim_top,grt,-33,-33,-17,-4048,-63.1,323 congested cells at the first route (reset wire over the partitions),,203169,top_reset_and_leaves.rst
top core reset wire down the west channel (d550762),pim_top,place,-1193,3,-1193,-1584,not judged,,,202019,top_reset_and_leaves.rst
top core reset wire down the west channel (d550762),pim_top,tree,-941,-139,-941,-6613,-37.0,,,202964,top_reset_and_leaves.rst
top core reset wire down the west channel (d550762),pim_top,grt (killed in its first electrical repair),-772 (first route),,,,-70.0 (first route),5 congested cells at the first route,,,top_reset_and_leaves.rst
operand-queue entries cleared in reset (6d111fc),pim_partition,synth,,,,,,,,12174,reset_x_fix.rst
operand-queue entries cleared in reset (6d111fc),pim_partition,place,-7,,,-58,,,,13418,reset_x_fix.rst
operand-queue entries cleared in reset (6d111fc),pim_partition,tree,-23,,,-187,13,,,14801,reset_x_fix.rst
functional ECO trial (stage of e33d544; base routed partition of ffa0e29),pim_partition,ECO patch placed and globally routed (8 cells added; detailed route stopped at 10 GB),-2 (estimate),,,-2,-24 (estimate),,,,eco_function_trial.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,place,-24,,,-839,,,,13465,eighth_pass.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,tree (731 hold cells),-5,,,-21,1,,,14292,eighth_pass.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,grt,-46,,,-1368,3,54 congested cells,,14696,eighth_pass.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,route (first attempt killed out of memory at 22.9 GB),,,,,,,,,eighth_pass.rst
eighth-pass trial (enable logic at the gate with its other loads buffered; flow e92b36b),pim_partition,tree (677 hold cells),-11,,,-66,1,,,14299,eighth_pass.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,route,-85,,,,,,0 router violations (11 iterations),14696,eighth_pass.rst
eighth pass (outline 95.04 x 285.12 um; flow 10910da with the enable logic moved alone; RTL 3ea6e8c),pim_partition,final (214 threshold swaps),-16,,,-16,-13,,0 router violations,14696,eighth_pass.rst
ninth-pass trial (outline 95.04 x 285.12 um; regions sized at placement size; routability-driven placement; clock branch drivers moved at every level; RTL 6d111fc; calibrated wire RC),pim_partition,place (FLOORPLAN FAIL utilization 52.1%),-137,-137,60,-93540,,,,13847,ninth_pass.rst
ninth-pass trial (as above),pim_partition,tree (2954 hold cells; port offset 69.9 ps),-100,-100,-72,-57178,6,,,14734,ninth_pass.rst
ninth-pass trial (as above),pim_partition,grt (stopped in its repair),-201,,,,-57,796 congested cells,,,ninth_pass.rst
ninth pass (outline 95.904 x 287.28 um; flow 256012a; RTL 6d111fc; calibrated wire RC),pim_partition,place (51.1%),-110,-110,128,-70925,,,,13808,ninth_pass.rst
ninth pass (outline 95.904 x 287.28 um; flow 256012a; RTL 6d111fc; calibrated wire RC),pim_partition,tree (1392 hold cells; port offset 73.1 ps),-76,-76,-47,-24422,6,,,14736,ninth_pass.rst
ninth pass (outline 95.904 x 287.28 um; flow 256012a; RTL 6d111fc; calibrated wire RC),pim_partition,grt,-130,-130,5782,-33778,8,114 congested cells (170 before repair),,15057,ninth_pass.rst
ninth pass (outline 95.904 x 287.28 um; flow 256012a; RTL 6d111fc; calibrated wire RC),pim_partition,route (stopped after iteration 2 at 7648 violations),,,,,,,7648 router violations,,ninth_pass.rst
ninth-pass trial (register-file columns 44 um lower; flow 49835c9 otherwise),pim_partition,place,-182,,,-118079,,,,13783,ninth_pass.rst
top base at the outline of 95.04 x 285.12 um partitions (flow fd34fd4 with 929bff8; eighth-pass final views),pim_top,place,-1078,-47,-1078,-2066,not judged,,,224716,top_scan_inputs.rst
top base at the outline of 95.04 x 285.12 um partitions (flow fd34fd4 with 929bff8; eighth-pass final views),pim_top,tree,-1860,-153,-1860,-7765,-37.7,174 congested cells at a first route alone,,225699,top_power_grid.rst
"top scan inputs, result gate and strip grid (b699428, b8ccce5 and the grid of this record)",pim_top,place,-14,-14,4,-82,not judged,,,224703,top_scan_inputs.rst
"top scan inputs, result gate and strip grid (b699428, b8ccce5 and the grid of this record)",pim_top,tree,-504,-141,-504,-5765,-37.7,1666 congested cells at the first route (stage stopped in its first repair),,225799,top_power_grid.rst
tenth-pass baseline (ninth pass's floorplan; RTL d543873; register-file views of 32e4d2d),pim_partition,place (51%),-115,-115,,-81075,,,,13804,tenth_pass.rst
tenth pass (lane regions of a643e0e; RTL d543873; register-file views of 32e4d2d),pim_partition,place (51%),-107,-107,87,-120451,,,,13806,tenth_pass.rst
tenth pass (lane regions of a643e0e; RTL d543873; register-file views of 32e4d2d),pim_partition,tree (2078 hold cells; port offset 50.9 ps),-52,-52,-12,-11879,7,,,14715,tenth_pass.rst
tenth pass (lane regions of a643e0e; RTL d543873; register-file views of 32e4d2d),pim_partition,grt,-138,-138,53,-9018,8,303 congested cells at the first route,,14904,tenth_pass.rst
tenth-pass trial (whole lanes in regions; release band over the columns; region fill 0.75 and 0.62),pim_partition,place (DPL-0036),,,,,,,,,tenth_pass.rst
tenth-pass trial (request box between the lane regions; wrapper tie cells outside and inside the lane groups),pim_partition,place (DPL-0036),,,,,,,,,tenth_pass.rst
tenth-pass top (outline 872.208 x 345.28 um; partition tree views of the tenth pass),pim_top,place (77%),-88,-12,-88,-140,,,,228416,tenth_pass.rst
tenth-pass top (outline 872.208 x 345.28 um; partition tree views of the tenth pass),pim_top,tree (8178 hold cells),-420,-181,-420,-9940,-26.9,,,229643,tenth_pass.rst
tenth-pass top (outline 872.208 x 345.28 um; partition tree views of the tenth pass),pim_top,grt,-193,-113,-193,-11118,-85.2,1885 congested cells at the first route,,229927,tenth_pass.rst
tenth-pass trial (lane regions of a643e0e filled to 62%),pim_partition,place (RSZ-2008 in the electrical repair),,,,,,,,,tenth_pass.rst
tenth pass with the buffering repair sequence (c1316ed; reverted),pim_partition,grt,-184,-184,79,,6.5,,,,tenth_pass.rst
tenth pass with full routes after each repair (9965b90),pim_partition,grt,-94,-94,5750,-25431,-12.8,452 to 602 congested cells per route,,14939,tenth_pass.rst
eleventh pass (clean build; flow of 8d095a5),pim_partition,route (ended after iteration 40; flow's extraction),-84,-84,5762,-23517,-6.3,"520 congested cells at the first global route, 602 at the last",2,,eleventh_pass.rst
eleventh pass (clean build; flow of 8d095a5),pim_partition,sign-off of the ECO stage's database (SIGNOFF FAIL),-0.6,-0.6,,,7.8,,1 short,13005,eleventh_pass.rst
eleventh pass (clean build; flow of 8d095a5),pim_top,grt (detailed route stopped in iteration 1),-196,-130,-196,-8983,-85.7,"1,401 congested cells at the first route, 1,912 at the last",,,eleventh_pass.rst
twelfth pass (ECO stage of dc412f2 on the eleventh pass's route),pim_partition,sign-off of the ECO stage's database (SIGNOFF FAIL),-144.3,-144.3,,,-6.9,,1 short,13007,twelfth_pass.rst
twelfth pass (make eco-function of dc412f2),pim_partition_eco,sign-off of the ECO revision (SIGNOFF FAIL),-116.3,-116.3,,,-7.1,,1 short,,twelfth_pass.rst
twelfth pass (flow of dc412f2),pim_top,route (stopped in iteration 8; 14368 violations after iteration 7),,,,,,"1,912 congested cells at the last global route",14368,,twelfth_pass.rst
twelfth pass trial (routability mode; scratch copy),pim_top,grt,-173,-173,-156,,-122.9,"1,001 congested cells at the first route, 1,061 at the last",,,twelfth_pass.rst
