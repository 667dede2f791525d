set platform_dir $::env(FLOW_HOME)/platforms/asap7
set abstract [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "build/pim_partition/views/pim_partition.lef"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/abstract_access"}]
file mkdir $out_dir

proc fail {reason} {
  puts "error: $reason"
  puts "ABSTRACT ACCESS FAIL"
  exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
set partition [[ord::get_db] findMaster pim_partition]
if {$partition eq "NULL"} {
  fail "$abstract has no MACRO pim_partition"
}

# one partition with each signal pin on a port of its own
set widths [dict create]
set directions [dict create]
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit} {
    dict set widths $name $bit
  }
}
if {[dict size $widths] == 0} {
  fail "pim_partition has no signal pin"
}
set netlist [open $out_dir/abstract_access.v w]
puts $netlist "module abstract_access ([join [dict keys $widths] {, }]);"
dict for {name high} $widths {
  puts $netlist "  [dict get $directions $name] [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $netlist "  pim_partition u_part ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $out_dir/abstract_access.v
link_design abstract_access
set block [ord::get_db_block]
set inst [$block findInst u_part]

# outline as at the top: 12 um channels, 8 um north of the partition, a strip to the south
set micron [$block getDbUnitsPerMicron]
set x 12.096
set y 30.24
set width [expr {2 * $x + [$partition getWidth] / double($micron)}]
set height [expr {$y + 8.0 + [$partition getHeight] / double($micron)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl
$inst setOrient R0
$inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
$inst setPlacementStatus FIRM

# north pins straight above their partition pin, as the top places the pseudo-channel ports
set pins 0
foreach term [$inst getITerms] {
  set mterm [$term getMTerm]
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr pins
  set box [$term getBBox]
  if {[$box yMin] < ($y + 100) * $micron} continue
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name [$mterm getName] -layer [$layer getName] -force_to_die_boundary \
    -pin_size [list [expr {[$box dx] / double($micron)}] [expr {[$box dy] / double($micron)}]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] $height]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# global route and the detailed router's pin access, without a detailed route
set_routing_layers -signal M2-M7
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt} message]} {
  fail "global route: $message"
}
utl::redirectStringBegin
pin_access -verbose 1
set report [utl::redirectStringEnd]
if {![regexp {#macroGenAp\s*=\s*(\d+)} $report -> points] || ![regexp {#macroNoAp\s*=\s*(\d+)} $report -> missing]} {
  fail "no pin access summary in the router's report"
}
puts "abstract $abstract: $pins signal pins, $points access points, $missing pins without one"
if {$missing > 0 || $points < $pins} {
  fail "$missing of $pins partition pins have no access point"
}
puts "ABSTRACT ACCESS PASS"
