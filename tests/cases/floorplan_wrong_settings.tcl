# deliberately wrong: the partition routes one layer above its limit, and the west column is set to face west
set routing_layers {M2 M7}
set macro_orientation {west R0 east R0}
