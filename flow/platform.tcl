set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
# a variant of a level (the ECO revision) keeps its own build folder
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
source flow/$level/settings.tcl
source flow/$level/closure.tcl

proc cell_liberty_files {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_platform {{corners {SS FF}}} {
  global platform_dir vt_tags macro_lefs macro_libs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  # the kit's corners differ in a few arcs and its tables carry timing groups on outputs: these warnings are
  # harmless
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_liberty_files $corner] [dict get $macro_libs $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# a get_* that matches nothing is a warning in OpenSTA: make it an error so no constraint is lost silently
proc read_constraints {mode} {
  global level
  if {[info commands ::sta::sta_warn_only] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_only
    proc ::sta::sta_warn {id message} {
      if {[string match "* not found." $message]} {
        ::sta::sta_error $id $message
      }
      ::sta::sta_warn_only $id $message
    }
  }
  set ::scan_enable_free 1
  read_sdc constraints/$level.$mode.sdc
}

proc port_names {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set report [utl::redirectStringEnd]
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup: the constraints leave paths unchecked"
  }
}

# worst setup and hold of functional and scan paths apart, also in build/<level>/<stage>_slack.txt
# The scan paths stay at the functional period, since sign-off's functional mode times them there too: the scan
# flops' SI checks carry no condition on SE, and the scan ports keep their budgets in that mode. Shift mode's budgets
# at its 10 ns period are looser on every such path.
proc scan_path_end {end} {
  set to [get_full_name [get_property $end endpoint]]
  set from [get_full_name [get_property $end startpoint]]
  expr {[regexp {/(SI|SE)$|^scan_|/scan_[^/]*$} $to] || [string match scan_* $from]}
}

proc report_slack_by_mode {stage} {
  global build_dir
  set lines {}
  foreach delay {max min} {
    set worst [dict create functional {} scan {}]
    set failing [dict create functional 0 scan 0]
    set ends [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      set kind [expr {[scan_path_end $end] ? "scan" : "functional"}]
      if {$slack < 0} {
        dict incr failing $kind
      }
      if {[dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
    foreach kind {functional scan} {
      if {[dict get $worst $kind] eq ""} {
        lappend lines [format "%s %s %s none among the %d worst endpoints of each group" $stage $delay $kind 5000]
        continue
      }
      lassign [dict get $worst $kind] slack endpoint
      lappend lines [format "%s %s %s %.2f %d %s" $stage $delay $kind $slack [dict get $failing $kind] $endpoint]
    }
  }
  set out [open $build_dir/${stage}_slack.txt w]
  puts $out "# stage, setup (max) or hold (min), functional or scan paths, worst slack (ps), failing endpoints among the worst 5000 of each group, worst endpoint"
  foreach line $lines {
    puts "slack by mode: $line"
    puts $out $line
  }
  close $out
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc open_stage {stage {mode func} {parasitics placement}} {
  global build_dir platform_dir dont_use
  read_platform
  read_db $build_dir/$stage.odb
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl
  source flow/rc_calibration.tcl

  # from the clock tree on, port budgets count from a register near the mean clock arrival, which the
  # constraints choose when they are read, so the wires' parasitics come first, as in sign-off
  if {$stage ni {floorplan pdn place global_place}} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
    if {$parasitics eq "spef"} {
      # parasitics that another session extracted, since an extraction takes the router's patches off the wires
      read_spef $build_dir/$stage.spef
    } elseif {$parasitics eq "extracted"} {
      # timing sees the extracted parasitics only once they are read back
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $build_dir/$stage.spef
      read_spef $build_dir/$stage.spef
    } else {
      estimate_parasitics -placement
    }
  }
  read_constraints $mode
}

# the timing repair's threshold swaps and sizing reach the clock tree's buffers on a launching clock path: at the
# partition's global route (fourth pass) six buffers at the root of the gated tree went to SLVT and put the
# reduction port's registers 21 ps ahead of the rest, so the drivers of clock nets are held from every repair;
# returns the cells that this call marked, for clock_cells_release
proc clock_cells_hold {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && ![[$pin getInst] isDoNotTouch]} {
        [$pin getInst] setDoNotTouch 1
        lappend held [$pin getInst]
      }
    }
  }
  puts "clock cells held from the repair: [llength $held]"
  return $held
}

# The resizer's hold repair stops as a whole (RSZ-3009, insert_buffer with no loads) when it would buffer a net
# whose only loads are clock-gate enables: on the fifth pass's top it stopped that way on u_ring_master's
# scratch_load, into u_scratch_gate's ENA, after 45 minutes and before any buffer. Those nets are held from the
# repair, and their hold misses stay in the stage's reports.
proc enable_nets_hold {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set enables 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      incr loads
      if {[[$pin getMTerm] getName] eq "ENA" && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
        incr enables
      }
    }
    if {$loads > 0 && $loads == $enables} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "clock-gate enable nets held from the hold repair: [llength $held]"
  return $held
}

proc enable_nets_release {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

proc clock_cells_release {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.new
  file rename -force $build_dir/$stage.odb.new $build_dir/$stage.odb
}
