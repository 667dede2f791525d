source flow/platform.tcl
source flow/hold.tcl
source scripts/scan.tcl
source scripts/scan_restitch.tcl
open_stage place
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]

# the placement regions steered global placement only, and new clock and repair buffers join no group,
# which the detailed placer would keep out of every region
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with about 19
set_wire_rc -clock -layer M5

# the ungated clock net at the top of a tree branch, above every buffer
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set net [$pin getNet]
      }
    }
  }
}

# the tree builder gives macro clock pins a tree of their own, clocked well ahead of the registers,
# so they leave the clock net here and join the nearest register leaf once the tree stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_leaf_macros} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getName] ni $macro_clock_pin_names} continue
    lappend macro_clock_pins [list $term [tree_root $net]]
    $term disconnect
  }
}
puts "macro clock pins held out of the tree: [llength $macro_clock_pins]"

# clock pins of clock gates and registers with the clock they start from, since the tree builder has left a
# clock gate's clock pin open (u_req_path/g_lane[3].u_addr_queue.g_entry[1], RTL of 83bf4bd)
set clock_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "ICG*" $master] && ![string match "SDF*" $master] && ![string match "DFF*" $master]} continue
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend clock_sinks [list $term [tree_root [$term getNet]]]
  }
}

# the top's partitions leave their clock nets for the trunk, built after the tree (flow/pim_top/trunk.tcl)
if {$clock_trunk_script ne ""} {
  source $clock_trunk_script
  set trunk_held [trunk_hold]
}

# clock tree
clock_tree_synthesis {*}$cts_arguments
set_propagated_clock [all_clocks]

# macro clock pins, and any the tree builder left open, onto the register leaves of their own, ungated clock
proc drives_buffers {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match "clkbuf*" [[$pin getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match "*DFF*" [[[$pin getInst] getMaster] getName]]} {
      incr sinks
    } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match "SDF*" [[[$pin getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || ![string match "clkbuf*" [[$driver getInst] getName]] || [drives_buffers $net]} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net $x $y [tree_root $net]]
}
puts "register leaves: [llength $leaves]"
set open_sinks {}
foreach entry $clock_sinks {
  if {[[lindex $entry 0] getNet] eq "NULL"} {
    lappend open_sinks $entry
  }
}
puts "clock pins left open by the tree builder: [llength $open_sinks]"

proc nearest_leaf {leaves term root} {
  lassign [$term getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return $best
}

foreach entry $open_sinks {
  lassign $entry term root
  set leaf [nearest_leaf $leaves $term $root]
  $term connect $leaf
  puts "[[$term getInst] getName]/[[$term getMTerm] getName] joins [$leaf getName]"
}

# registers that the tree builder hung among the buffers of a branch net move to the nearest register leaf;
# on the sixth pass slide_vd[0] sat at the far end of a 67 um level-4 net with 13 leaf buffers and read 75.6 ps
# of clock slew at sign-off, against 60 ps. Clock gates stay, since a move would shift their whole branch.
foreach entry $clock_sinks {
  lassign $entry term root
  set net [$term getNet]
  if {$net eq "NULL" || [string match "ICG*" [[[$term getInst] getMaster] getName]] || ![drives_buffers $net]} continue
  set leaf [nearest_leaf $leaves $term $root]
  $term disconnect
  $term connect $leaf
  puts "[[$term getInst] getName]/[[$term getMTerm] getName] moves from [$net getName] to [$leaf getName]"
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

# leaf drivers beside their registers
# the tree builder and its clock-net repair leave some leaf drivers far from every register that they clock (on the
# seventh pass the ring master's registers at the west edge hung on drivers 70 to 144 um east of them, 160 ps of clock
# slew at TT); such a driver moves to the centre of its clock pins, which trades its long leaf wire for an input wire
# of the same length on its parent net, so the stage count stays and the arrival moves little, where a leaf buffer
# added beside the far registers made them 70 to 90 ps late. A register that is then still far from its driver joins
# the nearest register leaf as many buffers deep under its own root, since the clock gates' leaves and the tree
# builder's delay buffers arrive at other times. Leaves of clock gates stay, as above.
proc leaf_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" && ![[$pin getInst] isBlock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}
# buffers between a net and the ungated clock net above it
proc tree_depth {net} {
  set depth 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $depth
    }
    set net [input_net $driver]
    incr depth
    if {$net eq "NULL"} {
      return $depth
    }
  }
}
proc leaf_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}
if {[info exists leaf_move_distance]} {
  set micron [$block getDbUnitsPerMicron]
  set moved 0
  set all_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [drives_buffers $net]} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    set sinks [leaf_sinks $net]
    set gates 0
    foreach pin $sinks {
      if {[string match "ICG*" [[[$pin getInst] getMaster] getName]]} {
        incr gates
      }
    }
    if {![llength $sinks] || $gates} continue
    lassign [leaf_centre $sinks] x y
    set master [$driver getMaster]
    lassign [$driver getLocation] dx dy
    set dx [expr {$dx + [$master getWidth] / 2}]
    set dy [expr {$dy + [$master getHeight] / 2}]
    if {abs($x - $dx) + abs($y - $dy) > $leaf_move_distance * $micron} {
      $driver setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
      puts [format "%s moves %.1f um to the centre of its %d clock pins" [$driver getName] \
        [expr {(abs($x - $dx) + abs($y - $dy)) / $micron}] [llength $sinks]]
      incr moved
      set dx $x
      set dy $y
    }
    lappend all_leaves [list $net $dx $dy [tree_root $net] [tree_depth $net]]
  }

  set rejoined 0
  foreach leaf $all_leaves {
    lassign $leaf net dx dy root depth
    set candidates {}
    foreach other $all_leaves {
      if {[lindex $other 4] == $depth} {
        lappend candidates [lrange $other 0 3]
      }
    }
    foreach pin [leaf_sinks $net] {
      lassign [$pin getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $leaf_move_distance * $micron} continue
      set nearest [nearest_leaf $candidates $pin $root]
      if {$nearest eq $net} continue
      foreach other $candidates {
        if {[lindex $other 0] eq $nearest} {
          set other_distance [expr {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2])}]
        }
      }
      if {$other_distance >= $distance / 2.0} continue
      $pin disconnect
      $pin connect $nearest
      puts [format "%s/CLK moves from %s to %s, %.1f um from its driver" [[$pin getInst] getName] [$net getName] \
        [$nearest getName] [expr {$other_distance / $micron}]]
      incr rejoined
    }
  }
  puts "leaf drivers moved to their clock pins: $moved; registers that joined a nearer leaf: $rejoined"
}

