# clock tree
set cts_arguments {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  -sink_clustering_enable -repair_clock_nets}
# the trunk along the south strip to the partitions' clock pins (flow/pim_top/trunk.tcl)
set clock_trunk_script flow/pim_top/trunk.tcl
set trunk_clocks {core_clk ring_clk}
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_delay_cell BUFx12_ASAP7_75t_L
# each coarse delay step is a buffer and a run of this length (um), see trunk_delay_place
set trunk_delay_spacing 100.0
set trunk_fine_cell BUFx2_ASAP7_75t_L
set trunk_segment 100.0
set trunk_rows {core_clk 3.0 ring_clk 6.0}
set trunk_tolerance 5.0
# no second balance on the global route's estimate: on the fifth pass the rebalance there read the top's registers
# 165 ps late and took four delay cells out, and sign-off's extraction then put them 188 ps early; a new global
# route of the same database read the gap within 53 ps of the extraction, and the tree stage's balance on the
# placement estimate within about 30 ps (runs/sixth_pass.rst)
set trunk_route_rebalance 0
# clock wires per micron for the tree stage (kohm and fF): the kit's M5 figures (0.0193 and 0.1716) put the
# routed fifth-pass top's registers 217.7 ps early and its partitions 167.6 ps early against the flow's extraction,
# and these put them 26.3 and 23.6 ps late, the gap within 2.8 ps (runs/sixth_pass.rst)
set trunk_clock_wire_rc {-resistance 0.033 -capacitance 0.22}
# a leaf driver further than this (um) from the centre of its clock pins moves there, and a register further than
# this from its driver joins a nearer leaf of its own root (flow/cts.tcl)
set leaf_move_distance 30.0
set tree_leaf_macros {}
set macro_clock_pin_names {}
# with buffering moves the setup repair made no progress in over ten minutes at this size, and each step takes
# about seven seconds, so it sizes, swaps pins and swaps thresholds, within a bounded number of steps
set setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 600 -setup_margin 0}
set route_setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 100 -setup_margin 0}
# no hold repair on the global route: its estimate gives a delay step of the trunk (a buffer and 100 um of
# wire) 66.5 ps where the extraction gives 97.0, so with five steps in the top's line it would mend misses that
# the routed top does not have; the ECO repairs hold on the extracted top instead
set route_hold_repair 0
set hold_margin 5
set shift_hold_margin 3
# the layout flow times the partitions' clock-to-output arcs with an early derate of its own, for a hold margin on
# the paths that they launch (constraints/pim_top.func.sdc)
# delay cells that the hold repair may use
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed database (flow/eco.tcl)
# the repair (the trunk balanced again on the extraction, port buffers, electrical and hold repair with delay
# cells, then a new route of the changed nets) is on at the top, where it replaces the global route's hold repair;
# the partition leaves it off (flow/pim_partition/closure.tcl)
set eco_repair 1
# the most steps of the threshold-swap repair on the routed database (flow/eco_swaps.tcl chooses the swaps in a
# session of its own, flow/eco.tcl applies them with plain master swaps that keep every wire), and the setup margin
# that it repairs to, for the difference between the flow's extraction with grounded coupling and sign-off's
set eco_threshold_swaps 600
# threshold swaps after the ECO's hold repair, delay cells included, to this setup margin (ps) within a bounded
# number of steps
set eco_post_hold_swap_arguments {-setup_margin 5 -max_iterations 100}
# clock buffers whose registers see over 62 ps of clock slew at SS move to their registers' centre when they stand
# 10 um or more from it: sign-off's limit is 60 ps at TT, and where a leaf's wire sets the slew it hardly changes
# with the corner (the eleventh pass's worst clock pin read 78.8 ps at SS and 74.1 ps at TT on sign-off's
# parasitics)
set eco_clock_slew_limit 62
set eco_clock_slew_distance 10
# electrical repair in the ECO, before its hold repair
set eco_repair_design 1
set eco_swap_setup_margin 10
# a swap is kept only where its paths' hold slack stays above this (ps)
set eco_swap_hold_margin 5
set eco_hold_margin 10
set eco_setup_repair_arguments {}

# routing
# the detailed route raised slews over the global route's estimate: with no margin the timed run of 1e59749 left
# 249 pins over the 320 ps limit at SS (worst 538 ps), and the partition, repaired with 20%, left 13
set route_design_repair_arguments {-slew_margin 30 -cap_margin 10}
# the trunk's runs of up to 100 um are estimated on M5, and on M2 or M3 they would be about three times slower
set clock_routing_layers {M4 M7}
# each of the router's extra iterations takes about a minute on the partition, and the partition's placement still
# leaves overflow after twelve of them, so the route goes on with it
set route_adjustment 0.25
set route_congestion_iterations 5
set route_congestion_arguments {-allow_congestion}
# the detailed route's last iteration: on the third pass (12 threads) the violations were down to one at the 39th
# iteration, after 75 minutes, and the 25 iterations after it (41 minutes, 36 of them in the last stubborn-tile
# iteration) left that one short in place (runs/third_pass.rst)
set route_end_iteration 40
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
