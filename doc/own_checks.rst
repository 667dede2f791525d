Timing and physical checks
==========================

Three scripts measure what the sign-off command leaves out or counts at one
level only: the clock trees of both levels against the port registers and
against each other, the area and cell mix of each level, and timing across
the hierarchy with every partition copy as its own netlist. Each prints a short
table and ends with one line, ``NAME PASS`` or ``NAME FAIL``. A missing input,
a crash, a time-out or a report line that cannot be read fails the check, as
does a figure outside its limit.

.. list-table::
   :header-rows: 1

   * - script
     - last line
     - tool
   * - ``scripts/clock_figures.tcl``
     - ``CLOCK_FIGURES PASS``
     - ``openroad``
   * - ``scripts/design_figures.tcl``
     - ``DESIGN_FIGURES PASS``
     - ``openroad``
   * - ``scripts/flat_timing.sh`` with ``scripts/flat_timing.tcl``
     - ``FLAT_TIMING PASS``
     - ``sta``

Both ``openroad`` scripts are run from the repository root, one level at a
time::

   LEVEL=pim_partition STAGE=final openroad -no_init -exit scripts/clock_figures.tcl
   LEVEL=pim_top STAGE=final CORNER=FF openroad -no_init -exit scripts/clock_figures.tcl
   LEVEL=pim_top STAGE=place openroad -no_init -exit scripts/design_figures.tcl
   scripts/flat_timing.sh

.. list-table:: Environment
   :header-rows: 1

   * - variable
     - used by
     - default
     - meaning
   * - ``LEVEL``
     - both ``openroad`` scripts
     - none
     - ``pim_partition`` or ``pim_top``
   * - ``STAGE``
     - both ``openroad`` scripts
     - ``final`` for the clocks, ``place`` for the design
     - the database ``STAGE.odb`` that is read
   * - ``DB_DIR``
     - both ``openroad`` scripts
     - ``build/LEVEL``
     - the folder of that database
   * - ``CORNER``, ``MODE``
     - clock figures
     - ``SS``, ``func``
     - one corner and one mode a session
   * - ``SPEF``
     - clock figures
     - none
     - parasitics to read, else they are estimated from the placement
   * - ``OUT_DIR``
     - clock figures, flat timing
     - ``build/checks/LEVEL``, ``build/checks/flat``
     - where the figures and reports are written
   * - ``PARTITION_LATENCY``
     - clock figures of the top
     - ``build/pim_partition/views/pim_partition_CORNER.latency``
     - the partition's mean register arrival from its clock pin, as its
       views carry it
   * - ``TOP_OUT``, ``PARTITION_OUT``
     - flat timing
     - ``build/signoff/pim_top``, ``build/signoff/pim_partition``
     - the sign-off output folders with ``layout/final.v`` and
       ``parasitics/CORNER.spef``; ``make flat-timing`` gives the top's
       timing run, ``build/signoff/pim_top_timing``, when the top's
       sign-off is split
   * - ``TOP_NETLIST``, ``PARTITION_NETLIST``
     - flat timing
     - ``layout/final.v`` of the folders above
     - netlists to use instead
   * - ``NO_SPEF``
     - flat timing
     - ``0``
     - ``1`` times without parasitics, for netlists written before routing
   * - ``VIEWS_DIR``
     - flat timing
     - none
     - the partition's Liberty views, for the comparison with the top timed
       on them
   * - ``CORNERS``, ``MODES``
     - flat timing
     - ``SS FF``, ``func shift``
     - the sessions to run
   * - ``JOBS``, ``TIME_LIMIT``
     - flat timing
     - ``2``, ``3600``
     - sessions at once, and seconds allowed to each

Clock figures
-------------

The database is read at one corner with the level's constraints of the mode,
the clocks are propagated, and the port delays are placed at the mean arrival
as in the flow after the tree. Without ``SPEF`` the parasitics are estimated
from the placement with the platform's wire values. For every clock the script gives the count and
the least, mean and greatest arrival at three groups of clock pins, and their
skew, which is the greatest less the least arrival. The arrival at a pin is
the midpoint of its early and late arrival of the rising edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
   * - port registers
     - flops whose ``D`` is reached from an input port, or whose output reaches
       an output port, through combinational cells only
   * - all registers
     - every flop, without the clock gates and the macros
   * - macro pins
     - the register-file clock pins in the partition, and the partitions'
       clock pins at the top

.. list-table:: Limits
   :header-rows: 1

   * - figure
     - limit
   * - port offset, the greatest distance of a port register from the mean of
       all registers
     - 5% of the clock's period or 30 ps, whichever is larger
   * - level offset, at the top for ``core_clk``: the mean arrival at the
       partitions' clock pins plus the partition's latency from its views,
       less the top's mean register arrival
     - 5 ps in ``func``
   * - flops on one clock net
     - at most 200, else no tree is taken to be built and the check fails
   * - clocked registers without an arrival
     - none

