source flow/platform.tcl
source scripts/scan.tcl

# the base's routed database, with the patch from scripts/eco_cones.py
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/$level"}]
read_platform
read_db $base_dir/final.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
# the base's extracted parasitics (flow/views.tcl writes them from the same final.odb), since an extraction here
# would take the router's patches off the wires that this stage saves, and with no parasitics at all the new logic's
# paths read 236 ps better than at sign-off on the eleventh pass (+84.8 against -151.3 ps, the clock tree's wires
# counted as nothing); the nets whose pins change lose them and keep only their pins' loads
if {![file exists $base_dir/views_SS.spef]} {
  error "$base_dir/views_SS.spef is missing: make views for the base first"
}
foreach corner {SS FF} {
  read_spef -corner $corner $base_dir/views_SS.spef
}
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# cells before the ECO, by name
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# the database escapes the brackets of instance names that the netlists write plainly
proc find_inst {name} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]
}

proc repeater_input {inst} {
  if {![scan_is_repeater $inst] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return NULL
  }
  return [lindex [scan_signal_iterms $inst INPUT] 0]
}

# a reference names the net of an existing driver pin or port, or a net of the patch
proc resolve {reference} {
  global block new_nets
  set words [lassign $reference kind]
  if {$kind eq "net"} {
    return [dict get $new_nets [lindex $words 0]]
  }
  foreach {name pin} $words {
    if {$name eq "port"} {
      set term [$block findBTerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        return [$term getNet]
      }
      continue
    }
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set term [$inst findITerm $pin]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "no net in the database for $reference"
}

# an input pin that reads a net, through the buffers that the flow put on it
proc reads {term net} {
  set current [$term getNet]
  for {set depth 0} {$depth < 8 && $current ne "NULL"} {incr depth} {
    if {$current eq $net} {
      return 1
    }
    set driver [scan_driver $current]
    if {$driver eq "NULL"} break
    set input [repeater_input [$driver getInst]]
    if {$input eq "NULL"} break
    set current [$input getNet]
  }
  return 0
}

set touched [dict create]
proc reconnect {term net} {
  global touched
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set touched $old 1
    $term disconnect
  }
  $term connect $net
  dict set touched $net 1
  return $old
}

proc unique_inst_name {name} {
  global block
  set name [string map {[ \\[ ] \\]} $name]
  set candidate $name
  for {set suffix 0} {[$block findInst $candidate] ne "NULL"} {incr suffix} {
    set candidate ${name}_eco$suffix
  }
  return $candidate
}

# patch
set lines {}
set in [open $build_dir/eco_patch.txt]
foreach line [split [read $in] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend lines $line
  }
}
close $in

set new_nets [dict create]
set new_cells [dict create]
set added {}
set removed_registers {}
set freed {}

# new cells and their nets
foreach line $lines {
  set words [lassign $line kind name]
  switch $kind {
    register -
    cell {
      set master_name [lindex $words 0]
      if {$kind eq "register"} {
        # new flops take the scan twin, as every other flop did in placement
        lassign $scan_flop_masters plain scan
        regsub "^$plain" $master_name $scan master_name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master [unique_inst_name $name]]
      dict set new_cells $name $inst
      lappend added $inst
    }
    output {
      lassign $words pin net_name
      set net_name [string map {eco_net eco_function_net} $net_name]
      set net [odb::dbNet_create $block $net_name]
      dict set new_nets [lindex $words 1] $net
      [[dict get $new_cells $name] findITerm $pin] connect $net
      dict set touched $net 1
    }
  }
}

# an input that reads the old net moves to the new one
# the flow may have swapped like pins, so the pin is found by the net that it reads
proc move_input {name pin old net} {
  global moves
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "cell $name of the patch is not in the database"
  }
  set term [$inst findITerm $pin]
  if {![reads $term $old]} {
    set term NULL
    foreach candidate [scan_signal_iterms $inst INPUT] {
      if {[reads $candidate $old]} {
        set term $candidate
        break
      }
    }
  }
  if {$term eq "NULL"} {
    error "no input of $name reads [$old getName]"
  }
  dict set moves $net $term 1
}

# a buffer of the layout whose loads all move moves as a whole, so the new net keeps the old net's buffering
proc lift_moves {terms} {
  global new_cells
  set lifted 1
  while {$lifted} {
    set lifted 0
    set nets [dict create]
    foreach term [dict keys $terms] {
      dict set nets [$term getNet] 1
    }
    foreach net [dict keys $nets] {
      set driver [scan_driver $net]
      if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
      set input [repeater_input [$driver getInst]]
      if {$input eq "NULL"} continue
      set all 1
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![dict exists $terms $term]} {
          set all 0
          break
        }
      }
      if {!$all} continue
      foreach term [$net getITerms] {
        dict unset terms $term
      }
      dict set terms $input 1
      set lifted 1
    }
  }
  return [dict keys $terms]
}

