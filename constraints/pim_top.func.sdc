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

# bits 1:0 of every request address carry the pseudo-channel number, which each partition ties off inside
set_case_analysis 0 [get_pins {u_part*/pc_req_addr[0] u_part*/pc_req_addr[1] u_part*/pc_req_addr[29] u_part*/pc_req_addr[56]}]
# the tied-off address bits that are 1
set_case_analysis 1 [get_pins {u_part*/pc_req_addr[28] u_part*/pc_req_addr[57] u_part*/pc_req_addr[84] u_part*/pc_req_addr[85]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The layout flow (which sets ::scan_enable_free) gives the partitions' clock-to-output arcs an early derate of
# 0.80, a hold margin of about 45 ps at FF on the paths that the partitions launch, for its hold repairs: on the
# timed run of 1e59749 the routed top read the partitions' registers 44 ps later against the top's than its
# global route had (mean clock arrivals at SS: 17 ps before the top's registers there, 27 ps after them on
# sign-off's parasitics), and sign-off read hold -33.7 ps at FF on 1,220 paths from the partitions' red_data into
# the reduction queues, which the global route had met. It is a margin of the flow only: sign-off times the
# partitions with the 0.95 above.
if {[info exists ::scan_enable_free]} {
  set_timing_derate -early 0.80 -cell_delay [get_cells u_part*]
}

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
set_input_delay {*}$core -max 445 $pseudo_channel_inputs
set_input_delay {*}$core -min 0 $pseudo_channel_inputs
set_output_delay {*}$core -max 445 $pseudo_channel_outputs
set_output_delay {*}$core -min 0 $pseudo_channel_outputs

# command and result ports
set host_inputs [get_ports {cmd_valid cmd_data res_ready}]
set host_outputs [get_ports {cmd_ready res_valid res_data}]
set_input_delay {*}$core -max 555 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 555 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# bus
set_input_delay {*}$core -max 500 [get_ports bus_in]
set_input_delay {*}$core -min 0 [get_ports bus_in]
set_output_delay {*}$core -max 500 [get_ports bus_out]
set_output_delay {*}$core -min 0 [get_ports bus_out]

# register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# both resets are asserted asynchronously from outside, so their paths are bounded to one core_clk period
set_max_delay 1111 -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# scan ports
set core_chain_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set ring_chain_inputs [get_ports {scan_in[8] scan_in[13]}]
set ring_chain_outputs [get_ports {scan_out[8] scan_out[13]}]
set_input_delay {*}$core -max 445 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 445 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$ring -max 4000 $ring_chain_inputs
set_input_delay {*}$ring -min 0 $ring_chain_inputs
set_output_delay {*}$ring -max 4000 $ring_chain_outputs
set_output_delay {*}$ring -min 0 $ring_chain_outputs

# clock crossings
# status snapshots leave the core through a handshake, so their path is bounded to one core_clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ring requests enter the core through a synchronizer, bounded to one core_clk period
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are unrelated, so a crossing has no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# in the layout flow the free scan enable's crossing into ring_clk registers counts the 10 ns of the shift clock
if {[info exists ::scan_enable_free]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}
