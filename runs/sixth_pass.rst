Sixth pass: partition placed timing, supply pins and register-file vias
======================================================================

The partition ran ``make gds views LEVEL=pim_partition THREADS=10`` from a
clean clone of 15686fd in an empty build folder. Beside it, a trial of the
top's clock and hold flow ran in a scratch tree from the fifth pass's placed
top and partition views (below).

Changes of 3ea6e8c and 15686fd
------------------------------

**Take select of the operand queue.** The fifth pass's worst placed path
(-87.2 ps at SS) started at the operand queue's ``take_second`` register,
which drove the 64 select bits of the queue's output through three buffers
(210 ps) ahead of the lane ALU. The select is now four registers, each
driving 16 bits. Synthesis merged such copies on earlier trials, since
``opt_merge`` keeps no register apart for a keep on its wire alone, so
flow/synth.tcl now sets keep on every flop that drives a kept wire before
the coarse passes. Partition synthesis: 76,313 cells (76,504 before), with
the four ``g_select[*].take_second`` flops in each of the eight queues.
``signoff run --only lock,design,bench,coverage,mutants`` passes at both
levels, and ``scripts/transcript.sh`` matched the trial transcript cycle for
cycle (random 10,851 cycles, starve 4,846 cycles, all runs).

**Setup repair on the placement estimate.** The partition's placement ended
with electrical repair only, so the placed figure carried sizing that the
tree stage then did in seconds. flow/place.tcl now runs ``repair_timing
-setup`` with sizing and pin swaps (SLVT stays barred until the tree) where
a level's settings ask for it. A probe on the fifth pass's ``place.odb``
went from -87.2 to -2.9 ps after legalization in 25 s. The top leaves it
out, because the flow times its scan inputs at the functional period there.

**M6 supply pins.** The partition's M6 straps are 0.576 um at a 2.7 um pitch
(0.288 um at 5.4 um before), four times the conductance, for the top's
static drop (runs/fifth_pass.rst: 1.30% in a trial with pins of that
conductance, 4.46% as built).

