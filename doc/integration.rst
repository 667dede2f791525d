Integration notes
=================

``pim_top`` is delivered as a hardened block for the strip between the host
PHY (south) and the TSV field (north) of the HBM3 logic die. It contains eight
placed copies of the hardened ``pim_partition``. It comes in two revisions.
The base revision is the frozen RTL. The ECO revision adds the return priority
of the interface document (section Return priority at a lane's banks) as a
functional ECO on the base's routed partition, which keeps the partition's
pins, outline, abstract and clock tree, so the top is not rebuilt for it.

Nothing of either revision is signed off. The partition's latest sign-off
(seventh pass, outline 90 um by 270 um) and the top's (the seventh pass's
trial top, 827.0 um by 328.0 um) both end SIGNOFF FAIL. At the present
outline the partition's detailed route had not finished at this commit and
the top has not been built. Every figure below names the run
that made it. A figure from an older outline shows the order of magnitude
and must be measured again on the signed-off pair.

Hand-off views
--------------

``make handoff`` copies the hand-off into ``build/handoff/<revision>/<level>/``
from the flow's build folders and the sign-off runs, and writes a
``MANIFEST`` of MD5 sums with the source commit in each revision's folder. It
checks every input before it copies anything. A missing input is named on a
``handoff: missing`` line and the target ends with ``HANDOFF FAIL`` and copies
nothing.

.. list-table::
   :header-rows: 1

   * - file
     - from
     - levels
   * - ``final.odb``, ``final.gds`` (register files as black boxes)
     - ``build/<level>/`` (ECO: ``build/pim_partition_eco/``)
     - both
   * - ``<level>.v``, ``<level>.pg.v``
     - the sign-off run's ``layout/final.v`` and ``layout/final.pg.v``
     - both
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the sign-off run's ``parasitics/`` (the top's timing run when its
       sign-off is split)
     - both
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``constraints/``
     - both
   * - ``signoff_report.json``
     - the sign-off run's report, with its verdict
     - both
   * - ``pim_partition.lef``
     - the partition's abstract, written once from its grid stage
     - partition
   * - ``pim_partition_<corner>.lib``, ``pim_partition_<corner>.latency``
     - the partition's timing views at SS, TT and FF
     - partition
   * - ``eco_function.tcl``, ``return_priority.patch``,
       ``return_priority_bench.patch``
     - ``flow/``, ``eco/``, beside the ECO revision's level folders
     - ECO

The sign-off runs are read from ``build/signoff/pim_partition``,
``build/signoff/pim_top`` (``build/signoff/pim_top_timing`` for the
parasitics when ``SIGNOFF_TOP_SPLIT=1``) and
``build/signoff/pim_partition_eco``, the sign-off command's own folder for
``signoff/pim_partition_eco.toml``. The ECO revision has the partition level
only. Its abstract is the base's. Its top is the base top with the
``pim_partition`` cell of the GDS taken from the ECO partition, and no target
streams that GDS yet.

No full run of either revision existed on the machine where the target was
written, so ``make handoff`` failed there, naming 38 of its 47 inputs (everything but the constraints, the
ECO script and the patches). On a scratch build folder of empty stand-in files
it copied all 47 files with their manifests, and with one view removed it
failed on that file alone and copied nothing.

Pins and sides
--------------

The partitions stand in one row, ``u_part0`` at the west, at a pitch of
106.704 um with their north edges 8 um below the top's. The outlines below
are those of the flow's settings and the partition's abstract at this commit.
The top at this outline has not been built.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - pin layers
     - routing layers
   * - ``pim_partition``
     - 95.904
     - 287.28
     - M3, M5
     - M2 to M6
   * - ``pim_top``
     - 872.208
     - 345.28
     - M5, M7 (north, south), M4, M6 (east, west)
     - M2 to M7

.. list-table:: Top pins
   :header-rows: 1

   * - pins
     - side
     - place
   * - ``pc_*`` of pseudo-channels ``4p`` to ``4p+3``
     - north
     - over partition ``p``, pseudo-channel 0 at the west
   * - ``bus_out`` bits ``72p`` to ``72p+71``
     - north
     - over partition ``p``
   * - ``bus_in`` bits ``72p`` to ``72p+71``
     - south
     - under partition ``p``
   * - ``cmd_*``, ``res_*``
     - south
     - within 60 um of the middle
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - west
     -
   * - ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``scan_in``
     - west
     -
   * - ``scan_out``
     - east
     - where every chain through the partitions leaves ``u_part7``

.. list-table:: Partition pins
   :header-rows: 1

   * - pins
     - side
     - place
   * - ``pc_*``
     - north
     - pseudo-channel ``c`` over the ``c``-th quarter, 0 at the west
   * - ``core_clk``, ``ring_clk``
     - south
     - within 2 um of the middle
   * - ``ring_in_*``, ``scan_*``
     - south
     - west quarter
   * - ``ring_out_*``
     - south
     - east quarter
   * - every other pin
     - south
     -

