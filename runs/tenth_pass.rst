Tenth pass: lane regions and the register file's corner views
=============================================================

The tenth pass is the first on the RTL of d543873 (a scatter with mask 0 makes
no request) and with the register file's slow and fast views from
``scripts/regfile_views.py`` (32e4d2d), which time the macro's read data at
SS at 344 ps where the constraints used to give 240 ps. The partition was
built in scratch clones at 4 to 6 threads: ``make place`` on the ninth pass's
floorplan, then three floorplan trials, and the flow of a643e0e (lane
regions) through its tree stage and global route.

Register-file views
-------------------

``scripts/regfile_views.py`` compares the kit's LVT flops' rising-edge arcs
between corners (1,176 table entries of clock-to-output delay):

.. code-block:: text

   SS: clock-to-output ratio median 1.433, 5th to 95th percentile 1.378 to 1.495 (1176 entries); output transition ratio median 1.510
   FF: clock-to-output ratio median 0.740, 5th to 95th percentile 0.711 to 0.766 (1176 entries); output transition ratio median 0.739

.. list-table::
   :header-rows: 1

   * - figure
     - before (typical view, 10% derate)
     - now (scaled views, 10% derate)
   * - clock-to-output, SS, late
     - 240 ps
     - 344 ps
   * - clock-to-output, FF, early
     - 196 ps
     - 145 ps
   * - setup and hold check, SS
     - 50 ps
     - 79 ps
   * - hold check, FF
     - 50 ps
     - 41 ps

A small session of ``sta`` showed that ``-cell_check`` takes the late factor
for setup and the early factor for hold, so the constraints give the early
check derate 1.10 as well.

Placement on the ninth pass's floorplan
---------------------------------------

On the new RTL and views the ninth pass's floorplan places at -115.3 ps (TNS
-81,075 ps, 2,236 failing endpoints), where it read -109.5 ps before. The
worst endpoints, grouped by register and with the Manhattan length of the
path's cells from an own probe of the placed database:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - path length
   * - sequencer issue queue head, from a lane's return buffer
     - -115.3
     - 124 um mean
   * - macro ``ren_in``
     - -114.3
     - 60 um
   * - completion tracker ``free_slot``, ``destination_hold``, ``free_one_hot``
     - -112.6
     - 415 to 465 um
   * - writeback queue entries, from the ALU
     - -112.2
     - short
   * - reduction port values
     - -107.8
     - short

One completion-tracker path runs from the slide port at the south edge
(y = 4 um) through lane 0's bank arbiter at y = 130 um to the tracker at
y = 264 um. Lane 0's banks stand at y = 214 to 270 um; its arbiter, return
buffer and ALU were placed 100 um south of them.

Lane regions
------------

The floorplan of a643e0e holds each lane's read side beside its own two
banks: the return buffer, both bank arbiters, both operand queues and the
lane's combinational cells that feed the operand queues' entry registers
(traced back from those registers to the first register or macro). The
release box stands between the lane regions under the north edge and the
request box across the interior under the columns. The first attempt failed
at global placement:

.. code-block:: text

   [INFO GPL-0015] Region area:                  1114.720 um^2
   [INFO GPL-0017] Fixed instances area:          491.288 um^2
   [INFO GPL-0018] Movable instances area:        743.580 um^2
   [ERROR GPL-0301] Utilization 119.272 % exceeds 100%.

The fixed area stayed at 491.288 um2 when the box was made smaller, and it is
half the area of the two hold strips of 4.32 um beside the columns (held at
50%), which lie outside the box: global placement charges every partial
blockage against every region. With the strips dropped (the lane regions now
reach the macro pins at a 70% fill) the same region read 0.000 um2 fixed and
78.5% used. Regions are sized from the area at global placement (scan flops
in place of plain ones, a site of padding on each side).

.. code-block:: text

   region lane0: 9.98 213.76 26.85 269.92
   region lane1: 9.98 157.60 26.85 213.76
   region lane2: 69.06 213.76 85.92 269.92
   region lane3: 69.06 157.60 85.92 213.76
   region release: 26.85 229.48 69.06 286.20
   region request: 9.98 110.97 85.92 157.68

