source flow/platform.tcl

# one corner a session, since with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set ::timing_views 1
read_platform $corner
# the top runs on views of the clock-tree stage up to its detailed route, while the partition is routed
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set views_dir [expr {$stage eq "final" ? "$build_dir/views" : "$build_dir/views_$stage"}]
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set_dont_use $dont_use
source $platform_dir/setRC.tcl
source flow/rc_calibration.tcl
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/views_$corner.spef
  read_spef $build_dir/views_$corner.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_constraints func

# the model must not carry the source latency of the clock ports
set_clock_latency -source 0 [all_clocks]
file mkdir $views_dir
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib

# slew limit at the input pins
# the model leaves its pins without one, so neither the top's repair nor its sign-off would limit the slew of a long
# top wire into a partition pin (every cell of the kit allows 320 ps at its inputs)
set model $views_dir/${top}_$corner.lib
set stream [open $model]
set text [read $stream]
close $stream
if {![regsub -all {\n( *)direction : input;} $text "&\n\\1max_transition : 320;" text]} {
  error "$model has no input pins"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream

# mean clock arrival at the registers of each clock, from the clock port, for the top's trunk to balance against;
# the model's checks at the ports already count this latency
set sums [dict create]
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [string match ICG* [[[$term getInst] getMaster] getName]] || [[[$term getInst] getMaster] isBlock]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} continue
  foreach clock [get_property $pin clocks] {
    dict lappend sums [get_name $clock] [expr {($late + $early) / 2.0}]
  }
}
set out [open $views_dir/${top}_$corner.latency w]
puts $out "# mean clock arrival at the registers (ps), $corner, from flow/views.tcl on $stage.odb"
dict for {clock values} $sums {
  puts $out [format "%s %.1f %d" $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
}
close $out
