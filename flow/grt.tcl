source flow/platform.tcl
source flow/hold.tcl
open_stage cts
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : $routing_layers}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5

# global routing
# a route with overflow stops the stage unless the level's settings allow it, as they do while the placement is
# still too dense: its report then gives the overflow that detailed routing inherits
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment

# the tree's double-spaced rule makes the router give it up net by net, five iterations each, once it meets
# congestion, which took the partition's route past 40 minutes: the tree is routed at the default width and spacing
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "non-default rules taken off $released clock nets"
global_route -congestion_iterations $route_congestion_iterations {*}$route_congestion_arguments \
  -congestion_report_file $build_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# after each repair the changed placement is routed again from the start: the partition's tenth pass read -138.4 ps
# at the end of the stage, after four incremental routes, and -44.9 ps on a new route of the same database
# (runs/tenth_pass.rst)
proc route_again {report} {
  global route_congestion_iterations route_congestion_arguments build_dir
  detailed_placement
  global_route -congestion_iterations $route_congestion_iterations {*}$route_congestion_arguments \
    -congestion_report_file $build_dir/$report
}

# electrical and timing repair on the routed estimate
set_dont_use $dont_use
repair_design {*}$route_design_repair_arguments

# the top's trunk balanced again on the routed estimate (flow/pim_top/trunk.tcl)
if {$clock_trunk_script ne ""} {
  source scripts/scan.tcl
  source $clock_trunk_script
  trunk_rebalance
}
route_again grt_congestion_repair_design.rpt
estimate_parasitics -global_routing
set held [clock_cells_hold]
repair_timing -setup {*}$route_setup_repair_arguments
if {$route_hold_repair} {
  set enables [enable_nets_hold]
  repair_hold $hold_margin $shift_hold_margin
  enable_nets_release $enables
}
clock_cells_release $held
route_again grt_congestion_repair_timing.rpt

# a route can take a repaired net to a slower layer (a 226 um scan input run on M2 at the top, 730 ps
# slew), so the electrical repair runs again on the final routes
estimate_parasitics -global_routing
repair_design {*}$route_design_repair_arguments
route_again grt_congestion_final.rpt

# that repair's buffers also speed up paths that the hold repair had padded: on the seventh pass the partition's
# hold read +14.6 ps after its hold repair and +1.7 ps at the end of the stage, so hold is repaired once more
if {$route_hold_repair} {
  estimate_parasitics -global_routing
  set held [clock_cells_hold]
  set enables [enable_nets_hold]
  repair_hold $hold_margin $shift_hold_margin
  enable_nets_release $enables
  clock_cells_release $held
  route_again grt_congestion_hold.rpt
}
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_slack_by_mode grt

# slew at the partitions' input pins against the kit's 320 ps, which the partition's views carry as a limit only
# when written from 2fb5640 on
if {$top eq "pim_top"} {
  set slow_pins 0
  foreach pin [get_pins u_part*/*] {
    set slew [get_property $pin slew_max]
    if {[get_property $pin direction] eq "input" && [string is double -strict $slew] && $slew > 320} {
      incr slow_pins
    }
  }
  puts "grt: $slow_pins partition input pins over 320 ps"
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $build_dir/grt_worst_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/grt_worst_hold_path.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/grt_paths.txt
write_guides $build_dir/grt.guide
save_stage grt
