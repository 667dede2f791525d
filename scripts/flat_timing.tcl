# the partition's settings name the register file's Liberty
set ::env(LEVEL) pim_partition
source flow/platform.tcl
set level pim_top
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)

# the kit's corners differ in a few arcs and its tables carry timing groups on outputs
suppress_msg 1111 1140 1212

# libraries
foreach file [cell_liberty_files $corner] {
  read_liberty $file
}
if {[info exists ::env(PARTITION_LIB)]} {
  read_liberty $::env(PARTITION_LIB)
} else {
  read_liberty [dict get $macro_libs $corner]
}

# netlists
if {[info exists ::env(PARTITION_NETLIST)]} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design pim_top

# every copy of the partition is one instance of the same layout, so each takes the partition's parasitics
set copies [get_cells u_part*]
if {[llength $copies] != 8} {
  error "the top holds [llength $copies] partition instances, not 8"
}
if {[info exists ::env(PARTITION_NETLIST)]} {
  foreach cell $copies {
    if {![get_property $cell is_hierarchical]} {
      error "[get_full_name $cell] is a leaf cell, not the partition's netlist"
    }
  }
}
# each network is reduced as it is read, to the pi and Elmore models that the delay calculator would make of it,
# so a session holds no full networks of eight copies at once
if {[info exists ::env(PARTITION_SPEF)]} {
  foreach cell $copies {
    read_spef -reduce -path [get_full_name $cell] $::env(PARTITION_SPEF)
  }
}
if {[info exists ::env(TOP_SPEF)]} {
  read_spef -reduce $::env(TOP_SPEF)
}

# the constraints are read as sign-off reads them, with the scan enable held in each mode
set clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# worst slack by capture clock
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} continue
    set name [get_name $clock]
    set slack [get_property $end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "RESULT $name $check [expr {[dict exists $worst $name] ? [dict get $worst $name] : "none"}]"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
    > $report_dir/${check}_worst.txt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/${check}_paths.txt
}

# slew at the loads of joined nets
# neither level's sign-off sees such a net whole, and the partition's timing view sets no slew limit at its pins
set joined {}
foreach pin [get_pins u_part*/*] {
  foreach net [concat [get_nets -quiet -of_objects $pin] [get_nets -quiet [get_full_name $pin]]] {
    # an unconnected pin of a view gives the null object
    if {$net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        dict set joined [get_full_name $load] 1
      }
    }
  }
}
with_output_to_variable slews { report_check_types -max_slew -violators -digits 1 }
set violations {}
foreach line [split $slews \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> load limit slew slack]
      && [dict exists $joined $load]} {
    lappend violations [list $slack $load $slew $limit]
  }
}
set violations [lsort -real -index 0 $violations]
set out [open $report_dir/slew_joined.txt w]
puts $out "load pins of joined nets over their slew limit (ps): slack, pin, slew, limit"
foreach violation $violations {
  puts $out [join $violation " "]
}
close $out
if {[llength $violations]} {
  lassign [lindex $violations 0] slack load slew limit
  puts "SLEW [llength $violations] $slack $load"
} else {
  puts "SLEW 0 none -"
}

# a net that crosses a partition's boundary and lacks one of its halves shows as partially unannotated
if {[info exists ::env(TOP_SPEF)]} {
  report_parasitic_annotation
}
puts "SESSION DONE"
