Implementation flow
===================

Both levels are built by the project's own Yosys and OpenROAD scripts in
``flow/``, one script per stage, driven by the top-level ``Makefile``. The
ASAP7 platform files are read where they are installed. The partition
``pim_partition`` is hardened first. The top ``pim_top`` then places eight
copies of it from its abstract and its timing views.

Stages
------

Each stage reads the database of the stage before it and writes its own under
``build/<level>/``. A stage is rebuilt when the content of one of its inputs
changes. Make keeps an MD5 list of each stage's scripts, settings, constraints
and parameters in ``build/<level>/<stage>.inputs`` and rewrites it only when
the list differs, so touching a file restarts nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
     - contents
   * - ``synth``
     - ``flow/synth.tcl``
     - ``synth.v``
     - elaboration, hierarchy, flop and logic mapping, ties
   * - ``floorplan``
     - ``flow/<level>/floorplan.tcl``
     - ``floorplan.odb``
     - outline, rows, tracks, macros, regions, pins, tap cells
   * - ``pdn``
     - ``flow/<level>/pdn.tcl``
     - ``pdn.odb``
     - supply grid and its checks
   * - ``place``
     - ``flow/place.tcl``
     - ``place.odb``
     - scan flops, port buffers, timing-driven global placement, the top's
       core reset synchronizer and its tree, scan chains, electrical repair,
       detailed placement, setup report at SS
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``global_place.odb``
     - port buffers, global placement without timing, detailed placement,
       supply and constraint checks (the quick run of every landing)
   * - ``cts``
     - ``flow/cts.tcl``
     - ``cts_tree.odb``, ``cts.odb``
     - clock trees (and the top's trunk), scan chains restitched by clock
       leaf, budgets against the built tree, setup and hold repair
   * - ``grt``
     - ``flow/grt.tcl``
     - ``grt.odb``
     - global routing without overflow, repair on the routed estimate
   * - ``route``
     - ``flow/route.tcl``
     - ``route.odb``
     - detailed routing, antenna check
   * - ``eco``
     - ``flow/eco.tcl``
     - ``final.odb``
     - threshold swaps on extracted parasitics (chosen by
       ``flow/eco_swaps.tcl``), filler, final netlist and DEF
   * - ``gds``
     - ``scripts/write_gds.sh``
     - ``final.gds``
     - stream-out with the kit's cell layouts (and the partition's at the top)
   * - ``abstract``
     - ``flow/abstract.tcl``
     - ``views/pim_partition.lef``
     - abstract LEF from the grid stage, every implant layer and every
       routing layer up to M6 obstructed over the whole outline (partition
       only)
   * - ``tree-views``
     - ``flow/views.tcl``
     - ``views_cts/``
     - one Liberty view per corner from the tree stage, on the placement's
       parasitic estimate, with the mean register clock latency of each
       clock beside each view (partition only)
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``
     - the abstract, and the same timing views from the extracted final
       database (partition only)

Settings are kept per level in ``flow/<level>/settings.tcl`` for the stages
up to placement and in ``flow/<level>/closure.tcl`` for the clock tree and
routing, grouped by the stage that reads them, so that a change to the tree or
the router's settings does not restart synthesis. ``make place LEVEL=pim_top``
first builds the partition's abstract and tree-stage views if they are out of
date, and ``make gds LEVEL=pim_top`` the whole partition. ``THREADS`` (8 by default) fixes the
thread count of every OpenROAD session, so that runs repeat. Two runs side by
side take ``THREADS=4`` each. ``QUEUE_DEPTH`` overrides the partition parameter
for a synthesis run. Every OpenROAD stage is limited to ``STAGE_LIMIT``
seconds (3,600 by default), the detailed route to ``ROUTE_LIMIT`` (10,800).

The partition's abstract depends only on its floorplan and grid. Pins are
placed by the floorplan, and the supply pins are the grid's M6 straps, so the
abstract written from any later stage is the same file, byte for byte. Its
obstruction covers the whole outline on M1 to M6 and on the implant layers,
pins included, as the final abstract of ``write_abstract_lef
-bloat_occupied_layers`` nearly did (it stopped 0.025 um inside the west edge
and 0.409 um inside the east edge). The bloat alone took the bounding box of
the shapes, which at the tree stage stopped 0.54 um inside both edges, and a
top routed against that left five shorts into the partitions. The top reaches
each pin at the partition's edge. ``make abstract-access`` places one
partition from the abstract with a port for each signal pin, routes it
globally and runs the detailed router's pin access (no detailed route). It
passes when the global route ends without overflow and every pin has an
access point. The same abstract with its pins moved 1 um under the
obstruction (``tests/cases/abstract_buried_pins.sh``) must fail it.

The top's stages up to its detailed route read the partition's tree-stage
timing views (``views_cts/``), which the Makefile hands to them in
``PARTITION_TIMING``. The ECO stage and everything after it read the final
views. The top therefore starts once the partition's tree stage is done, and
the partition is routed while the top is placed. The final views change only
the Liberty tables and the latency, and the ECO stage rebalances the top's
trunk on them.

No two detailed routes overlap, because the partition's peaks at 34 GB and
the top's at 23 GB on a machine of 47 GB, and every ECO stage routes again
(the partition's at 35 GB, its functional ECO at 33 GB, the top's at 21 GB).
Both levels' route and ECO stages and ``make eco-function`` each hold
``build/route.lock`` while they run.

``make signoff`` rebuilds both levels from the sources to GDS, runs
``signoff run`` on each and then the project's own checks, in the steps of
runs/make_signoff_schedule.rst. Each step starts when its inputs are there,
and writes its end time to ``build/signoff/times.txt``. The partition's
sign-off (``SIDE_THREADS``, 4 by default) runs beside the top's route. The
top's sign-off is split into two runs side by side, because the sign-off
command runs the OpenROAD sessions on a database as large as the top's one
after another. One run takes the timing group (its two audits at SS take an
hour), the other every other group. Each part ends with ``SIGNOFF PARTIAL``,
and together they run every check. Only a whole run gives the top a verdict,
and ``SIGNOFF_TOP_SPLIT=0`` runs it whole. Flat timing starts when the second
run ends and reads the timing run's parasitics.

