source flow/platform.tcl

# pins are placed by the floorplan and the supply pins by the grid, so any stage from the grid on writes the
# same abstract; the top may take it as soon as the partition's grid is built
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "pdn"}]
read_db $build_dir/$stage.odb

# obstruction over the whole outline, pins included
# the bloat alone obstructs the bounding box of the shapes, which grows by up to 0.5 um from the tree stage to the
# final one, and a top routed against the smaller box shorted into the partitions
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "IMPLANT" || ($type eq "ROUTING" && [$layer getRoutingLevel] <= $top_level)} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
