# placement stitches before any clock buffer exists, so neighbouring links often hang on different leaves or on a
# gated and a free branch, and nearly every link then needs a hold buffer in the shift path; once the tree stands,
# each domain is restitched leaf by leaf, cut into chains of the same lengths and ports as before
# (needs scripts/scan.tcl)

# a link longer than this (um) gets a buffer beside its source flop, so that the flop's own output, which
# also carries its functional loads, does not drive the long wire
set restitch_buffer_distance 25.0

proc restitch_leaf_net {inst} {
  [$inst findITerm CLK] getNet
}

# the pin that the chain's scan output port takes its value from: the port buffer's input, or the port itself
proc restitch_output_load {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "port $name is unconnected"
  }
  set driver [scan_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[scan_is_repeater $inst] && [string match BUF* [[$inst getMaster] getName]] &&
        [llength [$net getITerms]] == 1} {
      return [list iterm [lindex [scan_signal_iterms $inst INPUT] 0]]
    }
  }
  return [list bterm $term]
}

# the net that a load at point takes from a source flop's output net
proc restitch_link {source net point} {
  global restitch_buffer_distance synthesis_flavour restitch_buffers
  if {$source eq ""} {
    return $net
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set from [scan_center [$source getBBox]]
  if {[scan_distance $from $point] <= $restitch_buffer_distance * $micron} {
    return $net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$synthesis_flavour]
  set name scan_link_[incr restitch_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$source getLocation]
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block ${name}_net]
  [lindex [scan_signal_iterms $buffer INPUT] 0] connect $net
  [lindex [scan_signal_iterms $buffer OUTPUT] 0] connect $link
  return $link
}

# counts links whose two flops hang on different clock nets
proc restitch_cross_links {} {
  global scan_flop_masters
  set scan [lindex $scan_flop_masters 1]
  set block [ord::get_db_block]
  set cross 0
  set links 0
  foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    # through repeaters back to a flop
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[string match ${scan}* [[$source getMaster] getName]]} {
        incr links
        if {[restitch_leaf_net $source] ne [restitch_leaf_net $inst]} {
          incr cross
        }
        break
      }
      if {![scan_is_repeater $source]} break
      set net [[lindex [scan_signal_iterms $source INPUT] 0] getNet]
    }
  }
  list $links $cross
}

