``make signoff`` in steps: plan and estimates
=============================================

``make signoff`` took 6 h 52 min 50 s on its one timed run (flow of 1e59749,
``THREADS=12``, runs/make_signoff.rst). It built the partition to its final
views before the top started, and ran the top's sign-off as one run, after
which flat timing began. The target now starts the top on the partition's
abstract and tree-stage timing views, routes the partition while the top is
placed, and splits the top's sign-off into two runs side by side. Every check
of both sign-off configurations still runs. The plan below is estimated at
15 cores and 47 GB. The target has not yet run as a whole.

Partition abstract
------------------

The seventh pass routed its trial top against an abstract that
``write_abstract_lef -bloat_occupied_layers`` wrote from the partition's
tree stage, and signed it off with the one written from the final stage. The
bloat obstructs the bounding box of the shapes on every occupied layer. At the
tree stage that box is the core (x from 0.54 to 89.424 um), and after the
detailed route it reaches 0.025 to 89.591 um. The top's wires in the strips
between gave 5 shorts into the partitions (``lvs``), and ``macros`` found 12
differences between the two abstracts.

The abstract is now written by ``flow/abstract.tcl`` from the grid stage.
Every implant layer and every routing layer up to M6 is obstructed over the
whole outline, pins included. Pins come from the floorplan and the supply pins
from the grid's M6 straps, and neither moves afterwards. The same script was
run on the seventh pass's ``pdn.odb``, ``cts.odb`` and ``final.odb`` (an
outline of 90 x 270 um), and on the ``pdn.odb`` of a clean clone of c61b75c:

.. list-table::
   :header-rows: 1

   * - abstract
     - MD5
     - against the old final abstract
   * - grid stage, seventh pass
     - ``5b2912ce2ede0555e9b29ef481c86cc8``
     - the 12 obstruction rectangles differ (0 0 90 270 against
       0.025 0 89.591 270), and the 1,132 pins equal
   * - tree stage, seventh pass
     - ``5b2912ce2ede0555e9b29ef481c86cc8``
     - as above
   * - final stage, seventh pass
     - ``5b2912ce2ede0555e9b29ef481c86cc8``
     - as above
   * - grid stage, clean clone of c61b75c
     - ``5b2912ce2ede0555e9b29ef481c86cc8``
     - as above

The old bloat on the same two databases gave abstracts that differ in those
12 rectangles only (0.54 0 89.424 270 at the tree stage). The top's
obstruction therefore grows by 0.025 um at the partition's west edge and
0.409 um at its east edge against the final abstract, all within the
partition's outline.

``make abstract-access`` places one partition from the abstract in a small
outline, with a port for each of its 1,130 signal pins, the north ports
straight above their pins as at the top. It then runs the global route on M2
to M7 and the detailed router's ``pin_access`` (no detailed route):

.. list-table::
   :header-rows: 1

   * - abstract
     - global route
     - access points
     - pins without one
   * - new, any stage
     - 1,130 nets, no overflow
     - 4,859
     - 0
   * - old, final stage
     - 1,130 nets, no overflow
     - 4,859
     - 0
   * - new, pins moved 1 um under the obstruction
     - GRT-0116, congestion
     - not reached
     - ``ABSTRACT ACCESS FAIL``

The top's layout is now made with the abstract that its sign-off reads, so
``macros`` compares two equal files. Neither ``macros`` nor ``lvs`` of a top
built this way has run yet, and the rows ``pim_top:macros`` and
``pim_top:lvs`` stay until one has.

Steps
-----

Each step is a target of its own, started by ``make -j8`` once the steps
before it have ended, and writes its end time to ``build/signoff/times.txt``.
Each stage also writes its end time to ``build/LEVEL/times.txt``. The
detailed routes of both levels and the top's ECO stage hold
``build/route.lock``, since the partition's route peaks at 32.4 GB (timed
run), the top's at 19.7 GB (timed run) and the top's ECO route at 20.9 GB
(seventh pass). ``SIGNOFF_THREADS`` (11) is given to the partition's flow, the
top's route and ECO stage, and the larger sign-off run. ``SIDE_THREADS`` (4)
is given to the top's stages that run beside the partition's route and to the
partition's sign-off.

All minutes are estimates. Each names the run its figure comes from:
"timed" is runs/make_signoff.rst (12 threads), "seventh" is
runs/seventh_pass.rst and the stage logs of its trial top.

