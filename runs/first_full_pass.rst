First full pass of the restructured RTL
=======================================

The RTL of 83bf4bd (the cycle-exact restructure of d621914 and the ALU fix)
was taken through the flow at both levels: synthesis, floorplan, grid,
placement with scan, the clock tree with its repair, global routing, detailed
routing, GDS and the partition's views. The partition ran at six threads from
synthesis to the tree and at eight in detailed routing; the top ran at six
from the partition's tree-stage views, before the partition was routed. Stage
scripts are those of the commits named in each row.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - cells, flops
     - 76,504 cells, 14,292 flops (``QUEUE_DEPTH`` 4)
   * - placement
     - scan flops, chains
     - 14,282 scan flops in 8 ``core_clk`` chains of 1,771 or 1,770 and one
       ``ring_clk`` chain of 115; 8 synchronizer and 2 reset flops left out
   * - placement
     - utilization
     - 56% (cells over the core, macros included)
   * - placement
     - worst setup slack at SS
     - -252.7 ps at six threads; a second placement of the same inputs at
       eight threads gave -84.3 ps, TNS -17.0 ns. The tree was built on the
       six-thread placement.
   * - tree
     - setup and hold at SS and FF, placement estimate
     - -16.8 ps setup (TNS -0.7 ns after 721 repair steps, 1,549 cells
       resized, 1,106 of them threshold swaps); -3.3 ps hold
   * - tree
     - cells
     - 97,335 standard cells, 14,005 hold buffers, 323 clock buffers, 1,211
       dummy clock loads; 63.1% utilization; SLVT 1.6% of logic cells
   * - tree
     - insertion at the registers, SS / FF
     - ``core_clk`` 411 to 538 ps / 254 to 348 ps (skew 126 / 94 ps); port
       registers 81.7 / 66.0 ps from the mean, limit 55.6 ps, FAIL;
       ``ring_clk`` 141 to 155 / 80 to 86 ps
   * - global route
     - overflow
     - about 195 cells of the routing grid over capacity by 1 or 2 tracks
       after five extra iterations, at the register-file pin columns and the
       pin edges; -98 ps setup and -59 ps hold before its repair
   * - global route
     - after its repair (100 sizing steps; hold not repaired at this stage)
     - -97.0 ps setup, TNS -5.0 ns, -37.8 ps hold on the routed estimate;
       63% utilization

The tree stage of this run left the clock pin of one clock gate open
(``u_req_path/g_lane[3].u_addr_queue.g_entry[1]``), so 100 scan flops had no
clock. The scan flush on the tree-stage netlist found it ("100 scan flops have
no clock domain"). The database was repaired by connecting that pin to the
leaf of the root tree that feeds its neighbouring clock gates, and routing
went on from the repaired database. The tree stage now records every clock
pin before the tree and reconnects any that the tree builder leaves open
(commit 423f5d9).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - cells
     - 40,662 (RTL of 83bf4bd)
   * - placement
     - scan flops, chains
     - 8,199 scan flops in 4 ``core_clk`` chains of 2,029 (4,526 to
       6,108 um of wire) and one ``ring_clk`` chain of 83; 6 synchronizer and
       4 reset flops left out
   * - placement
     - utilization, worst setup at SS
     - 75%; -210.4 ps at a scan input of the reduction tree, -79.7 ps on
       functional paths, TNS -6.8 ns
   * - tree
     - insertion at the registers, SS
     - ``core_clk`` 1,143 to 1,749 ps (skew 606 ps); port registers 82.5 ps
       from the mean, limit 55.6 ps; ``ring_clk`` 712 to 854 ps
   * - tree
     - repair
     - -128.7 ps setup, -90.3 ps hold after 18,486 hold buffers; 76%
       utilization
   * - global route
     - overflow, slack
     - 2,651 grid cells over capacity; -159.6 ps setup, -176.6 ps hold on
       the routed estimate

The stock tree builder, given the eight partitions as sinks with their
insertion delays, spreads the top's registers over 606 ps. It places the
trunk around the partitions and balances with delay buffers deep in the
branches. The planned trunk along the south strip, with a branch to each
partition and one to the north strip, is not built yet, and it decides the
top's timing and its hold buffer count.

Gate-level checks on the tree-stage netlists
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - netlist transcript (``scripts/netlist_transcript.sh``, both netlists
       of the tree stage, the partition's with the repaired clock pin)
     - NETLIST TRANSCRIPT PASS: all twelve runs match the trial RTL cycle for
       cycle; return to dependent request 7 cycles in ``chain`` (184 links)
       and ``release`` (232 links), limit 8; 1,135 s
   * - scan flush, partition (repaired tree)
     - SCAN FLUSH PASS, nine chains (1,771 or 1,770 and 115 stages)
   * - scan flush, top (partitions as one stage per chain)
     - SCAN FLUSH PASS, fourteen chains
   * - reset X check (``scripts/reset_x_check.sh``)
     - RESET X FAIL: ``pc_req_addr`` of several pseudo-channels partly
       unknown at core cycles 248 and 249 after power-on, during the check's
       chained gather; the source of the unknown bits is not traced yet. The
       Verilator transcript of the same netlists passes, which points at a
       race between the kit's flop models in Icarus and the tree's
       zero-delay buffers rather than at the design; that is not shown yet.
       The earlier pass of this check was on placed netlists without a tree,
       whose ALU added to a constant.

Detailed routing
----------------

The partition's detailed routing (eight threads, from its ``grt`` database)
ended its first iteration with 41,972 violations after 42 minutes and its
second with 9,656 after another 39 (mostly end-of-line spacing on M2 and M3
and cut spacing on V3), using up to 31 GB. It was in its third iteration when
the session ended, so the partition has no routed database, GDS, final views
or sign-off run in this pass.

The top's detailed routing (seven threads, from its ``grt`` database) had
finished 80% of its first iteration after 46 minutes, with 21,124 violations
and 16 GB in use, when it was stopped: beside the partition's routing (27 GB)
it left the machine 3 GB, and it could not have finished within the session.
The top has no routed database, GDS or sign-off run in this pass.