proc scan_restitch {} {
  global scan_chains scan_flop_masters restitch_buffers
  set restitch_buffers 0
  set block [ord::get_db_block]
  set level [$block getName]
  set chains [dict get $scan_chains $level]
  set scan [lindex $scan_flop_masters 1]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set micron [$block getDbUnitsPerMicron]
  set domains [dict keys $chains]

  lassign [restitch_cross_links] links cross
  puts "scan restitch: before, $cross of $links links join flops on different clock nets"

  # flops by domain and leaf
  set leaves [dict create]
  set clock_domains [dict create]
  set lost {}
  foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]]} continue
    set clock [restitch_leaf_net $inst]
    if {$clock eq "NULL"} {
      lappend lost [$inst getName]
      continue
    }
    if {![dict exists $clock_domains $clock]} {
      dict set clock_domains $clock [scan_domain $clock $domains]
    }
    set domain [dict get $clock_domains $clock]
    if {$domain eq ""} {
      lappend lost [$inst getName]
      continue
    }
    lappend members($clock) $inst
    if {![dict exists $leaves $domain $clock]} {
      dict set leaves $domain $clock 1
    }
  }
  if {[llength $lost]} {
    error "[llength $lost] scan flops have no clock domain, among them [lrange $lost 0 4]"
  }

  # ports and pins of every chain, found before the first edit
  set ends [dict create]
  foreach domain $domains {
    foreach number [dict get $chains $domain] {
      dict set ends $number [list [scan_port_load_net scan_in\[$number\]] [restitch_output_load scan_out\[$number\]]]
    }
  }

  # old links: every SI pin leaves its net, and the port's output load leaves its net
  set old_nets {}
  foreach clock [array names members] {
    foreach inst $members($clock) {
        set term [$inst findITerm SI]
        set net [$term getNet]
        if {$net ne "NULL"} {
          lappend old_nets $net
          $term disconnect
        }
    }
  }
  dict for {number end} $ends {
    lassign [lindex $end 1] kind term
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend old_nets $net
    }
    $term disconnect
  }

  foreach domain $domains {
    set numbers [dict get $chains $domain]
    set count 0
    set centers {}
    foreach clock [dict keys [dict get $leaves $domain]] {
      set group $members($clock)
      incr count [llength $group]
      set sx 0
      set sy 0
      foreach inst $group {
        lassign [scan_center [$inst getBBox]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      lappend centers [list $clock [expr {double($sx) / [llength $group]}] [expr {double($sy) / [llength $group]}]]
    }

    # leaves in serpentine bands by centroid
    set xs [lmap item $centers {lindex $item 1}]
    set ys [lmap item $centers {lindex $item 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
    set band [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $centers]) / $row_height)) * $row_height}]
    set keyed {}
    foreach item $centers {
      lassign $item clock x y
      set index [expr {int(($y - [$core yMin]) / $band)}]
      lappend keyed [list $clock $index [expr {$index % 2 ? -$x : $x}]]
    }
    set leaf_order [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

    # flops of each leaf by nearest neighbour, from where the previous leaf ended
    set ordered {}
    set point ""
    foreach clock $leaf_order {
      set rest {}
      foreach inst $members($clock) {
        lappend rest [list $inst {*}[scan_center [$inst getBBox]]]
      }
      if {$point eq ""} {
        set point [lrange [lindex [lsort -integer -index 1 [lsort -integer -index 2 $rest]] 0] 1 2]
      }
      while {[llength $rest]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $rest {
          set distance [scan_distance $point [lrange $item 1 2]]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set item [lindex $rest $best]
        lappend ordered [lindex $item 0]
        set point [lrange $item 1 2]
        set rest [lreplace $rest $best $best]
      }
    }

    # chains of nearly equal length
    set chain_count [llength $numbers]
    set base [expr {$count / $chain_count}]
    set extra [expr {$count % $chain_count}]
    set start 0
    foreach number $numbers {
      set length [expr {$base + ([lsearch $numbers $number] < $extra)}]
      set chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      lassign [dict get $ends $number] in_net out_load
      lassign $out_load kind out_term
      set in_pin [scan_center [[$block findBTerm scan_in\[$number\]] getBBox]]
      set out_pin [scan_center [[$block findBTerm scan_out\[$number\]] getBBox]]
      set first [scan_center [[lindex $chain 0] getBBox]]
      set last [scan_center [[lindex $chain end] getBBox]]
      if {[scan_distance $in_pin $last] + [scan_distance $first $out_pin] <
          [scan_distance $in_pin $first] + [scan_distance $last $out_pin]} {
        set chain [lreverse $chain]
      }
      set previous $in_net
      set source ""
      set wire 0
      set point $in_pin
      set crossings 0
      set previous_clock ""
      foreach inst $chain {
        set center [scan_center [$inst getBBox]]
        set wire [expr {$wire + [scan_distance $point $center]}]
        set point $center
        set clock [restitch_leaf_net $inst]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
          incr crossings
        }
        set previous_clock $clock
        [$inst findITerm SI] connect [restitch_link $source $previous $center]
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $net
        }
        set previous [$output getNet]
        set source $inst
      }
      set wire [expr {$wire + [scan_distance $point $out_pin]}]
      $out_term connect [restitch_link $source $previous $out_pin]
      puts [format "scan restitch chain %d: %s, %d flops, %d leaf changes, %.0f um of wire" $number $domain \
        [llength $chain] $crossings [expr {$wire / double($micron)}]]
    }
  }

  # repeaters that carried only old links
  set removed 0
  while {[llength $old_nets]} {
    set next {}
    foreach net [lsort -unique $old_nets] {
      set loads 0
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      if {![scan_is_repeater $inst] || [string match ${scan}* [[$inst getMaster] getName]]} continue
      set input [[lindex [scan_signal_iterms $inst INPUT] 0] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set old_nets $next
  }
  puts "scan restitch: $removed repeaters of the old links removed, $restitch_buffers buffers on long links"
  lassign [restitch_cross_links] links cross
  puts "scan restitch: after, $cross of $links links join flops on different clock nets"
}
