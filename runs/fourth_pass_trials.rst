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
The rounds that follow were added after this run; they ran on the partition
below.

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

Partition routed and signed off with the flow of 97b25c4
--------------------------------------------------------

The partition ran again from placement with the flow of 206df2d (placement
and tree at 6 threads, global route at 6, detailed route at 12) in the scratch
tree. Placement gave the third pass's -87.22 ps, the tree stage -44.3 ps and
-7.9 ps, and the global route -41.3 ps setup and +4.3 ps hold at FF (third
pass -48.0 ps and +13.2 ps). The detailed route went 44,042, 10,053, 8,450,
1,052, 318, 175, 112, 80, 71, 71, 46, 26, 26 and 0 violations in 52 minutes
(32.7 GB peak), with 843,511 um of wire and 1,102,174 vias.

The swap repair's first run on this route failed in ``flow/eco.tcl``: its
second round had put an ``INVx2`` in place of an ``INVx1`` (``_1875_``, on the
slide port's clock-gate enable) that the library gives the same footprint,
and a plain master swap cannot take a wider cell. Since 97b25c4 such changes
are taken back with the hold misses. The run then took back 2 swaps in its
first round and 5 in its second, kept 660, and the flow read -22.6 ps setup
(TNS -46.7 ps) and -0.2 ps hold. ``scripts/design_figures.tcl``: 92,961
standard cells (89,678 logic cells, 9,203 hold cells), 63.2% utilization with
the macros, SLVT 4.0%.

``signoff run signoff/pim_partition.toml -j 12 --record`` took 20 minutes
(runs/fourth_pass_signoff_partition.txt; the scratch tree has no lock to
compare):

.. code-block:: text

   SIGNOFF OPEN pim_partition (not signed off): 22 passed; open: ir, slack, clocks, electrical
   fail slew/func/SS: 18 pins over; worst place10317/A 0.3518 ns (at most 0.32)
   fail setup/func/SS: -0.021533 ns, slide_in_valid to u_slide_port.u_in_gate.u_icg/ENA; 3 of 29367
   fail drop/VDD: 0.62971 % (at most 0.5), 4.41 mV at g_lane[3].u_lane/g_bank[0].u_bank/u_macro
   fail port_skew/func/SS/core_clk: 0.061084 ns (at most 0.05555); 19 of 1242 port registers over

.. list-table::
   :header-rows: 1

   * - check
     - third pass (flow of f293e21)
     - fourth pass (flow of 97b25c4)
   * - setup at SS
     - -29.8 ps, 1 endpoint
     - -21.5 ps, 3 endpoints (the same clock-gate enable)
   * - hold
     - -8.0 ps at FF, -10.9 ps at SS
     - passes at every corner
   * - slew at SS
     - 70 pins over, worst 451.1 ps; ``scan_in[2]`` unbuffered
     - 18 pins over, worst 351.8 ps; every port buffered
   * - port skew at SS
     - 81.0 ps, 25 registers over
     - 61.1 ps, 19 registers over
   * - static drop
     - 0.63% / 0.63%
     - 0.63% / 0.63%

The top has not been built on this partition: its views differ from the
third pass's only by the threshold swaps, and the top's own changes of
206df2d are judged on trial global routes only.
