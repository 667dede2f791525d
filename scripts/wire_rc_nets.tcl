# per-net wire figures for scripts/wire_rc_fit.py: per-layer lengths of the global and the detailed route, and the
# placement and global-route estimates written as SPEF
# usage: LEVEL=pim_partition WIRE_RC_OUT=folder WIRE_RC_STAGE=route|grt|delay [WIRE_RC_CALIBRATION=0] [WIRE_RC_UNIT=0]
#   openroad -exit scripts/wire_rc_nets.tcl
source flow/platform.tcl
set out $::env(WIRE_RC_OUT)
file mkdir $out
read_platform SS

# detailed route
if {$::env(WIRE_RC_STAGE) eq "route"} {
  read_db $build_dir/route.odb
  report_wire_length -net * -detailed_route -verbose -file $out/route_lengths.csv
  exit
}

# global route and its estimates, with the flow's wire settings
read_db $build_dir/grt.odb
set_dont_use $dont_use
source $platform_dir/setRC.tcl
if {![info exists ::env(WIRE_RC_CALIBRATION)] || $::env(WIRE_RC_CALIBRATION)} {
  source flow/rc_calibration.tcl
}
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}
report_wire_length -net * -global_route -verbose -file $out/grt_lengths.csv
report_layer_rc

# clock nets, which the fit leaves out
set clock_nets [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $clock_nets [$net getName]
  }
}
close $clock_nets
estimate_parasitics -placement -spef_file $out/place_estimate.spef
estimate_parasitics -global_routing -spef_file $out/grt_estimate.spef

proc layer_figures {file_name figures} {
  set rc_file [open $file_name]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via resistance]} {
      dict set figures $via $resistance
    } elseif {[regexp {^set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)} $line -> layer capacitance]} {
      dict set figures $layer $capacitance
    }
  }
  close $rc_file
  return $figures
}
set kit [layer_figures $platform_dir/setRC.tcl {}]
set kit_vias [dict filter $kit key V*]
set layers {M1 M2 M3 M4 M5 M6 M7}

# unit resistance on one layer at a time under the calibrated capacitance, so that the sinks' Elmore delays of
# each estimate are the sums of every layer's part
if {$::env(WIRE_RC_STAGE) eq "delay"} {
  set calibrated [layer_figures flow/rc_calibration.tcl $kit]
  foreach wanted [concat $layers via] {
    foreach layer $layers {
      set_layer_rc -layer $layer -resistance [expr {$layer eq $wanted ? 1.0 : 1e-9}] \
        -capacitance [dict get $calibrated $layer]
    }
    dict for {via resistance} $kit_vias {
      set_layer_rc -via $via -resistance [expr {$wanted eq "via" ? $resistance : 1e-9}]
    }
    estimate_parasitics -global_routing -spef_file $out/grt_delay_$wanted.spef
  }
  exit
}

# unit figures on one layer at a time, so that each estimate's totals give its own per-layer lengths, and the kit's
# via figures alone, which give the resistance of its vias
if {[info exists ::env(WIRE_RC_UNIT)] && !$::env(WIRE_RC_UNIT)} {
  exit
}
foreach wanted [concat $layers via] {
  foreach layer $layers {
    set value [expr {$layer eq $wanted ? 1.0 : 1e-9}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  dict for {via resistance} $kit_vias {
    set_layer_rc -via $via -resistance [expr {$wanted eq "via" ? $resistance : 1e-9}]
  }
  estimate_parasitics -global_routing -spef_file $out/grt_unit_$wanted.spef
}

# the placement estimate's vias (kit figures, as left by the last pass above) and its wire alone
set_wire_rc -signal -resistance 1e-9 -capacitance 1e-9
estimate_parasitics -placement -spef_file $out/place_unit_via.spef
foreach via [dict keys $kit_vias] {
  set_layer_rc -via $via -resistance 1e-9
}
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement -spef_file $out/place_unit_wire.spef
