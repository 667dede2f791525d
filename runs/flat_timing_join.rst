Flat timing of the seventh pass's pair: the joined port nets
============================================================

Flat timing of the seventh pass's trial top with its partition read setup
-459.6 ps at SS on ``issue_data[63]`` into ``u_part0``, with 1,224.9 ps from
the top buffer ``place21499`` to the output of the partition's hold buffer
``hold14285``. The partition's half of that net looked normal, so the join
of the two levels' parasitics was in doubt. The join is correct. The delay
comes from the top's layout, which leaves a 499 um unbuffered wire between the
buffer and four partition pins, and from the partition's timing view, which
hides the resulting slew from the top's own sign-off.

Both runs below read sign-off's netlists and SS and FF parasitics of the
seventh pass's trial top and of the seventh-pass partition, in the functional
mode only. The first is the run of runs/seventh_pass.rst, on the scripts of
6635bf9 and without views. Its joined SPEF was written again on 6635bf9 and is
byte-identical. The second ran on 9bc97c0 with the partition's final views
for the comparison::

   TOP_OUT=<top sign-off folder> PARTITION_OUT=<partition sign-off folder> \
   VIEWS_DIR=<partition views> OUT_DIR=<scratch> MODES=func CORNERS="SS FF" JOBS=1 \
     scripts/flat_timing.sh

The net
-------

The dispatcher's ``issue_data[63]`` reaches all eight partitions through two
top buffers. ``place21499`` was placed at (432.2, 47.3) um, under ``u_part4``,
and drives the pins of ``u_part0`` to ``u_part3`` at x = 55.1, 157.1, 259.0 and
361.0 um. Its route is 499 um long: 162.3 um on M2, 52.2 on M3, 53.3 on M4,
39.9 on M5, 172.3 on M6 and 19.3 on M7. With the platform's layer values this
is 16.3 kOhm and 88.1 fF, and the Elmore delay to the pin of ``u_part0``
computed by hand over the routed tree is 746 ps (14.8 kOhm on the path, 2.2 fF
at each pin). Sign-off's extraction has lower resistance on the same wires and
gives 669 ps.

.. list-table:: Parasitics of the net at SS, sign-off's extraction
   :header-rows: 1

   * - figure
     - partition SPEF (port net ``issue_data[63]``)
     - top SPEF (``net21499``)
     - joined SPEF
   * - resistors
     - 6
     - 164
     - 188
   * - resistance, total
     - 227.3 Ohm
     - 13,104.5 Ohm
     - 14,013.8 Ohm
   * - resistance, driver to ``u_part0``'s load
     - 227.3 Ohm (port to ``hold14285/A``)
     - 11,731 Ohm (to the partition pin)
     - 11,958 Ohm
   * - wire capacitance
     - 1.57 fF
     - 103.24 fF
     - 109.53 fF
   * - Elmore delay to ``u_part0``'s load
     - 0.15 ps
     - 668.9 ps
     - 716.7 ps

The Elmore delays were computed by hand from the resistor and capacitor lists,
with coupling capacitance grounded. The top's half alone gives 668.9 ps. The
join adds the four partition halves, 6.3 fF at the far ends of a path of
11.7 kOhm, which accounts for the remaining 47.8 ps. The two largest terms of
the top's half are 1,227 Ohm before 43.7 fF (53.7 ps) and 2,830 Ohm before
17.4 fF (49.3 ps).

Checked in both files and in the join:

- Units. Both SPEFs have ``*T_UNIT 1 NS``, ``*C_UNIT 1 PF`` and
  ``*R_UNIT 1 OHM``, with divider ``|`` and delimiter ``:``.
- Name maps. The partition's ``*77435`` is ``issue_data[63]``, whose port node
  is written by its plain name and whose load ``*173985:A`` is
  ``hold14285/A``. The top's ``*56788`` is ``net21499``, with the four
  partition pins on ``*75780`` to ``*75783``.
- Connections. The joined net has one driver and the four ``hold14285/A``
  pins in its ``*CONN``, no partition pin is left in it, and no node is
  duplicated.
- Shape. The joined net is a tree of 189 nodes and 188 resistors with every
  pin reached from the driver, and each partition half hangs from its own
  junction rather than in a chain.

