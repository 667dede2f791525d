source flow/platform.tcl
open_stage pdn
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$synthesis_flavour

# global placement
# the quick check of every landing places without timing; the placement stage proper is timing-driven
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding

# legalization without the partial blockages, which steer global placement only
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# port buffers inside a region join its group, since the detailed placer keeps ungrouped cells out of regions
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}
detailed_placement
check_placement -verbose

# supplies and constraints
global_connect
check_supplies
check_constraints

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage global_place
