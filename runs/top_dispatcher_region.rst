Top dispatcher region
=====================

The first top placement held the dispatcher in a region of 120 um by 46.8 um
at the middle of the south strip. Global placement of that region never
converged::

    [INFO GPL-0015] Region area:                  5611.200 um^2
    [INFO GPL-0017] Fixed instances area:        28401.053 um^2
    [INFO GPL-0019] Utilization:                    -4.245 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fixed area is that of the nine soft blockages over the channels, which
the placer subtracts from every region whatever its position. Moving the
region's top edge 2.16 um clear of the partitions, as in the first attempt,
changed nothing. The region was removed, since the command pins at the
middle of the south edge and the broadcast to all eight partitions already
draw the dispatcher to the middle, and the channel blockages were kept.