Synthesis
---------

Yosys elaborates the RTL with ``read_slang --keep-hierarchy``. The units that
placement regions refer to (return port, completion tracker, return buffers,
bank arbiters, bank queues, request ports and crossbar) and every module above
about 2,000 gate equivalents keep their own module. Smaller modules are
flattened into their parent. The kit's Liberty files and the register-file
Liberty are read as black boxes, so ``fakeregfile_64x64`` and the
``ICGx1_ASAP7_75t_R`` cells that ``pim_clock_gate`` instantiates pass through
unchanged. At the top, ``pim_partition`` is a black box.

Registers are renamed after the wires they drive before flop mapping, so that
every flop keeps its RTL name. Flops map to ``DFFHQNx1``, which has the scan
twin ``SDFHx1``. ``DFFHQx4``, negative-edge flops, latches and scan flops are
excluded. Logic is mapped by ``flow/abc.script``, a delay script, with a delay
target of 1,111 ps, a ``BUFx2`` driver and a 4 fF load.

.. list-table:: Synthesis of the partition at each queue depth
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells
     - flops
     - area including macros
   * - 4 (the RTL's default)
     - 68,658
     - 13,918
     - 11,319 um2
   * - 8
     - 72,042
     - 15,782
     - 12,127 um2
   * - 12
     - 76,657
     - 17,710
     - 12,971 um2

Each queue entry adds about 1,000 cells, so no depth in the accepted range
comes near the plan's estimate of 28,000 cells. The top's own logic is 32,945
cells and 8,181 flops before the port buffers.

Threshold voltages
------------------

Synthesis maps every cell to LVT, flops and ties included. The clock gates
stay the RVT ``ICGx1_ASAP7_75t_R`` that the RTL instantiates. RVT stays
available to the resizer. SLVT is marked do-not-use for placement and
electrical repair. It is released for the setup repair after the clock tree,
which swaps cells on failing paths to it. The drivers of clock nets are held
from every timing repair (``clock_cells_hold`` in ``flow/platform.tcl``, in
the tree, global-route and swap stages), because the repair swapped buffers at
the root of the partition's gated tree to SLVT and moved every register below
them 21 ps ahead (runs/fifth_pass_trials.rst). The share of SLVT cells is
checked against the specification's 25% at each level on the final database
by ``scripts/design_figures.tcl`` (Timing and physical checks).

Constraints
-----------

Each level has one SDC per mode, ``constraints/<level>.func.sdc`` and
``constraints/<level>.shift.sdc``, arranged by clock and interface. Times are
in ps and loads in fF. ``core_clk`` has a period of 1,111 ps in ``func`` and
10,000 ps in ``shift``. ``ring_clk`` has 10,000 ps in both. The uncertainty is
33 ps for setup and 10 ps for hold, and cells and nets are derated by 5% early
and late. The kit gives the register file a typical view only (0.7 V, 25 C,
218 ps from clock to output, 50 ps setup and hold). Its slow and fast views
are generated from it by ``scripts/regfile_views.py``, which scales every
delay and check by the median ratio of the kit's LVT flops' clock-to-output
delays between the corners (1.433 at SS, 0.740 at FF; their 5th and 95th
percentiles lie 4% from the median) and every transition by that of their
output transitions. The macro is derated by 10% early and late on its delays,
and by 10% upward on its setup and hold in both analyses, which covers the
5% of the kit's cells and the spread of the ratios. Its clock-to-output is
then 344 ps late at SS and 145 ps early at FF, and its setup and hold 79 ps
at SS and 41 ps at FF. These figures rest on a typical-only model and are
estimates.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF, except in the
sessions that write the partition's timing views, where the driver is left out
because ``write_timing_model`` would add it to every arc. The model's checks
at the ports are single values taken with a sharp edge and without the
derates, and the model sets no slew limit at its pins, so ``flow/views.tcl``
gives every input pin the kit's 320 ps limit. Without it the top's repair and
sign-off let 670 partition pins of the seventh pass's trial top reach up to
2.8 ns of slew (runs/flat_timing_join.rst).

Port delays count from the mean clock arrival at the registers through
``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``. Every minimum delay is
0.

.. list-table:: Port budgets at the top, ``func``
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``pc_*``
     - ``core_clk``
     - 445 ps
   * - ``cmd_*``, ``res_*``
     - ``core_clk``
     - 555 ps
   * - ``bus_in``, ``bus_out``
     - ``core_clk``
     - 500 ps
   * - ``ring_*``
     - ``ring_clk``
     - 4,000 ps
   * - ``scan_*``
     - chain clock
     - 40% of the period
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - asynchronous, 1,111 ps at most

In ``shift`` every port has 40% of the 10 ns period, 4,000 ps.

Partition budgets
~~~~~~~~~~~~~~~~~

A pseudo-channel pin of the partition lies 8 um below the top's north edge,
straight under its own top pin, so a ``pc_*`` path at the top adds one port
buffer and 8 um of wire to the partition's path. The buffer takes about 25 ps
at SS and the wire about 5 ps. The top's registers are balanced against the
partition's clock insertion read from its views, and a further 5 ps covers
the residual offset between the two levels' mean arrivals. The partition's
budget is therefore 445 + 25 + 5 + 5 = 480 ps. The placed top measures
477.1 ps at the partition pin of ``pc_req_ready``.

The south ports (``issue_*``, ``done_*``, ``red_*``, ``slide_*`` and the core
reset) run between a register in the top's south strip and a register within
a few microns of the partition pin. Of the 1,111 - 33 = 1,078 ps, the top takes
700 ps, which covers its clock-to-output, up to about 400 um of buffered wire
along the south strip and the broadcast fan-out. The partition keeps 378 ps
for a port buffer, its clock-to-output or setup and the short wire to the pin.
The ring ports and the ring reset keep the top's 4,000 ps of the 10 ns
``ring_clk`` period on each side. Both resets come from the top's
synchronizers, so they are timed as inputs of their clock and their release
is checked at the partition's boundary registers.

.. list-table:: Port budgets at the partition, ``func``
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``pc_*``
     - ``core_clk``
     - 480 ps
   * - ``issue_*``, ``done_*``, ``red_*``, ``slide_*``, ``core_rst_n``
     - ``core_clk``
     - 700 ps
   * - ``ring_*``, ``ring_rst_n``
     - ``ring_clk``
     - 4,000 ps
   * - ``scan_*``
     - chain clock
     - 40% of the period

These budgets are also listed in ``signoff/pim_partition.toml``.

Exceptions
~~~~~~~~~~

``core_clk`` and ``ring_clk`` are unrelated. Each crossing is bounded by
``set_max_delay 1111 -ignore_clock_latency`` in both directions and has its
hold check removed by ``set_false_path -hold``. No clock groups and no full
false paths are used. At the top, both reset ports are bounded the same way,
since their assertion is asynchronous. The top also holds the partition pins
that the partition ties off, which its timing views cannot show, by case
analysis: bits 1:0 of every ``pc_req_addr`` carry the pseudo-channel number,
held at its tie-off values. Every flow session reads the SDC with
an unmatched ``get_*`` turned into an error, and the floorplan stage stops if
``check_setup`` reports anything.

Partition floorplan
-------------------

Outline
~~~~~~~

The placed partition of the frozen RTL, with scan flops and port buffers in,
had 13,330 um2 of cells, taps and macros. At 50% utilization the core needs
26,660 um2, and at 1:3 that is 94.3 um by 282.8 um, which gave a die of
95.04 um by 285.12 um. The reset fix of the operand queues (940 cells) and
the calibrated wire estimate, whose electrical repair buffers the longer
wires that it now sees, took placement to 13,847 um2, 52.1% of that core.
The specification's die-area goal of 27,600 um2 allows no core for 50% at
this size, so the die is now the largest outline within the goal on the
grids: 95.904 um by 287.28 um (27,551 um2). The width is a multiple of the
0.432 um pin grid and the height of the 2.16 um macro grid. The core stands
0.54 um inside the west and east edges and 1.08 um inside the north and south
edges, 94.824 um by 285.12 um (27,036 um2, 1,756 sites by 1,056 rows), and
the ninth pass's placement fills 51.1% of it (13,809 um2). The floorplan check holds
placement between 48% and 52%. The first outline, 90 um by 270 um, came from
the first synthesis at ``QUEUE_DEPTH`` 8 (11,798 um2) before scan flops, port
buffers and the restructured RTL, and the placed design filled 56% of its
core.

Register-file columns
~~~~~~~~~~~~~~~~~~~~~

The eight ``fakeregfile_64x64`` macros (8.36 um by 28 um) stand in two columns
of four, flush with the west and east core edges. Lanes 0 and 1 are in the
west column and lanes 2 and 3 in the east column, each lane's bank 0 above its
bank 1. The macros are found by their master and named by the lane and bank in
their instance path. A macro's pins are all on one edge, on M4, so the west
column is mirrored (``MY``) and the east column is not (``R0``), and both
columns face their pins to the interior. The top of each column lies 16.28 um
below the north core edge, which leaves the north band to the pseudo-channel
port registers. Macro origins are multiples of 2.16 um in y, which is a row
boundary and keeps every macro pin on an M4 track. The macros are 28.08 um
apart, so the columns reach from y = 157.68 um to y = 269.92 um.

Keep-outs and hold-buffer room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows stop 1.08 um from every macro. Each macro input needs room for about five
hold buffers. A macro has 142 inputs, which take 142 x 5 x 0.087 = 62 um2 of
``BUFx2`` cells, or 2.2 um of packed width along its 28 um pin edge. The lane
regions (below) reach the macros' pin edges and are filled to 70% at global
placement, which leaves 30% of that area free for them. No partial blockage
is drawn beside the pins, because global placement subtracts the blocked area
of every partial blockage from the capacity of every region, wherever it
lies. Strips of 4.32 um at 50% along both columns would take 491 um2 from each
lane region of 947 um2.

Lane, release and request regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read takes the macro's output (an estimated 344 ps at SS), the
forwarding select against the lane's return buffer and the write into the
operand queue in one cycle. Each lane's read side is therefore held beside
its own two banks: its return buffer, its bank arbiters, its operand queues,
and the combinational cells of the lane that feed the operand queues' entry
registers, which the floorplan finds by tracing back from those registers to
the first register or macro. The lane's ALU, writeback queue and execute
controls are left free.

The release path runs from the return port registers at the north edge
through the completion tracker to the bank arbiters and the macros' address
pins, and the sequencer's issue logic reads and writes the tracker in the same
cycle. The release group (``u_return_port``, ``u_completion_tracker`` and
``u_sequencer``) is held under the north edge between the lane regions. The
request group (``u_req_path/g_channel*`` with the bank queues, the row-hit
pick and the request port registers, and ``u_req_path/u_crossbar``) is held
across the interior under the columns.

Each region is sized from the area that its cells take at global placement,
with scan flops in place of plain ones and a site of padding on each side, so
that they fill 70% of it. With the present RTL a lane region is 16.9 um wide
beside its two banks, the release box 42.2 um wide and 56.7 um tall, and the
request box 46.7 um tall under the columns.

After global placement every port buffer is moved onto its pin, so that a
pin carries one buffer input and the electrical repair drives the wire behind
it. Before that move, a ``pc_req_ready`` pin of the partition carried 17 fF
of wire to a buffer placed among its loads, which cost the top 67 ps.

Port buffers and repair buffers belong to no group, and the detailed placer
keeps such cells out of every region. Before detailed placement, each of them
that lies inside a region therefore joins that region's group. Each region is
one box, because global placement bounds a group by the box around all parts
of its region, while the detailed placer holds it to the parts themselves.

Pins
~~~~

The ``pc_*`` pins are on the north edge. Pseudo-channel ``c`` takes the
``c``-th quarter of the edge, with pseudo-channel 0 at the west, and within a
quarter the pin placer orders the pins by wire length. Every other pin is on
the south edge. ``core_clk`` and ``ring_clk`` sit within 2 um of the middle,
``ring_in_*`` and the scan pins in the west quarter and ``ring_out_*`` in the
east quarter, so that the ring runs from west to east through the row of
partitions. Pins use M3 and M5 on one-track spacing.

Partition power grid
--------------------

The standard-cell rows have M1 and M2 rails of 18 nm. M5 straps of 0.12 um run
north to south at a 4.32 um pitch, offset so that a pair of them stands just
outside each register-file column's halo. OpenROAD's static analysis joins a
register file's current to the rails beside its halo, and with the pairs
where the seventh pass had them the nearest whole pair stood 4 um east of the
west column: 6.75 mV there against 2.90 mV with the pairs moved, at the
analysis's own activity (runs/seventh_pass.rst). Each 8.36 um macro has a grid of its own
with M5 straps of 0.216 um at a 2.16 um pitch, so that four straps of each
supply cross it and join its M4 rails to the M6 straps. Up to the fourth pass
these straps were 0.12 um wide, and the vias over the register files carried
most of the partition's drop (4.41 mV); with sign-off's own IR script on a
rebuilt grid the wider straps gave 2.79 mV (runs/fifth_pass_trials.rst). With only the
core straps, two of each supply, the register files of lanes 2 and 3 dropped
6.3 mV (0.89%), and at a 1.08 um pitch the straps left no M5 track over the
macros, so that the global route overflowed along their south edge. The
macros' M4 rails are 0.096 um tall, four times the 0.024 um minimum width,
and the deck's rule M4.W.3 forbids every even multiple of it, so the M4 shape
of each M4-to-M5 via on a rail is grown to 0.120 um. M6 straps of 0.576 um
run east to west at a 2.7 um pitch and are the partition's supply pins, which
the top reaches from M7. The top feeds them from microbumps 55 um apart over
M7 straps that run north to south, so the current spreads east and west on
M6: with straps of 0.288 um at 5.4 um the top dropped 4.46%, and a trial with
four times that conductance read 1.30% (runs/fifth_pass.rst). Every supply pin of every instance is checked for a
net after the grid and after placement, and ``check_power_grid`` checks both
nets. The partition's share of the static drop is 0.5%.

Top floorplan
-------------

The partitions stand in one row, ``u_part0`` at the west, with their north
edges 8 um below the top's north edge. The partition origins and pitch are
multiples of 0.432 um, the least common multiple of the site width and the M3
and M5 pitches, so that the partitions' pins stay on the top's tracks. With a
95.904 um partition this gives a pitch of 107.568 um, channels of 11.664 um
between the partitions and at both ends. The die is then 872.208 um by
345.28 um (about 5:2), with a south strip of 50 um. Both figures follow from
the partition's abstract, which the floorplan reads. The channels carry a soft
blockage, so that only clock and repair buffers go there.

The north strip holds the pseudo-channel port buffers and the second bus
stage. The south strip holds the dispatcher, the reduction and slide
networks, the ring master, the reset synchronizers and the first bus stage.
No region is drawn there: the command pins at the middle of the south edge
and the broadcast to all eight partitions draw the dispatcher to the middle,
and the other units follow the partitions and pins they serve. Global
placement counts every blockage of the die against each region's own area,
so a dispatcher region beside the channel blockages was left with a negative
capacity and the placer diverged (GPL-0305). The ``pc_*`` pins of partition ``p`` and its
72 bits of ``bus_out`` are on the north edge over that partition, its 72 bits
of ``bus_in`` on the south edge under it. ``cmd_*`` and ``res_*`` are on the
south edge within 60 um of the middle, and the ring, clock, reset, scan enable
and scan input pins on the west edge, the scan pins beside the south strip
that holds the chains' flops. The scan outputs are on the east edge, also
beside the south strip,
where every chain through the partitions leaves ``u_part7``: on the west edge
their path from ``u_part7`` needed 930 ps against the 633 ps that the
functional mode's budget leaves (top placement of a85854f). North and south
pins use M5 and M7, east and west pins M4 and M6.

The core reset synchronizer is placed by the logic that it resets rather
than by its pin. After global placement ``flow/pim_top/reset_tree.tcl`` finds
the registers that take ``core_rst_n`` on their asynchronous reset, takes off
the buffers that the timing-driven placement put on the synchronized reset,
and moves both stages and their inverters to the centre of the cells that the
reset drives (beside the dispatcher, near the middle of the strip). The
partitions' ``core_rst_n`` pins leave that net for a tree of ``BUFx4`` cells
that halves evenly three times along a row 4.5 um under the partitions, with
one buffer under each pin and no wire longer than 100 um, so that the eight
boundary registers see the same delay. The rest of the fan-out is buffered by
the placement's electrical repair from the new site. The port stays on the
west edge with the other clock and reset pins, and its wire to the
synchronizer is on the asynchronous side, which the constraints bound to one
``core_clk`` period by a maximum delay. Placed at the west edge, the second
stage had a clock leaf far from it and its output crossed the strip to the
dispatcher, which set the seventh pass's worst setup (-96.3 ps at SS at
sign-off) and its port skew (132.3 ps). The ring reset synchronizer stays at
the west edge beside the ring master, whose 10 ns clock leaves it ample
margin.

