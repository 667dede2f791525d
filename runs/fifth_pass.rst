Fifth pass: both levels on the flow of 9d7fb9d and after, top RTL of 307d8d4
==========================================================================

A clean clone, built with ``THREADS=12`` in an empty build folder. The
partition ran ``make gds views LEVEL=pim_partition`` on ee3b36a (flow of
9d7fb9d: register-file clock branch buffers, clock-net drivers held from the
repairs, M5 straps of 0.216 um over the register files; partition RTL
unchanged since 83bf4bd) beside the top's synthesis; the clone was then moved
to 307d8d4, which changes only top files (the partition's stage checksums
stayed the same, so its views were kept), and the top ran ``make gds
LEVEL=pim_top`` beside the partition's sign-off (``signoff run -j 4``). The top's
sign-off followed with ``--record``.

Top RTL and flow changes of 307d8d4
-----------------------------------

The timed run's reports (runs/make_signoff.rst) and probes on its databases
decided three changes at the top.

**Reduction ALU.** The reduction network's level-2 paths were the top's worst
functional paths after placement (-86.3 ps at SS): the operation register fanned
out to the subtract select of 64 operand bits and the guard bits of the
72-bit add, about 270 ps of decode and buffers ahead of the carry, and each
element's compare waited for the carry. A first change that registered the
decoded subtract and sub-element controls a stage early (``pim_alu`` split into
a decode and a datapath) read -158.2 ps after placement in a scratch tree, with
the same 270 ps of buffers on the registered subtract, and was dropped. A
reduction never subtracts: ``pim_reduction_alu`` adds the operands as they are
and compares them in a tree of its own beside the add, and the operation only
selects the result. Trial placement in a scratch tree (3 threads, the
partition views of the timed run): worst functional setup -29.2 ps at the
``cmd_ready`` output, reduction level 2 -18.2 ps. Top bench 16 of 16, coverage
and mutants pass (``signoff run --only lock,design,bench,coverage,mutants``),
and ``scripts/transcript.sh`` matched the trial transcript cycle for cycle on
every run. The top synthesizes to 38,529 cells (41,998 with ``pim_alu``).

**Hold margin on the partitions' launches.** Sign-off of the timed run read
hold -33.7 ps at FF on 1,220 paths from the partitions' ``red_data`` into the
reduction queues; an OpenROAD session on its final database with sign-off's
parasitics read the same -33.67 ps. ``trunk_arrivals`` (flow/pim_top/trunk.tcl,
mean late arrivals at SS) read the partitions' registers 17 ps before the
top's on a new global route of its ``grt.odb`` and 27 ps after them on the
final database with sign-off's SS parasitics: 44 ps of drift between the
global route, where the hold repair had met these paths, and the routed
layout. The flow's SDC now gives the partitions' clock-to-output arcs an early
derate of 0.80 in the layout flow only (0.95 at sign-off), about 45 ps at FF.
The same probe read setup -43.7 ps at SS on paths from the partitions into the
dispatcher's ``slides_in_flight`` and the slide network's ``claimed``, so moving
the clocks against each other would trade one for the other.

**Slew margin.** The top's electrical repair on the global route now keeps 30%
of margin on slew (none before; 249 pins over the 320 ps limit at SS on the
timed run, 13 on the partition with 20%).

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place
     - -87.22
     - -23,199
     - not run
     - ``g_lane[2]`` writeback queue ``entry_data``; 56% utilization
   * - tree
     - -12.65
     - -60.8
     - +9.40
     - 62%
   * - global route
     - -16.99
     - -156.9
     - +7.88
     - 63%
   * - detailed route
     - -80.42
     - -8,927
     - +2.10
     - 0 violations, 49 minutes at 12 threads
   * - ECO (127 threshold swaps)
     - -17.67
     - -29.0
     - +2.10
     - flow's extraction; sign-off below

Sign-off (``signoff run -j 4 --record``, 35 minutes beside the top's flow;
runs/fifth_pass_signoff_partition.txt): SIGNOFF OPEN, 23 checks pass, DRC and
LVS clean. The clocks check passes now: port registers within 43.8 ps of the
mean at SS (41.9 ps TT, 39.9 ps FF; limit 55.6 ps, 57.2 ps on the timed run),
clock slew 35.4 ps. Hold +6.7 ps at FF (-0.9 ps on the timed run). Open: setup
-18.2 ps at SS on 4 endpoints, the ``pc_req_ready`` inputs into the clock-gate
enables of channel 2's bank queue; 9 pins over the 320 ps slew limit at SS
(worst 393.4 ps at ``place9837/A``); static drop 0.556% on VDD and 0.553% on VSS
against 0.5% (3.89 mV at ``clkbuf_macro_2``, 4.41 mV on the timed run with the
narrow straps). 88,705 placed cells, 62.8% of the core, 71.7 mW.