Over all 8,471 joined nets the join gave trees with every node reached, and it
adds at most 73.7 ps of Elmore delay to any net. The largest joined delays
belong to the top's halves: 1,140 ps on ``net21546`` (``ring_rst_n`` to six
partitions, 1,105 ps from the top alone), then mostly the ``issue_data``
broadcast nets, at 490 to 717 ps.

Why the views pass it
---------------------

In ``sta`` with the partition's view at SS the same wire takes 581.0 ps to the
pin of ``u_part0``, with 1,736 ps of slew there, and the path passes with
+112.6 ps. The view's setup check at ``issue_data[63]`` is a single value
(-198.7 ps falling) that ``write_timing_model`` took with a sharp edge at the
port, and the view sets no slew limit at the pin, so neither the top's repair
nor its sign-off saw the slew. In the flat netlist the same edge reaches
``hold14285/A`` with 1,775 ps of slew, more than five times the last index of the
``HB4xp67`` tables (320 ps), and the cell's delay is extrapolated from them.
The flat figure is the right one, and the path fails by a wide margin whatever
the exact extrapolation.

This is a layout fault, not a fault of the join: the top's repair saw a
2.25 fF pin without a slew limit at the end of each long wire. Flat timing now
reports it directly. At SS 670 load pins of joined nets are over the 320 ps
limit, all inside the partitions (192 in ``u_part0``, 192 in ``u_part7``),
69 of them over 1 ns, and the worst is ``u_part7/hold14559/A`` at 2,770.7 ps.

Changes
-------

- ``scripts/flat_spef_stitch.py`` (5bdd2e5) converts the partition's values to
  the top's units, numbers the new nodes above the top's own, and fails when a
  pin or node of a joined net has no resistive path from its driver, since
  ``sta`` would time such a load with no wire delay. ``make
  flat-stitch-cases`` runs it on a hand-written pair in ``tests/cases``: a
  partition in femtofarads and kilohms joins as the same network, and one whose
  port net lacks its last resistor fails. The previous join accepted both, the
  second silently and the first with values a thousand times off. On this pair
  the new join gives the same Elmore delay to every pin of all 8,471 nets.
- ``scripts/flat_timing.tcl`` (9bc97c0) lists the load pins of joined nets
  over their slew limit, and ``scripts/flat_timing.sh`` fails on any of them.
- ``flow/views.tcl`` (2fb5640) gives every input pin of the partition's views
  the kit's 320 ps slew limit, which ``write_timing_model`` leaves out. Run
  at FF on the seventh-pass partition's final database, it wrote a view equal
  to that run's own except for the limit on all 538 input pins.
- Both SPEFs are read with ``-reduce``. The slacks are the same as with the
  full networks at both corners, and a session now peaks at 9.4 GiB, where
  a session reading the full networks had passed 12.9 GiB when it was
  stopped after 12 minutes.

Results
-------

Slack in ps, with the views' figures from the second run.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - check
     - flat, 6635bf9
     - flat, 9bc97c0
     - views
     - verdict
   * - SS
     - ``core_clk``
     - setup
     - -459.6
     - -459.6
     - -96.6
     - FAIL
   * - SS
     - ``core_clk``
     - hold
     - 10.1
     - 10.1
     - 11.3
     - pass
   * - SS
     - ``ring_clk``
     - setup
     - 902.2
     - 902.2
     - 926.5
     - pass
   * - SS
     - ``ring_clk``
     - hold
     - -93.5
     - -93.5
     - 32.8
     - FAIL
   * - FF
     - ``core_clk``
     - setup
     - -67.7
     - -67.7
     - 29.8
     - no verdict
   * - FF
     - ``core_clk``
     - hold
     - -26.6
     - -26.6
     - -0.5
     - FAIL
   * - FF
     - ``ring_clk``
     - setup
     - 1006.8
     - 1006.8
     - 1006.8
     - no verdict
   * - FF
     - ``ring_clk``
     - hold
     - -97.2
     - -97.2
     - -12.1
     - FAIL
   * - SS
     - joined loads over the slew limit
     -
     - not checked
     - 670 (worst -2,450.7)
     - 0
     - FAIL
   * - FF
     - joined loads over the slew limit
     -
     - not checked
     - 546 (worst -2,352.4)
     - 0
     - FAIL

