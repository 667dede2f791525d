Top: slew at the partitions' input pins
=======================================

Flat timing of the seventh pass found a 499 um unbuffered top wire into
``issue_data[63]`` with 1,775 ps of slew at the partition's first cell, and
670 joined partition pins over the kit's 320 ps at SS (runs/flat_timing_join.rst).
The partition's views were then given a 320 ps limit on every input pin
(2fb5640), so that the top's repairs would see it.

The top of this pass (runs/top_power_grid.rst) ran on the eighth pass's final
views, copied from that run's build folder. Those files carry no limit:
``grep -c max_transition`` finds 0 in ``pim_partition_SS.lib``. A short
session on each tree-stage database (placement estimate, SS) counted the
partition input pins whose slew exceeds 320 ps:

.. code-block:: text

   base: pinslew: 637 partition input pins over 320 ps, worst 1890 ps at u_part7/ring_rst_n
   new:  pinslew: 630 partition input pins over 320 ps, worst 2204 ps at u_part7/ring_rst_n

The first global route of the base's tree stage, whose repairs judge pins
against their Liberty limits, reported no partition pin over its limit, since
the views set none. So the repair did not buffer these wires, and the count
could not be confirmed at the global route as intended.

``flow/grt.tcl`` now prints the number of partition input pins over 320 ps
measured directly at the end of the stage, whatever the views carry. It has
not yet run in a full stage (the global route of this pass was stopped in its
first repair).

Open: the top must run on views written by the current ``flow/views.tcl``
(with the limit), or its constraints must set the 320 ps limit on the
partitions' input pins, before the global route's count can show the repair
buffering these wires. ``ring_rst_n``, the worst pin in both runs, is
driven by the ring reset synchronizer at the west edge across all eight
partitions.
