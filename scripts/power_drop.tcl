# static drop of the top's grid at TT, fed at the feed points of signoff/pim_top.power.toml (OpenROAD's solver,
# an estimate for the grid's design; sign-off's ir check is the verdict)
source flow/platform.tcl
read_platform {TT}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $build_dir/$stage.odb
# a grid to try on this placement, rebuilt in this session only
if {[info exists ::env(GRID_TRIAL)]} {
  source $::env(GRID_TRIAL)
}
source $platform_dir/setRC.tcl
read_constraints func
if {$stage ni {floorplan pdn place global_place}} {
  set_propagated_clock [all_clocks]
}
set out_dir [expr {[info exists ::env(DROP_DIR)] ? $::env(DROP_DIR) : "$build_dir/drop_$stage"}]
file mkdir $out_dir
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# activity and supply
set_power_activity -input -activity 0.2
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# each partition draws the power of its own sign-off run through its M6 pins
set partition_mw [expr {[info exists ::env(PARTITION_MW)] ? $::env(PARTITION_MW) : 72.1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
  }
}

# The partitions' M6 pins are full-width straps, which carry current sideways between the top's M7 straps.
# The solver sees only the top's own wires, so the pins are copied into the supply nets of this session
# (never saved); without them the drop over the partitions reads several times too high.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not placed R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] ni {POWER GROUND}} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] STRIPE
      }
    }
  }
}

# feed points, one source of 0.5 um at each
set channel [open signoff/pim_top.power.toml]
set text [read $channel]
close $channel
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
    error "signoff/pim_top.power.toml has no sources.$net_name"
  }
  set sources [open $out_dir/$net_name.vsrc w]
  set count 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $sources "$x,$y,0.5,$volts"
    incr count
  }
  close $sources
  puts "drop: $net_name fed at $count points"
}

report_power > $out_dir/power.txt

# solve, then the worst cell of each region
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner TT -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors.txt
}

# worst cell in the south strip, each channel, the north strip and the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] \
      [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}
set partitions [lsort -real -index 1 $partitions]
set bottom [lindex $partitions 0 3]
set top [lindex $partitions 0 4]
proc drop_region {name x y} {
  global partitions bottom top
  if {[string match u_part* $name]} {
    return partitions
  }
  if {$y < $bottom} {
    return "south strip"
  }
  if {$y > $top} {
    return "north strip"
  }
  set index 0
  foreach partition $partitions {
    if {$x < [lindex $partition 1]} break
    incr index
  }
  return "channel $index"
}

foreach net_name {VDD VSS} {
  set worst [dict create]
  set channel [open $out_dir/$net_name.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set region [drop_region $name $x $y]
    if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
      dict set worst $region [list $drop $name $x $y]
    }
  }
  close $channel
  foreach region [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $region] drop name x y
    puts [format "drop: %s %-12s %6.2f mV %5.3f%% at %s (%.1f, %.1f)" $net_name $region [expr {$drop * 1000}] \
      [expr {100 * $drop / $supply}] $name $x $y]
  }
}
