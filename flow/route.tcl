source flow/platform.tcl
open_stage grt
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer M5
read_guides $build_dir/grt.guide

# detailed routing; a level may end it early (route_end_iteration in its closure settings)
set route_iteration_arguments {}
if {[info exists route_end_iteration]} {
  set route_iteration_arguments [list -droute_end_iter $route_end_iteration]
}
detailed_route {*}$route_iteration_arguments -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# the kit has no antenna rules, so the check runs only to record that nothing is found
check_antennas -report_file $build_dir/route_antennas.rpt

# the routed database before fill; the ECO stage (flow/eco.tcl) repairs timing on it and fills it
save_stage route
