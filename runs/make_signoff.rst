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
