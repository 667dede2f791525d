source flow/platform.tcl
source scripts/scan.tcl
open_stage pdn
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# scan flops in place of the plain ones, so that global placement sees their size
scan_swap

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$synthesis_flavour

# global placement
# SLVT stays out until the setup repair after the clock tree, which may swap failing paths to it
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_placement -timing_driven {*}[expr {$place_routability_driven ? "-routability_driven" : ""}] -density $place_density -pad_left $place_padding -pad_right $place_padding

# port buffers at their pins
# each port buffer stands at its pin, so that the pin sees one buffer input and the wire behind it is repaired
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$term getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

# clock gate enables from input pins
# the input budget leaves such an enable little time, and the gate's clock comes ahead of its registers' with a
# setup time that grows with the enable's slew, so the logic between the pin's buffer and the gate stands at the
# gate; global placement had put it 50 um away, by its other loads (slide_in_valid, seventh pass, -1.8 ps)
proc enable_cone {term} {
  set cone {}
  set reaches_port 0
  set pending [list $term]
  while {[llength $pending] && [llength $cone] <= 4} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      set reaches_port 1
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$inst isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      set port_buffer 0
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
          set port_buffer [string match BUF* [$master getName]]
        }
      }
      if {$port_buffer} {
        set reaches_port 1
        continue
      }
      if {$inst in $cone} continue
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  list $reaches_port $cone
}

# the cells on the paths from an input's port buffer to a pin, at most depth cells back; the other inputs of these
# cells come from registers and keep a whole cycle
proc enable_port_path {term depth} {
  set net [$term getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set path {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set fed 0
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[llength [[$input getNet] getBTerms]]} {
        # the port buffer itself stays at its pin
        if {[string match BUF* [$master getName]]} {
          return {}
        }
        set fed 1
        continue
      }
      set upstream [enable_port_path $input [expr {$depth - 1}]]
      if {[llength $upstream] || [enable_port_buffer [$input getNet]]} {
        set fed 1
        lappend path {*}$upstream
      }
    }
    if {$fed} {
      lappend path $inst
    }
  }
  lsort -unique $path
}

proc enable_port_buffer {net} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [enable_cone [$inst findITerm ENA]] reaches_port cone
  # where the cone is shared logic, the levels with enable_port_path_depth set move only the cells on the input's
  # own path (the dispatcher's result gate: res_ready through the result take into u_result_gate)
  if {[llength $cone] > 4 && [info exists enable_port_path_depth]} {
    set cone [enable_port_path [$inst findITerm ENA] $enable_port_path_depth]
    set reaches_port [llength $cone]
  }
  # deeper cones are shared logic (the bank queues' enables, eight cells and more), which stays where it is
  if {!$reaches_port || ![llength $cone] || [llength $cone] > 4} continue
  lassign [$inst getLocation] x y
  foreach cell $cone {
    $cell setLocation $x $y
  }

  # the cone's other loads go behind a buffer at the gate, so that their wires leave the enable's slew alone
  set isolated 0
  foreach cell $cone {
    set far {}
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ni $cone && [$load getInst] ne $inst} {
          lappend far [get_pins [$load getName]]
        }
      }
    }
    if {![llength $far]} continue
    # without names of its own, insert_buffer crashed in the name uniquifier (signal 11) here
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$synthesis_flavour -net [$net getName] -load_pins $far \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name enable_load_buffer_[$cell getId] -net_name enable_load_net_[$cell getId]
    incr isolated
  }
  puts "place: [llength $cone] enable cells of [$inst getName] moved to it, $isolated of them with their other loads buffered"
}

# reset synchronizers by their fan-out (the top's flow/pim_top/reset_tree.tcl)
if {[info exists reset_synchronizer_ports] && [llength $reset_synchronizer_ports]} {
  source $reset_tree_script
  reset_place $reset_synchronizer_ports
}

# scan chains stitched by location
# after the port buffers have moved, since a scan input's net has a load once stitched and its first flop would follow it
scan_stitch

# the scan inputs meet their first flops only once stitched, after the port buffers went in, so each gets its
# buffer at its pin here
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  # inside the core, like the other port buffers: at the pin itself the buffer stood outside the rows
  set box [$term getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_$synthesis_flavour -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_[$term getId]
  puts "place: port buffer on [$term getName]"
}

# the detailed placer takes a partial blockage for a full one, so the density limits serve global placement only
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# electrical and setup repair
# sizing and pin swaps only, since SLVT stays barred until the tree
# A single repair_design left the scan inputs' long wires (141 fF and 4.1 ns at scan_in[12] on the seventh pass's
# trial top) that a second one in the same session buffered, so it runs until a pass inserts nothing.
estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set before [llength [$block getInsts]]
  repair_design
  set inserted [expr {[llength [$block getInsts]] - $before}]
  puts "place: repair_design pass $pass inserted $inserted cells"
  if {$inserted == 0} break
}
if {[llength $place_setup_repair_arguments]} {
  repair_timing -setup {*}$place_setup_repair_arguments
}

# port and repair buffers belong to no group, and the detailed placer keeps such cells out of every region,
# so each one that lies inside a region joins that region's group
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "group [$group getName]: $joined buffers joined"
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_slack_by_mode place
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $build_dir/place_worst_path.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/place_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint > $build_dir/place_paths_full.txt
save_stage place