.. list-table::
   :header-rows: 1

   * - stage
     - ninth pass's floorplan (ps)
     - lane regions (ps)
   * - place
     - -115.3 (TNS -81,075)
     - -107.1 (TNS -120,451)
   * - tree
     - not run
     - -52.0 (TNS -11,879), hold 2,078 cells, port offset 50.9 (limit 55.6)
   * - global route
     - not run
     - -138.4 (TNS -9,018, 611 endpoints), 303 congested cells at the first route

At placement the wire-bound families shorten: the completion tracker's paths
from 421 to 120 um, the sequencer's issue-queue head leaves the worst list,
and the macro enables read -87.7 ps. The ALU's paths into the writeback queue
and the reduction port (-107.1 and -105.8 ps, cells within 15 um of each
other) lead, and there are more of them, so the TNS grows. The tree stage's
repair takes them to -52.0 ps, and the port offset passes at 50.9 ps
(``scripts/clock_figures.tcl``, placement estimate), where the ninth pass read
73.1 ps.

The global route's worst paths are the bank queues' open-row clock gate
enables of pseudo-channel 1, fed by ``pc_req_ready[1]`` at the north edge:

.. code-block:: text

   480.00  956.57 ^ input external delay
    40.54 1002.58 ^ wire3824/Y (BUFx12_ASAP7_75t_R)
    60.55 1063.13 ^ u_req_path/wire21474/Y (BUFx16f_ASAP7_75t_R)
    31.79 1094.92 ^ u_req_path/wire25611/Y (BUFx16f_ASAP7_75t_R)
   192.61 1287.53 ^ u_req_path/place20868/Y (BUFx2_ASAP7_75t_R)
    ...
   1452.88 ^ u_req_path/g_channel[1].u_bank_queue/g_bank[12].u_gate.u_icg/ENA
   -65.77 1314.52   library setup time
                   -138.35   slack (VIOLATED)

The request box under the columns puts the bank queues 130 to 175 um from
the ready pins, and the gate's clock arrives 174 ps ahead of the port
reference. The first route's 303 congested cells (287 over by one track) lie
around the west column's south end (x = 0 to 20 um, y = 140 to 200 um), along
the lane 1 region and the release box's south edge, and 8 at the south-edge
pins. By the flow's rule the detailed route was not started.

Global-route stage
------------------

The stage's first route read -100.5 ps. Its electrical repair and the
incremental route after it took the setup repair's start to -185.3 ps, and
the stage ended at -138.4 ps after four incremental routes. A separate
session on the saved ``grt.odb`` routed it again from the start and then
repaired with buffering allowed (``repair_timing -setup -sequence
unbuffer,sizeup,swap,buffer -repair_tns 0 -max_iterations 200``):

.. code-block:: text

   worst slack max -44.87
   tns max -3067.63
   repair took 166 s
   worst slack max 0.55
   tns max 0.00

That sequence in the stage itself (c1316ed) inserted no buffer: its repair
ended at -61.5 ps (-40.5 ps with the sizing sequence) and the stage at
-184.1 ps, 445 endpoints, so it was reverted (69e50ff). The gain came from
the new route. A session that routed the same database, ran an empty
incremental round and routed it again read -44.87 ps after each, so a full
route in a session that has already routed gives the same figures. The
stage now routes the whole partition again after each repair (9965b90).
On the same tree stage it ends at -93.8 ps (TNS -25,431 ps, 1,159
endpoints), led by the ALU's paths into the reduction port and the lanes'
accumulators, with hold -2.7 ps at 14 register-file write-data pins and
-12.8 ps at 5 shift links. Its full routes report 452 to 602 congested grid
cells (520 at the first, 602 after the last electrical repair), against the
303 that the first route's report gave in the earlier runs of the stage;
that difference was not traced. The stage's worst slack improves by 45 ps
and its TNS worsens, so neither form of the stage is ready for the detailed
route.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - worst (ps)
     - TNS (ps)
     - failing endpoints
   * - incremental routes, sizing repair (a643e0e, 837b616)
     - -138.4
     - -9,018
     - 611
   * - incremental routes, buffering repair (c1316ed)
     - -184.1
     - not read
     - 445
   * - full routes after each repair (9965b90)
     - -93.8
     - -25,431
     - 1,159