**Register-file via pads.** The top's fifth-pass sign-off drew 2,450 markers
of the deck's rule M4.W.3 (an M4 width that is an even multiple of the
minimum) at y = 223.904 to 224.0 um and every 0.768 um above. They lie on
the register files: pdngen's M4-to-M5 vias on the macros' M4 rails
(``via4_5_216_96``, 0.216 by 0.096 um on M4; 1,088 of them in a partition,
counted on the fifth pass's ``pdn.odb``) take the rails' height of 0.096 um,
twice the minimum width. The register file's layout is an empty stub, so
only the via's M4 shape reaches the GDS. flow/pim_partition/pdn.tcl grows
each such pad by 0.024 um north and south (0.144 um, three minimum widths);
the stage logs ``pdn: 1088 M4 via pads grown to three minimum widths``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place, fifth pass
     - -87.22
     - -23,199
     - not run
     - ``take_second`` into lane 2's writeback queue
   * - place
     - -17.78
     - -336.5
     - not run
     - 56% utilization; the setup repair resized 334 cells (206 threshold
       swaps among LVT and RVT) and swapped pins on 36

   * - tree
     - -20.69
     - -492.1
     - +8.91
     - 6,920 hold buffers (4,496 on the fifth pass)
   * - global route
     - -71.21
     - -3,643
     - +11.69
     - 63%; 615 congested grid cells (607 vertical), 533 on the fifth pass
   * - detailed route
     - -91.31
     - -27,787
     - +7.49
     - 0 violations, 61.5 minutes at 10 threads, peak 31.8 GB
   * - ECO (876 threshold swaps)
     - +2.26
     - 0
     - +6.38
     - flow's extraction; sign-off below

The placed worst path now runs from a lane's return buffer (``head_bank``)
through the lane's stall logic and the sequencer to the completion
tracker's ``count_four`` (-17.8 ps), within the target of about -55 ps.
The first detailed route was killed at 10% of its first iteration (out of
memory, with two flat sta sessions of the trial below beside it) and ran
again from the saved global route.

Sign-off (``signoff run -j 4 --record``, 47 minutes beside the top's flow;
runs/sixth_pass_signoff_partition.txt): SIGNOFF FAIL with 22 checks passing,
DRC (the deck's window draw) and LVS clean. Setup +2.4 ps at SS and hold
+7.4 ps at FF: the slack check fails only on its stale pending row. Open or
failing:

- clocks: clock slew 75.6 ps at TT (limit 60 ps) at one of 14,316 clock
  pins, ``slide_vd[0]``, which the tree builder hung on a level-4 net
  (``clknet_4_12_0_core_clk_regs``, fanout 15, 66.6 um; on the fifth pass a
  leaf of fanout 5 and 10.6 um); port skew passes.
- electrical: 53 pins over the 320 ps slew limit at SS (9 on the fifth
  pass), worst 373.9 ps at ``place10597/A``, on long nets that one small
  cell drives (``return_data[211]``, 105 um from an ``AO221x1``;
  ``next_base[9]``, 168 um from an ``OA21x2``) and on 29 inputs in the
  return port; the global route's estimate, repaired with a 20% margin,
  undercounts such wires as it does the clock trunk's (top section).
- ir: 0.610% on VDD (4.27 mV at ``clkbuf_macro_3``, beside the west
  register-file column) and 0.558% on VSS against 0.5%. The wider M6 straps
  did not lower the partition's own drop, which is local to the register
  files' clock buffers (0.556% on the fifth pass).

klayout with the deck's M4.W.3 expression alone on the whole partition GDS
found 2,176 edges, the 1,088 via pads' north and south sides at 0.144 um:
the rule forbids every even multiple of the 0.024 um minimum width, not of
0.048 um. The sixth pass's partition therefore still carries them (the same
count as the fifth pass's 0.096 um pads); 0.120 um pads are in
flow/pim_partition/pdn.tcl for the next pass (a pdn stage on the fifth
pass's floorplan gives 1,088 pads of 0.120 um).

88,296 placed cells at the global route, 63% of the core, 71.8 mW.

Top clock: the trunk's estimates against the extraction
-------------------------------------------------------

The fifth pass balanced the top's trunk at the tree stage on the placement
estimate (top registers 1,149.6 ps, partitions 1,148.4 ps, mean late
arrivals at SS), then rebalanced it on the global route's estimate, which
took four delay steps out of the top's line, and sign-off found the top's
registers 188 ps ahead of the partitions'. Probes on the fifth pass's
databases (s8 build folder; ``trunk_arrivals`` of flow/pim_top/trunk.tcl,
core_clk, SS) read:

.. list-table::
   :header-rows: 1

   * - parasitics
     - top registers (ps)
     - partitions (ps)
     - gap (ps)
     - one delay step (ps)
   * - placement estimate, clock wires at the kit's M5 figures
     - 910.7
     - 1,149.2
     - -238.5
     - 60.6
   * - new global route of ``grt.odb``, its estimate
     - 1,051.2
     - 1,292.9
     - -241.7
     - 66.5
   * - flow's extraction of the routed top (``route.spef``)
     - 1,128.4
     - 1,316.8
     - -188.4
     - 97.0
   * - placement estimate, clock wires 0.033 kohm/um and 0.22 fF/um
     - 1,154.7
     - 1,340.4
     - -185.6
     - 85.8

A delay step is one ``BUFx12`` and about 100 um of wire to the next
(``trunk_core_clk_top_delay1/A`` to ``trunk_core_clk_tline0/A``). Both
estimates undercount the long clock wires: the step's wire was routed over
137 um (M2 15.2, M3 7.5, M4 58.8, M5 29.7 and M6 26.2 um) and extracted at
3.66 kohm and 27.4 fF. The fifth pass's in-stage rebalance read the top's
registers at 1,452.9 ps with all five steps in place, where a new global
route of the trial tree below reads 1,360.7 ps and one of the fifth pass's
``grt.odb`` (four steps out) 1,051.2 ps: the in-stage figure, taken after
the electrical repair and before the incremental route ends, reads 90 to
140 ps late. Its cause was not found, and the rebalance on the global
route is left out (``trunk_route_rebalance``).

On the trial tree of this pass (the fifth pass's placed top, flow of
15686fd), the placement estimate balanced the trunk (1,148.1 against
1,147.1 ps) and a new global route read the top's registers 91.4 ps late
(1,360.7 against 1,269.3 ps) with hold at -104.8 ps: the global route's
hold repair would mend misses of its estimate. Its repair ran 25 minutes on
4,891 endpoints without a second report line and was stopped.

Changes at the top (flow/pim_top/closure.tcl, trunk.tcl): the tree stage
balances and repairs with clock wires at 0.033 kohm/um and 0.22 fF/um (the
gap within 2.8 ps of the extraction on the fifth pass, a delay step still
11 ps short); no rebalance and no hold repair on the global route; the ECO
stage balances the trunk again on the extraction, repairs hold there and
routes the changed nets again (``eco_repair``, off at the partition).

The tree stage of the trial with the calibrated wires (the fifth pass's
placed top and partition views) balanced core_clk with three delay cells in
the top's line and one in the partitions' (five and two on the kit's M5
figures): top registers 1,323.4 ps, partitions 1,317.8 ps. Its hold repair
inserted 5,448 buffers and left -23.8 ps (-2.1 ps with 4,525 buffers on the
kit's figures), which the ECO on the extraction is to mend.

Flat timing with the port nets joined
-------------------------------------

scripts/flat_spef_stitch.py (4bca995) writes, for each corner, the top's
SPEF with every net that crosses a partition's boundary joined to the
partition's half of it, and the partition's SPEF and netlist with the
slashes inside cell names (units that synthesis kept, then flattened) turned
to dots, because a top-level SPEF name cannot carry them: sta read
``u_part0|u_req_path/_5921_:Y`` as a pin of ``u_part0/u_req_path`` in every
spelling tried. scripts/flat_timing.sh now fails a flat session that reports
a partially annotated driver, or no annotation report.

On the fifth pass's sign-off netlists and parasitics (func, FF; sta, one
session each, about 12 minutes):

.. list-table::
   :header-rows: 1

   * - session
     - partially annotated drivers
     - ``u_part0/clkbuf_0_core_clk/A``, late and early (ps)
     - core_clk setup (ps)
     - core_clk hold (ps)
   * - both levels' SPEF as written
     - 8,484
     - 616.9, 550.1
     - 106.4
     - -67.7
   * - port nets joined
     - 0
     - 659.2, 587.8
     - 95.3
     - -81.1

The partition's clock now reaches its first buffer 42 ps later, against the
53 ps that the views' session adds on this run. 11,634 drivers stay
unannotated in both sessions (dummy clock loads and unconnected outputs, as
listed on the fifth pass). The joiner stops on a partition SPEF cut short
(9,000 pins without a port net), and ``scripts/flat_timing.sh`` with a
partition SPEF that lacks one load of ``pc_req_ready[0]`` failed with
``error: 8 drivers in the flat session of func at FF are partially
annotated`` (one for each copy). The flat figures of the sixth pass wait for
its top's sign-off.

Top on the sixth pass's partition
---------------------------------

``make gds LEVEL=pim_top THREADS=8`` on 2ab91b1 in the same clone, from the
sixth pass's partition views, started at 20:57 beside the partition's
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place
     - -658.83 (-33.75 functional)
     - not recorded
     - not run
     - scan input of ``u_reduction`` at the functional period; functional
       worst ``bus_out[488]``
   * - tree
     - -978.79
     - -5,692
     - -24.07
     - core_clk balanced with the calibrated wires; 5,446 hold buffers; 76%
   * - global route
     - -84.00
     - -2,766
     - -49.07
     - no rebalance, no hold repair (both left to the ECO); 5 congested
       grid cells; 919 repair buffers

Partition slew against the global route's estimate
--------------------------------------------------

A new global route of the sixth pass's ``grt.odb`` (its estimate, 4
threads) read the 53 pins that sign-off found over the 320 ps limit at 204
to 261 ps, against 320 to 374 ps at sign-off (``place10597/A``: 243.8
against 373.9 ps), about 1.3 to 1.5 times: the repair at a 20% margin
(256 ps) left them just under its target. The partition's electrical repair
on the global route now keeps a 40% margin (192 ps), for its next pass.
