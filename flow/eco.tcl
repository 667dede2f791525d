source flow/platform.tcl
# the routed database's parasitics come from flow/eco_swaps.tcl's session: an extraction here would take the
# detailed router's patches off the wires that this stage saves
open_stage route func spef
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_slack_by_mode route

# threshold swaps on failing setup paths, chosen by flow/eco_swaps.tcl in a session of its own
# every flavour of a cell has the same footprint and pins, so a plain master swap keeps each wire
if {$eco_threshold_swaps} {
  set db [ord::get_db]
  set in [open $build_dir/eco_swaps.txt]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "swap list names $name or $master, which the database lacks"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "swap of $name from [$old getName] to $master changes the footprint"
    }
    if {![$inst swapMaster $new]} {
      error "swap of $name to $master failed"
    }
    incr count
  }
  close $in
  puts "eco: $count threshold swaps applied"
  # every signal net with two or more pins keeps its wire
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  if {$open} {
    error "$open nets lost their wires in the swaps"
  }
  report_worst_slack -max
  report_tns
}

# the signal nets and violation boxes (um) of a detailed-route violation report
proc drc_report {file} {
  set block [ord::get_db_block]
  set nets [dict create]
  set boxes {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
      continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "the violation report $file names net $name, which the database lacks"
      }
      if {![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  close $in
  return [list [dict keys $nets] $boxes]
}

# the signal nets of the port pins within a distance (um) of any of the boxes
proc port_nets_near {boxes distance} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set nets {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        set px0 [expr {[$shape xMin] / double($micron)}]
        set py0 [expr {[$shape yMin] / double($micron)}]
        set px1 [expr {[$shape xMax] / double($micron)}]
        set py1 [expr {[$shape yMax] / double($micron)}]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$px1 >= $x0 - $distance && $px0 <= $x1 + $distance && $py1 >= $y0 - $distance && $py0 <= $y1 + $distance} {
            lappend nets $net
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}
# one buffer for each net whose load pins are over the slew limit, halfway between the driver and those pins, which
# it then drives; the pins come from report_check_types on the parasitics that the session holds
proc slew_buffers {report cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  report_check_types -max_slew -violators -no_line_splits > $report
  set loads [dict create]
  set in [open $report]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "slew report names $name, which has no net"
    }
    dict lappend loads [get_full_name $net] $pin
  }
  close $in
  set count 0
  dict for {name pins} $loads {
    set net [get_nets $name]
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $pin
    }
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
      }
      set location [$inst getLocation]
      set sx [expr {$sx + [lindex $location 0]}]
      set sy [expr {$sy + [lindex $location 1]}]
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    if {$driver ne ""} {
      set dinst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$dinst eq "NULL"} {
        set dinst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
      }
      lassign [$dinst getLocation] dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name eco_slew_$count
    puts "eco: slew buffer eco_slew_$count on $name for [llength $pins] load pins"
    incr count
  }
  puts "eco: $count slew buffers"
}

# clock buffers whose registers see a slew over the limit (ps, at SS) move to the centre of those registers, where a
# leaf driver stood far from them: on the eleventh pass two BUFx12 leaves of lane 2's writeback queue stood 20 um
# beside the corner of their nine registers, which saw 74 ps of clock slew at TT against 60 ps at sign-off;
# returns the moved cells, which the ECO legalizes and whose nets it routes again
proc clock_slew_moves {limit distance} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        dict set drivers [$term getInst] $net
      }
    }
  }
  set moved {}
  dict for {inst net} $drivers {
    set sx 0.0
    set sy 0.0
    set count 0
    set macro 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {[[$term getInst] isBlock]} {
        set macro 1
      }
      set box [$term getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    # a macro's clock buffer stays, since it stands at the macro's clock pin and sets the macro's clock latency
    if {!$count || $macro} continue
    set box [$inst getBBox]
    set x [expr {$sx / $count - ([$box xMax] - [$box xMin]) / 2.0}]
    set y [expr {$sy / $count - ([$box yMax] - [$box yMin]) / 2.0}]
    lassign [$inst getLocation] x0 y0
    set far [expr {hypot($x - $x0, $y - $y0) / $micron}]
    if {$far < $distance} continue
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    puts [format "eco: clock buffer %s moved %.1f um to the centre of its %d loads" [$inst getName] $far $count]
  }
  puts "eco: [llength $moved] clock buffers moved for slew"
  return $moved
}

# the rounds are off unless a level asks for them: on a trial of the eleventh pass's partition the first round
# (82 port nets at the south edge) turned one violation into six (runs/eleventh_pass.rst)
if {![info exists eco_drc_rounds]} {
  set eco_drc_rounds 0
}
if {![info exists eco_drc_pin_distance]} {
  set eco_drc_pin_distance 1.0
}

