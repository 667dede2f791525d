source flow/platform.tcl

# pins are placed by the floorplan and the supply pins by the grid, so any stage from the grid on writes the
# same abstract; the top may take it as soon as the partition's grid is built
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "pdn"}]
read_db $build_dir/$stage.odb

# obstruction over the whole outline
# write_abstract_lef -bloat_occupied_layers alone obstructs the bounding box of the shapes, which grows from the
# core (0.54 um inside the west and east edges at the tree stage) to 0.025 um at the final stage, and a top routed
# on the smaller one left five shorts into the partitions; every implant layer and every routing layer up to the
# partition's top layer is therefore obstructed from edge to edge, pins included, as on the final abstract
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
