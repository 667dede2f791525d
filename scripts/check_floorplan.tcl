source flow/platform.tcl
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}
read_platform SS
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {item problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FLOORPLAN FAIL $item: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  } else {
    puts "FLOORPLAN PASS $item"
  }
}

proc corners {box {margin 0}} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# utilization
# before the placement stage's scan swap (the quick placement of every landing), plain flops count at the scan
# flop's size, so that both stages are held to one window; the few synchronizer stages that keep their plain
# flop are counted at that size too
set scan_size [dict create]
foreach flavour $vt_tags {
  set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour]
  set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$plain ne "NULL" && $scan ne "NULL"} {
    dict set scan_size [$plain getName] [expr {[$scan getWidth] * [$scan getHeight]}]
  }
}
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set size [expr {[dict exists $scan_size [$master getName]] ? [dict get $scan_size [$master getName]] :
    [$master getWidth] * [$master getHeight]}]
  set area [expr {$area + $size / $micron / $micron}]
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilization [expr {$area / $core_area}]
lassign $utilization_window lowest highest
set problems {}
if {$utilization < $lowest || $utilization > $highest} {
  lappend problems [format "%.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] \
    [expr {100 * $highest}]]
}
puts [format "utilization %.1f%% (%.0f um2 of %.0f um2)" [expr {100 * $utilization}] $area $core_area]
verdict utilization $problems

# macro legality
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps [corners $box] [corners [$other getBBox]]]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "macro placement" $problems

# macro pins on the routing grid
set problems {}
foreach macro $macros {
  foreach term [$macro getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$term getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      lappend problems "[$macro getName]/[[$term getMTerm] getName] lies off the [$layer getName] tracks"
    }
  }
}
verdict "macro pin grid" $problems

