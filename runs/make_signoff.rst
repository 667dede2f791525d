``make signoff`` as one timed run
=================================

``make signoff THREADS=12`` ran once from a clean clone of commit 1e59749
(RTL of 83bf4bd), with ``build/`` an empty folder, started at 02:08:48 UTC
under ``/usr/bin/time``. The machine has 15 cores and 47 GB. The target runs
the top's synthesis beside the partition's flow, the partition's sign-off
(``-j 4``) beside the top's flow, and the checks on the final databases beside
the top's sign-off; flat timing comes last. The times below are those that the
target wrote to ``build/signoff/times.txt`` and the stage logs' dates. Other
runs shared the machine for parts of it (the scratch-tree trials of
runs/fifth_pass_trials.rst, at 2 or 3 threads), which slowed the top's global
route and the partition's sign-off.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis, floorplan, grid
     - 2
     -
   * - placement (scan, port buffers)
     - 13
     - setup -87.22 ps, TNS -23,199 ps at SS
   * - clock tree and repair
     - 7
     - setup -44.27 ps, hold -7.86 ps
   * - global route and repair
     - 13
     - setup -41.25 ps, hold +4.33 ps, TNS -4,167 ps
   * - detailed route
     - 55
     - 13 iterations, 0 violations, 50 min in the router, 32.4 GB peak
   * - threshold swaps, ECO, fill, GDS
     - 9
     - 496 swaps kept, 6 taken back for hold or size
   * - timing views (one session a corner)
     - 7
     -
   * - sign-off (``-j 4``, beside the top's flow)
     - 44
     - SIGNOFF OPEN, 23 checks pass; ir, slack, clocks, electrical open

The partition reached its views at 03:54:06, 1 h 45 min after the start. Up
to the global route every figure equals the fourth pass's
(runs/fourth_pass_trials.rst), which used the same flow; the detailed route
came out otherwise, so that the swap repair chose 496 swaps instead of 660,
and sign-off read setup -19.2 ps (4 endpoints on the slide port's clock-gate
enable), hold -0.9 ps at FF on two shift paths, 13 slew pins (worst 349.6 ps),
a port skew of 57.2 ps and the same static drop of 0.63%
(runs/make_signoff_signoff_partition.txt). The router at 12 threads does not
repeat its result exactly.

Top
---

The top's synthesis ran beside the partition's flow (done at 02:09:18); its
floorplan started when the partition's views were written.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan, grid (with the partition's views)
     - 4
     -
   * - placement (scan, port buffers)
     - 10
     - setup -861.43 ps on the scan input of ``u_slide/g_source[3]``, which
       the flow times at the functional period; -87.0 ps on functional paths
       (``issue_data`` into ``u_part6``, the IOTA adders after the second
       broadcast stage; -86.3 ps in the reduction network's level-2 ALU)
   * - clock tree, trunk and repair
     - 12
     - setup -771.75 ps, hold -9.91 ps
   * - global route, trunk balance and repair
     - 45
     - setup -150.10 ps (scan input of ``u_dispatcher/g_slot[2]``), hold
       -24.74 ps, TNS -13,701 ps; slowed by the trials that shared the machine
   * - detailed route
     - 69
     - 15 iterations, 0 violations, 66 min in the router, 19.7 GB peak,
       1,035,702 um of wire and 731,459 vias
   * - threshold swaps, ECO, fill, GDS
     - 13
     - 988 swaps kept, 228 taken back for hold or size; setup -79.36 ps
       (``issue_data`` into ``u_part7``), hold -28.96 ps (``u_part6`` into the
       reduction queues) on the flow's own extraction; 203,340 um2, 76%

The top's GDS was written at 06:26:43, 4 h 18 min after the start. The route
ended clean at its 15th iteration, so the limit of 40 iterations of 1e59749
did not act; the third pass's route had left one short after 57.

Sign-off of the top and the own checks
--------------------------------------

The top's sign-off (``signoff run -j 12``) started at 06:26:47, with the
checks on the final databases (``make own-checks-layout``) beside it. Those
checks read: SCAN FLUSH PASS on both levels' final netlists, DESIGN_FIGURES
PASS (partition 92,961 cells, 63.2%, SLVT 3.9% of 89,678 logic cells; top
83,308 cells, 75.7% with the partitions, SLVT 4.8% of 61,435), NETLIST
TRANSCRIPT PASS (chain and release runs: return to dependent request 7
cycles, limit 8), RESET X FAIL as on every pass (doc/gate_checks.rst), and
CLOCK_FIGURES FAIL (placement estimate on the final databases: partition port
offset 94.4 ps at SS and 80.3 ps at FF; top port offset 84.1 ps at SS and
71.1 ps at FF, and the partitions' registers 53.1 ps after the top's at SS and
7.5 ps before them at FF).

The top's sign-off ended at 08:43:20 after 2 h 17 min: SIGNOFF FAIL, 21
checks pass (runs/make_signoff_signoff_top.txt). Its failures:

- ``routing`` and ``lvs`` failed only on their pending rows, which named the
  third pass's M3 short: this run's route has none, so the rows are removed.
- ``record`` failed on two figures against runs/signoff.csv, which holds the
  third pass's: cell area 8,302.3 against 8,600.7 um2 and hold -33.7 against
  -105.9 ps. The run had no ``--record``; the row ``pim_top:record`` stays
  until the next sign-off of the top records its figures.
- open: setup -79.4 ps at SS (110 endpoints, ``issue_data`` into ``u_part7``
  through the IOTA adders); hold -33.7 ps at FF (1,220 endpoints), -20.8 ps
  at TT and -14.4 ps at SS, on the partitions' ``red_data`` outputs into the
  reduction queues; 249 slew pins at SS (worst 537.9 ps); port skew 81.4 ps at
  SS (446 of 1,370 port registers over, the dispatcher's ``res_data``
  registers 82 ps before the mean) and 61.9 ps at TT; clock slew 174.6 ps at
  TT at 34 pins; static drop 4.46% and 4.38% as on the third pass; levels
  open with the partition.

Against the third pass the line of buffers and wire in the trunk took the
worst hold from -105.9 to -33.7 ps at FF and moved it from the inputs passed
to the partitions (``pc_req_ready``, ``pc_ret``) to the partitions' reduction
outputs; the port-register skew grew from one register over the limit to 446.
The global route's hold repair had started from -63.1 ps on 1,657 endpoints
and stopped at -24.7 ps after 13 buffers (RSZ-0064). A likely cause, from
reasoning and not yet checked on the paths: a buffer at a reduction queue's D
pin also delays that queue's setup-critical inputs, so the repair declines it;
buffers on the ``red_data`` nets at the partitions' pins would not.

Flat timing (``make flat-timing``) started when the top's sign-off ended and
read both levels' final netlists with sign-off's parasitics, one ``sta``
session a mode and corner, two at a time (8 to 10 minutes each). FLAT_TIMING
FAIL: setup -175.4 ps at SS into ``u_part7/issue_data_q`` (the IOTA adders'
path); hold -145.8 ps at SS and -130.0 ps at FF into the reduction network's
queues (``u_reduction/g_partial[*].u_queue.entries``), -82.7 ps at FF in
``shift``, -23.8 ps at FF on ``ring_clk``. The top's sign-off with the
partition's views read -33.7 ps at FF on the same reduction outputs and no
worse than -14.4 ps at SS on any path: the views and the flat netlist differ
by 100 ps or more there, which is not yet explained.

The target wrote ``end`` at 09:01:39. ``/usr/bin/time`` gave 6 h 52 min 50 s
of wall clock, exit status 0, and a largest resident set of 33.2 GB (the
partition's detailed route).