.. list-table::
   :header-rows: 1

   * - step
     - starts after
     - threads
     - minutes (estimate)
     - source
   * - partition synthesis, floorplan, grid, abstract
     - start
     - 11
     - 2
     - timed (2), with the abstract's 8 s measured here
   * - abstract access check
     - abstract
     - 11
     - 2, beside placement
     - 100 s, measured here
   * - partition placement, tree
     - grid
     - 11
     - 20
     - timed (13 and 7)
   * - partition tree-stage views, three corners side by side
     - tree
     - 11
     - 3
     - 46 s and 1.2 GB for SS on the seventh pass's ``cts.odb`` at 4
       threads, measured here (core_clk 335.4 ps, as that pass's views)
   * - top synthesis
     - start
     - 1
     - 1
     - timed
   * - top floorplan, grid, placement, tree, global route
     - tree-stage views
     - 4
     - 50
     - seventh, at 4 threads (4.3, 9.4, 14.5, 21.9)
   * - partition global route, detailed route
     - tree-stage views
     - 11
     - 68
     - timed (13 and 55 at 12 threads), seventh 53 at 10
   * - partition swaps, ECO, fill, GDS, final views
     - partition route
     - 11
     - 12
     - timed (9, and 7 for the views one after another)
   * - partition sign-off, whole (``-j 4``)
     - partition views
     - 4
     - 47
     - seventh (47), timed (44)
   * - top detailed route, after the partition's lock
     - top global route
     - 11
     - 72
     - timed (69 at 12 threads), seventh 88.6 at 8
   * - top swaps, ECO with trunk rebalance and route, GDS
     - top route, partition views
     - 11
     - 45
     - seventh (4.1, 39.7 at 10 threads, 1)
   * - own checks on the final databases
     - top GDS
     - 4
     - 20
     - not timed alone, it ran beside the top's sign-off on the timed run
   * - top sign-off, timing group and ``record`` (``-j 3``)
     - top GDS
     - 3
     - 82
     - seventh sign-off logs: 6 sessions of ``sta`` (16.7), 2 audits at
       SS (60.8), extraction and export (1.3)
   * - top sign-off, every other group (``-j 11``)
     - top GDS, partition sign-off
     - 11
     - 78
     - seventh sign-off logs: DRC ended 78 min after the start, and the
       OpenROAD sessions of these groups took 39.5
   * - flat timing, two sessions at a time
     - the second sign-off run
     - 2
     - 18
     - timed (18)

The critical path runs through the partition's tree stage, its route, the
top's route, the top's ECO stage, the larger sign-off run and flat timing.

.. list-table::
   :header-rows: 1

   * - event
     - time (h:mm, estimate)
   * - partition tree-stage views, the top starts
     - 0:25
   * - top global route ends, the top waits for the lock
     - 1:15
   * - partition route ends, the top's route starts
     - 1:33
   * - partition sign-off ends
     - 2:32
   * - top route ends
     - 2:45
   * - top GDS, both sign-off runs start
     - 3:30
   * - second run ends, flat timing starts
     - 4:48
   * - timing run ends
     - 4:52
   * - flat timing ends
     - 5:06

The estimate is 5 h 06 min, against 6 h 53 min on the timed run. The larger
gains are the top's start at 0:25 instead of 1:45, and the top's sign-off in
about 1 h 36 min including flat timing instead of 2 h 35 min.

Top sign-off in two runs
------------------------

The sign-off command runs its checks side by side, but lets an OpenROAD
session on a database run beside another only while its memory estimate (22
times the database's size, with 60 times for itself) fits 80% of the machine.
The top's ``final.odb`` holds 2.1 million instances, most of them fill, and
was 605 MB on the seventh pass, so its 32 OpenROAD sessions ran one after
another, 119.4 of the 132.6 minutes of that sign-off. The timing group's
sessions take 79 of those minutes, the two audits at SS alone 60.8.

With ``SIGNOFF_TOP_SPLIT=1`` the top's sign-off runs as ``signoff run
--only timing,record`` (``build/signoff/pim_top_timing``) beside ``signoff
run --only function,logic,layout,decks,project`` (``build/signoff/pim_top``).
Every check runs in one of them, and ``record`` in both, each on its own
figures. Each run ends with ``SIGNOFF PARTIAL``, so the split gives no
verdict, and ``make signoff`` runs the top's sign-off whole by default (about
2 h 15 min, then flat timing), which puts the estimate near 6 h 05 min (3:30 + 2:15 + 0:18 of flat timing). The
split serves a quicker look at a trial. Flat timing reads the parasitics of
the timing run, which writes them in its first minutes, and starts when the
second run ends.

Memory
------

.. list-table::
   :header-rows: 1

   * - period (estimate)
     - runs side by side
     - memory
   * - 0:25 to 1:33
     - partition global and detailed route, and the top's floorplan to
       global route at 4 threads
     - 32.4 GB peak for the route (timed). The top's sessions were not
       measured. The seventh pass ran its floorplan to tree stage beside the
       partition's route.
   * - 1:33 to 2:45
     - top detailed route, and the partition's ECO, views and sign-off
     - 19.7 GB for the route (timed). The partition's sign-off ran beside
       the top's route on the timed run.
   * - 2:45 to 3:30
     - top ECO stage alone
     - 20.9 GB (seventh)
   * - 3:30 to 5:06
     - two top sign-off runs, own checks, then flat timing beside the timing
       run
     - Not measured. The whole run and the own checks fitted beside each
       other on the timed run, whose largest process was the partition's
       route. The split adds one OpenROAD session at a time on the top's
       database.

What was run
------------

The abstract script on the four databases above, and ``make
abstract-access`` with the new abstract, the old final one and the one with
buried pins, at 4 threads. On a clean clone of c61b75c, ``make
abstract-access`` ran synthesis, floorplan, grid, abstract and both access
runs in 4 min 5 s.

``flow/views.tcl`` with ``VIEW_STAGE=cts`` wrote the SS and FF views to
``build/pim_partition/views_cts/`` from the seventh pass's ``cts.odb``, and
an OpenROAD session of the top with ``PARTITION_TIMING`` set read the
abstract from ``views/``, the Liberty views from ``views_cts/`` and the
trunk's latency (335.4 ps) from there.

The Makefile was tested with ``make -n signoff`` and with stub tools in a
scratch copy of the tree (not kept in the repository): each stub sleeps for
its step's estimate scaled to seconds and writes the files of its stage. The
stub run kept the order above, started the top's floorplan on
``build/pim_partition/views_cts``, gave the top's ECO stage the final views,
held the top's route until the partition's had ended, and ran the two
sign-off runs side by side. A second ``make signoff`` reran only the sign-off
runs and the own checks. A stub that fails the partition's route stopped the
target with exit 2 before the top's route. No real flow was started.

Not yet known: the memory of the two sign-off runs side by side, the top's
route time at 11 threads, and the time of the sign-off run without the timing
group when it does not share the machine's cores with the timing sessions.