# macro keep-outs
set halo [expr {round($macro_halo * $micron)}]
set problems {}
foreach macro $macros {
  set keepout [corners [$macro getBBox] $halo]
  foreach inst $cells {
    if {[overlaps $keepout [corners [$inst getBBox]]]} {
      lappend problems "[$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}
verdict "macro keep-outs" $problems

# macro orientation: the pin edge faces the middle of the core
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
  set expected [dict get $macro_orientation $side]
  if {[$macro getOrient] ne $expected} {
    lappend problems "[$macro getName] is [$macro getOrient], the $side column is set to $expected"
  }
  if {$level eq "pim_partition"} {
    set pins_x 0.0
    set count 0
    foreach term [$macro getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
      set pins_x [expr {$pins_x + ([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2.0}]
      incr count
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($pins_x / $count - $centre) * ($middle - $centre) <= 0} {
      lappend problems "[$macro getName] turns its pins away from the interior"
    }
  }
}
verdict "macro orientation" $problems

# pin sides
set problems {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  set name [$term getName]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    lappend problems "$name lies on no edge"
    continue
  }
  set expected ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend problems "$name is on the $side edge, set to $expected"
  }
}
verdict "pin sides" $problems

# pseudo-channel order: channel 0 at the west, each over its own slice of the north edge
set bus_width {}
foreach term [$block getBTerms] {
  if {[regexp {^(pc_\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set channels [expr {$level eq "pim_top" ? 32 : 4}]
set slice [expr {[$die dx] / double($channels)}]
set problems {}
foreach term [$block getBTerms] {
  if {![regexp {^(pc_\w+)\[(\d+)\]$} [$term getName] -> bus bit]} continue
  set channel [expr {$bit / ([dict get $bus_width $bus] / $channels)}]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "pim_top"} {
    set owner [[$block findInst u_part[expr {$channel / 4}]] getBBox]
    set inside [expr {$x >= [$owner xMin] && $x <= [$owner xMax]}]
  } else {
    set inside [expr {$x >= [$die xMin] + $channel * $slice && $x <= [$die xMin] + ($channel + 1) * $slice}]
  }
  if {!$inside} {
    lappend problems "[$term getName] of pseudo-channel $channel lies outside its slice"
  }
}
verdict "pseudo-channel order" $problems

# routing layers against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(M\d+)"} $limits -> limit_layer
regexp {top_supply_layer = "(M\d+)"} $limits -> limit_supply_layer
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set problems {}
if {[lindex $routing_layers end] ne $limit_layer} {
  lappend problems "the flow routes up to [lindex $routing_layers end], the limit is $limit_layer"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $limit_level} {
        lappend problems "[$term getName] has a pin on [$layer getName]"
      }
      if {[$term getSigType] in {POWER GROUND} && [$layer getName] ne $limit_supply_layer} {
        lappend problems "supply pin [$term getName] on [$layer getName], expected $limit_supply_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
        lappend problems "[$net getName] has supply wires on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
verdict "routing layers" $problems

# supplies
set problems {}
foreach inst [concat $macros $cells] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL" || ![llength [$supply getBTerms]]} {
    lappend problems "$net has no block pin"
  }
}
verdict supplies $problems

# threshold voltage mix
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? double($slvt) / $logic : 1.0}]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $logic [expr {100 * $share}]]
# synthesis maps to LVT and placement bars SLVT until the setup repair after the tree, so before the tree the
# share is nil by construction and cannot miss the limit
set slvt_barred [expr {$stage in {floorplan pdn global_place place}}]
if {$slvt_barred} {
  puts "FLOORPLAN SKIP SLVT share: not judged at $stage, which bars SLVT. scripts/design_figures.tcl judges it\
    on the final database (make own-checks)"
} else {
  verdict "SLVT share" [expr {$share > $slvt_share_limit ? [list "above [expr {100 * $slvt_share_limit}]%"] : {}}]
}

# placement groups
set problems {}
foreach name $region_names {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    lappend problems "group $name is missing"
  } elseif {![llength [$group getInsts]]} {
    lappend problems "group $name is empty"
  }
}
verdict "placement groups" $problems

# scan chains
# the lengths and clocks are read from the Chains table of the scan document. A database from before the
# placement stage's scan swap holds no scan flop, so that stage's swap and stitch run here on the session's copy,
# which is never written, after every other item has been judged.
proc chain_targets {level} {
  set channel [open doc/scan.rst]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines ".. list-table:: Chain lengths in flops"]
  if {$start < 0} {
    error "doc/scan.rst has no table of chain lengths"
  }
  set rows {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[regexp {^\s*\*\s+-(.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+-(.*)$} $line -> cell] && [llength $rows]} {
      set row [lindex $rows end]
      lappend row [string trim $cell]
      lset rows end $row
    } elseif {[regexp {^\S} $line]} {
      break
    } elseif {[string trim $line] ne "" && ![regexp {^\s+:} $line]} {
      error "unparsed line in the chain table: [string trim $line]"
    }
  }
  set header [lindex $rows 0]
  set column [lsearch -exact $header [string map {pim_ {}} $level]]
  if {[lsearch -exact $header chain] != 0 || [lsearch -exact $header clock] != 1 || $column < 0} {
    error "the chain table's header reads \"$header\""
  }

  set targets [dict create]
  foreach row [lrange $rows 1 end] {
    lassign $row chains clock
    set cell [lindex $row $column]
    if {[llength $row] != [llength $header]} {
      error "the chain table's row \"$row\" has [llength $row] cells"
    }
    if {$cell eq ""} continue
    if {![regexp {^([0-9,]+)(?: \((\d+) partitions\))?$} $cell -> length partitions]} {
      error "unparsed chain length \"$cell\""
    }
    set length [string map {, {}} $length]
    foreach part [split $chains ,] {
      set part [string trim $part]
      if {[regexp {^(\d+) to (\d+)$} $part -> first last]} {
      } elseif {[regexp {^(\d+)$} $part -> first]} {
        set last $first
      } else {
        error "unparsed chain numbers \"$chains\""
      }
      for {set number $first} {$number <= $last} {incr number} {
        dict set targets $number [list [string trim $clock `] $length [expr {$partitions eq "" ? 0 : $partitions}]]
      }
    }
  }
  if {![dict size $targets]} {
    error "the chain table gives no chain for $level"
  }
  return $targets
}

# from the scan output back to the scan input, through repeaters and, at the top, through the partitions
proc chain_trace {number partition_lengths} {
  global scan_flop_masters
  set scan [lindex $scan_flop_masters 1]
  set block [ord::get_db_block]
  set result [dict create flops {} length 0 partitions 0 inverters 0 problem ""]
  set term [$block findBTerm scan_out\[$number\]]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set seen [dict create]
  for {set step 0} {$step < 1000000} {incr step} {
    if {$net eq "NULL"} {
      dict set result problem "chain $number is open"
      return $result
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] ne "INPUT"} continue
      if {[$term getName] ne "scan_in\[$number\]"} {
        dict set result problem "chain $number starts at [$term getName]"
      }
      dict set result flops [lreverse [dict get $result flops]]
      return $result
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      dict set result problem "chain $number: net [$net getName] has no driver"
      return $result
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match ${scan}* $master]} {
      if {[dict exists $seen $inst]} {
        dict set result problem "chain $number loops at [$inst getName]"
        return $result
      }
      dict set seen $inst 1
      dict lappend result flops $inst
      dict incr result length
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst isBlock] && $pin eq "scan_out\[$number\]" && [dict exists $partition_lengths $number]} {
      dict incr result partitions
      dict incr result length [dict get $partition_lengths $number]
      set net [[$inst findITerm scan_in\[$number\]] getNet]
    } elseif {[scan_is_repeater $inst]} {
      if {[string match *INV* $master]} {
        dict incr result inverters
      }
      set net [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
    } else {
      dict set result problem "chain $number runs back to [$inst getName]/$pin ($master) after\
        [dict get $result length] flops from scan_out\[$number\]"
      return $result
    }
  }
  dict set result problem "chain $number passes more than $step cells"
  return $result
}

set problems {}
if {[catch {
  source scripts/scan.tcl
  set targets [chain_targets $level]
  set partition_lengths [expr {$level eq "pim_partition" ? {} :
    [dict map {number target} [chain_targets pim_partition] {lindex $target 1}]}]
  set scan [lindex $scan_flop_masters 1]
  set scan_flops [lmap inst [$block getInsts] {
    expr {[string match ${scan}* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  if {![llength $scan_flops]} {
    puts "scan chains: $stage holds no scan flop, so the placement stage's scan_swap and scan_stitch run here"
    scan_swap
    scan_stitch
  }
  if {[info exists ::env(SCAN_EDIT)]} {
    apply {{file} {source $file}} $::env(SCAN_EDIT)
  }
  set scan_flops [lmap inst [$block getInsts] {
    expr {[string match ${scan}* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]

  # chain ports
  set numbers {}
  foreach term [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$term getName] -> number]} {
      lappend numbers $number
    }
  }
  foreach number $numbers {
    if {![dict exists $targets $number]} {
      lappend problems "scan_out\[$number\] has no chain in the table"
    }
  }

  set clocks [lsort -unique [lmap target [dict values $targets] {lindex $target 0}]]
  set clock_of [dict create]
  set on_chain [dict create]
  dict for {number target} $targets {
    lassign $target clock length partitions
    if {$number ni $numbers} {
      lappend problems "chain $number of the table has no scan_out\[$number\]"
      continue
    }
    set trace [chain_trace $number $partition_lengths]
    if {[dict get $trace problem] ne ""} {
      lappend problems [dict get $trace problem]
      puts "chain $number: broken [dict get $trace length] flops before scan_out\[$number\]"
      foreach inst [dict get $trace flops] {
        dict set on_chain $inst $number
      }
      continue
    }

    # clock of every flop
    set found [dict create]
    foreach inst [dict get $trace flops] {
      if {[dict exists $on_chain $inst]} {
        lappend problems "[$inst getName] is on chains [dict get $on_chain $inst] and $number"
      }
      dict set on_chain $inst $number
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $clock_of $net]} {
        dict set clock_of $net [scan_domain $net $clocks]
      }
      dict incr found [dict get $clock_of $net]
    }
    dict for {name count} $found {
      if {$name ne $clock} {
        lappend problems "chain $number holds $count flops clocked by [expr {$name eq "" ? "no clock port" : $name}],\
          the table gives $clock"
      }
    }

    # SDFHx1 has only QN, so every flop inverts and the links must not
    set inverted [expr {([dict get $trace length] + [dict get $trace inverters]) % 2}]
    if {[dict get $trace length] != $length} {
      lappend problems "chain $number has [dict get $trace length] flops, the table gives $length"
    }
    if {[dict get $trace partitions] != $partitions} {
      lappend problems "chain $number passes [dict get $trace partitions] partitions, the table gives $partitions"
    }
    if {[dict get $trace inverters] % 2} {
      lappend problems "chain $number has [dict get $trace inverters] inverters in its links, so its output\
        polarity is not that of its length"
    }
    puts [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops%s on %s, %s (table %d on %s)" $number \
      $number $number [dict get $trace length] \
      [expr {$partitions ? " through [dict get $trace partitions] partitions" : ""}] \
      [expr {[dict size $found] ? [join [dict keys $found] " and "] : "the partitions' clock"}] \
      [expr {$inverted ? "inverted" : "not inverted"}] $length $clock]
  }

  set loose [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
  if {[llength $loose]} {
    lappend problems "[llength $loose] scan flops are on no chain, among them [join [lrange $loose 0 2] {, }]"
  }
} message]} {
  lappend problems "the chains could not be traced: $message"
}
verdict "scan chains" $problems

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "FLOORPLAN PASS all[expr {$slvt_barred ? ", SLVT share not judged at $stage" : ""}]"
