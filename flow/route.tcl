source flow/platform.tcl
open_stage grt
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set_wire_rc -clock -layer M5
read_guides $build_dir/grt.guide

# detailed routing ends after iteration 40 unless a level sets its own end (route_end_iteration in its closure
# settings): on the tenth pass the partition's route held 9 violations, all among its south-edge pins, from
# iteration 36 to 44, whose passes over the whole block took 5 to 8 minutes each, and the stage met its time limit
# in iteration 44 without saving anything; the ECO stage (flow/eco.tcl) routes the nets of the last violations again
if {![info exists route_end_iteration]} {
  set route_end_iteration 40
}
set route_iteration_arguments [list -droute_end_iter $route_end_iteration]
detailed_route {*}$route_iteration_arguments -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# the kit has no antenna rules, so the check runs only to record that nothing is found
check_antennas -report_file $build_dir/route_antennas.rpt

# the routed database before fill; the ECO stage (flow/eco.tcl) repairs timing on it and fills it
save_stage route
