Ninth pass: the partition on the calibrated wire estimate
=========================================================

The ninth pass is the first with the RTL of 6d111fc (operand-queue entries
cleared in reset) and the calibrated wire figures of
``flow/rc_calibration.tcl`` from placement on. It ran in a scratch clone of
256012a with ``THREADS=8`` (``make place``, ``make cts``, ``make grt``, then
``make route`` and ``make gds views``). A trial before it, on the eighth
pass's outline, tried three placement and tree changes at once and is kept
below because two of them were dropped on its figures.

Trial on the old outline
------------------------

The trial sized the release and request regions from their cells at the size
that global placement gives them (scan flops, one site of padding on each
side), turned on the placer's routability mode and moved every clock buffer
that drives only clock buffers to the centre of its loads.

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 188.05 (+1.25%)
   utilization 52.1% (13847 um2 of 26587 um2)
   FLOORPLAN FAIL utilization: 1 problems
   clock branch drivers moved to the centre of their loads: 48

Placement lengthened the wires by 4% (697,604 um against 669,962 um on the
eighth pass) and its first global route had 796 congested grid cells along
the register-file columns' south ends, against 54. Moving the upper levels
of the tree unbalanced its halves: the registers under the level-4 drivers
``clkbuf_4_0`` to ``clkbuf_4_7`` arrived at 501 to 518 ps and those under
``clkbuf_4_8`` to ``clkbuf_4_15`` at 465 to 475 ps, and the tree stage needed
2,954 hold cells. The routability mode and the region sizing were taken out
again, and the moves are now limited to the drivers of leaf buffers.

Outline
-------

Placement of 6d111fc on the calibrated estimate filled 13,847 um2, 52.1% of
the eighth pass's core, against the floorplan check's 48% to 52%. The reset
fix added 940 cells in synthesis (12,174 um2 of cells against 12,092), and
the placement's electrical repair, which now sees the longer calibrated
wires, inserted 1,812 and 621 buffers against 1,404 and 321. The
specification's die-area goal of 27,600 um2 leaves no core for 50% at this
size, so the die is now the largest outline on the pin and macro grids
within it, 95.904 um by 287.28 um (27,551 um2, core 27,036 um2). The top
follows at 872.208 um by 345.28 um (301,156 um2 against its goal of
306,000 um2).

.. code-block:: text

   utilization 51.1% (13809 um2 of 27036 um2)
   FLOORPLAN PASS utilization

Clock tree
----------

On the eighth pass the bank queues' port registers were clocked 60 to 80 ps
after the mean (sign-off's port skew 81.5 ps). Their leaf buffers hung on the
level-4 driver ``clkbuf_4_7__f_core_clk_regs``, which stood at y = 151 um
and drove 14 leaf buffers up to 81 um north of it. The inputs of the far ones
saw 200 ps of slew, and each of their stages took 129 ps at sign-off's SS
extraction. A clock buffer that drives only leaf buffers now moves to the
centre of its loads when its farthest load is more than 35 um away. On the
eighth pass's saved tree (``cts_tree.odb``, placement estimate,
``scripts/clock_figures.tcl``):

.. list-table::
   :header-rows: 1

   * - tree
     - moves
     - port offset (ps)
     - register skew (ps)
   * - as built
     - 0
     - 94.7
     - 125.8
   * - every level
     - 32
     - 46.9
     - 98.4
   * - last level only
     - 7
     - 66.1
     - 95.6

The every-level form read best there and unbalanced the trial's tree, as
above. On the ninth pass the last-level form moved 10 drivers, and the tree
stage reads a port offset of 73.1 ps (limit 55.6 ps). The late port
registers are the bank queues' ``open_valid``, ``hit`` and request-port
registers at 502 to 510 ps against a mean of 427.7 ps, all under the
level-3 driver ``clkbuf_3_3_0_core_clk_regs``. A trial on the saved tree that hung the six
latest leaf buffers one level higher made it worse and left 47 hold misses,
since the level-3 driver stands far from them. Its own count (44.6 ps
before, 66.3 ps after) used a mean that differs from
``scripts/clock_figures.tcl``'s, which was not traced, so only the direction
is taken from it.
Two tree builder options were tried on the ninth pass's placement, each
with the same last-level moves, and read at the tree stage before repair:

.. list-table::
   :header-rows: 1

   * - tree builder arguments added
     - port offset (ps)
     - register skew (ps)
   * - none (the pass)
     - 73.1
     - 130.7
   * - ``-balance_levels``
     - 73.1
     - 130.7
   * - ``-distance_between_buffers 30``
     - 65.8
     - 117.5

Neither brings the port registers within 55.6 ps, and neither was adopted.
The port skew stays open.

