proc row {args} {
  puts [format "%-10s %-16s %7s %9s %9s %9s %9s %9s %s" {*}$args]
}

proc shown {figures} {
  lassign $figures count low mean high skew
  list $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew]
}

proc figures {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $low $mean $high [expr {$high - $low}]
}

set failed 0
set status [catch {
  source flow/platform.tcl
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  set database_dir [expr {[info exists ::env(DB_DIR)] ? $::env(DB_DIR) : $build_dir}]
  set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/$level"}]
  set database $database_dir/$stage.odb
  foreach file [list $database constraints/$level.$mode.sdc] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }

  read_platform $corner
  read_db $database
  set block [ord::get_db_block]
  set_dont_use $dont_use

  # the constraints are read as sign-off reads them, with the scan enable held in each mode, and they
  # place the port delays at the mean arrival only once the tree is marked as built
  set clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
      error "$::env(SPEF) is missing"
    }
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
  } else {
    # a tree-stage database is best read with the clock wires that its stage balanced the trunk on
    # (CLOCK_WIRE_RC="0.033 0.22" for the top's trunk_clock_wire_rc, kohm and fF per um)
    if {[info exists ::env(CLOCK_WIRE_RC)]} {
      lassign $::env(CLOCK_WIRE_RC) resistance capacitance
      set_wire_rc -clock -resistance $resistance -capacitance $capacitance
      set parasitics "estimated from placement, clock wires $resistance kohm and $capacitance fF per um"
    } else {
      set parasitics "estimated from placement"
    }
    estimate_parasitics -placement
  }

  # register clock pins by clock
  set sinks {}
  set leaves {}
  set unreached {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      error "$name has no database pin"
    }
    set master [[$term getInst] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || \
        abs($early) > 1e20} {
      foreach clock $clocks {
        dict lappend unreached [get_name $clock] $name
      }
      continue
    }
    set arrival [expr {($late + $early) / 2.0}]
    foreach clock $clocks {
      dict set sinks [get_name $clock] $kind $name $arrival
      if {$kind eq "register"} {
        dict incr leaves [get_name $clock],[[$term getNet] getName]
      }
    }
  }
  if {![dict size $sinks]} {
    error "no register has a clock"
  }

  # a tree that was never built leaves every register of a clock on one net
  set largest_leaf 200
  dict for {key count} $leaves {
    if {$count > $largest_leaf} {
      lassign [split $key ,] clock net
      error "$count $clock registers hang on net $net: no clock tree is built"
    }
  }

  # registers on port paths
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match */D $name]} {
      dict set port_registers [file dirname $name] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set port_registers [file dirname $name] 1
    }
  }

  puts "clock figures of $level at $stage, corner $corner, mode $mode, parasitics $parasitics (ps)"
  row clock pins count min mean max skew limit verdict
  set results {}
  foreach clock [lsort [dict keys $sinks]] {
    set period [get_property [get_clocks $clock] period]
    if {![dict exists $sinks $clock register]} {
      error "$clock reaches no register"
    }
    set registers [dict get $sinks $clock register]
    set all [figures [dict values $registers]]
    set mean [lindex $all 2]
    dict set results $clock registers $all

    set arrivals {}
    dict for {name arrival} $registers {
      if {[dict exists $port_registers [file dirname $name]]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set port [figures $arrivals]
      dict set results $clock port $port
      set spread [expr {max(abs([lindex $port 1] - $mean), abs([lindex $port 3] - $mean))}]

      # the sign-off rule for ASAP7: each port register within 5% of the period or 30 ps of the mean
      set limit [expr {max(0.05 * $period, 30.0)}]
      set verdict [expr {$spread <= $limit ? "pass" : "FAIL"}]
      if {$verdict ne "pass"} {
        set failed 1
      }
      row $clock "port registers" {*}[shown $port] "" ""
      row $clock "all registers" {*}[shown $all] "" ""
      row $clock "port offset" "" "" "" "" [format %.1f $spread] [format %.1f $limit] $verdict
    } else {
      row $clock "all registers" {*}[shown $all] "" ""
    }

    if {[dict exists $sinks $clock macro]} {
      set macros [figures [dict values [dict get $sinks $clock macro]]]
      dict set results $clock macro $macros
      row $clock "macro pins" {*}[shown $macros] "" ""
    }
  }

  # a clocked register that the timer gives no arrival leaves every figure of its clock in doubt
  dict for {clock names} $unreached {
    set failed 1
    row $clock "no arrival" [llength $names] "" "" "" "" "" FAIL
    puts "  for example [lindex $names 0]"
  }

  # offset between the levels' mean register arrivals
  # the partition's own latency is the one its views carry, from its clock pin with no driving cell, since its
  # standalone figures include the driving cell of its constraints at the clock port (about 90 ps at SS on the
  # seventh pass), where the top drives the pin from a trunk buffer beside it
  if {$level eq "pim_top"} {
    set latency_file [expr {[info exists ::env(PARTITION_LATENCY)] ? $::env(PARTITION_LATENCY) : \
      "$partition_timing/pim_partition_$corner.latency"}]
    if {![file exists $latency_file]} {
      error "$latency_file is missing: write the partition's views first"
    }
    set partition {}
    set channel [open $latency_file]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
      if {![regexp {^(\S+) (\S+) (\d+)$} $line -> clock mean count] || ![string is double -strict $mean]} {
        close $channel
        error "$latency_file: unreadable line \"$line\""
      }
      dict set partition $clock $mean
    }
    close $channel
    if {![dict exists $partition core_clk] || ![dict exists $results core_clk macro]} {
      error "core_clk reaches no partition pin or no partition register"
    }
    set inside [expr {[lindex [dict get $results core_clk macro] 2] + [dict get $partition core_clk]}]
    set offset [expr {$inside - [lindex [dict get $results core_clk registers] 2]}]
    row core_clk "partition mean" "" "" [format %.1f $inside] "" "" "" ""

    # the budget serves the functional port paths only
    if {$mode eq "func"} {
      set verdict [expr {abs($offset) <= 5.0 ? "pass" : "FAIL"}]
      if {$verdict ne "pass"} {
        set failed 1
      }
      row core_clk "level offset" "" "" "" "" [format %.1f $offset] 5.0 $verdict
    } else {
      row core_clk "level offset" "" "" "" "" [format %.1f $offset] "" ""
    }
  }

  file mkdir $out_dir
  set channel [open $out_dir/clock_${corner}_$mode.txt w]
  dict for {clock groups} $results {
    dict for {group values} $groups {
      puts $channel "$clock $group [join $values]"
    }
  }
  close $channel
} message]

if {$status} {
  puts "error: $message"
  set failed 1
}
if {$failed} {
  puts "CLOCK_FIGURES FAIL"
  exit 1
}
puts "CLOCK_FIGURES PASS"