Top power grid
--------------

The strips and channels have the partition's rails, M5 straps of 0.984 um at
a 4.32 um pitch and M6 straps of 0.544 um at a 2.7 um pitch, kept 0.54 um from
the partitions so that the south strip's top VDD rail gets its vias. M7
straps of 0.544 um run north to south over the whole die at a 2.7 um pitch,
join the partitions' M6 pins and are the top's supply pins, fed at the
microbump sites. Each partition draws about 100 mA through them. At a 10.8 um
pitch the drop was 8.64% on VDD and 12.71% on VSS, nearly all of it in the
spreading of each bump's current through the thin M7 and M6 straps, so the
pitch is a quarter of that. The straps leave about 22 of the 42 M7 tracks in
each pitch free, some 700 over each partition, for its 72 bus bits and the
pseudo-channel nets.

Each microbump lands on a pad of 16 um that meets every M7 strap of its supply
beneath it, so ``scripts/bump_sources.tcl`` gives sign-off feed points on each
of those straps at 4 um steps along the pad, in place of one point a bump. The V6 arrays are drawn at
a 0.34 um by 0.08 um cut pitch, because pdngen's own arrays break the V6
spacing rule. The top's share of the static drop is 1.5%.

The top's own cells draw their current in the strips and channels, where
only some of it finds a pad nearby. The south strip has no VSS bump, since
the VSS rows stand at multiples of 55 um, and of the nine channels only the
one between ``u_part6`` and ``u_part7`` and the east one lie partly under
a VDD pad. That current
runs north or south along the straps to the strips' M6 and the pads' straps.
M7 is at the widest width that the layer allows (0.544 um), and over the
partitions its pitch is held by the bus and the pseudo-channel nets, which
have no other layer there. The partitions obstruct M5 and M6, so these two
layers belong to the strips and channels alone: M5 at 0.984 um carries the
north-south current beside M7, and M6 at 0.544 um spreads it east and west.
That grid takes 47% of M5 and 40% of M6 there, and the first global route of
its tree stage found 1,666 congested grid cells against 174 with the old one,
which is open.
``scripts/power_drop.tcl`` estimates the drop with OpenROAD's solver at TT,
fed at the points of ``signoff/pim_top.power.toml`` and with each partition
drawing its own sign-off power, and prints the worst cell of each strip and
channel (runs/top_power_grid.rst). The solver joins a partition's current to
one column of its pins, so its figure for the partitions is a bound rather
than a map. ``make power-sources`` writes the feed points from the top's
grid.

