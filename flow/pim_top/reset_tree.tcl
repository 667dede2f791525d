proc reset_micron {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

# a repeater placed with its centre near x, y (um) between net `from` and a new net; returns the new net
proc reset_stage {name x y from} {
  global reset_tree_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $reset_tree_buffer]
  if {$master eq "NULL"} {
    error "reset tree: no cell $reset_tree_buffer"
  }
  set inst [odb::dbInst_create $block $master $name]
  set micron [reset_micron]
  set core [$block getCoreArea]
  set px [expr {round($x * $micron - [$master getWidth] / 2.0)}]
  set py [expr {round($y * $micron - [$master getHeight] / 2.0)}]
  set px [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [lindex [scan_signal_iterms $inst INPUT] 0] connect $from
  [lindex [scan_signal_iterms $inst OUTPUT] 0] connect $net
  return $net
}

# repeaters along a straight run, no wire longer than the segment; returns the net at the far end
proc reset_run {prefix x0 y0 x1 y1 from} {
  global reset_tree_segment
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $reset_tree_segment)) - 1}]
  set net $from
  for {set index 1} {$index <= $count} {incr index} {
    set f [expr {double($index) / ($count + 1)}]
    set net [reset_stage ${prefix}_r$index [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}] $net]
  }
  return $net
}

# even halves of a row of pins, each half fed from its middle, down to one buffer under each pin
proc reset_split {prefix pins from x y level} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] term px py
    set net [reset_run ${prefix}_p[[$term getInst] getName] $x $y $px $y $from]
    $term connect [reset_stage ${prefix}_leaf_[[$term getInst] getName] $px $y $net]
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {a b} {
    set mid [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2.0}]
    set tag l$level$side[format %.0f $mid]
    set net [reset_run ${prefix}_$tag $x $y $mid $y $from]
    set net [reset_stage ${prefix}_n$tag $mid $y $net]
    reset_split $prefix $part $net $mid $y [expr {$level + 1}]
  }
}

# the net behind a cell's output after any chain of single-load repeaters, with the repeaters passed
proc reset_output_net {inst} {
  set passed {}
  set net [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || ![scan_is_repeater [[lindex $loads 0] getInst]]} break
    set repeater [[lindex $loads 0] getInst]
    lappend passed $repeater
    set net [[lindex [scan_signal_iterms $repeater OUTPUT] 0] getNet]
  }
  list $net $passed
}

# the buffers that the timing-driven placement put on a net leave it, and their loads join the net
proc reset_unbuffer {net} {
  set removed 0
  while 1 {
    set buffer ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [scan_is_repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer $term
        break
      }
    }
    if {$buffer eq ""} {
      return $removed
    }
    set inst [$buffer getInst]
    set output [[lindex [scan_signal_iterms $inst OUTPUT] 0] getNet]
    $buffer disconnect
    if {$output ne "NULL"} {
      if {[llength [$output getBTerms]]} {
        error "reset tree: [$inst getName] drives a port"
      }
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

# each synchronizer moves to the logic that its synchronized reset drives, so that the long wire from the port is on
# the asynchronous side, which the constraints bound by a maximum delay
proc reset_place {ports} {
  global reset_tree_row
  set block [ord::get_db_block]
  set micron [reset_micron]
  foreach port $ports {
    # the synchronizer: registers whose asynchronous reset is on the port's net, behind its port buffer
    set async [scan_port_load_net $port]
    reset_unbuffer $async
    set registers {}
    set reset_pins {}
    foreach term [$async getITerms] {
      if {[[$term getMTerm] getName] in {RESETN SETN} && [$term isInputSignal]} {
        lappend registers [$term getInst]
        lappend reset_pins $term
      }
    }
    if {![llength $registers]} {
      error "reset tree: no register takes $port asynchronously"
    }

    # the last stage drives no other stage's data input
    set cells $registers
    set last ""
    foreach register $registers {
      lassign [reset_output_net $register] net passed
      lappend cells {*}$passed
      set inner 0
      foreach term [$net getITerms] {
        if {[$term getInst] in $registers} {
          set inner 1
        }
      }
      if {!$inner} {
        set last $register
        set synchronized $net
      }
    }
    if {$last eq ""} {
      error "reset tree: no last stage in the synchronizer of $port"
    }

    # the synchronizer stands at the centre of the logic that the synchronized reset drives
    set removed [reset_unbuffer $synchronized]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set pins {}
    foreach term [$synchronized getITerms] {
      if {![$term isInputSignal]} continue
      lassign [$term getAvgXY] found x y
      if {[[$term getInst] isBlock]} {
        lappend pins [list $term [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} {
      error "reset tree: the synchronized reset of $port drives no logic"
    }
    set x [expr {$sum_x / $count / $micron}]
    set y [expr {$sum_y / $count / $micron}]
    foreach cell $cells {
      set master [$cell getMaster]
      $cell setLocation [expr {round($x * $micron - [$master getWidth] / 2.0)}] \
        [expr {round($y * $micron - [$master getHeight] / 2.0)}]
    }
    puts [format "reset tree: %s synchronizer (%d cells) at %.1f, %.1f um, centre of %d loads (%d buffers removed)" \
      $port [llength $cells] $x $y $count $removed]

    # the port's wire runs down the west channel and along the strip, as the clock trunks do, since a straight run
    # from the pin beside the partitions' middle crossed u_part0 to u_part3 (323 congested cells on the global route)
    set driver [scan_driver $async]
    if {$driver eq "NULL"} {
      error "reset tree: $port has no port buffer"
    }
    lassign [$driver getAvgXY] found px py
    set py [expr {$py / double($micron)}]
    set x_channel [expr {[[$block getCoreArea] xMin] / double($micron) + 2.0}]
    foreach term $reset_pins {
      $term disconnect
    }
    set net [reset_run reset_tree_${port}_down $x_channel $py $x_channel $y $async]
    set net [reset_stage reset_tree_${port}_corner $x_channel $y $net]
    set net [reset_run reset_tree_${port}_along $x_channel $y $x $y $net]
    set net [reset_stage reset_tree_${port}_async $x $y $net]
    foreach term $reset_pins {
      $term connect $net
    }

    # the partitions' pins leave the net for even halves along a row under the partitions
    if {![llength $pins]} continue
    set pins [lsort -real -index 1 $pins]
    set count [llength $pins]
    if {$count & ($count - 1)} {
      error "reset tree: $count partition pins on $port, not a power of two"
    }
    foreach pin $pins {
      [lindex $pin 0] disconnect
    }
    set row [expr {[lindex $pins 0 2] - $reset_tree_row}]
    set centre [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]
    set prefix reset_tree_$port
    set net [reset_run ${prefix}_feed $x $y $centre $row $synchronized]
    set net [reset_stage ${prefix}_centre $centre $row $net]
    reset_split $prefix $pins $net $centre $row 1
    puts "reset tree: $port reaches $count partition pins through even halves from x = [format %.1f $centre] um"
  }
}
