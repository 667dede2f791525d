# trunk_hold runs before the tree builder and takes the partitions' clock pins off their nets, so that the builder
# sees the top's own registers and clock gates only; trunk_build then feeds the pins through even branches along
# the south strip and delays the earlier of the two branches until the top's registers and the partitions'
# registers (pin arrival plus the latency in the partitions' views) are clocked together

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk: no cell $name"
  }
  return $master
}

proc trunk_micron {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

# a cell placed with its centre near x, y (um), left for detailed placement to legalize
proc trunk_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [trunk_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set micron [trunk_micron]
  set core [$block getCoreArea]
  set px [expr {round($x * $micron - [$master getWidth] / 2.0)}]
  set py [expr {round($y * $micron - [$master getHeight] / 2.0)}]
  set px [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $px $py
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_pin {inst io} {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $io} {
      return $term
    }
  }
  error "trunk: [$inst getName] has no $io pin"
}

# a buffer from net `from` driving a new net; returns the new net
proc trunk_stage {prefix master x y from} {
  set inst [trunk_cell $prefix $master $x $y]
  set net [trunk_net ${prefix}_net]
  [trunk_pin $inst INPUT] connect $from
  [trunk_pin $inst OUTPUT] connect $net
  return $net
}

# repeaters along a straight run from (x0, y0) to (x1, y1), so that no wire is longer than the segment;
# returns the net at the far end
proc trunk_run {prefix master x0 y0 x1 y1 from segment} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $segment)) - 1}]
  set net $from
  for {set index 1} {$index <= $count} {incr index} {
    set f [expr {double($index) / ($count + 1)}]
    set net [trunk_stage ${prefix}_r$index $master [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] $net]
  }
  return $net
}

# before the tree builder: each partition's clock pins leave their nets
proc trunk_hold {} {
  global trunk_clocks
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach clock $trunk_clocks {
      set term [$inst findITerm $clock]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "trunk: [$inst getName] has no connected pin $clock"
      }
      lassign [$term getAvgXY] found x y
      lappend held [list $clock $term [$term getNet] $x $y]
      $term disconnect
    }
  }
  puts "trunk: [llength $held] partition clock pins held out of the tree builder"
  return $held
}

# mean late clock arrival (ps) at the top's own registers of a clock, and at the partitions' registers, taken as
# the arrival at the partition clock pin plus the partition's internal latency at SS
# with the slow and fast corners loaded, the early arrival is the fast corner's, so only the late one is used
proc trunk_arrivals {clock pins latency} {
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} continue
    lappend values $late
  }
  if {![llength $values]} {
    error "trunk: no register of $clock has a clock arrival"
  }
  set top [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set part {}
  foreach term $pins {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e20} {
      error "trunk: no clock arrival at [get_full_name $pin]"
    }
    lappend part [expr {$late + $latency}]
  }
  list $top [expr {[tcl::mathop::+ {*}$part] / double([llength $part])}] \
    [tcl::mathfunc::min {*}$part] [tcl::mathfunc::max {*}$part]
}

