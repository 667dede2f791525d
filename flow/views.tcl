source flow/platform.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set ::timing_views 1
read_platform $corner
read_db $build_dir/place.odb
set_dont_use $dont_use
read_constraints func
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the model must not carry the source latency of the clock ports
set_clock_latency -source 0 [all_clocks]
file mkdir $build_dir/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
}