After placement the worst functional path is lane 2's operand select into its
writeback queue (-87.2 ps): the operand queue's registered ``take_second``
drives the 64-bit select through three buffers (210 ps) before the ALU.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place
     - -1,424.36 (-23.84 functional)
     - -2,106
     - not run
     - scan input of ``u_slide`` timed at the functional period with the
       enable free; functional worst ``bus_out[524]``
   * - tree
     - -933.76
     - -1,912
     - -122.95
     - 75% utilization
   * - global route
     - -110.10
     - -7,819
     - -173.28
     - no hold buffer: the hold repair stopped (below); 76%
   * - detailed route
     - not reported
     -
     -
     - 3 violations left at the 40th iteration (``route_end_iteration``),
       70 minutes at 12 threads: M3 shorts at y = 320 to 328 um, two of them
       between pseudo-channel port nets (``pc_ret_data[140]`` and
       ``pc_req_data[89]``, ``pc_ret_data[1665]`` and ``[1711]``)
   * - ECO (122 threshold swaps)
     - -137.47
     - -7,836
     - -176.82
     - flow's extraction; the worst setup is on paths from the partitions
       into ``u_slide/claimed`` and the dispatcher's ``slides_in_flight``
       (-43.7 ps on the timed run's sign-off)

The top reached GDS at 14:33, 2 h 36 min after its start (synthesis 11:57,
tree 12:14, global route 13:12, detailed route 14:22). The worse setup into
the top from the partitions and the worse hold into the partitions from the
top's ports both point to the top's registers clocked earlier against the
partitions' than on the timed run, where the rebalance took one delay cell
out instead of four; scripts/clock_figures.tcl on the final top (own checks, placement
estimate, SS) read the top's registers at a mean of 1,033.1 ps and the
partitions' at 1,310.9 ps: the top 277.9 ps early (147.3 ps at FF), where the
timed run read it 53.1 ps early. The rebalance at the global route had taken
four delay cells out on an estimate that put the top 165.4 ps late, after the
tree stage had balanced both within 1.2 ps; the global route's estimate of the
top's tree rose 303 ps over the tree stage's (169 ps on the timed run). The
30% slew margin's repair (753 buffers, 67 on the timed run) is not the cause:
the clock nets of the tree stage and the global route have the same drivers
but for the five delay cells that the rebalance took out (counted on both
databases). ``trunk_arrivals`` on the final database with sign-off's SS
parasitics read the top's registers at 1,128.4 ps and the partitions' at
1,316.8 ps: 188.4 ps early, where the global route's estimate expected 21.9
ps. The global route's estimate of the top's tree was 166 ps too slow here
(within 44 ps on the timed run), so a rebalance on it cannot be trusted at
this size; a rebalance on the extracted routed top, with a new route of the
few trunk nets that it changes, is the next candidate.
The same figures read port offsets of 132.4 ps at SS and 117.2 ps at FF
(limit 55.6 ps). Other own checks on the final netlists: SCAN FLUSH PASS,
NETLIST TRANSCRIPT PASS, DESIGN_FIGURES PASS (top SLVT 1.6% of 58,954 logic
cells, 75.6% utilization), RESET X FAIL as before, CLOCK_FIGURES PASS on the
partition.

A trial global route of the same tree stage with the flow of cb2f304 (47
clock-gate enable nets held from the hold repair; scratch tree, 2 threads)
ran its hold repair from 13:22 to 15:33 on the same 4,261 endpoints from
-225.7 ps without the RSZ-3009 stop, and without reporting a second
iteration; it was stopped then to leave the memory to the top's sign-off. The
hold on the enable nets removes the stop; the repair's run time on a top
whose registers sit 278 ps ahead of the partitions' is not solved by it, and
the rebalance comes first.

The trunk was balanced at the tree stage (top registers 1,149.6 ps, the
partitions' 1,148.4 ps, mean late arrivals at SS). On the global route's
estimate the top's registers moved to 1,452.9 ps and the partitions' to
1,287.5 ps (the timed run: 1,300.3 and 1,260.4), and the rebalance took four
delay cells out of the top's line (one on the timed run). The hold repair
then found 4,261 endpoints under its margin, worst -225.7 ps at
``u_part0/scan_in[4]`` and the pseudo-channel inputs into the partitions
(``pc_ret_tag``, ``pc_req_ready``; -146 ps at FF before the repair), whose
input delays count from the top's mean register arrival, which the removed
cells had moved earlier. After 45 minutes the repair stopped with RSZ-3009
(``insert_buffer failed on drvr_pin 'u_ring_master/_407_/Y'``, with RSZ-3015,
no loads specified) before inserting any buffer; the stage's catch let the
flow go on, so the routed top carries these hold misses into sign-off. The
net is ``u_ring_master/scratch_load``, whose only load is the ENA pin of
``u_scratch_gate``'s clock gate.

Static drop at the top
----------------------

Sign-off's IR script of the timed run (``ir/VDD.tcl``, its resistances and
feed points) was run on the timed run's grid-stage database with only the
eight partitions drawing their 71.7 mW: it read 4.46%, the full sign-off's
figure, so the partitions' current sets the top's drop. The worst node lies on
a partition between two bump columns: each bump feeds the M7 straps under its
16 um pad, and the current spreads sideways on the partition's M6 supply pins
(0.288 um at a 5.4 um pitch). Trials on that database:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
   * - as built (top M7 straps of 0.544 um at 2.7 um)
     - 4.46%
   * - M8 and M9 straps of 1.6 um at 10.8 um, fed on M9
     - 1.76%
   * - M8 and M9 straps of 2.0 um at 6.0 um, fed on M9
     - 0.96%
   * - partitions' M6 supply pins twice as wide (0.576 um)
     - 2.45%
   * - partitions' M6 supply pins at twice the density (2.7 um pitch)
     - 2.45%
   * - partitions' M6 supply pins 1.2 um wide
     - 1.30%

The requirements keep the top to M1 to M7, so the M8 and M9 grids are not
taken. Within M7, the lever is the partition's M6 grid: about 3.5 times its
conductance meets 1.5%, for example M6 straps of 0.544 um at a 2.7 um pitch,
which take about 45% of the partition's M6 tracks. That is a change of the
partition's grid for its next pass, to be judged on its routing.

Flat timing against the views
-----------------------------

The own flat timing (scripts/flat_timing.sh) read setup and hold about 100 ps
worse than sign-off with the partitions' views on the timed run. On the FF
hold path from ``u_part0/u_reduction_port/red_data[27]``, the flat session put
13.8 ps on the partition's first clock buffer (``clkbuf_0_core_clk``), and the
views' session (flow/views.tcl on the partition's final database) 67.0 ps:
the partition's clock port runs about 135 um inside the partition to that
buffer, and the flat session times that wire without the partition's
parasitics. ``report_parasitic_annotation`` in the flat session listed only
dummy clock loads and unconnected outputs among the partitions' unannotated
drivers, so the loss is on the nets that cross the partition's boundary,
where the top's and the partition's SPEF each hold one half of one flat net.
The flat session therefore leaves out the inner part of every port net: the
partitions' clocks arrive about 50 ps early at FF, which makes the paths that
the partitions launch look worse for hold and the paths into them worse for
setup, and the data ports lose delay too. Its figures bound nothing either
way; stitching the two halves of each port net is open.