The flat sessions took 832 s at SS and 941 s at FF, the view sessions about
one minute. The run ends ``FLAT_TIMING FAIL``, as before. From its log::

   func   SS        670    -2450.7      0       none FAIL    u_part7/hold14559/A
   func   FF        546    -2352.4      0       none FAIL    u_part7/hold14559/A

The views show no slew violation at the joined nets because their pins have
no limit. The setup figure at SS is the same because the join gives the same
networks, and it now comes with its cause.

Where the views and the flat netlist differ
-------------------------------------------

The setup gap at SS on ``issue_data[63]`` (-459.6 ps flat, +112.6 ps on the
view) is the hold buffer above. Timed on its own with a 1,775 ps edge at
the port, ``hold14285`` takes 624.8 ps falling (``report_dcalc``, a table
value extrapolated from the 320 ps row) instead of about 108 ps with a sharp
edge, so about 540 ps of the 572 ps gap is that cell after the 5% late
derate. The wire itself takes about 569 ps flat and 581 ps on the view.

The hold figures differ for three reasons, taken apart below on the two worst
flat paths at FF. Both start at a top input port, so they are port paths, and
neither runs between registers of the two levels.

.. list-table:: Hold at FF, flat against the view (ps)
   :header-rows: 1

   * - part
     - ``pc_req_ready[21]`` into ``u_part5``
     - ``ring_in_data[6]`` into ``u_ring_master``
   * - slack, flat
     - -26.6
     - -97.2
   * - slack, view
     - +7.4
     - -12.1
   * - port reference
     - -18.5 (735.5 against 754.0)
     - -85.1 (584.1 against 669.2)
   * - derates inside the partition
     - -20.0
     - none
   * - slew at the partition's clock pin (23 ps)
     - -3.2
     - none
   * - slew at the partition's data pin (13 ps)
     - +3.3
     - none
   * - top clock and data to the pins
     - +4.4 (remainder)
     - 0.0

Port reference. The top's constraints place every port delay at the mean
clock arrival of the registers that the session sees (``at_mean_arrival``).
In the view's session those are the top's registers only. In the flat
session the eight partitions' registers count too, 113,568 for ``core_clk``
and 960 for ``ring_clk``, and the partitions' ring registers are clocked well
ahead of the ring master, so the ``ring_clk`` input delays move 85.1 ps
earlier at FF (the mean at SS is 939.5 ps flat against 1,075.3 ps on the
view). Data path and capture clock of ``ring_in_data[6]`` are identical in
both sessions to 0.01 ps, so the whole of its difference is the reference.
Sign-off's own session put this reference at 683.1 ps and read +1.8 ps on
the path. The port budgets are the specification's and are signed off
against the top's registers, so the flat session's figures on port paths are
not the design's. The check does not yet separate them from the paths
between registers of the two levels.

Derates. The view's hold check at ``pc_req_ready[1]`` is 166.52 ps. The
partition timed alone on sign-off's FF parasitics, with the clock and the
input driven ideally as ``flow/views.tcl`` does, gives 280.00 ps of clock
latency to ``hit[0]``, 119.24 ps of data delay and 5.77 ps of hold time
without derates (166.53 ps), and 294.00 ps and 113.28 ps with the 1.05 and
0.95 derates. The view's hold check therefore carries no on-chip variation
inside the partition, which the flat session applies to every partition cell
and net.

Clock-port driver. The view is written with no driver on the partition's
pins, so its clock latency assumes a sharp edge at ``core_clk``. In the flat
netlist the top's leaf buffer brings a 23 ps edge, which adds 3.2 ps inside
the partition, and the 13 ps edge of the top's port buffer slows the data by
3.3 ps.

Not done
--------

The shift mode was not run. The worst flat hold between registers alone was
not measured, because the session for it was ended by the machine's out-of-memory
killer while another job's route held 31 GB. The partition-alone figures
above come from short ``sta`` sessions on sign-off's FF and SS parasitics
and the partition's joined-name netlist, not from the flow's extraction that
the views were written on. The top was not rebuilt, so the 670 slow partition
pins remain in this layout. The views now carry a 320 ps limit at every input
pin (2fb5640). The top timed on its SS view so edited shows 669 partition
pins over the limit, against none before, and the top's repair should buffer
these wires on its next build, which has not been run.
