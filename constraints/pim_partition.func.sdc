# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode keeps every scan flop on its data input
# the layout flow leaves the enable free, so that its hold repair also sees the shift paths
# there the enable's own setup counts nine core_clk periods, the 10 ns of the shift clock, with its hold unchanged
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file's slow and fast views are its typical view scaled by the median ratio of the kit's LVT flops
# between corners (scripts/regfile_views.py: 1.433 at SS, 0.740 at FF). Those ratios spread 4% about their median,
# so the macro takes 10% in place of 5%, on its delays and on its setup and hold, which a larger value makes
# pessimistic in both analyses.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# the timing views are written without drivers, because write_timing_model adds the driver to every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# pseudo-channel ports
set pseudo_channel_inputs [get_ports {pc_req_ready pc_ret_*}]
set pseudo_channel_outputs [get_ports {pc_req_valid pc_req_write pc_req_addr pc_req_tag pc_req_data pc_req_mask}]
set_input_delay {*}$core -max 480 $pseudo_channel_inputs
set_input_delay {*}$core -min 0 $pseudo_channel_inputs
set_output_delay {*}$core -max 480 $pseudo_channel_outputs
set_output_delay {*}$core -min 0 $pseudo_channel_outputs

# dispatcher, reduction and slide ports
set south_inputs [get_ports {issue_* slide_out_ready slide_in_valid slide_in_skip slide_in_elem slide_in_data}]
set south_outputs [get_ports {done_* red_* slide_out_valid slide_out_elem slide_out_data slide_in_ready}]
set_input_delay {*}$core -max 700 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 700 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# resets
# both resets leave the top's synchronizers on a clock edge, so their release is timed against the boundary registers
set_input_delay {*}$core -max 700 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan ports
set core_chain_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 445 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 445 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# clock crossings
# status snapshots leave the core through a handshake, so their path is bounded to one core_clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the configuration enters the core through a synchronizer, bounded to one core_clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# in the layout flow the free scan enable's crossing into ring_clk registers counts the 10 ns of the shift clock
if {[info exists ::scan_enable_free]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
