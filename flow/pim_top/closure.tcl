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
set tree_leaf_macros {}
set macro_clock_pin_names {}
# with buffering moves the setup repair made no progress in over ten minutes at this size, and each step takes
# about seven seconds, so it sizes, swaps pins and swaps thresholds, within a bounded number of steps
set setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 600 -setup_margin 0}
set route_setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 100 -setup_margin 0}
# hold is repaired again on the global route (a trial top with the partition's tree-stage views: -59.7 ps with
# 1,142 endpoints before, -23.1 ps after, on pc_req_ready into the partitions)
set route_hold_repair 1
set hold_margin 5
# the layout flow times the partitions' clock-to-output arcs with an early derate of its own, for a hold margin on
# the paths that they launch (constraints/pim_top.func.sdc)
# delay cells that the hold repair may use
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed database (flow/eco.tcl)
# the repair (port buffers, electrical and hold repair with delay cells, then a new route of the changed nets) is
# off: on the partition of 1fc247d its 1,433 new or resized cells and 2,815 rerouted nets brought the detailed
# route's first iteration to 2.55 million violations at 60%, as the earlier repair with setup sizing had, so the
# stage swaps thresholds and fills only
set eco_repair 0
# the most steps of the threshold-swap repair on the routed database (flow/eco_swaps.tcl chooses the swaps in a
# session of its own, flow/eco.tcl applies them with plain master swaps that keep every wire), and the setup margin
# that it repairs to, for the difference between the flow's extraction with grounded coupling and sign-off's
set eco_threshold_swaps 600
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