Clocking plan
-------------

Each partition builds its own trees from its south-edge clock pins, one for
``core_clk`` and one for ``ring_clk``. The register-file clock pins are taken
off the macro tree and hung on the register tree, because the tree builder
otherwise clocks the macros well ahead of the flops. Each register file gets a
leaf buffer of its own beside its clock pins. Hung on the leaf net itself, the
pins sat 37 ps of wire from an overloaded leaf buffer, and the write data
missed its 50 ps hold requirement by 28 ps. The leaf buffers of the register
files whose nearest register leaves share a parent net hang on a branch buffer
of their own (``clkbuf_macro_branch_*``, the parent driver's cell, beside it),
driven from the net that drives the parent. Hung on the parent net itself, as
up to the fourth pass, two register files' buffers on a parent with 15 loads
made its register leaves the latest of the tree (port registers 61.1 ps after
the mean at sign-off); at the tree stage the branch buffers took the port
registers' offset from 95.7 to 52.2 ps (runs/fifth_pass_trials.rst). A
register that the tree builder hangs among the buffers of a branch net moves
to the nearest register leaf of its own root: ``slide_vd[0]`` sat at the far
end of a 67 um level-4 net and read 62 to 76 ps of clock slew at sign-off,
against 60 ps. The trees are routed on M4 to M6, the layers that their
estimate assumes. Clock gates are the
``ICGx1_ASAP7_75t_R`` cells of ``pim_clock_gate``, with ``scan_en`` on their
test pins.

At the top, the partitions' clock pins leave their nets before the tree
builder runs, so that it builds trees for the top's own registers and clock
gates only. ``flow/pim_top/trunk.tcl`` then builds a trunk for each clock
along the south strip, 3 um (``core_clk``) and 6 um (``ring_clk``) below the
partitions' bottom edge. From a buffer at the clock port it runs down the west
channel to that row and along the strip to its middle, where it splits into
two branches. One is the partition branch, which
halves evenly three times down to one buffer under each partition's clock pin,
so that every pin sees the same number of buffers and the same wire length.
The other drives the tree that the builder made for the top's registers. A
delay line goes into whichever branch is earlier, until the mean late arrival
at SS at the top's registers equals that at the partitions' registers within
5 ps. The partitions' share of that arrival is the pin arrival plus the mean
register latency that ``flow/views.tcl`` writes beside each timing view
(``pim_partition_<corner>.latency``). Each coarse step of the line is a
``BUFx12`` placed 100 um from the cell that feeds it, or back beside the
line's driver, so that its delay is a buffer and a run of wire, as in the
partition branches. A line of ``HB4xp67`` delay cells, whose delay grows
about 2.2 times from FF to SS against 1.4 times for the branches' buffered
wire, balanced the levels at SS but left the partitions' registers 85 to
99 ps behind the top's at FF, and the inputs that the top passes straight to
the partitions (``pc_req_ready``, ``pc_ret_*``) missed hold by up to 103 ps
(runs/fourth_pass_trials.rst). The trunk's buffers are ``BUFx12`` and drive
at most 100 um of wire each, and the top's clock nets are routed on M4 to
M7.

At the top, a leaf driver that the tree builder or its clock-net repair left
more than 30 um from the centre of the registers that it clocks moves to that
centre (``leaf_move_distance`` in ``flow/pim_top/closure.tcl``). The long wire
then runs to the driver's input on its parent net instead of to the register
pins, so the number of buffers stays and the arrival changes little, where a
leaf buffer added beside the far registers on the seventh pass made them 70 to
90 ps late. A register that is still more than 30 um from its driver joins the
nearest register leaf with as many buffers under the same root. Leaves that
clock a clock gate are neither moved nor joined: with them included, the tree
stage's hold repair stopped on RSZ-3009 at an enable net of the slide network
in two trials. The ring master's registers at the west edge had hung on
drivers 50 to 140 um from them, and the register clock pins over 60 ps at TT
on the calibrated clock wires went from 50 to 1 (runs/top_reset_and_leaves.rst).

Both the placement estimate and the global route's estimate undercount the
trunk's long wires. A delay step (a ``BUFx12`` and about 100 um of wire)
reads 60.6 ps on the placement estimate with the kit's M5 figures, 66.5 ps on
the global route's estimate and 97.0 ps extracted (fifth pass). The top's
tree stage therefore estimates clock wires at 0.033 kohm/um and 0.22 fF/um
(``trunk_clock_wire_rc``), which put the gap between the top's and the
partitions' mean arrivals within 2.8 ps of the extraction on the fifth pass.
The global-route stage does not balance the branches again, and it repairs no
hold at the top, because its estimate would show misses that the routed top
does not have. The ECO stage balances the branches again on the extracted
routed top, by moving delay cells out of the later branch or into the earlier
one by their extracted delays, repairs hold there and routes the changed nets
again (runs/sixth_pass.rst).

Every stage after the tree sets the wires' parasitics before it reads the
constraints, since the port budgets count from the register nearest the mean
clock arrival, which the constraints choose when they are read. Sign-off reads
its SPEF before its SDC in the same way.

The tree is routed on M5, so the flow estimates clock wires with that layer's
resistance rather than the platform's default. After the tree is built, the
constraints are read again so that the port budgets count from the mean clock
arrival at the registers.

Signal wires are estimated with per-layer figures fitted to the routed
extraction (``flow/rc_calibration.tcl``, generated by
``scripts/wire_rc_fit.py`` and read after the platform's ``setRC.tcl``). The
extraction puts 14 to 17% more capacitance on a routed micron than the
platform's figures, and the estimate's wires are within 4% of the routed
length on nets over 20 um. The fit raises the capacitance of M3 and M5 by
about 16 and 21% and leaves the resistances near the platform's, since the
detailed route's extra vias make up for its lower wire resistance. The vias
keep the platform's figures, because the extraction reads them from the
database. On the partition this took the global route's mean endpoint error
from -15.7 to +0.2 ps and the placement estimate's from -50.1 to +6.9 ps
(runs/wire_rc_calibration.rst). The worst endpoints still read about 18 ps
worse extracted than estimated on the global route. ``make
wire-rc-calibration`` fits the figures again from a routed partition, and
``make estimate-error`` reports both estimates' error with the platform's and
the calibrated figures.

Timing repair
-------------

Setup repair runs at the end of placement (sizing and pin
swaps only), after the tree and again on the global route. At the top the
placement's repair also sees the scan inputs, which the flow times at the
functional period, and it still took the seventh pass's functional worst
from -67.2 to -4.0 ps. With the
buffering moves enabled it made no progress in over ten minutes on the
partition, so it sizes cells, swaps pins and swaps thresholds, for a bounded
number of steps set in ``closure.tcl``. SLVT cells are withheld until then and
may enter only on failing paths. Hold repair follows, after the tree and
again on the global route (at the top, in the ECO stage instead), with a margin on top of the constraints' 10 ps hold
uncertainty (15 ps in the partition, whose hold read about 20 ps worse on the
global route than on the tree's placement estimate, 5 ps at the top), and may
use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform's
do-not-use list otherwise bars. The repair on the global route is what reaches
the register files' write data, whose hold requirement is 50 ps. It runs a
second time after the stage's last electrical repair, whose buffers sped up
paths that it had padded (the partition's hold fell from +14.6 to +1.7 ps
there on the seventh pass). The flow's constraints leave ``scan_en`` free, where the
functional mode of sign-off holds it at 0, so that hold repair also covers the
shift paths between neighbouring scan flops. Those links are short, and the
placement estimate's error on them is small, so each repair runs in two
passes (``flow/hold.tcl``): the scan inputs are held out of the first, with
the margin above, and repaired in the second to a margin of 3 ps
(``shift_hold_margin``). With the 15 ps margin on every link, the
partition's tree stage had inserted 6,927 hold cells, 5,468 of them straight
into a scan input; in two passes it inserted 731 (runs/eighth_pass.rst).

A clock gate whose enable comes from an input pin has little of the cycle,
since the input budget is counted from the registers' clock and the gate's
clock comes earlier, and its setup time grows with the enable's slew.
Placement moves the enable logic of such a gate (at most four cells between
the pin's buffer and the gate) to the gate, and puts the logic's other loads
behind a buffer there. On the eighth pass's tree stage the slide port's gate
then read +54.6 ps, against -0.97 ps on the seventh pass's routed partition.
Where the enable's cone is larger, shared with register-fed logic, a level
that sets ``enable_port_path_depth`` (the top) moves only the cells on the
paths from the pin's buffer, at most that many deep, whose other inputs come
from registers (runs/top_result_gate.rst).

Every stage from placement on reports the worst setup and hold slack of the
functional paths and of the scan paths apart, in its log and in
``build/<level>/<stage>_slack.txt`` (``place``, ``cts_tree``, ``cts``,
``grt``, and ``route`` and ``final`` in the ECO stage), with the number of
failing endpoints of each kind among the 5,000 worst of each path group. A
scan path starts at a scan port, or ends at a flop's scan or scan-enable
input, at a partition's scan pin or at a scan output. The run table gives both
figures. The repairs judge the scan paths at the functional period, because
sign-off's functional mode times them there as well: the ``SDFHx1`` setup
check on ``SI`` carries no condition on the enable, so holding ``scan_en``
at 0 leaves it in place, and the scan ports keep 40% of the functional period
as their budget in that mode (on the seventh pass's trial top the scan inputs
met it by 44 ps at SS). Shift mode gives every scan path a looser setup
budget at its 10 ns period (6 ns after the scan inputs' 4 ns, against
0.666 ns) and the same hold relation, so the functional figure bounds it, and
the flow does not time shift mode on its own.

Placement stitches the chains before any clock buffer exists, so most links
joined flops on different leaves of the tree, often one on a gated and one on
a free branch, and nearly every link then needed a hold buffer (14,005 in the
partition's first full pass). Once the tree stands,
``scripts/scan_restitch.tcl`` restitches every chain leaf by leaf. The leaves
of a clock domain are taken in serpentine bands by their centroid and the
flops of a leaf by nearest neighbour, and the order is cut into the domain's
chains with the same ports and lengths as before. Repeaters that carried only
the old links are removed, and the new links' slew and load are repaired at
the global route. The scan inputs meet their first flops only when the chains
are stitched, after the port buffers went in, so placement then gives each of
them a buffer at its pin, clamped into the core. The placement's electrical
repair runs until a pass inserts nothing, because a single pass left four of
the top's five scan-input wires unbuffered (runs/top_scan_inputs.rst).

The detailed route of the top ends at its 40th iteration
(``route_end_iteration`` in ``flow/pim_top/closure.tcl``): on the third pass the
router was down to one violation at the 39th iteration and spent its last 25
iterations, 41 minutes, without removing it. The partition keeps the router's
default of 64, and reached no violation on the third and fourth passes.

The global-route stage routes the whole level again from the start after
each of its repairs, since the partition's estimate after incremental routes
of the repaired nets read 93 ps worse than a new route of the same database.
It runs the electrical repair once more after its last timing repair,
because a route can move a repaired net to a slower layer (a 226 um run of a
top scan input on M2 reached 730 ps of slew on the third pass). The repair keeps a slew margin (``route_design_repair_arguments``):
30% at the top, 40% at the partition, whose pins over the limit at sign-off
read 1.3 to 1.5 times their global-route estimate on the sixth pass.

The ECO stage (``flow/eco.tcl``) works on the detailed route before fill and
reads back its own extraction. Its threshold swaps are on at both levels
(``eco_threshold_swaps`` in ``closure.tcl``): ``flow/eco_swaps.tcl`` runs the
swap repair in a session of its own on an extraction with grounded coupling,
only to write the list of swaps, and ``flow/eco.tcl`` applies the list to the
untouched routed database by plain master swaps. A swap keeps the footprint and
every wire, while a swap made inside the global router's incremental mode loses
its nets' wires when that mode ends, which is why the repair cannot run in the
stage's own session (runs/second_pass_eco.rst). Since no hold repair follows
the swaps, a swapped cell whose paths then have less than 5 ps of hold slack
(``eco_swap_hold_margin``) gets its old cell back and is kept out of the next
round of the repair, for up to three rounds, and so does a cell that the repair
changed to another size of the same footprint class, which a plain master swap
cannot take. The swaps may change the hold repair's delay cells too. The stage fails if a footprint
changes or any multi-pin net loses its wire. Its repair (``eco_repair``: port
buffers where a repair took them out, electrical repair on the extracted
wires, hold repair with delay cells, optional setup sizing, then a new route
of the changed nets with the other cells locked) is on at both levels. The top
also balances its trunk again there. The partition repairs electrical rules
and hold only (``eco_hold_only``), since a repair with setup sizing and port
buffers ran into millions of violations in its route's first iteration. The
electrical repair adds, after ``repair_design``, one buffer on each net whose
load pins are over the slew limit on the extracted parasitics, halfway between
the driver and those pins, since ``repair_design`` reads no parasitics in
this session. Ahead of the hold repair, a clock buffer whose registers see more
clock slew at SS than ``eco_clock_slew_limit`` (62 ps at both levels, against
sign-off's 60 ps at TT, since a leaf's wire sets that slew and it hardly
changes with the corner) moves to the centre of its load pins when it stands
``eco_clock_slew_distance`` (10 um) or more from it; a buffer that drives a
macro's clock pin stays. After the hold repair, a threshold-swap repair
(``eco_post_hold_swap_arguments``) may swap delay cells as well, and a second
hold repair follows it. The hold repair and the moves are judged on the routed
database's parasitics, which the new and moved nets do not have: on the
twelfth pass a new delay cell routed with 14.4 fF on its output, and shift
links behind a moved leaf's sibling, missed at sign-off (runs/twelfth_pass.rst).
The new route takes in the nets of the detailed route's last violations and
ends after iteration 20 (``eco_route_end_iteration``). A level may have it
route the violations that it leaves again, with every net whose port pin lies
within ``eco_drc_pin_distance`` of them (``eco_drc_rounds``); the partition
takes one round of those nets alone, which on the twelfth pass turned one
short into two, as a round with the 80 port nets near it turned one violation
into six on the eleventh. The stage then places the filler cells and writes the
final database, DEF and netlist.

Functional ECO
--------------

A functional change to the partition after it is routed goes in as an ECO on
the routed database, with the partition's pins, outline and abstract kept, so
the top is not rebuilt. ``make eco-function`` runs it for the revision that
``make eco-rtl`` writes to ``build/eco/rtl`` and puts everything under
``build/pim_partition_eco/``. The base partition's ``synth.v`` and
``final.odb`` must exist (``make gds views``). They are not a dependency of
the target, because any change to a shared flow file would then rebuild the
base.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - output
   * - synthesis of the revision
     - ``flow/synth.tcl``, unchanged
     - ``synth.v``
   * - both netlists flattened with the layout's separator
     - ``flow/eco_flatten.tcl``
     - ``pim_partition.json``, ``pim_partition_eco.json``
   * - comparison and patch
     - ``scripts/eco_cones.py``
     - ``eco_patch.txt``, ``eco_cones.log``
   * - patch, placement, route, fill
     - ``flow/eco_function.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``eco_function_counts.txt``
   * - final netlist against the revision
     - ``scripts/eco_cones.py --compare`` (``make eco-compare``)
     - ``final_compare.log``
   * - stream-out and views
     - ``scripts/write_gds.sh``, ``flow/views.tcl``
     - ``final.gds``, ``views/``

Only the modules whose RTL changed are mapped differently, but ABC maps each
of those anew, so their gate and net names do not match the base's and the
cones cannot be compared by name or by structure. Register, macro and port
names do match. The comparison therefore simulates both flattened netlists on
the same 1,024 random words, with every register output, macro output and
input port as a leaf that takes the same word in both. An endpoint (register
or macro input, output port) is changed when its word differs. The Liberty
functions of the cells give the gates' values.

The patch is found in three steps, each checked on the simulated words:

#. Named nets that exist in both netlists and differ are taken shallowest
   first. The revised gates that make such a net are copied down to functions
   that the base already has, and the new net then takes over, in the module
   where its gate sits, the loads of the base net nearest to it by the number
   of differing bits. A substitution is kept only if it settles changed
   endpoints and breaks none. Loads in child modules stay on the old net,
   which is how a counter keeps its own bit while the comparison that reads it
   moves.
#. Revised gates of new function that remain are tried in the same way,
   leaves first, for at most 3,000 simulations.
#. An endpoint that is still unsettled gets the revised netlist's whole cone,
   down to functions that the base has.

The patch lists new cells with their masters and connections, base pins that
move, and new or removed registers. A reference to an existing net names its
driver in the base netlist, with buffers after the root driver, and the stage
takes the first that the database still has. A buffer of the base netlist that
the layout took out is replaced by its loads.

``flow/eco_function.tcl`` opens the base's ``final.odb``, takes the filler
out and starts the incremental global route. It creates the new cells (named
as in the revised netlist, with a suffix where the name is taken) and their
nets, and moves each listed pin. The pin that moves is found by the net that it
reads, because the flow swaps like pins (an AO21's A1 and A2, for example). A
group of moving pins that is the whole load of a layout buffer moves as that
buffer's input, so the new net keeps the base net's buffering. The new gate that
now drives the moved loads takes the drive strength and flavour of the old
net's driver in the layout, because the synthesized gate is sized for the
unbuffered netlist (an INVx1 on a net of 104 pins added 404 ps in the trial,
runs/eco_function_trial.rst). A register input moves at the far end of a
single-load repeater chain, so hold buffers stay.
Logic that nothing reads any more is taken out. A new flop takes the scan twin
of its master, the clock leaf net and scan enable net of the nearest flop on
the same clock root, and a place in the chain of the nearest stitched flop,
ahead of the next scan input and behind the hold buffers of that link. A
removed flop leaves its chain joined around it.

New cells are placed at the centre of the cells that they connect. The
stage times the patched database on the base's extracted parasitics
(``views_SS.spef``, written by the base's ``make views`` from the same
``final.odb``), on which the changed nets keep only their pins' loads, and
repairs setup by sizing and threshold swaps on the new logic's fan-in and
fan-out cones alone, with every other cell held
(``eco_function_setup_repair_arguments``: a 15 ps margin for those nets, at
most 200 steps). Every cell that is neither new nor resized is locked around
``detailed_placement`` and released after it, so only new and resized cells
move. Every net that gained or lost a pin loses its wire
(``odb::dbWire_destroy``), and ``global_route -end_incremental`` and
``detailed_route`` route those nets again. The detailed router still runs its
pin access and first iteration over the whole partition, however few nets
changed. In the trial that took 13 minutes of pin access at four threads and
passed 10 GB at the start of the first iteration, so the stage needs the memory
of a full route's first iteration. The stage then checks antennas,
places the filler, connects the supplies and counts cells added, removed,
resized and moved against the base database, and nets routed again, into
``eco_function_counts.txt``. Timing is reported on the global route's
parasitic estimate, as in the ECO stage, with the paths through the new cells
in ``eco_function_new_paths.txt``. The GDS and the views are written as in the
base flow, with ``BUILD_DIR`` pointing the scripts at the ECO's folder.

The substitutions rest on random simulation. ``make eco-compare`` simulates
the final netlist and the revision's synthesized netlist on the same words
and compares every endpoint of the revision (scan outputs aside), and it
fails on a difference or on an endpoint that the layout lacks. ``make
eco-compare-fault`` runs it on the base's final netlist, which must fail.
Neither is a proof. The sign-off's ``equiv`` check on
``signoff/pim_partition_eco.toml`` proves the final netlist equal to the
revision's synthesized one. The steps for new and removed flops were tried only
on scratch patches (runs/eco_function_trial.rst).

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database and the level's
settings and prints one ``FLOORPLAN PASS`` or ``FLOORPLAN FAIL`` line for each
target. It fails if any target is missed. An item that cannot be judged on the
stage it reads is printed as ``FLOORPLAN SKIP`` with its reason.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - utilization
     - cells, taps and macros over the core between 48% and 52% (partition),
       with plain flops counted at the scan flop's size before the scan swap
   * - macro placement
     - every macro fixed, inside the core and clear of every other macro
   * - macro pin grid
     - every signal pin of a macro centred on a track of its layer
   * - macro keep-outs
     - no cell within 1.08 um of a macro
   * - macro orientation
     - the orientation set for the column, with the pin edge towards the
       interior
   * - pin sides
     - every pin on the edge that the settings give it
   * - routing layers
     - the flow's top layer, every pin and every supply wire within the
       specification's layer limit, supply pins on its supply layer
   * - supplies
     - every supply pin on a net, block pins on both supplies
   * - SLVT share
     - at most 25% of the logic cells, judged only after the clock tree, since
       the stages before it bar SLVT
   * - pseudo-channel order
     - every ``pc_*`` pin over its own slice of the north edge, pseudo-channel
       0 at the west (at the top, over its partition)
   * - placement groups
     - the release, request and lane groups exist and hold cells
   * - scan chains
     - each chain traced from its ``scan_out`` port back through ``QN``,
       ``SI`` and repeaters to its own ``scan_in`` port, with the length and
       clock of the chain table in Scan chains, section Chains, no inverter in
       its links, and every scan flop on exactly one chain

The chain item reads its lengths and clocks from that table, so the document
and the check cannot disagree unnoticed. A database from before the placement
stage's scan swap holds no scan flop. For it the check runs that stage's
``scan_swap`` and ``scan_stitch`` from ``scripts/scan.tcl`` in its own
session, after every other item, and never writes the result.

``make ci-flow`` builds the partition through the ``global_place`` stage,
runs the check on that database and on two failing cases, synthesizes the top
and runs the sign-off tool's early checks on both levels. The settings of
``tests/cases/floorplan_wrong_settings.tcl`` must fail the routing layers,
the macro orientation and the utilization. ``tests/cases/scan_broken_chain.tcl``,
sourced on the stitched chains through ``SCAN_EDIT``, must fail the scan chains
and no other item. ``make check-floorplan`` and ``make check-floorplan-fault``
run the same checks on the placed database.
