Trials for the fourth pass: trunk delay line, hold-aware swaps, final electrical repair
=====================================================================================

These runs were made beside the third pass's top (runs/third_pass.rst), on
the RTL of 83bf4bd, in a scratch tree, each judged at the tree stage or on
the global route. Thread counts are given for each run.

Trunk delay line at the top
---------------------------

On the third pass's top the hold misses at FF were the inputs that the top
passes straight to the partitions: ``pc_req_ready`` (32 endpoints, worst
-103.5 ps), ``pc_ret_tag`` (142, -32.9 ps), ``pc_ret_valid`` (28, -19.6 ps)
and ``pc_ret_data`` (209, -4.5 ps), 419 endpoints in all after the global
route's hold repair. ``pc_req_ready`` had 20.7 to 46.8 ps of setup slack at SS
on the same pins, so no delay could close both.

The cause is the delay line that balances the trunk. The top's registers got
three ``HB4xp67`` delay cells (283 ps at SS) to match the partitions' branch,
whose delay is mostly buffered wire. The delay cells slow down about 2.2 times
from FF to SS, the branch about 1.4 times, so the two levels were balanced at
SS but not at FF. Mean clock arrivals on the global route (the mean of the
top's registers against each partition's clock pin plus the mean register
latency of the partition's views, 368.3 ps at SS and 237.0 ps at FF):

.. list-table::
   :header-rows: 1

   * - run
     - partitions behind the top at SS
     - at FF
     - hold at FF, endpoints
     - worst setup at SS (functional)
   * - third pass, ``HB4xp67`` line (flow of e78e778)
     - -8 to +11 ps
     - +85 to +99 ps
     - -94.7 ps, 419
     - -73.7 ps (``command_data``)
   * - coarse steps of ``BUFx12`` and 100 um of wire
     - +16 to +57 ps
     - +12 to +45 ps
     - -45.6 ps, 8
     - -83.6 ps (``cmd_ready``)
   * - the same, with the scan inputs buffered at placement
     - not measured
     - not measured
     - -33.9 ps
     - -101.9 ps (``command_data``)

Each coarse step of the line is now a ``BUFx12`` placed 100 um from the cell
that feeds it, or back beside the line's driver (``trunk_delay_place``), so
that a step is a buffer and a run of wire like the branches'. Steps alternate
between about 97 ps and 23 ps at SS, since only every other cell adds two runs
of wire. The tree stage balanced at 1,138.5 ps against 1,139.0 ps with five
steps in the top's line and two fine steps in the partitions'. The hold
violators fell from 419 to 8, all ``pc_req_ready``, and the global route's
hold repair inserted 15 buffers where it had inserted 1,652.
The partitions now differ by up to 41 ps among themselves on the global route
(``u_part4`` and ``u_part5`` latest), against 18 ps before, which is what is
left of the ``pc_req_ready`` misses. The functional setup at the dispatcher
moved by 10 to 28 ps between these runs, within the spread that a changed
placement gives there.

Final electrical repair on the global route
-------------------------------------------

The third pass's top had a 730.7 ps slew at the scan input of a dispatcher
flop: ``repair_design`` had buffered the wire from ``scan_in[10]``, but an
incremental route after the hold repair then took its last 226 um to M2. The
global-route stage now runs the electrical repair again after its last
incremental route. On the top it found 72 slew violations there (10 buffers);
on the third pass's partition tree (3 threads) it found 50 and inserted 74
buffers, and the stage read -55.9 ps (TNS -12.2 ns) against -48.0 ps (TNS
-7.7 ns) without it, hold unchanged at +13.2 ps.

Scan input buffers
------------------

The scan inputs meet their first flops only once the chains are stitched,
after ``buffer_ports``, so ``scan_in[2]`` of the partition reached sign-off
without a port buffer. Placement now inserts a buffer at the pin of every
input that still meets logic directly. On the top the new buffers on the
west-edge scan inputs were not taken up by ``repair_design`` in the same
stage (a ``BUFx2`` driving 119 fF, -859.1 ps on a scan path at placement),
though the global route's repair mended them: the scan paths left the list of
worst endpoints there.

Hold-aware threshold swaps
--------------------------

The third pass's ECO swaps took the partition's hold from +6.0 ps to
-11.2 ps. ``flow/eco_swaps.tcl`` now takes back every swap whose cell has
less than 5 ps of hold slack after the repair and keeps those cells out of
another round of the repair. On the third pass's routed partition (2
threads, one round, grounded coupling): 1,068 swaps, setup +2.7 ps and hold
-11.2 ps; 25 swaps taken back, setup -25.8 ps (TNS -52.6 ps) and hold +5.6 ps.
The rounds that follow were added after this run and have not run yet.

Partition runs that were stopped
--------------------------------

A hold margin of 25 ps in the partition (for the 24 ps by which the detailed
route moved the clock of ``issue_valid_q``) made the tree stage's repair find
16,427 endpoints and insert 4,317 hold buffers, 66% utilization, with hold at
-44.2 ps on the removal check of ``core_rst_n``. The margin went back to
15 ps, since the hold-aware swaps mend that endpoint.

A slide-input budget of 600 ps in place of 700 ps (the top delivers the slide
inputs within 522 ps of the partition's mean register arrival, and the slide
port's input clock gate missed setup by 29.8 ps at sign-off) changed the
timing-driven global placement: -100.6 ps after placement against -87.2 ps,
-37.6 ps after the tree, then -243.9 ps on the global route, where a 90 um net
into a register file's write data (``g_arbiter[0]/net22306``) took 520 um of
route, 234 um of it on M2, round the congested band at the register files. Its
detailed route was stopped, and the budget change was not taken.
