# deliberately wrong: the partition routes one layer above its limit, and the west column is set to face west
set routing_layers {M2 M7}
set macro_orientation {west R0 east R0}
# and a window that the placed partition lies above, as it did at 56% in the first outline
set utilization_window {0.40 0.45}
