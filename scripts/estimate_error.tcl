# endpoint setup slack on one estimate of grt.odb and on the routed extraction (route.spef) of the same netlist
# usage: LEVEL=pim_partition ESTIMATE_OUT=prefix [ESTIMATE=global_routing|placement] [ESTIMATE_RC=file|kit]
#   openroad -exit scripts/estimate_error.tcl
source flow/platform.tcl
read_platform SS
read_db $build_dir/grt.odb
set ::clock_tree_built 1
set_dont_use $dont_use
source $platform_dir/setRC.tcl

# the flow's calibration unless another file, or the kit's figures alone, are asked for
set rc_file [expr {[info exists ::env(ESTIMATE_RC)] ? $::env(ESTIMATE_RC) : "flow/rc_calibration.tcl"}]
if {$rc_file ne "kit"} {
  source $rc_file
}
read_constraints func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# per endpoint: slack, then the path's arrival at its startpoint, cell and wire delays, the capture clock's delay
# and the setup time, in ps
proc write_slacks {file_name} {
  set out [open $file_name w]
  foreach path [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
    set start ""
    set cell 0.0
    set wire 0.0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set direction [get_property [get_property $point pin] direction]
      if {$start eq ""} {
        set start $arrival
      } elseif {$direction eq "input" && $previous ne "input"} {
        set wire [expr {$wire + $arrival - $last}]
      } else {
        set cell [expr {$cell + $arrival - $last}]
      }
      set last $arrival
      set previous $direction
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set setup [expr {[$path margin] * 1e12}]
    puts $out [format "%s %.3f %.3f %.3f %.3f %.3f %.3f" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $start $cell $wire $capture $setup]
  }
  close $out
}

set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "global_routing"}]
if {$estimate eq "global_routing"} {
  if {![grt::have_routes]} {
    error "grt.odb holds no global route"
  }
  estimate_parasitics -global_routing
} elseif {$estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  error "ESTIMATE must be global_routing or placement, not $estimate"
}
write_slacks $::env(ESTIMATE_OUT).estimate
read_spef $build_dir/route.spef
write_slacks $::env(ESTIMATE_OUT).extracted