Port budgets
------------

Each budget is the delay that the die may take outside the top, counted from
the mean clock arrival at the top's registers. Every minimum delay is 0. The
constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every output
with 4 fF. The uncertainty is 33 ps for setup and 10 ps for hold.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``pc_*``
     - ``core_clk`` (1,111 ps)
     - 445 ps
     - 4,000 ps
   * - ``cmd_*``, ``res_*``
     - ``core_clk``
     - 555 ps
     - 4,000 ps
   * - ``bus_in``, ``bus_out``
     - ``core_clk``
     - 500 ps
     - 4,000 ps
   * - ``ring_*``
     - ``ring_clk`` (10,000 ps)
     - 4,000 ps
     - 4,000 ps
   * - ``scan_in``, ``scan_out``, ``core_clk`` chains
     - ``core_clk`` (10,000 ps in ``shift``)
     - 445 ps
     - 4,000 ps
   * - ``scan_in``, ``scan_out``, ``ring_clk`` chain
     - ``ring_clk``
     - 4,000 ps
     - 4,000 ps
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - asynchronous, at most 1,111 ps to the synchronizer
     - the same

The partition's own budgets (480 ps on ``pc_*``, 700 ps on the south ports,
4,000 ps on the ring) are derived from these in the flow document (section
Partition budgets) and hold only inside the top.

Clock latencies and port offsets
--------------------------------

