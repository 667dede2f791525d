source flow/platform.tcl
read_platform
read_verilog $build_dir/synth.v
link_design $top
set_dont_use $dont_use
read_constraints func
check_constraints

# outline
lassign $die_size die_width die_height
lassign $core_margin bottom top_margin left right
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# register-file columns
# macro origins sit on a multiple of 2.16 um in y, which is both a row boundary and an M4 track for the macro pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp $macro_name_pattern [$inst getName] -> lane bank]} {
    error "macro [$inst getName] names no lane and bank"
  }
  lappend macros [list $lane $bank $inst]
}
if {[llength $macros] != 8} {
  error "expected 8 $macro_master macros, found [llength $macros]"
}
set macro_width [expr {[[[lindex $macros 0 2] getMaster] getWidth] / double($micron)}]
set macro_height [expr {[[[lindex $macros 0 2] getMaster] getHeight] / double($micron)}]
set macro_pitch [expr {ceil($macro_height / 2.16) * 2.16}]
set column_top [expr {floor(($core_top - $macro_north_gap - $macro_height) / 2.16) * 2.16 + $macro_height}]
set column_bottom [expr {$column_top - $macro_height - 3 * $macro_pitch}]
dict for {side lanes} $macro_columns {
  set x [expr {$side eq "west" ? $core_left : $core_right - $macro_width}]
  set row 0
  foreach macro [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {
    lassign $macro lane bank inst
    if {$lane ni $lanes} continue
    set y [expr {$column_top - $macro_height - $row * $macro_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orientation $side]
    $inst setPlacementStatus FIRM
    incr row
  }
}

# hold buffer room at the macro pins
set west_pins [expr {$core_left + $macro_width + $macro_halo}]
set east_pins [expr {$core_right - $macro_width - $macro_halo}]
create_blockage -region [list $west_pins $column_bottom [expr {$west_pins + $hold_buffer_strip}] $column_top] \
  -max_density $hold_buffer_density
create_blockage -region [list [expr {$east_pins - $hold_buffer_strip}] $column_bottom $east_pins $column_top] \
  -max_density $hold_buffer_density

# release and request groups in the upper interior
# every region is one box, because global placement bounds a group by the box around all its region's parts
set interior_left [expr {$west_pins + $hold_buffer_strip}]
set interior_right [expr {$east_pins - $hold_buffer_strip}]
set members {release {} request {} bank_side {}}
set area {release 0.0 request 0.0 bank_side 0.0}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set owner ""
  foreach {name patterns} [list release $release_group request $request_group bank_side $bank_side_group] {
    foreach pattern $patterns {
      if {$owner eq "" && [string match $pattern [$inst getName]]} {
        set owner $name
      }
    }
  }
  if {$owner eq ""} continue
  dict lappend members $owner $inst
  set master [$inst getMaster]
  dict set area $owner [expr {[dict get $area $owner] + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
foreach name {release request bank_side} {
  puts [format "%s: %d cells, %.0f um2" $name [llength [dict get $members $name]] [dict get $area $name]]
}

# the release logic sits under the return port pins, the request logic under it between the macro columns,
# and the bank arbiters and return buffers keep a lane of their own beside each column
set release_bottom [expr {$core_top - [dict get $area release] / $region_density / ($interior_right - $interior_left)}]
set side [expr {[dict get $area bank_side] / $region_density / (2 * ($column_top - $column_bottom))}]
set request_left [expr {$interior_left + $side}]
set request_right [expr {$interior_right - $side}]
set request_bottom [expr {$release_bottom - [dict get $area request] / $region_density / ($request_right - $request_left)}]
set boxes [dict create \
  release [list $interior_left $release_bottom $interior_right $core_top] \
  request [list $request_left $request_bottom $request_right $release_bottom]]
dict for {name box} $boxes {
  set cells [dict get $members $name]
  if {![llength $cells]} continue
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# pins
# pseudo-channel c takes the c-th quarter of the north edge, pseudo-channel 0 at the west
set quarter [expr {$die_width / 4.0}]
set bus_width {}
foreach term [$block getBTerms] {
  if {[regexp {^(pc_\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
for {set channel 0} {$channel < 4} {incr channel} {
  set names {}
  foreach term [$block getBTerms] {
    if {[regexp {^(pc_\w+)\[(\d+)\]$} [$term getName] -> bus bit] && $bit / ([dict get $bus_width $bus] / 4) == $channel} {
      lappend names [$term getName]
    }
  }
  set_io_pin_constraint -region top:[expr {$channel * $quarter}]-[expr {($channel + 1) * $quarter}] -pin_names $names
}

# the clock pins sit at the middle of the south edge, where the top's branches arrive
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names {core_clk ring_clk}
set_io_pin_constraint -region bottom:0-[expr {$die_width / 4.0}] -pin_names [port_names {ring_in_* scan_*}]
set_io_pin_constraint -region bottom:[expr {$die_width * 0.75}]-$die_width -pin_names [port_names ring_out_*]
set placed [concat [port_names {pc_* ring_in_* ring_out_* scan_*}] core_clk ring_clk]
set south {}
foreach name [port_names *] {
  if {$name ni $placed} {
    lappend south $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks \
  -exclude left:* -exclude right:*

# tap cells
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$synthesis_flavour \
  -endcap_master TAPCELL_ASAP7_75t_$synthesis_flavour -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