Top sign-off
------------

``signoff run -j 12 signoff/pim_top.toml --record`` started on the routed top
at 14:33 and ended at 16:55 (runs/fifth_pass_signoff_top.txt): SIGNOFF FAIL,
20 checks pass; failed routing, drc, lvs and record (a stale pending row, now
removed; the figures are recorded in runs/signoff.csv); open ir (4.46% VDD,
4.38% VSS), slack, clocks (port skew 64.0 ps at SS, 276 of 1,370 over; clock
slew 154.8 ps at TT at 57 pins), electrical and levels. The checks: design, bench, coverage, mutants, size, structure, equiv, rtl,
gatesim, crossings, placement, parasitics, corners, power and sdc pass. lvs
fails on the 3 shorts of the detailed route. slack: setup -137.5 ps at SS (36
endpoints, ``u_part7/slide_out_valid`` into ``u_slide/claimed``), output setup
-103.8 ps (``pc_req_valid``), hold -125.9 ps at FF on 4,024 endpoints
(``pc_ret_data`` into the partitions), -179.2 ps at SS (``scan_in[4]`` into
``u_part0``). electrical: 27 slew pins at SS, worst 392.6 ps (249 and 537.9 ps
on the timed run, with no slew margin). drc fails on one rule that stock
blocks do not break, M4.W.3 (an M4 width that is an even multiple of the
minimum), with 2,450 markers in the 548 of 2,739 windows that the deck drew:
each is an edge of 0.096 um at y = 223.904 to 224.0 um, at many x in the
channels, which points to the M4 pads of the grid's via stacks from M2 to M5
(add_pdn_connect -layers {M2 M5}) rather than to routing; the timed run's
sign-off drew other windows and passed. Not yet checked on the GDS.