set moves [dict create]
set through [dict create]
foreach line $lines {
  lassign $line kind name load pin
  if {$kind eq "through"} {
    dict lappend through $name $load $pin
  }
}

foreach line $lines {
  set words [lassign $line kind name]
  switch $kind {
    input {
      set pin [lindex $words 0]
      set inst [dict get $new_cells $name]
      reconnect [$inst findITerm $pin] [resolve [lrange $words 1 end]]
    }
    move {
      set words [lassign $words pin net_name]
      set old [resolve $words]
      set net [dict get $new_nets $net_name]
      if {[find_inst $name] ne "NULL"} {
        move_input $name $pin $old $net
      } elseif {[dict exists $through $name]} {
        # a synthesized buffer that the layout took out: its loads move
        foreach {load load_pin} [dict get $through $name] {
          move_input $load $load_pin $old $net
        }
      } else {
        error "cell $name of the patch is not in the database"
      }
    }
    endpoint {
      lassign $words pin
      set inst [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : [find_inst $name]}]
      set term [$inst findITerm $pin]
      set net [resolve [lrange $words 1 end]]
      # hold buffers ahead of a register stay in place, so the far end of a single-load repeater chain moves
      while {[$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] == 2} {
        set driver [scan_driver [$term getNet]]
        if {$driver eq "NULL" || [repeater_input [$driver getInst]] eq "NULL" ||
            [dict exists $new_cells [[$driver getInst] getName]]} break
        set term [repeater_input [$driver getInst]]
      }
      lappend freed [reconnect $term $net]
    }
    port {
      error "output port $name changes function: not handled"
    }
    remove {
      lappend removed_registers $name
    }
  }
}

set moved_pins 0
set resized 0
dict for {net terms} $moves {
  set old [[lindex [dict keys $terms] 0] getNet]
  foreach term [lift_moves $terms] {
    lappend freed [reconnect $term $net]
    incr moved_pins
  }

  # the new driver takes the drive strength and flavour of the old one, whose loads it now carries
  set driver [scan_driver $old]
  set inst [[scan_driver $net] getInst]
  if {$driver eq "NULL" || ![regexp {^([A-Z0-9]+)(x[0-9p]+f?)(_ASAP7_75t_)([A-Z]+)$} [[$inst getMaster] getName] -> kind]} continue
  if {![regexp {^[A-Z0-9]+(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> drive flavour]} continue
  set master [$db findMaster ${kind}${drive}_ASAP7_75t_$flavour]
  if {$master ne "NULL" && $master ne [$inst getMaster]} {
    puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName], as [[$driver getInst] getName]"
    $inst swapMaster $master
    incr resized
  }
}
puts "eco: $moved_pins inputs moved to the new logic, $resized new drivers sized to the old ones"

# new flops: clock from the nearest leaf of their clock, scan after the nearest flop of a chain
proc place_near {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [scan_center [$neighbour getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

proc nearest_flop {inst filter} {
  global block scan_flop_masters
  set scan [lindex $scan_flop_masters 1]
  set here [scan_center [$inst getBBox]]
  set best NULL
  set distance inf
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match ${scan}* [[$other getMaster] getName]]} continue
    if {![{*}$filter $other]} continue
    set d [scan_distance $here [scan_center [$other getBBox]]]
    if {$d < $distance} {
      set best $other
      set distance $d
    }
  }
  return $best
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set input [repeater_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $net
}

proc same_clock {root other} {
  expr {[clock_root [[$other findITerm CLK] getNet]] eq $root}
}

proc in_chain {other} {
  expr {[[$other findITerm SI] getNet] ne "NULL"}
}

# the scan input or scan output that a flop's output reaches through repeaters
proc next_scan_input {net} {
  set found {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set onward NULL
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[repeater_input [$term getInst]] ne "NULL"} {
        set onward [lindex [scan_signal_iterms [$term getInst] OUTPUT] 0]
      }
    }
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term]
      }
    }
    if {[llength $found] || $onward eq "NULL"} break
    set net [$onward getNet]
  }
  return $found
}

foreach line $lines {
  lassign $line kind name
  if {$kind ne "register"} continue
  set inst [dict get $new_cells $name]
  place_near $inst

  set clock [$inst findITerm CLK]
  set leaf [nearest_flop $inst [list same_clock [clock_root [$clock getNet]]]]
  if {$leaf eq "NULL"} {
    error "no flop shares the clock of $name"
  }
  reconnect $clock [[$leaf findITerm CLK] getNet]

  # the flop goes in ahead of the next flop's scan input, behind the hold buffers of that link
  set previous [nearest_flop $inst in_chain]
  reconnect [$inst findITerm SE] [[$previous findITerm SE] getNet]
  set next [next_scan_input [[$previous findITerm QN] getNet]]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $output connect $net
    dict set touched $net 1
  }
  if {[llength $next] != 1} {
    error "no single scan link after [$previous getName]"
  }
  set next [lindex $next 0]
  if {[lindex $next 0] eq "port"} {
    set term [lindex $next 1]
    set chain_net [$term getNet]
    dict set touched $chain_net 1
    $term disconnect
    $term connect [$output getNet]
  } else {
    set chain_net [reconnect $next [$output getNet]]
  }
  reconnect [$inst findITerm SI] $chain_net
  puts "eco: flop [$inst getName] on clock net [[$clock getNet] getName], scan after [$previous getName]"
}

