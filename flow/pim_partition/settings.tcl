# libraries
set vt_flavours {LVT RVT SLVT}
set vt_tags {L R SL}
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
# slow and fast views scaled from the typical one by scripts/regfile_views.py
set macro_libs [dict create SS build/regfile_views/fakeregfile_64x64_SS.lib TT $lib_dir/fakeregfile_64x64.lib \
  FF build/regfile_views/fakeregfile_64x64_FF.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# synthesis
set top pim_partition
set black_box_libs [list $lib_dir/fakeregfile_64x64.lib]
set black_box_rtl {}
set synthesis_flavour L
set keep_hierarchy_cost 2000
set keep_modules {pim_return_port pim_completion_tracker pim_return_buffer pim_bank_arbiter pim_crossbar pim_bank_queue pim_req_port}
set clock_period 1111

# floorplan
# the largest outline on the pin and macro grids within the specification's 27,600 um2: core of 94.824 um by
# 285.12 um (1,756 sites, 1,056 rows, 27,036 um2), 51.1% placed on the ninth pass
set die_size {95.904 287.28}
set core_margin {1.08 1.08 0.54 0.54}
set utilization_target 0.50
set utilization_window {0.48 0.52}
set macro_master fakeregfile_64x64
set macro_name_pattern {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)}
set macro_columns {west {0 1} east {2 3}}
set macro_orientation {west MY east R0}
set macro_north_gap 16.0
set macro_halo 1.08
# share of each region's area that its cells fill at global placement, scan flops and padding included
set region_fill 0.70
set region_names {release request lane0 lane1 lane2 lane3}
set release_group {u_return_port/* u_completion_tracker/* u_sequencer/*}
set request_group {u_req_path/g_channel* u_req_path/u_crossbar/*}
set lane_prefix {g_lane*\[LANE*\].u_lane/}
set lane_group {u_return_buffer/* g_arbiter* u_operand_*}
set pin_layers {M3 M5}
set pin_sides {north {pc_*} south {*}}
set tap_distance 25

# power grid
set rail_width 0.018
# the offset puts a strap pair beside each register-file column's halo: at 0.3 um the nearest pair east of the
# west column stood 4 um from it, and the rails between carried that column's supply (OpenROAD's static analysis of
# the seventh pass's tree stage, register files at 1.2 mW: 6.75 mV on VDD and 6.45 mV on VSS there, 2.90 and
# 3.06 mV with the pairs moved, runs/seventh_pass.rst)
set m5_straps {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0}
# over the register files the M5-M6 and M4-M5 vias carried most of the drop (0.78 mA through one M5-M6 via on the
# fourth pass); straps of 0.216 um take two cuts where 0.12 um took one (runs/fifth_pass_trials.rst)
set macro_m5_straps {-width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.84}
# the M6 straps are the supply pins that the top feeds from microbumps 55 um apart on M7 straps, which run north
# to south, so the current spreads east and west on M6; straps of 0.288 um at 5.4 um left the top 4.46% down on
# the fifth pass, and four times that conductance read 1.30% in a trial (runs/fifth_pass.rst)
set m6_straps {-width 0.576 -spacing 0.096 -pitch 2.7 -offset 0.513}

# placement
set place_density 0.60
# sites of padding on each side of every cell in global placement
set place_padding 1
# the placer's routability mode could not reach its target on the partition and lengthened the wires by 4%
set place_routability_driven 0
# a setup repair on the placement estimate (sizing and pin swaps), ahead of the tree's
set place_setup_repair_arguments {-sequence sizeup,swap -repair_tns 5 -max_iterations 300 -setup_margin 0}
set routing_layers {M2 M6}
set top_routing_layer M6
set slvt_share_limit 0.25