Hold cells
----------

The shift links' hold margin at the tree stage is now 8 ps (3 ps before),
and the ECO stage repairs hold alone on the routed database, with a 10 ps
margin, for what the route still leaves short.

.. list-table::
   :header-rows: 1

   * - run
     - tree stage hold cells
     - global route hold cells
   * - eighth pass (margin 3 ps)
     - 731 (108 + 623)
     - 100
   * - ninth pass (margin 8 ps)
     - 1,392 (370 + 1,022)
     - 105

Setup on the calibrated estimate
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - eighth pass, kit figures (ps)
     - ninth pass, calibrated (ps)
   * - place
     - -24.5 (TNS -839)
     - -109.5 (TNS -70,925)
   * - tree
     - -5.4
     - -76.3 (TNS -24,422)
   * - global route
     - -46.3
     - -130.1 (TNS -33,778)
   * - detailed route
     - -84.5 (flow's extraction)
     - see below

The calibrated estimate shows at placement what the eighth pass found only
after its detailed route. The worst global-route path reads a register
file's operand into an operand queue: from ``u_sequencer/data_elem[2]``
(58.5, 248.1 um) through lane 0's compare logic at y = 164 um, north to the
operand select at (8.0, 281.3 um) above the west column, and south again to
``u_operand_b.entry_data[47]`` at (9.9, 81.8 um). Two wire buffers on that
last leg take 158 and 173 ps. Lane 0's banks stand at the top of the west
column (y = 214 to 270 um) and its operand queues and ALU in the south half,
so each operand crosses about 170 um. This is the floorplan's structure, not
a repair's miss.

Global route
------------

The first global route of the ninth pass left 170 congested grid cells, and
the stage's last route 114, each one or two tracks over, between y = 150 and
175 um: under the columns' south ends (157.7 um) and at the request region's
south edge (168.4 um). The nets are the crossbar's repair buffers, the
lanes' register-file data and the south-edge ports. The detailed route was
started with them, as on the eighth pass, to measure the calibrated estimate
and the hold-only ECO stage on a routed database. It converged more slowly
than the eighth pass's, which ended clean after 11 iterations in 68 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40840.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 9433.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 7648.     (iteration 2, 61 minutes in, 33.1 GB)

It was stopped there, since with the ECO stage, the views and a sign-off of
about 50 minutes it could not have ended within the session, so neither the
hold-only ECO stage nor a sign-off ran on this pass. The pass is not signed
off.

Where the lanes sit
-------------------

Cell centroids of the ninth pass's placement (``place.odb``) put each lane's
datapath 100 um or more south of its register files: lane 0's logic and
writeback queue at y = 112 um against its banks at 214 to 270 um, lane 1's at
57 to 65 um against 157 to 214 um (lanes 2 and 3 alike in the east). The
sequencer sits at y = 246 um in the release region and the address
generator at 86 um. A trial that lowered both register-file columns by 44 um
(``macro_north_gap`` 60 um, the regions unchanged) read worse at placement,
-182.1 ps with a TNS of -118,079 ps against -109.5 and -70,925 ps, and was
dropped. Where the lanes, their banks and the release band stand against
each other is the open question for the next floorplan; no other
arrangement was tried.

Hold-only ECO stage
-------------------

The ECO stage of 256012a repairs hold alone on the routed database (delay
cells at a 10 ps margin, the changed cells' nets routed again). Since the
ninth pass was not routed, the stage ran on a copy of the eighth pass's
``route.odb``, with that pass's extraction and list of 214 threshold swaps
(``openroad -threads 8 flow/eco.tcl``, 33 minutes, peak 32.6 GB in the
detailed route):

.. code-block:: text

   slack by mode: route min scan -12.56 21 u_req_path/g_channel[1].u_bank_queue/held_valid[1]$_SDFF_PN0_/SI
   [INFO RSZ-0046] Found 677 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 660 new or resized cells
   eco: 1320 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The detailed route of the 1,320 nets ended clean after seven iterations,
where the full repair on the partition of 1fc247d (1,433 new or resized
cells) had met 2.55 million in its first iteration. The stage's own report after it is on the global route's
estimate (setup +98.7 ps, hold -24.5 ps) and is not a measure. A separate
session on the saved ``final.odb`` with the flow's extraction read:

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage (ps)
     - after the stage (ps)
   * - hold, worst, FF
     - -12.56 (16 shift links)
     - +2.71
   * - setup, worst, SS
     - -16.04 (slide port gate)
     - -22.40 (4 endpoints, a bank queue's ``pending_row``)

The hold cells fix the shift links and cost one bank-queue setup path
6.4 ps. Sign-off was not run on this database.
