source flow/platform.tcl
read_platform
read_verilog $build_dir/synth.v
link_design $top
set_dont_use $dont_use
read_constraints func
check_constraints

# outline from the partition abstract
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster $macro_master]
set partition_width [expr {[$partition getWidth] / double($micron)}]
set partition_height [expr {[$partition getHeight] / double($micron)}]

# partition origins and pitch are multiples of 0.432 um, so the partitions' M3 and M5 pins stay on the top's tracks
# the small term keeps a whole number of grid steps from flooring one short (11.664 um read 26.99999 steps)
set pitch [expr {floor(($partition_width + $partition_channel) / $partition_grid + 1e-6) * $partition_grid}]
set channel [expr {$pitch - $partition_width}]
set margin [expr {floor($channel / $partition_grid + 1e-6) * $partition_grid}]
set die_width [expr {2 * $margin + ($partition_count - 1) * $pitch + $partition_width}]
set die_height [expr {$south_strip + $partition_height + $partition_north_gap}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions in one row, u_part0 at the west
set partition_bottom [expr {$die_height - $partition_north_gap - $partition_height}]
for {set index 0} {$index < $partition_count} {incr index} {
  set x [expr {$margin + $index * $pitch}]
  place_macro -macro_name u_part$index -location [list $x $partition_bottom] -orientation R0
  [$block findInst u_part$index] setPlacementStatus FIRM
}

# channels carry the clock branches and repair buffers only
for {set index 0} {$index <= $partition_count} {incr index} {
  set x0 [expr {$index == 0 ? $core_margin : $margin + ($index - 1) * $pitch + $partition_width}]
  set x1 [expr {$index == $partition_count ? $die_width - $core_margin : $margin + $index * $pitch}]
  create_blockage -region [list $x0 $partition_bottom $x1 [expr {$die_height - $partition_north_gap}]] -soft
}

# pins
set bus_width {}
foreach term [$block getBTerms] {
  if {[regexp {^(pc_\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
# each pseudo-channel pin stands straight over the partition pin that it feeds, on the same layer and track
for {set index 0} {$index < $partition_count} {incr index} {
  foreach term [[$block findInst u_part$index] getITerms] {
    if {![regexp {^(pc_\w+)\[(\d+)\]$} [[$term getMTerm] getName] -> bus bit]} continue
    set port $bus\[[expr {$bit + $index * [dict get $bus_width $bus] / $partition_count}]\]
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$term getBBox]
    set width [expr {[$box dx] / double($micron)}]
    set length [expr {[$box dy] / double($micron)}]
    place_pin -pin_name $port -layer [$layer getName] -pin_size [list $width $length] -force_to_die_boundary \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] $die_height]
  }
}

# each partition's 72 bits of the bus sit over and under it
for {set index 0} {$index < $partition_count} {incr index} {
  set x0 [expr {$margin + $index * $pitch}]
  set x1 [expr {$x0 + $partition_width}]
  set north {}
  set south {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^bus_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit / 72 == $index} {
      if {$direction eq "out"} {
        lappend north $name
      } else {
        lappend south $name
      }
    }
  }
  set_io_pin_constraint -region top:$x0-$x1 -pin_names $north
  set_io_pin_constraint -region bottom:$x0-$x1 -pin_names $south
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}] -pin_names [port_names {cmd_* res_*}]
set east [port_names [dict get $pin_sides east]]
set west {}
foreach name [port_names [dict get $pin_sides west]] {
  if {$name ni $east} {
    lappend west $name
  }
}
# the scan ports stand beside the south strip, where the chains of the top's own flops begin and end; at the north end of
# the west edge scan_in[12] ran 810 um to its first flop
set scan_west [lsearch -all -inline -glob $west scan_*]
set scan_east [lsearch -all -inline -glob $east scan_*]
set strip_edge [list $core_margin $south_strip]
set_io_pin_constraint -region left:[join $strip_edge -] -pin_names $scan_west
set_io_pin_constraint -region right:[join $strip_edge -] -pin_names $scan_east
foreach {side names} [list left [lsearch -all -inline -not -glob $west scan_*] right [lsearch -all -inline -not -glob $east scan_*]] {
  if {[llength $names]} {
    set_io_pin_constraint -region $side:* -pin_names $names
  }
}
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks

# tap cells
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$synthesis_flavour \
  -endcap_master TAPCELL_ASAP7_75t_$synthesis_flavour -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
