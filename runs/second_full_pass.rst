Second full pass of the frozen RTL
==================================

The RTL of 83bf4bd was taken through the flow again with the changes of
49779e8 to b9b8db0: scan chains restitched by clock leaf after the tree, HB
delay cells for hold repair, the top's clock trunk, constraints read after the
parasitics, and an ECO stage between the detailed route and fill. Each table
row names the flow it ran with where that differs. The partition ran at eight
threads from synthesis to the global route and at nine in detailed routing;
its final database, GDS, views and sign-off run are of the flow of 1fc247d.
The top was placed at five threads from the partition's tree-stage views
(``VIEW_STAGE=cts``); its first tree, global route and detailed route ran at
five and eight threads with the flow of 015266e, and its last tree and global
route at fourteen threads with the flow of b9b8db0 and the partition's final
views.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - synthesis
     - cells, flops
     - 76,504 cells, 14,292 flops (``QUEUE_DEPTH`` 4), 1 minute
   * - placement
     - setup at SS, utilization
     - -87.2 ps, TNS -23.2 ns; 56%; 15 minutes
   * - tree
     - scan links across clock nets
     - 12,322 of 14,273 before the restitch, 1,510 after it; chains of
       4,863 to 6,794 um of wire (2,100 to 3,168 um when stitched at
       placement)
   * - tree
     - repair
     - setup -47.0 ps after 1,732 resized cells (-181.4 ps before); 3,733
       hold buffers for 2,348 endpoints, hold +5.0 ps on the placement
       estimate (14,005 hold buffers in the first full pass)
   * - tree
     - insertion at the registers, SS (``scripts/clock_figures.tcl``)
     - ``core_clk`` 386.2 to 519.5 ps (skew 133.3 ps); port registers 89.0
       ps from the mean, limit 55.6 ps, FAIL; ``ring_clk`` 2.8 ps, pass
   * - global route
     - overflow, slack
     - 388 grid cells over capacity by one or two tracks, at the
       register-file pin columns near the middle of the partition and at
       the south pins; -64.6 ps setup and -39.8 ps hold after repair, 61%
       utilization, 7 minutes
   * - detailed route
     - violations by iteration
     - 41,119, 9,730, 8,095, 765, 239, 112, 92, 85, 84, 84, 17, 15, 11, 11,
       0; 836,687 um of wire, 1,059,015 vias; 54 minutes, 30.4 GB peak
   * - routed, extracted
     - setup and hold, SS and FF
     - +37.2 ps setup (TNS 0), -53.5 ps hold with 815 endpoints below zero
       before any repair on the routed database

The ECO stage was first run with its buffer repair on, on parasitics that were
extracted but never read back, so that its timing saw pin loads only (+37.2
ps setup, where sign-off found -110.6 ps). Its hold repair took the hold TNS
from -9.0 ns to -0.34 ns with 591 new or resized cells, and its incremental
route of the 1,166 touched nets then started the detailed route of every net
again: 2.5 million violations at 60% of the first iteration. That run was
stopped, and the buffer repair is off (``eco_repair`` 0).

A second ECO read its extraction back and swapped thresholds on failing setup
paths, on the assumption that a swap keeps every wire. It took setup at SS
from -110.6 ps to -29.8 ps (TNS -35.5 ns to -0.05 ns, 1,077 swaps), but
sign-off then found 2,741 nets without parasitics and the same 2,741 open in
its layout check, the nets of the swapped cells. The gain was not real, and
the swaps are off (``eco_threshold_swaps`` 0). The final partition is the
detailed route with filler.

The final partition has 87,057 standard cells (83,774 logic cells, 14,479
flops, 3,283 taps), 60.5% utilization of the core with its macros, 3.2% SLVT
logic cells, and 325,580 filler cells (``scripts/design_figures.tcl``).

Sign-off of the partition
-------------------------

``signoff run signoff/pim_partition.toml -j 6`` ran three times on the
partition's final database and GDS. The first run (fill only, 29 minutes)
failed structure on the eight tied pseudo-channel address bits and crossings
on three unlisted crossings, both now listed in the configuration. The
second ran on the swapped database and was stopped once it showed the opens.
The third ran on the final partition of 1fc247d (fill only, -j 5) and took
41 minutes, most of it in its routing check; its whole output is in
runs/second_full_pass_signoff_partition.txt.

