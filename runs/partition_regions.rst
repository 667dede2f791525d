Partition placement regions
===========================

The first placements with the release and request regions stopped twice.

In the first, both regions lay under a partial blockage of 50% over the upper
interior, and the request region was drawn as a fixed part of it::

    [INFO GPL-0015] Region area:                  5912.434 um^2
    [INFO GPL-0017] Fixed instances area:         3939.399 um^2
    [INFO GPL-0018] Movable instances area:       3494.956 um^2
    [ERROR GPL-0301] Utilization 177.136 % exceeds 100%.

The blockage counted against the region's own area. The fix was to drop the
interior blockage and size each region from the area of its cells, at a fill
of 45%.

In the second, the release region was two strips, one beside each macro
column. Global placement kept the group only within the box around both
strips, so that 6,299 of its 9,469 cells lay between them, and the detailed
placer, which holds a group to the strips themselves, stopped::

    [ERROR DPL-0017] cannot place instance u_completion_tracker/_5045_.

The fix was to give every region one box. The release region now holds the
return port and the completion tracker in a band of 23 um under the north
edge. The request region lies under it between the macro columns, and the
return buffers and bank arbiters keep a lane of 5.94 um beside each column,
sized from their own area. With that, no cell of the release group and 23 of
16,302 cells of the request group lay outside their boxes after global
placement (those by less than a site), and detailed placement passed.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - cell area
     - box (um)
   * - release
     - 5,145
     - 645 um2
     - 14.30 to 75.66 by 245.57 to 268.92
   * - request
     - 16,302
     - 2,770 um2
     - 20.24 to 69.73 by 121.19 to 245.57