# port buffers, electrical, hold and setup repair, and a new route of the changed nets
# on the partition the detailed route of the changed nets ran into millions of violations in its first iteration
# (2.5 million with setup sizing, 2.55 million with buffers only), while one with five hold buffers alone had none
# at 30%; a level can hold the repair to hold and electrical rules (eco_hold_only), as the partition does
if {$eco_repair} {
  # cells before the repair, by name and master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # unchanged cells stay where they are; new and resized cells are legalized around them
  remove_fillers
  global_route -start_incremental

  # the top's trunk balanced again on the extracted parasitics (flow/pim_top/trunk.tcl)
  set trunk_nets {}
  if {$clock_trunk_script ne ""} {
    source scripts/scan.tcl
    source $clock_trunk_script
    set trunk_nets [trunk_rebalance]
  }
  set_dont_use $dont_use
  if {[llength $hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  # a level may move clock buffers whose registers see too much slew (eco_clock_slew_limit, ps at SS)
  set moved {}
  if {[info exists eco_clock_slew_limit]} {
    set moved [clock_slew_moves $eco_clock_slew_limit $eco_clock_slew_distance]
  }
  # a level may repair hold alone: delay cells on the few endpoints that the route left short
  set hold_only [expr {[info exists eco_hold_only] && $eco_hold_only}]
  # an input port that meets logic directly gets back its port buffer, which a repair may have taken out
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [$term getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {$hold_only || ([llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$synthesis_flavour -net [$net getName] -location [list $x $y] \
      -buffer_name eco_port_[$term getId]
    puts "eco: port buffer on [$term getName]"
  }

  # slew and capacitance on the extracted wires, whose detours round the register-file pins the global route
  # did not show; a level that repairs hold alone repairs them too (the eleventh pass's routed partition had 10
  # pins on five nets at 345 to 395 ps against 320 ps on the extraction, as in sign-off)
  if {$eco_repair_design} {
    repair_design
    # repair_design finds no estimated parasitics here and falls back on wire-load models (EST-0027), so it missed
    # the 10 pins of the eleventh pass; each net whose load pins are over the slew limit on the extracted
    # parasitics gets one buffer halfway between its driver and those pins
    slew_buffers $build_dir/eco_slew.rpt BUFx4f_ASAP7_75t_$synthesis_flavour
  }
  if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5} message]} {
    puts "hold repair stopped: $message"
  }
  # threshold swaps after the hold repair, which may swap its delay cells too (eco_post_hold_swap_arguments), and
  # hold repaired again behind them: on the eleventh pass the one setup miss at sign-off (-0.63 ps) ran through an
  # RVT delay cell with 25.3 ps of hold slack at FF, which the swaps chosen on the routed database had left alone
  if {[info exists eco_post_hold_swap_arguments] && [llength $eco_post_hold_swap_arguments]} {
    report_worst_slack -max
    repair_timing -setup -sequence vt_swap -match_cell_footprint {*}$eco_post_hold_swap_arguments
    report_worst_slack -max
    if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5} message]} {
      puts "hold repair stopped: $message"
    }
  }
  # a setup repair that resizes cells changes their footprints; a level can leave it out with empty arguments
  if {[llength $eco_setup_repair_arguments] && !$hold_only} {
    repair_timing -setup {*}$eco_setup_repair_arguments
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] || $inst in $moved} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # the changed cells' nets lose their wires and are routed again
  set nets {}
  foreach net $trunk_nets {
    dict set nets $net 1
  }
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  # the nets of the detailed route's last violations are routed again with them: the tenth pass's route ended its
  # iterations with a few shorts and end-of-line misses among the partition's south-edge pins
  set drc_nets 0
  if {[file exists $build_dir/route_drc.rpt]} {
    foreach net [lindex [drc_report $build_dir/route_drc.rpt] 0] {
      if {![dict exists $nets $net]} {
        dict set nets $net 1
        incr drc_nets
      }
    }
  }
  puts "eco: $drc_nets nets of the route's violations routed again"
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental {*}$route_congestion_arguments
  if {[dict size $nets]} {
    # the route of the changed nets ends after iteration 20 unless a level sets its own end: the eighth pass's ended
    # clean after seven, and the tenth pass's route left violations at the south-edge pins that no later iteration
    # mended, where the router's last iterations each take a pass over the whole block
    if {![info exists eco_route_end_iteration]} {
      set eco_route_end_iteration 20
    }
    detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/eco_drc.rpt -verbose 1
    # a level may route the violations that the route leaves again with every net whose port pin lies near them
    # (eco_drc_rounds): on the eleventh pass one wire left the south edge on a neighbouring port's track, where an
    # M5 pin stands on every track
    for {set round 1} {$round <= $eco_drc_rounds} {incr round} {
      lassign [drc_report $build_dir/eco_drc.rpt] drc_nets boxes
      if {![llength $boxes]} break
      set again [dict create]
      foreach net $drc_nets {
        dict set again $net 1
      }
      foreach net [port_nets_near $boxes $eco_drc_pin_distance] {
        dict set again $net 1
      }
      puts "eco: round $round, [llength $boxes] violations, [dict size $again] nets routed again"
      global_route -start_incremental
      foreach net [dict keys $again] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      global_route -end_incremental {*}$route_congestion_arguments
      detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/eco_drc.rpt -verbose 1
    }
    if {![design_is_routed]} {
      error "nets are left unrouted"
    }
    check_antennas -report_file $build_dir/eco_antennas.rpt
    # the repaired route's parasitics are estimated, since an extraction would take the router's patches off
    estimate_parasitics -global_routing
  }
}

# filler
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

puts "after the ECO:"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_slack_by_mode final
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $build_dir/final_worst_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/final_worst_hold_path.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/final_paths.txt
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