proc trunk_latency {clock} {
  global partition_timing
  set file $partition_timing/pim_partition_SS.latency
  if {![file exists $file]} {
    error "trunk: $file is missing"
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "trunk: $file gives no latency for $clock"
}

# where a delay cell goes (um): a coarse cell stands one spacing west of the line's driver, or back beside it,
# opposite the cell that feeds it, so that each coarse step is a buffer and a wire of the spacing's length
# delay cells alone slow down about twice as much from the fast to the slow corner as the partitions' branches,
# whose delay is mostly wire, so a line balanced at the slow corner left the top's registers about 150 ps ahead
# of the partitions' at the fast corner; a line of buffers and wires scales as the branches do
proc trunk_delay_place {driver feed master} {
  global trunk_delay_cell trunk_delay_spacing
  set micron [trunk_micron]
  lassign [$driver getLocation] dx dy
  set dx [expr {$dx / double($micron)}]
  set dy [expr {$dy / double($micron)}]
  set source [scan_driver $feed]
  if {$source eq "NULL"} {
    set px $dx
  } else {
    lassign [[$source getInst] getLocation] px py
    set px [expr {$px / double($micron)}]
  }
  if {$master ne $trunk_delay_cell} {
    return [list [expr {$px - 1.0}] $dy]
  }
  if {$px > $dx - $trunk_delay_spacing / 2.0} {
    return [list [expr {$dx - $trunk_delay_spacing}] $dy]
  }
  list $dx $dy
}

# even halves of a row of pins, each half fed from its middle, down to one buffer under each pin
proc trunk_split {clock pins from x y level} {
  global trunk_buffer trunk_segment
  set count [llength $pins]
  if {$count == 1} {
    lassign [lindex $pins 0] term px py
    set name [[$term getInst] getName]
    set net [trunk_run trunk_${clock}_p$name $trunk_buffer $x $y $px $y $from $trunk_segment]
    set leaf [trunk_stage trunk_${clock}_leaf_$name $trunk_buffer $px [expr {$y + 0.5}] $net]
    $term connect $leaf
    return
  }
  set half [expr {$count / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {a b} {
    set xs [lmap pin $part {lindex $pin 1}]
    set mid [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set tag l$level$side[format %.0f $mid]
    set net [trunk_run trunk_${clock}_$tag $trunk_buffer $x $y $mid $y $from $trunk_segment]
    set net [trunk_stage trunk_${clock}_n$tag $trunk_buffer $mid $y $net]
    trunk_split $clock $part $net $mid $y [expr {$level + 1}]
  }
}

# the root buffers of the tree builder below a net, looking through single-input buffers that are not the
# builder's own (its clock-net repair names them wire*), which are removed
proc trunk_tree_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[scan_is_repeater $inst] && [string match wire* [$inst getName]]} {
      set output [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
      set below [trunk_tree_loads $output]
      foreach load $below {
        $load disconnect
      }
      $term disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend loads {*}$below
    } else {
      $term disconnect
      lappend loads $term
    }
  }
  return $loads
}

proc trunk_build {held} {
  global trunk_clocks trunk_buffer trunk_delay_cell trunk_fine_cell trunk_segment trunk_rows trunk_tolerance
  global trunk_clock_wire_rc
  # the balance, and the tree stage's repairs after it, see clock wires at the extraction's resistance and
  # capacitance per micron (trunk_clock_wire_rc)
  set_wire_rc -clock {*}$trunk_clock_wire_rc
  set block [ord::get_db_block]
  set micron [trunk_micron]
  set report {}
  foreach clock $trunk_clocks {
    set row [dict get $trunk_rows $clock]
    set pins {}
    set root ""
    foreach entry $held {
      lassign $entry name term net x y
      if {$name ne $clock} continue
      lappend pins [list $term [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
      set root $net
    }
    set pins [lsort -real -index 1 $pins]
    set count [llength $pins]
    if {$count & ($count - 1)} {
      error "trunk: $count partitions, not a power of two"
    }
    set y_pin [lindex $pins 0 2]
    set y_trunk [expr {$y_pin - $row}]

    # the tree builder's root buffers leave the root net for a net of their own, fed through the delay line;
    # the buffers that its clock-net repair put on the long wire from the port are removed on the way
    set tree_net [trunk_net trunk_${clock}_tree]
    set loads [trunk_tree_loads $root]
    # the root's driver: the clock port, or the port's buffer
    set driver [scan_driver $root]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found rx ry
    } else {
      set box [[lindex [$root getBTerms] 0] getBBox]
      set rx [expr {([$box xMin] + [$box xMax]) / 2}]
      set ry [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set rx [expr {$rx / double($micron)}]
    set ry [expr {$ry / double($micron)}]

    # from the root down the west channel to the strip, then along it to the centre of the trunk
    # a straight run from a west-edge port at the partitions' height put its repeaters and wires over u_part0 and
    # u_part1, and the detailed route was left with M6 shorts against their abstracts
    set xs [lmap pin $pins {lindex $pin 1}]
    set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set core [$block getCoreArea]
    set x_channel [expr {[$core xMin] / double($micron) + 2.0}]
    set net [trunk_stage trunk_${clock}_port $trunk_buffer $x_channel $ry $root]
    set net [trunk_run trunk_${clock}_down $trunk_buffer $x_channel $ry $x_channel $y_trunk $net $trunk_segment]
    set net [trunk_stage trunk_${clock}_corner $trunk_buffer $x_channel $y_trunk $net]
    set net [trunk_run trunk_${clock}_feed $trunk_buffer $x_channel $y_trunk $centre $y_trunk $net $trunk_segment]
    set centre_net [trunk_stage trunk_${clock}_centre $trunk_buffer $centre $y_trunk $net]

    # the partition branch: a delay line (one buffer at first), then even halves down to each pin
    set branch_net [trunk_net trunk_${clock}_branch]
    set part_driver [trunk_cell trunk_${clock}_pline0 $trunk_buffer $centre [expr {$y_trunk - 1.0}]]
    [trunk_pin $part_driver INPUT] connect $centre_net
    [trunk_pin $part_driver OUTPUT] connect $branch_net
    trunk_split $clock $pins $branch_net $centre $y_trunk 1

    # the top's branch: a delay line from the centre to the tree builder's root buffers
    set top_driver [trunk_cell trunk_${clock}_tline0 $trunk_buffer $centre [expr {$y_trunk - 2.0}]]
    [trunk_pin $top_driver INPUT] connect $centre_net
    [trunk_pin $top_driver OUTPUT] connect $tree_net
    set index 0
    foreach term $loads {
      lassign [$term getAvgXY] found lx ly
      set net [trunk_run trunk_${clock}_tree[incr index] $trunk_buffer $centre [expr {$y_trunk - 2.0}] \
        [expr {$lx / double($micron)}] [expr {$ly / double($micron)}] $tree_net $trunk_segment]
      $term connect $net
    }

    # balance: one delay cell a round goes into the earlier branch, a coarse one while the gap is wide; a cell
    # that leaves the gap wider is taken out again, and the balance stops there
    set latency [trunk_latency $clock]
    set terms [lmap pin $pins {lindex $pin 0}]
    set lines [dict create top $top_driver part $part_driver]
    set added [dict create top 0 part 0]
    estimate_parasitics -placement
    lassign [trunk_arrivals $clock $terms $latency] top part low high
    set coarse 60.0
    for {set round 0} {$round < 40} {incr round} {
      set delta [expr {$part - $top}]
      puts [format "trunk: %s round %d, top registers %.1f ps, partition registers %.1f ps (%.1f to %.1f)" \
        $clock $round $top $part $low $high]
      if {abs($delta) <= $trunk_tolerance} break
      set master [expr {abs($delta) > 0.6 * $coarse ? $trunk_delay_cell : $trunk_fine_cell}]
      set side [expr {$delta > 0 ? "top" : "part"}]
      set driver [dict get $lines $side]
      set number [expr {[dict get $added $side] + 1}]
      set input [trunk_pin $driver INPUT]
      set feed [$input getNet]
      lassign [trunk_delay_place $driver $feed $master] lx ly
      set cell [trunk_cell trunk_${clock}_${side}_delay$number $master $lx $ly]
      set link [trunk_net trunk_${clock}_${side}_link$number]
      $input disconnect
      [trunk_pin $cell INPUT] connect $feed
      [trunk_pin $cell OUTPUT] connect $link
      $input connect $link
      estimate_parasitics -placement
      lassign [trunk_arrivals $clock $terms $latency] new_top new_part new_low new_high
      set new_delta [expr {$new_part - $new_top}]
      if {abs($new_delta) >= abs($delta)} {
        $input disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $link
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      if {$master eq $trunk_delay_cell} {
        set coarse [expr {abs($new_delta - $delta)}]
      }
      dict incr added $side
      lassign [list $new_top $new_part $new_low $new_high] top part low high
    }
    lappend report [format "%s: top %.1f ps, partitions %.1f ps (%.1f to %.1f), delay cells top %d partition %d" \
      $clock $top $part $low $high [dict get $added top] [dict get $added part]]
  }
  foreach line $report {
    puts "trunk: $line"
  }
}

# the delay cells of a line, nearest the line's driver first
proc trunk_line_cells {clock side} {
  set block [ord::get_db_block]
  set driver [$block findInst trunk_${clock}_[expr {$side eq "top" ? "tline0" : "pline0"}]]
  if {$driver eq "NULL"} {
    error "trunk: no line driver for $clock $side"
  }
  set cells {}
  set inst $driver
  while 1 {
    set net [[trunk_pin $inst INPUT] getNet]
    set source [scan_driver $net]
    if {$source eq "NULL" || ![string match trunk_${clock}_${side}_delay* [[$source getInst] getName]]} break
    set inst [$source getInst]
    lappend cells $inst
  }
  list $driver $cells
}

proc trunk_cell_delay {inst} {
  set name [$inst getName]
  set in [get_property [get_pins $name/[[[trunk_pin $inst INPUT] getMTerm] getName]] arrival_max_rise]
  set out [get_property [get_pins $name/[[[trunk_pin $inst OUTPUT] getMTerm] getName]] arrival_max_rise]
  expr {$out - $in}
}

# the balance again on better parasitics: delay cells leave the later branch, or join the earlier one, by the
# delays that the current parasitics give them; returns the nets whose pins changed
proc trunk_rebalance {} {
  global trunk_clocks trunk_delay_cell trunk_tolerance trunk_route_rebalance
  # the global route's stage may leave the balance to the tree stage (trunk_route_rebalance)
  if {[file tail [info script]] eq "grt.tcl" && !$trunk_route_rebalance} {
    puts "trunk: no rebalance on the global route's estimate"
    return {}
  }
  set block [ord::get_db_block]
  set touched {}
  foreach clock $trunk_clocks {
    set terms {}
    foreach inst [$block getInsts] {
      if {[$inst isBlock]} {
        lappend terms [$inst findITerm $clock]
      }
    }
    lassign [trunk_arrivals $clock $terms [trunk_latency $clock]] top part low high
    set delta [expr {$part - $top}]
    set late [expr {$delta < 0 ? "top" : "part"}]
    set early [expr {$delta < 0 ? "part" : "top"}]
    lassign [trunk_line_cells $clock $late] driver cells
    set removed 0
    set change 0.0
    foreach cell $cells {
      set delay [trunk_cell_delay $cell]
      if {abs(abs($delta) - $change - $delay) >= abs(abs($delta) - $change)} break
      set input [trunk_pin $driver INPUT]
      set feed [[trunk_pin $cell INPUT] getNet]
      set link [$input getNet]
      $input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $link
      $input connect $feed
      lappend touched $feed
      set change [expr {$change + $delay}]
      incr removed
    }
    set added 0
    lassign [trunk_line_cells $clock $early] driver cells
    if {[llength $cells]} {
      set step [trunk_cell_delay [lindex $cells 0]]
    } else {
      set step 90.0
    }
    while {$removed == 0 && $added < 20 && $step < 2.0 * (abs($delta) - $change)} {
      set number [expr {[llength $cells] + $added + 1}]
      set input [trunk_pin $driver INPUT]
      set feed [$input getNet]
      lassign [trunk_delay_place $driver $feed $trunk_delay_cell] lx ly
      set cell [trunk_cell trunk_${clock}_${early}_delay$number $trunk_delay_cell $lx $ly]
      set link [trunk_net trunk_${clock}_${early}_link$number]
      $input disconnect
      [trunk_pin $cell INPUT] connect $feed
      [trunk_pin $cell OUTPUT] connect $link
      $input connect $link
      lappend touched $feed $link
      set change [expr {$change + $step}]
      incr added
    }
    puts [format "trunk: %s rebalanced, top registers %.1f ps, partition registers %.1f ps; %d delay cells out of the %s line, %d into the %s line, expected gap %.1f ps" \
      $clock $top $part $removed $late $added $early [expr {abs($delta) - $change}]]
  }
  return $touched
}
