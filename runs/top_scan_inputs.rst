Top scan inputs at placement
============================

The top's placement left the wires from its scan inputs to the first flop of
each chain unbuffered (``scan_in[12]``: 141 fF and 4.1 ns of slew on the
seventh pass's trial top), and a second ``repair_design`` on the saved
placement buffered them. Both runs below are the top at the outline of 95.04 x 285.12 um partitions
(865.296 x 343.12 um), with the partition's abstract built in this clone
(``make abstract LEVEL=pim_partition``) and the eighth pass's final timing
views in ``build/pim_partition/views_cts``, run by ``make place LEVEL=pim_top
THREADS=4 PARTITION_SCHEDULED=1``. The base is the flow of fd34fd4 with the
clock-trace limit of 929bff8.

Cause
-----

The placement stage runs ``repair_design`` once, after the chains are stitched
and the scan inputs get their port buffers. A copy of the stage that stopped
there and printed the slew at each chain's first ``SI`` pin before and after
the repair showed that the repair left four of the five nets alone, although
the port buffers were in its list of drivers and their nets were estimated:

.. code-block:: text

   diag before scan_in[11] driver port_buffer_727831218 PLACED listed 1 : {u_reduction/g_partial\[3\].u_queue.entries\[32\]$_DFF_P_/SI 4148 loads 2}
   diag after  scan_in[11] driver port_buffer_727831218 PLACED listed 1 : {u_reduction/g_partial\[3\].u_queue.entries\[32\]$_DFF_P_/SI 4148 loads 2}
   diag second scan_in[11] driver port_buffer_727831218 PLACED listed 1 : {wire32585/A 57 loads 2}

A second ``repair_design`` in the same session buffered all five. The first
pass had repaired only ``scan_in[10]``. Those port buffers had been inserted
at the pin itself, which is outside the core rows (the pins stood at
x = 0.04 um and y = 342.2 um, above the core's 342.04 um). Why the first pass
skips such a driver was not traced into the tool's source, so the stage now
does both:

- the scan inputs' port buffers are placed at the pin clamped into the core,
  as the other port buffers already were;
- ``repair_design`` runs until a pass inserts no cell (at most four passes).

On the new run the first pass inserted 1,359 cells on 643 nets, the second 3
cells on 21 nets, and the third none (the 20 slew violations left are the
core reset synchronizer's inputs, which the repair does not touch, and a few
dispatcher gates under 340 ps). Fresh sessions on both placements found the
same: the base's placement has 18 slew violations that a new
``repair_design`` buffers, and they include all five scan input nets.

Where the chains start
----------------------

The scan pins had been placed by the pin placer anywhere on the west and east
edges, and stood at the north end of the west edge (y = 342 um), 300 um above
the south strip that holds nearly all of the top's flops. They are now held
to the south strip's height on both edges (``flow/pim_top/floorplan.tcl``),
beside the ends of the chains. The chains themselves are still cut from one
serpentine order of each clock's flops, and after the tree
``scan_restitch`` orders them again by clock leaf, so a chain's first flop
can still lie hundreds of micrometres along the strip.

.. list-table:: First flop of each top chain after placement
   :header-rows: 1

   * - chain
     - base: pin to first flop (um), slew at ``SI`` (ps)
     - new: pin to first flop (um), slew at ``SI`` (ps)
   * - ``scan_in[9]``
     - 438, 1,754
     - 145, 301
   * - ``scan_in[10]``
     - 711, 154 (buffered)
     - 429, 124
   * - ``scan_in[11]``
     - 651, 3,844
     - 349, 103
   * - ``scan_in[12]``
     - 405, 1,497
     - 144, 296
   * - ``scan_in[13]``
     - 304, 1,004
     - 8, 16

Distances are Manhattan from the pin to the flop's centre, the slew is the
placement estimate at SS, read by a short session on each ``place.odb``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - functional setup (ps)
     - scan setup (ps)
     - TNS (ps)
   * - base
     - place
     - -46.66 (``bus_out[86]``)
     - -1,077.67 (``u_reduction/g_partial[3].u_queue.entries[32]``)
     - -2,065.6
   * - new
     - place
     - -14.31 (``bus_out[429]``)
     - +3.59 (``scan_out[12]``)
     - -81.8

The new run also carries the grid and clock-gate changes of the same pass
(runs/top_power_grid.rst, runs/top_result_gate.rst), which do not touch
these nets. The setup repair that follows at placement no longer spends its
sizing on the scan inputs' port buffers, which the base had grown to
``BUFx16f`` and ``BUFx24`` to drive the unbuffered wires.

Not run or open
---------------

- The reason the first ``repair_design`` pass skips a driver placed outside
  the core was inferred from the two runs, not read in the tool. The repeated
  pass also runs in the partition's placement, whose flow was not rebuilt
  here.
- The tree stage's scan figures are in runs/top_result_gate.rst; the
  restitch there sets the chain order anew.
