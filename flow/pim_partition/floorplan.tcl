source flow/platform.tcl
source scripts/scan.tcl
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

# the macro pins face the lane regions, whose fill leaves room for the hold buffers there
# a partial blockage beside them would cost every region its blocked area, since global placement subtracts each
# one from the capacity of every region wherever it lies
set west_pins [expr {$core_left + $macro_width + $macro_halo}]
set east_pins [expr {$core_right - $macro_width - $macro_halo}]

# lane, release and request groups
# each lane's read side (return buffer, bank arbiters, the forwarding select in front of its operand queues, and
# the operand queues) stands beside its own banks, so that the macros' read data and the return data meet the
# operand queues within a few microns; the release logic sits between the lanes under the return port pins, and
# the request logic under the columns
# every region is one box, because global placement bounds a group by the box around all its region's parts
set interior_left $west_pins
set interior_right $east_pins

# area at global placement: scan flops in place of plain ones, and the placer's padding on both sides
proc cell_area {inst} {
  global micron place_padding scan_flop_masters synthesis_flavour
  set master [$inst getMaster]
  lassign $scan_flop_masters plain scan
  if {[string match ${plain}* [$master getName]]} {
    set master [[ord::get_db] findMaster ${scan}$synthesis_flavour]
  }
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  expr {([$master getWidth] + 2 * $place_padding * $site) * [$master getHeight] / double($micron * $micron)}
}

# the combinational cells of a lane that feed its operand queues' entry registers
proc read_cone {prefix} {
  set cone [dict create]
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}u_operand_*.entry_data*" [$inst getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend pending $pin
        }
      }
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[dict exists $cone $inst] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
      if {![string match "${prefix}*" [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  dict keys $cone
}

set members [dict create release {} request {}]
set area [dict create release 0.0 request 0.0]
set lanes {}
dict for {side side_lanes} $macro_columns {
  foreach lane $side_lanes {
    lappend lanes $lane
    dict set members lane$lane {}
    dict set area lane$lane 0.0
  }
}
set owned [dict create]
foreach lane $lanes {
  set prefix [string map [list LANE $lane] $lane_prefix]
  foreach inst [read_cone $prefix] {
    dict set owned $inst lane$lane
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set owner [expr {[dict exists $owned $inst] ? [dict get $owned $inst] : ""}]
  foreach {name patterns} [list release $release_group request $request_group] {
    foreach pattern $patterns {
      if {$owner eq "" && [string match $pattern [$inst getName]]} {
        set owner $name
      }
    }
  }
  foreach lane $lanes {
    set prefix [string map [list LANE $lane] $lane_prefix]
    foreach pattern $lane_group {
      if {$owner eq "" && [string match "${prefix}${pattern}" [$inst getName]]} {
        set owner lane$lane
      }
    }
  }
  if {$owner eq ""} continue
  dict lappend members $owner $inst
  dict set area $owner [expr {[dict get $area $owner] + [cell_area $inst]}]
}
dict for {name cells} $members {
  puts [format "%s: %d cells, %.0f um2" $name [llength $cells] [dict get $area $name]]
}

# lane boxes span their two banks, the widest lane setting the width on each side
set bank_span [expr {2 * $macro_pitch}]
set boxes [dict create]
set lane_width [dict create]
dict for {side side_lanes} $macro_columns {
  set width 0.0
  foreach lane $side_lanes {
    set width [expr {max($width, [dict get $area lane$lane] / $region_fill / $bank_span)}]
  }
  dict set lane_width $side $width
  set row 0
  foreach lane $side_lanes {
    set top [expr {$column_top - $row * $bank_span}]
    set bottom [expr {$top - $bank_span}]
    if {$side eq "west"} {
      dict set boxes lane$lane [list $interior_left $bottom [expr {$interior_left + $width}] $top]
    } else {
      dict set boxes lane$lane [list [expr {$interior_right - $width}] $bottom $interior_right $top]
    }
    incr row
  }
}
set middle_left [expr {$interior_left + [dict get $lane_width west]}]
set middle_right [expr {$interior_right - [dict get $lane_width east]}]
set release_bottom [expr {$core_top - [dict get $area release] / $region_fill / ($middle_right - $middle_left)}]
set request_bottom [expr {$column_bottom - [dict get $area request] / $region_fill / ($interior_right - $interior_left)}]
dict set boxes release [list $middle_left $release_bottom $middle_right $core_top]
dict set boxes request [list $interior_left $request_bottom $interior_right $column_bottom]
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
