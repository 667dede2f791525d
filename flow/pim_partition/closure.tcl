# clock tree
set cts_arguments {-root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  -sink_clustering_enable -repair_clock_nets}
# the partition's clock comes from one pin, so it has no trunk of its own
set clock_trunk_script {}
set tree_leaf_macros {fakeregfile_64x64}
set macro_clock_pin_names {rclk wclk}
# a clock buffer that drives only clock buffers moves to their centre when its farthest load is further (um)
set clock_branch_move_distance 35
# with buffering moves the setup repair made no progress in over ten minutes at this size, and each step takes
# about seven seconds, so it sizes, swaps pins and swaps thresholds, within a bounded number of steps
set setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 600 -setup_margin 0}
set route_setup_repair_arguments {-sequence sizeup,swap,vt_swap -repair_tns 5 -max_iterations 100 -setup_margin 0}
# the hold repair on the global route mends what the tree stage's repair could not reach on the placement
# estimate, chiefly the register files' write data, whose 50 ps hold requirement missed by 27 ps
set route_hold_repair 1
# the tree's hold repair sees the placement estimate, on which hold read 45 ps better than on the global route
# (+5.0 against -39.8 ps in the second full pass), so it repairs with a margin
set hold_margin 15
# shift links, on short wires that the estimate gets nearly right (flow/hold.tcl); the route moved the clock of
# links between leaves by up to 15 ps on the eighth pass, and the ECO stage repairs what is still short
set shift_hold_margin 8
# delay cells that the hold repair may use
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ECO on the routed database (flow/eco.tcl)
# the full repair (port buffers, electrical and hold repair, then a new route of the changed nets) brought the
# detailed route's first iteration to 2.55 million violations on the partition of 1fc247d (1,433 new or resized
# cells), so the partition repairs hold and electrical rules alone, with no port buffers or setup sizing: on a copy
# of the eighth pass's routed database 660 delay cells and 1,320 nets routed again ended clean and took hold at FF
# from -12.56 to +2.71 ps (runs/ninth_pass.rst)
set eco_repair 1
set eco_hold_only 1
# the most steps of the threshold-swap repair on the routed database (flow/eco_swaps.tcl chooses the swaps in a
# session of its own, flow/eco.tcl applies them with plain master swaps that keep every wire), and the setup margin
# that it repairs to, for the difference between the flow's extraction with grounded coupling and sign-off's
set eco_threshold_swaps 600
set eco_swap_setup_margin 10
# a swap is kept only where its paths' hold slack stays above this (ps)
set eco_swap_hold_margin 5
# threshold swaps after the ECO's hold repair, delay cells included, to this setup margin (ps) within a few steps
set eco_post_hold_swap_arguments {-setup_margin 5 -max_iterations 30}
# electrical repair in the ECO, before its hold repair
set eco_repair_design 1
# clock buffers whose registers see over 62 ps of clock slew at SS move to their registers' centre when they stand
# 10 um or more from it: sign-off's limit is 60 ps at TT, and where a leaf's wire sets the slew it hardly changes
# with the corner (the eleventh pass's worst clock pin read 78.8 ps at SS and 74.1 ps at TT on sign-off's
# parasitics)
set eco_clock_slew_limit 62
set eco_clock_slew_distance 10
# the nets of the ECO route's last violations are routed once more on their own (eco_drc_pin_distance 0 adds no
# neighbouring port nets): the eleventh pass's ECO route left one M5 short between two south-edge port wires
set eco_drc_rounds 1
set eco_drc_pin_distance 0
# hold inside a block reads a few picoseconds worse in flat timing than in the block alone
set eco_hold_margin 10
set eco_setup_repair_arguments {}

# functional ECO (flow/eco_function.tcl): setup repair of the new logic's cones on the base's parasitics, by sizing
# and threshold swaps within a bounded number of steps, with a margin for the changed nets, which keep only their
# pins' loads until they are routed
set eco_function_setup_repair_arguments {-sequence sizeup,vt_swap -setup_margin 15 -repair_tns 100 -max_iterations 200}

# routing
# the tree is estimated on M5, so it is routed on M4 to M6, away from the resistive lower layers
set clock_routing_layers {M4 M6}
# slew at sign-off rose over the limit on long nets that the detailed route bent round the register-file pins;
# at the sixth pass's 53 pins over it, the global route's estimate read 204 to 261 ps against 320 to 374 ps at
# sign-off (about 1.3 to 1.5 times), so the repair aims at 60% of the limit
set route_design_repair_arguments {-slew_margin 40 -cap_margin 10}
# each of the router's extra iterations takes about a minute on the partition, and the partition's placement still
# leaves overflow after twelve of them, so the route goes on with it
set route_adjustment 0.25
set route_congestion_iterations 5
set route_congestion_arguments {-allow_congestion}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
