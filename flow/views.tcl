source flow/platform.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set ::timing_views 1
read_platform $corner
# the top may start from views of the clock-tree stage, before the partition is routed
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set_dont_use $dont_use
read_constraints func
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/views_$corner.spef
  read_spef $build_dir/views_$corner.spef
} else {
  estimate_parasitics -placement
}

# the model must not carry the source latency of the clock ports
set_clock_latency -source 0 [all_clocks]
file mkdir $build_dir/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build_dir/views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
}