# removed flops leave their chain joined around them
foreach name $removed_registers {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the database"
  }
  set input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && $input ne "NULL"} {
    foreach next [next_scan_input $output] {
      if {[lindex $next 0] eq "port"} {
        set term [lindex $next 1]
        dict set touched [$term getNet] 1
        $term disconnect
        $term connect $input
      } else {
        lappend freed [reconnect $next $input]
      }
    }
    lappend freed $output
  }
  foreach term [scan_signal_iterms $inst INPUT] {
    if {[$term getNet] ne "NULL"} {
      lappend freed [$term getNet]
      dict set touched [$term getNet] 1
    }
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set touched [$term getNet] 1
    }
  }
  odb::dbInst_destroy $inst
}

# logic that nothing reads any more
set swept 0
set destroyed [dict create]
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [dict exists $destroyed $net]} continue
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|TAP|TIE)} $master] || [dict exists $new_cells [$inst getName]]} continue
    if {[llength [scan_signal_iterms $inst OUTPUT]] != 1} continue
    foreach term [scan_signal_iterms $inst INPUT] {
      if {[$term getNet] ne "NULL"} {
        lappend freed [$term getNet]
        dict set touched [$term getNet] 1
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  dict unset touched $net
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "eco: $swept cells of the old logic taken out"

write_verilog $build_dir/eco_patched.v

# new gates go beside the cells that they connect
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    place_near $inst
  }
}
global_connect

# setup repair by sizing and threshold swaps (eco_function_setup_repair_arguments): the new gates' drivers at their
# smallest size put the eleventh pass's revision 151 ps short on 622 endpoints, the sequencer's clock gate enable
# from each lane's return-buffer count; resized cells are legalized and their nets routed again with the new ones
if {[info exists eco_function_setup_repair_arguments] && [llength $eco_function_setup_repair_arguments]} {
  # the repair reaches only the new cells and their fan-in and fan-out cones: every other cell is held, so that
  # the base's own paths, which its sign-off judges, stay as they are (with the whole block free and a 30 ps margin,
  # a trial on the twelfth pass's base resized 779 cells)
  set new_inputs {}
  set new_outputs {}
  foreach inst $added {
    foreach term [scan_signal_iterms $inst INPUT] {
      lappend new_inputs [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
    foreach term [scan_signal_iterms $inst OUTPUT] {
      lappend new_outputs [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  set cone [dict create]
  foreach cell [concat [get_fanout -from $new_outputs -flat -only_cells] [get_fanin -to $new_inputs -flat -only_cells]] {
    dict set cone [sta::sta_to_db_inst $cell] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $cone $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "eco: setup repair on [dict size $cone] cells of the new logic's cones, [llength $held] cells held"
  report_worst_slack -max
  report_tns
  repair_timing -setup {*}$eco_function_setup_repair_arguments
  report_worst_slack -max
  report_tns
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    puts "eco: [$inst getName] from [lindex [dict get $before $name] 0] to [[$inst getMaster] getName] for setup"
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}

# only the new and resized cells move: every other cell is locked around the legalization and then released
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net [dict keys $touched] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental {*}$route_congestion_arguments
# the route ends as the ECO stage's does (flow/eco.tcl): violations that the base's route left at the south-edge
# pins would otherwise hold it in the router's whole-block iterations
if {![info exists eco_route_end_iteration]} {
  set eco_route_end_iteration 20
}
detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build_dir/eco_function_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $build_dir/eco_function_antennas.rpt

# filler
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# counts against the base
set counts [dict create added 0 removed 0 resized 0 moved 0]
set after [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
  }
}
set out [open $build_dir/eco_function_counts.txt w]
dict for {key value} $counts {
  puts $out "cells_$key $value"
}
puts $out "nets_rerouted $rerouted"
close $out
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, $rerouted nets routed again"

# the repaired route's parasitics are estimated, since an extraction would take the router's patches off
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
set new_pins {}
foreach inst $added {
  foreach term [scan_signal_iterms $inst OUTPUT] {
    lappend new_pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
  }
}
if {[llength $new_pins]} {
  report_checks -path_delay max -through $new_pins -format full_clock_expanded > $build_dir/eco_function_new_paths.txt
  report_checks -path_delay min -through $new_pins -format full_clock_expanded >> $build_dir/eco_function_new_paths.txt
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $build_dir/final_worst_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/final_worst_hold_path.txt
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