The 5 ps is the offset between the two levels' mean arrivals that the
partition's port budgets allow (*Implementation flow*, section Partition
budgets). The partition's latency is the one that its views give at the
same corner (flow/views.tcl), measured from its clock pin with no driving
cell, as the top's timing reads it. The partition's own figures are not used,
because they include the driving cell that its constraints put on the clock
port (about 90 ps at SS on the seventh pass: 472.0 against 380.5 ps), where
the top drives the pin from a trunk buffer beside it. Every copy of the partition is taken to have the same
insertion delay, which holds while all eight are placed unmirrored.

Design figures
--------------

The script reads only the database, so it serves at any stage. Standard cells
are all instances other than macros and fillers. Logic cells are those of
class ``CORE``, which leaves out taps and end caps.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - utilization, cells and macros
     - standard-cell and macro area over the core area
   * - utilization of the open area
     - standard-cell area over the core area less macros, macro halos and full
       placement blockages
   * - SLVT logic cells
     - share of logic cells with an SLVT master, at most 25%
   * - flops
     - logic cells whose master is sequential
   * - buffers added, by name
     - buffers and inverters whose leaf name is a word and a number, or begins
       with ``clkbuf_``, ``clkload`` or ``delaybuf_``, counted by that word
       (``input``, ``output``, ``place``, ``wire``, ``hold`` and so on)

Synthesis names its cells with a leading underscore or after the register they
drive, so it adds nothing to the buffer count. Partial and soft blockages are
counted apart and not subtracted. Only the SLVT share has a limit here, since
the utilization windows are held by ``scripts/check_floorplan.tcl``.

Flat timing
-----------

Each session of ``sta`` reads one corner's cell libraries and the register
file's, the partition's netlist and the top's, and links ``pim_top`` with all
eight ``u_part`` instances as the partition's netlist. It reads the partition's
SPEF once for each copy with ``-path u_partN``, then the top's own, and then
the top's constraints of the mode with the clocks propagated. The script fails
if any partition instance is left a leaf cell. It reports the worst setup and
hold slack of every capture clock, and writes the ten worst endpoints of each
clock with their full paths to ``OUT_DIR/flat/MODE_CORNER/``.

A net that crosses a partition's boundary has one half in each level's SPEF,
and both halves annotate the same driver, so ``scripts/flat_spef_stitch.py``
first joins them in the top's SPEF. The partition's port node and the
partition pin in the top's net become one new node, the partition's nodes are
numbered above the top's, and its capacitances and resistances are converted
to the top's units. Coupling capacitance on the joined nets is grounded, as
``sta`` treats it. The join fails if a partition pin has no port net in the
partition's SPEF, if a partition net joins two ports, if a unit cannot be read,
or if any pin or node of a joined net has no resistive path from its driver,
since ``sta`` would time such a load with no wire delay.

Neither level's sign-off sees a joined net whole, and the partition's timing
view sets no slew limit at its pins, so each session also lists the load pins
of joined nets that exceed their slew limit (``slew_joined.txt``). One such
pin fails the check at any corner.

Every SPEF is read with ``-reduce``, so each network becomes the pi and Elmore
model that the delay calculator would make of it while it is read. On the
seventh pass's pair this gave the same slacks as the full networks, and a
session peaked at 9.4 GiB, where one without it had passed 12.9 GiB when it
was stopped (runs/flat_timing_join.rst).

Setup must be met at SS and hold at SS and FF. Setup at FF is printed without a
verdict. With ``VIEWS_DIR`` a second set of sessions times the top with the
partition's Liberty view at the same corner and mode, and the table gives the
difference of the two slacks, flat less view. The sessions run in the
background, ``JOBS`` at a time, and their run times are printed with the
table.

Before the sign-off outputs exist, ``scripts/flat_timing_netlist.tcl`` writes
a level's netlist from a database in the same form, without the cells that
have no signal pins::

   DATABASE=build/pim_top/place.odb NETLIST=build/checks/pim_top.v \
     openroad -no_init -exit scripts/flat_timing_netlist.tcl

Note that the top's constraints place the port delays at the mean arrival of
every register that the session sees, so in a flat session the partitions'
registers count in that mean. A netlist written from a database before routing
has no parasitics, and with ``NO_SPEF=1`` the wires are timed as ideal.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - clock figures
     - a placed database, before the tree
     - ``CLOCK_FIGURES FAIL``, every flop of a clock on one net
   * - design figures
     - a database changed by ``tests/cases/design_figures_slvt.tcl``, which
       moves every third logic cell to SLVT
     - ``DESIGN_FIGURES FAIL`` on the SLVT share
   * - flat timing
     - ``tests/cases/flat_timing_unlinked.v`` as both netlists
     - ``FLAT_TIMING FAIL``, the partitions remain leaf cells
   * - join of the parasitics (``make flat-stitch-cases``)
     - ``tests/cases/flat_spef_top.spef`` with the partition's port net of
       ``tests/cases/flat_spef_partition.spef`` less its last resistor,
       written by ``tests/cases/flat_spef_variants.py``
     - the join fails, the load pin has no resistive path from its driver