The port budgets count from the mean register arrival, so the die's clock
source must account for the insertion below. The figures come from
``scripts/clock_figures.tcl`` (mean of late and early arrivals, ``func``) and
from the partition's ``pim_partition_SS.latency`` view. The limits are the
specification's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
     - run
   * - partition, mean ``core_clk`` register latency at SS
     - 380.5 ps (335.4 ps in the tree-stage views)
     -
     - seventh pass, final views
   * - partition, port register skew
     - 44.8 ps
     - 55.6 ps
     - seventh pass, sign-off
   * - top, ``core_clk`` port register arrival at SS
     - 1,158.4 ps mean (1,129.0 to 1,322.8 ps)
     -
     - seventh pass trial top, sign-off's SS parasitics
   * - top, ``core_clk`` port offset
     - 132.5 ps
     - 55.6 ps
     - the same
   * - top, ``ring_clk`` port offset
     - 72.0 ps
     - 500 ps
     - the same
   * - top, partition registers after the top's (level offset)
     - 21.0 ps (partition mean 1,211.3 ps)
     - 5 ps
     - the same
   * - top, ``core_clk`` port offset
     - 29.8 ps
     - 55.6 ps
     - tree stage with the reset synchronizer moved and leaf drivers beside
       their registers (run record "Top: core reset synchronizer, clock
       leaves and scan paths apart"), calibrated wire estimate
   * - top, level offset
     - 20.4 ps
     - 5 ps
     - the same

The ECO revision keeps the base's clock tree. Its trial moved no cell, so its
clock figures are the base's, but none has been measured on it.

Power grid
----------

The top's supply pins are M7 straps of 0.544 um at a 2.7 um pitch that run
north to south over the whole die and join the partitions' supply pins, M6
straps of 0.576 um at a 2.7 um pitch that run east to west. Each rail is fed
from microbumps on a 55 um grid, with the VSS grid offset by half a pitch in
both directions. Each bump lands on a 16 um pad that meets every strap of its
supply beneath it.

Of the 2% static drop allowed per rail, 1.5% is the top's and 0.5% the
partition's. ``signoff/pim_top.power.toml`` gives sign-off the feed points
under each pad at 4 um steps: 90 VDD sites (2,112 points) and 75 VSS sites
(1,740 points). It was written by ``scripts/bump_sources.tcl`` from the top's
grid of the third pass's flow and must be written again from the grid of the
present outline before the top's drop means anything. No make target runs
that script.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - partition
     - 0.608%
     - 0.560%
     - 0.5%
     - seventh pass, sign-off
   * - top
     - 1.96%
     - 2.95%
     - 1.5%
     - seventh pass trial top, sign-off

Register-file model
-------------------

The eight ``fakeregfile_64x64`` macros of each partition are the platform's
abstract model. They have a LEF and a Liberty view at the typical corner only,
which the constraints derate by 10% at every corner, and no layout, so the GDS
holds them as black boxes and DRC and LVS check only their pins and the
metal around them. Their
simulation model is the project's own, and their power is the specification's
1.2 mW each. Every figure that rests on them is an estimate: timing at the
macro pins, power, the drop beside the register-file columns and the
partition's area. The die's register file must replace the model, and those
figures must then be measured again.

Pseudo-channel controllers
--------------------------

The controllers adjoin the north edge. They must meet the pseudo-channel
contract of the interface document: every read returns exactly
``READ_LATENCY`` cycles after its transfer, on every pseudo-channel alike.
``READ_LATENCY`` is 32 on this die. It is a parameter of ``pim_partition`` and
sets only the drain window after a core reset, so a controller with another
latency needs a partition built with that value. A controller that cannot
return a read in time (a row to open, a refresh) must hold ``pc_req_ready``
low instead. ``pc_req_ready`` arrives within the 445 ps budget and must not
depend on ``pc_req_valid`` of the same cycle.

Resets
------

``core_clk`` (900 MHz) and ``ring_clk`` (100 MHz) are unrelated, and the die
must not rely on any phase between them. Each domain has its own active-low
reset, which may be asserted at any time and is released through a two-stage
synchronizer in the top.

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``core_rst_n`` falls
     - ``cmd_ready``, ``res_valid`` and every ``pc_req_valid`` fall at once,
       returns are discarded and all commands, results and slots are dropped
   * - ``core_rst_n`` rises
     - the top leaves reset at the second or third ``core_clk`` edge and the
       partitions one edge later
   * - after the core reset
     - each partition holds ``pc_req_valid`` low and discards returns for
       ``READ_LATENCY`` + 4 cycles, commands are accepted from the first cycle
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` is low and ring words are dropped, the core domain
       runs on
   * - ``ring_rst_n`` rises
     - a ring word sampled at the edge after the top's release is served

Vector register contents are not reset and are unspecified until written.

Scan
----

``scan_en`` selects shift for every chain at once and must be held at 0 in
functional operation. No chain changes clock domain, so each chain is shifted
by its own clock, at 10 ns in ``shift``. The chains and their lengths are
given in Scan chains, section Chains (top column), counted on the synthesis at
``QUEUE_DEPTH`` 4. Chains 0 to 8 pass through ``u_part0`` to ``u_part7``, and
chains 9 to 13 hold the top's own flops. ``SDFHx1`` inverts at each stage, so
a chain of odd length delivers its bits inverted.

Open items
----------

Every item below is open for both revisions unless it names one. The rows of
``signoff/pending`` carry the full figures.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - sign-off at the present outline
     - the partition's routed pass has not finished and the top has not been
       built
   * - partition global route
     - 54 grid cells over capacity by one track (eighth pass)
   * - partition setup and clock slew
     - -1.8 ps at SS at one endpoint and 62.4 ps of clock slew at one pin
       (seventh pass, sign-off), both changed in the flow since and not yet
       through a routed pass
   * - partition drop
     - 0.608% on VDD against 0.5% (seventh pass, sign-off)
   * - top setup and hold
     - -96.3 ps at SS and -0.13 ps at FF (seventh pass trial top, sign-off)
   * - top clocks and slew pins
     - port skew 132.3 ps at SS, clock slew over 60 ps at 87 pins and 33
       pins over the 320 ps slew limit (the same run)
   * - top drop
     - 1.96% on VDD and 2.95% on VSS against 1.5% (the same run), on feed
       points of an older grid
   * - top macros and LVS
     - 5 shorts into the partitions from an abstract that stopped short of
       the partition's edges, since fixed and not yet through a routed top
   * - flat timing
     - setup -459.6 ps at SS on ``issue_data[63]`` into ``u_part0`` and 670
       partition pins over the slew limit (seventh pass pair, run record
       "Flat timing of the seventh pass's pair: the joined port nets")
   * - reset X check
     - passes up to the tree stage on the RTL of 6d111fc, not run on final
       netlists
   * - ECO revision
     - not signed off, its routed stage not run (run record "Functional ECO
       trial: return priority at three entries"), its top GDS not streamed
   * - bump feed points
     - written from the third pass's top grid, not from the present outline
   * - register files
     - abstract model, every figure resting on it an estimate

The design review leaves five questions open for the ECO revision (Design
review, section Open items).

.. list-table::
   :header-rows: 1

   * - item
     - decided by
     - question
   * - RP-4
     - customer
     - whether every ordinary register read of the partition waits while any
       lane holds three returns, as the RTL does, or only the reads of that
       lane
   * - RP-5
     - customer
     - whether the ECO revision's transcript is matched against the trial
       RTL with the patch applied, since one run differs from the trial's
       with the same results
   * - RP-6
     - customer
     - whether the four-cycle return-to-read target covers a dependent
       command's first read only or all four of its reads
   * - RP-12
     - integrator
     - whether the patch also rewrites the comment above the threshold
       compare in ``pim_lane.sv``
   * - RP-13
     - integrator
     - whether the ECO revision carries a read-only revision bit, or the
       revision is known only from the hand-off of each revision's databases