.. code-block:: text

   PASS  size, structure, placement, grid, design, equiv, crossings, coverage, parasitics,
         corners, macros, bench, rtl, exceptions, constrained, sdc, power, gatesim, mutants
   FAIL  lvs          gds/wires: 12 wires, vias or pins of the database are missing from the GDS
   FAIL  electrical   slew/func/SS: 402 pins over; worst place9853/A 0.4615 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.11062 ns; 1097 of 29367 endpoints miss, by 35.46 ns in all
                      output_setup/func/SS: -0.059391 ns, u_sequencer/done_credit to done_credit
                      hold/func/FF: -0.03216 ns; 206 of 29367 endpoints miss, by 2.746 ns in all
   FAIL  clocks       port_skew/func/SS/core_clk: 0.083245 ns (at most 0.05555); 24 of 1242 over
                      slew/func/TT: 82.243 ps (at most 60); 67 of 14292 pins over
   FAIL  drc          rule/V1.M2.EN.2: 13529 of 'enclosure of V1 by M2 on one side : 5nm'
                      rule/M3.S.6: 1480, rule/M2.S.6: 330 (corner-to-corner spacing); 49 of 243 windows
   FAIL  ir           drop/VDD: 0.89314 % (at most 0.5), 6.25 mV at g_lane[3].u_lane/g_bank[1].u_bank/u_macro
   FAIL  routing      rules/Corner_Spacing/M3: 7528, M4: 3209, M2: 1561, M5: 83, M6: 4 in violations.txt
   ERROR record       runs/signoff.csv has no row for pim_partition
   N/A   lock (the run's checkout has no lock folder beside it), frozen, rebuilt, antenna,
         levels, goals, faults
   SIGNOFF FAIL pim_partition (not signed off): 19 passed; failed: routing, ir, drc, lvs,
         slack, clocks, electrical, record

The worst setup path runs from a return buffer's head register through the
lane's return logic and the sequencer into the completion tracker, and half
of its 1.14 ns of data delay is on long nets (a 40.6 fF fanout of 24, a 32.9
fF net ahead of a 158.6 ps gate). The 12 wires that the GDS lacks are short M2
segments that KLayout's DEF reader joins into a neighbouring path and drops,
with a warning for each; reading every wire as a joined path instead opened
2,741 nets. The DRC markers cluster around x = 45 um, y = 145 um, between the
register-file columns, where the global route was over capacity. Sign-off's
routing check finds the technology LEF's corner-spacing rules broken more
than 12,000 times, where the detailed router reported none. Each failure
is in signoff/pending with its figure.

Own checks on the final partition netlist (with the top's tree-stage
netlist around it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_flush.sh``
     - SCAN FLUSH PASS, nine chains
   * - ``scripts/netlist_transcript.sh``
     - NETLIST TRANSCRIPT PASS, twelve runs, return to dependent request 7
       cycles (limit 8); build 661 s, runs 22 s
   * - ``scripts/reset_x_check.sh``
     - RESET X FAIL, the four-state pessimism of the lane ALU
       (doc/gate_checks.rst); build 75 s, simulation 107 s
   * - ``scripts/design_figures.tcl``
     - DESIGN_FIGURES PASS, SLVT 3.2% of logic cells, 60.5% utilization

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - placement
     - setup at SS, utilization
     - -165.7 ps at a scan input (-67.1 ps on functional paths), TNS
       -5.8 ns; 75%
   * - tree
     - trunk balance at SS (placement estimate, M5 clock wires)
     - ``core_clk``: top registers 939.2 ps, partition registers 933.1 ps
       (932.1 to 934.2), seven delay cells on the top's branch;
       ``ring_clk``: 691.7 against 688.8 ps
   * - tree
     - scan links across clock nets, hold buffers
     - 6,599 of 8,194 before the restitch, 915 after it, 98 buffers on
       links over 25 um; 5,945 hold buffers (18,486 in the first full pass),
       hold -45.0 ps left at ``u_part0/pc_req_ready[3]``
   * - tree
     - insertion at the registers, SS (``scripts/clock_figures.tcl``, the
       platform's clock wire estimate)
     - ``core_clk`` registers 1,246.9 to 1,504.7 ps (skew 257.8 ps), port
       registers 182.9 ps from the mean, FAIL; partition clock pins 846.3 to
       850.8 ps
   * - global route
     - overflow, slack
     - 936 grid cells over capacity (2,651 in the first full pass);
       -171.3 ps setup, -80.5 ps hold; the trunk stayed balanced on the
       routed estimate (``core_clk`` 1,048.9 against 1,046.7 ps)

The top's global route still chose its port-budget reference register
before any parasitics were set, 356 ps after the mean arrival on the routed
estimate, and the -171.3 ps on the pseudo-channel inputs comes from that. The
stages now set the parasitics before they read the constraints (015266e), as
sign-off reads its SPEF before the SDC; the top's global route was not run
again with that change.

The top's detailed route (eight threads, from this global route) fell from
26,798 violations after its first iteration to about 100 after twenty, and
stayed near it until it was stopped in its 41st iteration (84 violations,
2 hours 10 minutes, 18.4 GB peak), so the top has no routed database, GDS or
sign-off run in this pass. The violations were M6 shorts of ``core_clk``, ``trunk_core_clk_feed_r2_net``
and ``trunk_ring_clk_feed_r2_net`` against the abstracts of ``u_part0`` and
``u_part1``. The trunk's feed ran in a straight line from the clock ports on
the west edge, at the partitions' height, to the middle of the south strip, so
its repeaters and wires lay over the two partitions. ``trunk.tcl`` now puts a
buffer at each port and runs the feed down the west channel to the trunk's
row first (3a72000). That version builds and balances on the top's placement
(``core_clk`` 930.9 against 936.5 ps at SS), and has not been routed.

The top's tree and global route were run again with the new feed and the
partition's final views (tree stage at twelve threads). The tree stage
inserted 5,115 hold buffers and balanced ``core_clk`` at 930.9 against 936.5
ps. The global route still finished with congestion (GRT-0115; the stage
wrote no new congestion report) and read -250.7 ps setup (TNS -91.0 ns) and
-141.8 ps hold after repair, worst at the pseudo-channel ready inputs of the
partitions. The port-budget reference register lay at 1,421.8 ps and the
partitions' clock pins at 704.9 ps, with a partition setup arc of 141.7 ps.

The trunk's measure took each register's arrival as the mean of its late
arrival at SS and its early arrival at FF, since both corners are loaded in
the flow's sessions, and added the partitions' latency at SS, which made the
partitions look later than they are. On the late arrival at SS alone the top's
registers were 1,226.9 ps against 1,091.2 ps for the partitions' registers on
the tree-stage database. ``trunk_arrivals`` now takes the late arrival only.

With that measure, the tree stage (fourteen threads) balanced ``core_clk`` at
1,093.6 against 1,092.4 ps at SS and inserted 7,998 hold buffers, and the
global route stayed balanced on its own estimate (1,210.3 against 1,214.5 ps)
and read:

.. list-table::
   :header-rows: 1

   * - top, global route after repair, SS
     - straight feed
     - feed down the west channel
     - and the late arrival alone
   * - worst setup slack
     - -171.3 ps
     - -250.7 ps
     - -92.5 ps (``res_valid`` output)
   * - setup TNS
     - -60.5 ns
     - -91.0 ns
     - -5.8 ns, 360 endpoints
   * - worst hold slack
     - -80.5 ps
     - -141.8 ps
     - -117.5 ps
   * - worst register path, worst pseudo-channel path
     - not read
     - not read
     - -44.1 ps (``u_dispatcher/command_data``), -49.7 ps
       (``pc_req_valid[13]``)

This global route has not been routed in detail.

On that database the own checks read: SCAN FLUSH PASS on all fourteen chains
of the top's tree-stage netlist; 84,702 standard cells (62,829 logic cells),
75.8% utilization and 3.1% SLVT logic cells (``scripts/design_figures.tcl``);
and, on the placement estimate with the platform's clock-wire resistance
(``scripts/clock_figures.tcl``), the top's ``core_clk`` registers from 1,078.6
to 1,336.1 ps (mean 1,153.4 ps), port registers 182.7 ps from the mean, the
partitions' clock pins within 4.5 ps of each other, and the partitions' mean
register arrival 1,289.3 ps, 135.9 ps after the top's. The trunk's own
measure on the routed estimate put the two means 4.2 ps apart. The two
estimates disagree on the trunk's long wires, and only an extraction of the
routed top will settle it.