Global-route probes
-------------------

Fresh global routes (``global_route -congestion_iterations 5
-allow_congestion``, the stage's layer adjustment of 0.25, THREADS=3) on the
saved databases of a643e0e, with the tree's non-default rules taken off as
the stage does:

.. list-table::
   :header-rows: 1

   * - database, clock layers
     - overflow (M3 / M5)
     - wire (um)
     - worst (ps)
   * - ``place.odb``, M4 to M6
     - 45 (16 / 24)
     - 947,286
     - -131.8
   * - ``cts.odb``, M4 to M6
     - 584 (288 / 288)
     - 1,019,887
     - -100.5
   * - ``cts.odb``, M2 to M6
     - 558 (291 / 263)
     - not read
     - -103.3

The overflow is nearly all vertical: the tree-stage route fills M3 to 67%
and M5 to 63% of their derated tracks, against 41% on M2, 29% on M4 and 8%
on M6. The clock's layers make no difference, so the growth from 45 to
about 580 comes with the tree stage's cells and the 72,600 um of wire they
add, in a band that was already near its vertical capacity. The band is
y = 140 to 200 um from x = 0 to 100 um. Of the 3,050 M3 and M5 guide
segments that cross y = 170 um in the stage's final route, lane-internal
nets make most (lane 1 275 on M3, lane 3 263, lane 0 251, lane 2 208, and
each lane's arbiters 80 to 90 more). Lanes 1 and 3 keep their datapath below
the request box: the cells of ``g_lane[1].u_lane`` outside its submodules
centre at y = 106 um and its writeback queue at 93 um, against its banks
at 157.7 to 213.8 um (lane 3 at 109 and 96 um); lanes 0 and 2 sit at 206 to
209 um beside theirs. A route of the stage's ``grt.odb`` with 40
congestion iterations was stopped in its 35th to free the cores for the
detailed route, and gave no figure.

A trial that narrowed the request box to the span between the lane regions
(x = 26.85 to 69.06 um, y = 73.63 to 157.68 um), so that lanes 1 and 3
could stand beneath their read sides, placed at -119.1 ps (TNS -148,878 ps)
against -107.1 ps (-120,451 ps), with lane 1's datapath at y = 112 um: the
lanes' ALUs sit between their banks and the address generator, reduction
port and slide port in the south, whatever the request box does. It was
dropped.

Detailed route
--------------

The route stage of 9965b90 ran on the global-route stage's database
(``make route``, THREADS=10, peak 33.6 GB):

.. code-block:: text

   iteration   0      1     2     3    4    5    7   10   12   16   20   27   32   35   39   43
   violations  47,610 11,335 9,660 1,146 482 363 298 298 176 126  48   33   18   11    9    9
   minutes     28     29    25    15   4    2    1    4    2    0.6  1    0.4  0.4  4    2    15

From iteration 35 every violation lay within 2.5 um of the south edge at
x = 42 to 50 um: shorts, metal and end-of-line spacing on M3 and M5, and
V4 cut spacing, between the command and slide ports' nets
(``issue_data``, ``slide_in_*``, ``slide_out_data``). The floorplan put
all 394 south pins there, on every track of M3 (253) and M5 (141): 55 M3
and 42 M5 pins in each 2 um. In iteration 44, a pass over the whole block,
the stage met its three-hour limit and saved nothing. Since 4cd7b0d the
route stage ends after iteration 40 unless a level sets its own end, and
the ECO stage routes the nets of the route's last violations again; the
route was started again on the same database at THREADS=12. It followed
the same counts (47,610, 11,335, 9,660, 1,146 ... 11, 9) and ended after
iteration 40 with 9 violations at the same pins, 2 h 29 min of detailed
routing at a peak of 34.5 GB, and saved ``route.odb``; the antenna check
found nothing.

A placement trial with ``place_pins -min_distance 2 -min_distance_in_tracks``
(every other track) spread the south pins over x = 38 to 58 um, 28 M3 and
21 M5 pins in each 2 um, and placed at -144.4 ps (TNS -150,845 ps) against
-107.1 ps; its worst path runs from lane 2's ALU operand select into the
reduction port and touches no pin, so the difference is the placement's
own spread rather than the pins, but on this evidence the change was not
taken into the pass. It was not routed.

ECO stage
---------

``make eco gds views LEVEL=pim_partition THREADS=12`` on that route, flow of
4cd7b0d. ``flow/eco_swaps.tcl`` read the routed partition with the flow's
extraction at -78.3 ps (TNS -23,746 ps, 1,056 endpoints, led by the ALU's
paths into ``u_reduction_port/value[61]``), hold -3.58 ps at 10 register-file
write-data pins and -7.70 ps at 7 shift links, and chose 583 threshold swaps
(one taken back for hold), after which it read +1.56 ps and hold -7.70 ps.
``flow/eco.tcl`` applied them, repaired hold (323 endpoints found, 413 new
or resized cells, RSZ-0064 left some within the margin), took in the 7 nets
of the route's last violations, and routed 831 nets again; its detailed
route's first iteration read 1,412 violations. These are the flow's own
figures, not sign-off's. The stage's detailed route, the GDS, the views and
the sign-off run had not ended when this record was written, so the pass
has no sign-off figure and the SLVT share after the swaps is not yet
measured.

Dropped trials
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - whole lanes in their regions, release band across the top, columns
       under it, request band under the columns (region fill 0.75, then 0.62)
     - DPL-0036 after global placement both times: 1,300 to 1,600 repair
       buffers per lane joined the lane groups
   * - lane read side and writeback queue in the lane regions, region density
       0.45 on synthesis area
     - release box 7.3 um wide, negative height; not placed
   * - request box between the lane regions under the release box
     - DPL-0036: the register-file wrappers' tie cells (``g_bank[*].u_bank/_1_``)
       belong to no group and found no row beside their macros
   * - the same with the wrappers' cells in the lane groups
     - DPL-0036 again, now on the lanes' free cells (ALU cells and repair
       buffers): with the release and request boxes filling the interior
       between the lane regions from y = 145 to 286 um, no free row lies
       within the detailed placer's reach of where global placement put them
   * - lane regions of a643e0e with every region filled to 62%
     - the placement's electrical repair stopped the session:
       ``[CRITICAL RSZ-2008] buffering pin input445/Y: wire step options empty``

A global-route stage of a643e0e also stopped at its end on the partition
(``get_pins u_part*/*`` matched nothing); the count now runs at the top only.

Top at the ninth pass's outline
-------------------------------

The top (872.208 um by 345.28 um) was placed and taken through its tree
stage and global route on this pass's abstract and tree-stage views, with the flow of
837b616 (THREADS=4):

.. list-table::
   :header-rows: 1

   * - stage
     - functional (ps)
     - scan (ps)
     - hold (ps)
   * - place (77% of the top's own area)
     - -12.2 (``bus_out[404]``)
     - -88.3 (``scan_out[7]``)
     - not judged
   * - tree (8,178 hold cells)
     - -180.7 (the dispatcher's result clock gate enable)
     - -419.7 (a dispatcher slot's scan input)
     - -26.9 at 143 endpoints
   * - global route (1,885 congested cells at the first route)
     - -112.6 (``u_slide/claimed[13]``)
     - -192.8 (``scan_out[7]``)
     - -85.2 at 591 endpoints (the dispatcher's ``command_data``)

The result gate's enable is the open item of runs/top_result_gate.rst. The
scan figure is a shift link timed at the functional period with the scan
enable free, as the flow times them. The global route's 1,885 congested
cells are of the order of the strip grid's trial (1,666, runs/top_power_grid.rst),
and no partition input pin is over 320 ps, since the views now carry the
limit. The top was not routed further.

Not run
-------

No sign-off ran on this pass, and the figures above are the flow's own
estimates, not sign-off's. The top was not routed.
