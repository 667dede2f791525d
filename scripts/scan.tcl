# chains of each level by clock
set scan_chains {
  pim_partition {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
  pim_top {core_clk {9 10 11 12} ring_clk {13}}
}
set scan_flop_masters {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_}
set scan_sync_modules {pim_sync pim_reset_sync}

proc scan_signal_iterms {inst io} {
  set terms {}
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $io} continue
    lappend terms $term
  }
  return $terms
}

proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return NULL
}

# a cell with one input and one output is taken as a buffer or an inverter
proc scan_is_repeater {inst} {
  expr {![$inst isBlock] && [llength [scan_signal_iterms $inst INPUT]] == 1 &&
    [llength [scan_signal_iterms $inst OUTPUT]] == 1}
}

# port buffers that buffer_ports may have added are looked through
proc scan_port_load_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  set net [$term getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[scan_is_repeater $inst] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [lindex [scan_signal_iterms $inst OUTPUT] 0]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

# swapMaster needs the same pin count, so the scan flop takes the plain flop's place under its name
proc scan_replace {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  return $inst
}

proc scan_sync_instance_names {} {
  global scan_sync_modules
  set names {}
  foreach file [glob rtl/*.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern "\\m([join $scan_sync_modules |])\\s*(?:#\\s*\\((?:\[^()\]|\\(\[^()\]*\\))*\\))?\\s*(\\w+)\\s*\\("
    foreach {match module name} [regexp -all -inline $pattern $text] {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no instance of [join $scan_sync_modules { or }] found in rtl/"
  }
  return [lsort -unique $names]
}

proc scan_swap {} {
  global scan_flop_masters
  lassign $scan_flop_masters plain scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_load_net scan_en]
  set sync_names [scan_sync_instance_names]

  # flops by kind
  set plain_flops {}
  set asynchronous 0
  set seeds {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${plain}* $master]} {
      lappend plain_flops $inst
      set parts [split [string map {\\ {}} [$inst getName]] ./]
      foreach part [lrange $parts 0 end-1] {
        if {[regsub {\[[0-9]+\]$} $part {}] in $sync_names} {
          lappend seeds $inst
          break
        }
      }
    } elseif {[string match DFFASR* $master]} {
      incr asynchronous
    }
  }

  # synchronizer stages
  # later stages take their name from the wire they drive, so they are found as the flops that a named
  # stage feeds through at most two cells
  set excluded [dict create]
  foreach seed $seeds {
    dict set excluded $seed 1
    set frontier [list [[lindex [scan_signal_iterms $seed OUTPUT] 0] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {[[$term getMTerm] getIoType] ne "INPUT" || [$inst isBlock]} continue
          if {[string match ${plain}* [[$inst getMaster] getName]]} {
            if {[[$term getMTerm] getName] eq "D"} {
              dict set excluded $inst 1
            }
          } elseif {$depth < 2} {
            foreach output [scan_signal_iterms $inst OUTPUT] {
              lappend next [$output getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }

  # swap
  set swapped [dict create]
  foreach inst $plain_flops {
    if {[dict exists $excluded $inst]} continue
    set name [[$inst getMaster] getName]
    set flavour [string range $name [string length $plain] end]
    set master [$db findMaster ${scan}${flavour}]
    if {$master eq "NULL"} {
      error "no master ${scan}${flavour} for [$inst getName]"
    }
    set inst [scan_replace $inst $master]
    [$inst findITerm SE] connect $enable
    dict incr swapped ${scan}${flavour}
  }

  set total 0
  dict for {master count} $swapped {
    puts "scan swap: $count flops to $master"
    incr total $count
  }
  puts "scan swap: $total scan flops, [dict size $excluded] synchronizer flops and $asynchronous flops with\
    asynchronous set or reset left out"
  foreach inst [lsort [lmap inst [dict keys $excluded] {$inst getName}]] {
    puts "scan swap: synchronizer flop $inst"
  }
}

# the depth only guards against a loop: at the outline of 95.04 x 285.12 um the ring master's gated registers sit
# 34 cells below ring_clk, 13 of them the tree builder's delay buffers
proc scan_domain {net domains {depth 0}} {
  if {$depth > 256 || $net eq "NULL"} {
    return ""
  }
  foreach term [$net getBTerms] {
    if {[$term getName] in $domains} {
      return [$term getName]
    }
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set clock [$inst findITerm CLK]
  if {[string match ICG* [[$inst getMaster] getName]] && $clock ne "NULL"} {
    return [scan_domain [$clock getNet] $domains [expr {$depth + 1}]]
  }
  if {[scan_is_repeater $inst]} {
    return [scan_domain [[lindex [scan_signal_iterms $inst INPUT] 0] getNet] $domains [expr {$depth + 1}]]
  }
  return ""
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a tie cell, possibly behind buffers, drives each scan output until its chain is stitched
proc scan_output_tie {name} {
  set block [ord::get_db_block]
  set load [$block findBTerm $name]
  set net [$load getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [scan_signal_iterms $inst INPUT]
    if {[llength $inputs] == 0 && [string match TIE* [[$inst getMaster] getName]]} {
      return [list $inst $net $load]
    }
    if {![scan_is_repeater $inst]} break
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  error "port $name is not driven by a tie cell: stitched already?"
}

proc scan_stitch {} {
  global scan_chains scan_flop_masters
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $scan_chains $level]} {
    error "no scan chains are defined for $level"
  }
  set chains [dict get $scan_chains $level]
  set scan [lindex $scan_flop_masters 1]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set micron [$block getDbUnitsPerMicron]

  # flops by clock domain
  set flops [dict create]
  dict for {domain numbers} $chains {
    dict set flops $domain {}
  }
  set domains [dict keys $chains]
  set lost {}
  set clock_domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $clock_domains $clock]} {
      dict set clock_domains $clock [scan_domain $clock $domains]
    }
    set domain [dict get $clock_domains $clock]
    if {$domain eq ""} {
      lappend lost [$inst getName]
      continue
    }
    dict lappend flops $domain $inst
  }
  if {[llength $lost]} {
    error "[llength $lost] scan flops have no clock domain, among them [lrange $lost 0 4]"
  }

  # every check comes before the first edit, so that a failure leaves the database as it was
  dict for {domain numbers} $chains {
    if {[llength [dict get $flops $domain]] < [llength $numbers]} {
      error "$domain has [llength [dict get $flops $domain]] scan flops for [llength $numbers] chains: a chain\
        would be empty"
    }
    foreach number $numbers {
      scan_output_tie scan_out\[$number\]
      scan_port_load_net scan_in\[$number\]
    }
  }

  dict for {domain numbers} $chains {
    set members [dict get $flops $domain]
    set count [llength $members]
    set chain_count [llength $numbers]

    # serpentine order in bands
    # the band height balances the step along a band against the zigzag within it, for a uniform spread
    set xs [lmap inst $members {lindex [scan_center [$inst getBBox]] 0}]
    set ys [lmap inst $members {lindex [scan_center [$inst getBBox]] 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $row_height)}]
    set band [expr {max(1, round(sqrt(3.0 * $width * $height / $count) / $row_height)) * $row_height}]
    set keyed {}
    foreach inst $members x $xs y $ys {
      set index [expr {($y - [$core yMin]) / $band}]
      lappend keyed [list $inst $index [expr {$index % 2 ? -$x : $x}]]
    }
    set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

    # split into chains of nearly equal length
    set base [expr {$count / $chain_count}]
    set extra [expr {$count % $chain_count}]
    set start 0
    foreach number $numbers {
      set length [expr {$base + ([lsearch $numbers $number] < $extra)}]
      set chain [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      # each chain runs in the direction that keeps its ends nearest its ports
      set in_pin [scan_center [[$block findBTerm scan_in\[$number\]] getBBox]]
      set out_pin [scan_center [[$block findBTerm scan_out\[$number\]] getBBox]]
      set first [scan_center [[lindex $chain 0] getBBox]]
      set last [scan_center [[lindex $chain end] getBBox]]
      if {[scan_distance $in_pin $last] + [scan_distance $first $out_pin] <
          [scan_distance $in_pin $first] + [scan_distance $last $out_pin]} {
        set chain [lreverse $chain]
      }

      # stitch
      lassign [scan_output_tie scan_out\[$number\]] tie tie_net tie_load
      set previous [scan_port_load_net scan_in\[$number\]]
      set wire 0
      set point $in_pin
      foreach inst $chain {
        set center [scan_center [$inst getBBox]]
        set wire [expr {$wire + [scan_distance $point $center]}]
        set point $center
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $net
        }
        set previous [$output getNet]
      }

      set wire [expr {$wire + [scan_distance $point $out_pin]}]

      # the last flop takes over the port from the tie cell
      $tie_load disconnect
      $tie_load connect $previous
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts [format "scan chain %d: %s, %d flops, %.0f um of wire" $number $domain $length \
        [expr {$wire / double($micron)}]]
    }
  }
}
