# libraries
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}
set partition_views build/pim_partition/views
set macro_lefs [list $partition_views/pim_partition.lef]
# the stages up to the detailed route run on the partition's tree-stage timing views (PARTITION_TIMING), written
# while it is routed; the abstract is the same at every stage
set partition_timing [expr {[info exists ::env(PARTITION_TIMING)] ? $::env(PARTITION_TIMING) : $partition_views}]
set macro_libs [dict create SS $partition_timing/pim_partition_SS.lib TT $partition_timing/pim_partition_TT.lib \
  FF $partition_timing/pim_partition_FF.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# synthesis
set top pim_top
set black_box_libs [list $lib_dir/fakeregfile_64x64.lib]
set black_box_rtl {pim_partition}
set synthesis_flavour L
set keep_hierarchy_cost 2000
set keep_modules {pim_dispatcher pim_reduction_network pim_slide_network pim_ring_master}
set clock_period 1111

# floorplan
set south_strip 50.0
set core_margin 1.08
set utilization_window {0.70 0.80}
set macro_master pim_partition
set macro_orientation {west R0 east R0}
set partition_count 8
set partition_channel 12.0
set partition_north_gap 8.0
set partition_grid 0.432
set macro_halo 1.08
set region_names {}
set pin_layers {M5 M7}
# the scan outputs leave at the east end, where every chain through the partitions ends in u_part7
set pin_sides {north {pc_* bus_out*} south {cmd_* res_* bus_in*} east {scan_out*} west {ring_* core_* scan_*}}
set tap_distance 25

# power grid
set rail_width 0.018
# M5 and M6 straps exist only in the strips and channels, since the partitions obstruct both layers. There the top's own
# cells draw about 40 mW, and much of their current runs north or south to a pad: the south strip has no VSS bump, and
# most channels have a pad of only one supply. M5 at 0.984 um (the widest that the layer allows) carries it beside M7, and
# M6 at 0.544 um on M7's pitch spreads it to the straps under the pads (runs/top_power_grid.rst).
set m5_straps {-width 0.984 -spacing 0.072 -pitch 4.32 -offset 0.3}
set m6_straps {-width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513}
# The core grid's straps keep this far from a partition. At the placement halo of 1.08 um the M5 straps stopped short of
# the south strip's top VDD rail (48.87 um), which then reached M5 only in the channels, 107 um apart, and held the
# strip's worst drop (a clock buffer on that rail, on the seventh pass's sign-off too).
set pdn_macro_halo 0.54
# each partition draws about 100 mA through these straps, which dropped 8.6% (VDD) and 12.7% (VSS) at a 10.8 um pitch
set m7_straps {-width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.0}
set m6_m7_cut_pitch {0.34 0.08}

# placement
set place_density 0.60
# sites of padding on each side of every cell in global placement
set place_padding 1
set place_routability_driven 0
# cells between an input's port buffer and a clock gate's enable, looked for in a shared cone
set enable_port_path_depth 4
# a setup repair on the placement estimate (sizing and pin swaps), ahead of the tree's; the flow times the scan
# inputs at the functional period (scan_en free), so they stay the worst paths, and on the seventh pass's placement
# the repair took the functional worst from -67.2 ps (core_reset_n into the dispatcher) to -4.0 ps (bus_out[42])
set place_setup_repair_arguments {-sequence sizeup,swap -repair_tns 5 -max_iterations 300 -setup_margin 0}
# the core reset's synchronizer stands at the centre of the logic that it resets, with a buffered tree of even
# halves to the partitions' reset pins; at the west edge beside its pin it took a far clock leaf and crossed the strip
# to the dispatcher (core_reset_n, -96.3 ps at sign-off of the seventh pass's trial top, 132.3 ps from the mean clock)
set reset_synchronizer_ports {core_rst_n}
set reset_tree_script flow/pim_top/reset_tree.tcl
set reset_tree_buffer BUFx4_ASAP7_75t_L
set reset_tree_segment 100.0
set reset_tree_row 4.5
set routing_layers {M2 M7}
set top_routing_layer M7
set slvt_share_limit 0.25
