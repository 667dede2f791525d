# Threshold swaps chosen on the routed database, in a session of their own
# repair_timing calls the global router's callback on each swap, which crashes unless the router holds the route,
# and a route held that way takes the wires off the swapped cells' nets (1,077 swaps left 2,741 nets open); so the
# repair runs here only to choose the swaps, and flow/eco.tcl applies the list to the untouched routed database
# with plain master swaps, which keep every wire (every flavour of a cell has the same footprint and pins)
source flow/platform.tcl
read_platform
read_db $build_dir/route.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
source flow/rc_calibration.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
# extract_parasitics takes the detailed router's patches off the wires of the database that it reads (route.odb
# holds 147,260 on the partition, the database after an extraction none), so the routed database is extracted
# only here, where it is never saved, and flow/eco.tcl reads this SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
if {!$eco_threshold_swaps} {
  set out [open $build_dir/eco_swaps.txt w]
  puts $out "# threshold swaps chosen by flow/eco_swaps.tcl on route.odb (generated): none, since the level's settings turn them off"
  close $out
  exit
}
# with the coupling capacitance of the full extraction the repair made no step in 16 minutes, so it works on an
# extraction that grounds it; flow/eco.tcl reports timing on the full extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 1000
write_spef $build_dir/route_grounded.spef
read_spef $build_dir/route_grounded.spef
read_constraints func
# the hold repair's delay cells may change flavour too: on the eleventh pass the one setup miss at sign-off ran
# through an RVT delay cell (hold22115, 134.6 ps at SS) whose own hold slack was 25.3 ps at FF, and which the swap
# repair could not touch while the delay cells stayed out of use
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_tns
global_route -start_incremental

# a swap on a path that then misses hold is taken back and kept out of the next round of the repair, since no
# hold repair follows the swaps (on the third pass they took the partition's hold from +6.0 to -11.2 ps)
set db [ord::get_db]
set reverted 0
# the clock tree's buffers stay as they are (flow/platform.tcl, clock_cells_hold); this session is not saved
clock_cells_hold
for {set round 0} {$round < 3} {incr round} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 \
    -max_iterations $eco_threshold_swaps -setup_margin $eco_swap_setup_margin
  report_worst_slack -max
  report_worst_slack -min
  # the repair can pick a cell of another size where the library gives both one footprint, which a plain
  # master swap on the routed database cannot take, so such a change is taken back too
  set undo {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $before $name] eq [[$inst getMaster] getName]} continue
    set old [$db findMaster [dict get $before $name]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      lappend undo $inst
      continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[get_property $output slack_min] < $eco_swap_hold_margin} {
      lappend undo $inst
    }
  }
  if {![llength $undo]} break
  foreach inst $undo {
    $inst swapMaster [$db findMaster [dict get $before [$inst getName]]]
    set_dont_touch [get_cells [$inst getName]]
  }
  incr reverted [llength $undo]
  puts "eco_swaps: round $round, [llength $undo] swaps taken back for hold or size"
}
puts "eco_swaps: $reverted swaps taken back for hold or size in all"
report_worst_slack -max
report_worst_slack -min
report_tns

set out [open $build_dir/eco_swaps.txt.new w]
puts $out "# threshold swaps chosen by flow/eco_swaps.tcl on route.odb (generated): instance and new master"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap repair added $name, which a swap cannot do"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    puts $out [list $name $master]
    incr count
  }
}
close $out
file rename -force $build_dir/eco_swaps.txt.new $build_dir/eco_swaps.txt
puts "eco_swaps: $count swaps"