# branch drivers at the centre of their loads
# The tree builder's taps of the last H-tree level can stand far from the leaf buffers that hang on them: on the
# eighth pass the level-4 driver clkbuf_4_7__f_core_clk_regs stood at y = 151 um and drove 14 leaf buffers up to
# 81 um north of it, whose inputs saw 200 ps of slew and whose registers were clocked 60 to 80 ps after the mean
# (the bank queues' port registers, sign-off's port skew 81.5 ps; the tree stage's placement estimate read a port
# offset of 97.3 ps on that pass, and 66.1 ps with the moves below, runs/ninth_pass.rst). A clock buffer that drives only other clock
# leaf buffers, and whose farthest load stands more than branch_move_distance from it, moves to the centre of its
# loads, so that the long wire lies on the net above, which drives two loads, and not on the net that drives many.
# Moving every level this way unbalanced the tree's halves by 40 ps (runs/ninth_pass.rst). Clock gates and the
# register files' own branch buffers stay.
proc clock_branch_moves {block distance} {
  set micron [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $micron}]
  set entries {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set all_buffers 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set driver $inst
      } elseif {[$pin isInputSignal]} {
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
          set all_buffers 0
        }
        lappend loads $inst
      }
    }
    if {$driver eq "" || !$all_buffers || ![llength $loads]} continue
    set last_level 1
    foreach inst $loads {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [drives_buffers $output]} {
        set last_level 0
      }
    }
    if {!$last_level} continue
    if {![string match clkbuf_* [$driver getName]] || [string match clkbuf_macro* [$driver getName]]} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
    lappend entries [list $driver $loads [tree_depth $net]]
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 2 $entries] {
    lassign $entry driver loads depth
    set master [$driver getMaster]
    lassign [$driver getLocation] dx dy
    set dx [expr {$dx + [$master getWidth] / 2}]
    set dy [expr {$dy + [$master getHeight] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    set farthest 0
    set count 0
    foreach inst $loads {
      # dummy loads that the tree builder adds for balance sit at their driver and do not steer it
      if {[string match clkload* [$inst getName]]} continue
      set load_master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {$x + [$load_master getWidth] / 2}]
      set y [expr {$y + [$load_master getHeight] / 2}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
      incr count
    }
    if {!$count || $farthest <= $limit} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $driver setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    puts [format "%s (depth %d) moves %.1f um to the centre of its %d clock buffers, the farthest %.1f um away" \
      [$driver getName] $depth [expr {(abs($x - $dx) + abs($y - $dy)) / $micron}] $count [expr {$farthest / $micron}]]
    incr moved
  }
  puts "clock branch drivers moved to the centre of their loads: $moved"
  return $moved
}
if {[info exists clock_branch_move_distance]} {
  clock_branch_moves $block $clock_branch_move_distance
}

# each register file gets a leaf buffer of its own beside its clock pins, so that it is clocked with the registers;
# hung on the leaf net itself, its pins sat 37 ps of wire from an overloaded leaf buffer, which cost the write data
# 28 ps of hold. The leaf buffers of the register files that share the nearest register leaf's parent net hang on a
# branch buffer of their own, driven from the parent's own driving net, since on the parent net they slowed the
# parent's register leaves (fourth pass: port registers 61.1 ps late, on a parent net with 15 loads and two register
# files' buffers)
set macro_buffers 0
set branch_buffers 0
foreach entry $macro_clock_pins {
  lassign $entry term root
  set macro [$term getInst]
  set name [$macro getName]
  if {![info exists macro_buffer($name)]} {
    set leaf [nearest_leaf $leaves $term $root]
    set leaf_driver [net_driver $leaf]
    set parent [input_net $leaf_driver]
    set parent_driver [net_driver $parent]
    set feed $parent
    if {$parent_driver ne "" && [string match "BUF*" [[$parent_driver getMaster] getName]] &&
        [input_net $parent_driver] ne "NULL"} {
      set key [$parent getName]
      if {![info exists branch_net($key)]} {
        set branch [odb::dbInst_create $block [$parent_driver getMaster] clkbuf_macro_branch_$branch_buffers]
        set net [odb::dbNet_create $block clknet_macro_branch_$branch_buffers]
        $net setSigType CLOCK
        foreach pin [$branch getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect [input_net $parent_driver]
          } elseif {[$pin isOutputSignal]} {
            $pin connect $net
          }
        }
        lassign [$parent_driver getLocation] x y
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        set branch_net($key) $net
        incr branch_buffers
        puts "[$branch getName] beside [$parent_driver getName], from [[input_net $parent_driver] getName]"
      }
      set feed $branch_net($key)
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_macro_$macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    lassign [$term getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set macro_buffer($name) $net
    incr macro_buffers
    puts "$name: clock buffer [$buffer getName] from [$feed getName], beside [$leaf getName]"
  }
  $term connect $macro_buffer($name)
}

if {$clock_trunk_script ne ""} {
  trunk_build $trunk_held
}

# scan chains by clock leaf, so that a shift link joins flops of one leaf wherever it can (scripts/scan_restitch.tcl)
# repair_design crashed (signal 11) when run here after the tree builder, so the new links' slew and load
# are repaired with the rest at the global route
scan_restitch

# port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_slack_by_mode cts_tree
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/cts_tree_paths.txt
report_checks -path_delay max -format full_clock_expanded > $build_dir/cts_tree_worst_path.txt

# legalization of the tree
detailed_placement
save_stage cts_tree

# setup and hold repair
# SLVT joins here, for the failing paths only
set_dont_use $dont_use
estimate_parasitics -placement
set held [clock_cells_hold]
repair_timing -setup {*}$setup_repair_arguments
# the platform's dont-use pattern *xp* bars the delay cells, which give a hold fix in one cell
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set enables [enable_nets_hold]
repair_hold $hold_margin $shift_hold_margin
enable_nets_release $enables
clock_cells_release $held
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_slack_by_mode cts
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $build_dir/cts_worst_path.txt
report_checks -path_delay min -format full_clock_expanded > $build_dir/cts_worst_hold_path.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build_dir/cts_paths.txt
save_stage cts
