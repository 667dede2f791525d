Second full pass of the frozen RTL
==================================

The RTL of 83bf4bd was taken through the flow again with the changes of
49779e8, 015266e and the ECO setting of this record's commit: scan chains
restitched by clock leaf after the tree, HB delay cells for hold repair, the
top's clock trunk, constraints read after the parasitics, and a routed stage
before fill. The partition ran at eight threads from synthesis to the global
route and at nine in detailed routing. The top ran at five threads from the
partition's tree-stage views (``VIEW_STAGE=cts``) and at eight in detailed
routing.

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
stopped. The stage now reads its extraction back, leaves the buffer repair
out (``eco_repair`` 0) and swaps thresholds on failing setup paths, which
keeps every footprint and every wire.

.. list-table::
   :header-rows: 1

   * - partition after routing, extracted, SS
     - before the ECO
     - after 1,077 threshold swaps
   * - worst setup slack
     - -110.6 ps
     - -29.8 ps (``u_slide_port.u_in_gate.u_icg/ENA``)
   * - setup TNS, failing endpoints
     - -35.5 ns, 1,099
     - -0.05 ns, 2
   * - worst hold slack (FF)
     - -32.5 ps
     - -32.5 ps
   * - SLVT share of logic cells (``scripts/design_figures.tcl``)
     - 1.6% after the tree
     - 4.4%

The final partition has 87,057 standard cells (83,774 logic cells, 14,479
flops, 3,283 taps), 60.5% utilization of the core with its macros, and
325,580 filler cells.

Sign-off of the partition
-------------------------

``signoff run signoff/pim_partition.toml -j 6`` ran on the partition's final
database and GDS twice. The first run (before the ECO swaps, with the GDS that
lost 12 wires) took 29 minutes.

.. code-block:: text

   FAIL  structure    8 constant outputs not listed: pc_req_addr[0], pc_req_addr[1], ...
   FAIL  lvs          gds/wires: 12 wires, vias or pins of the database are missing from the GDS
   FAIL  electrical   slew/func/SS: 402 pins over; worst place9853/A 0.4615 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.11062 ns; 1097 of 29367 endpoints miss, by 35.46 ns in all
                      hold/func/FF: -0.03216 ns; 206 of 29367 endpoints miss, by 2.746 ns in all
   FAIL  crossings    37 crossings with no [[crossing]] entry
   FAIL  drc          rule/V1.M2.EN.2: 13529 of 'enclosure of V1 by M2 on one side : 5nm'
                      rule/M3.S.6: 1480, rule/M2.S.6: 330 (corner-to-corner spacing); 49 of 243 windows
   FAIL  ir           drop/VDD: 0.89314 % (at most 0.5), 6.25 mV at g_lane[3].u_lane/g_bank[1].u_bank/u_macro
   FAIL  clocks       port_skew/func/SS/core_clk: 0.083245 ns (at most 0.05555); 24 of 1242 port registers over
                      slew/func/TT: 82.243 ps (at most 60); 67 of 14292 pins over
   PASS  size, placement, grid, design, equiv, bench, coverage, macros, parasitics, corners, rtl,
         power, gatesim, mutants, exceptions, constrained, sdc

The constant outputs are the pseudo-channel number bits of the request
addresses, now listed under ``[[allow]]``, and the three crossings (the
synchronized ring settings and snapshot handshake, the core reset into the
ring node, and the qualified status snapshot) are now listed. The GDS is now
streamed with joined paths.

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
