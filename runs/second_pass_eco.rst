Second pass: threshold-swap ECO, the top's detailed route and both sign-off runs
==============================================================================

The RTL is that of 83bf4bd (tag ``rtl-freeze``). The partition's routed
database is the one of the second full pass (runs/second_full_pass.rst,
detailed route of the flow of 1fc247d); the top's tree and global route are
those of b9b8db0 with the partition's final views. Every stage named here ran
in one working tree at a fixed thread count, given with each figure.

Threshold swaps on the routed database
--------------------------------------

The second full pass had turned its threshold swaps off after sign-off found
2,741 nets open, the nets of the swapped cells. Two probes on the partition's
routed database found the cause (scratch scripts, not committed):

* five cells swapped to their LVT flavour by ``dbInst swapMaster`` in a fresh
  session kept every wire (0 multi-pin nets without a wire before and after);
* the same five swaps with the global router's incremental mode on also kept
  every wire until ``global_route -end_incremental``, which took the wires off
  ten nets, the swapped cells' nets.

``repair_timing`` swaps only with the incremental mode on (without it the
router's callback crashes, runs/second_full_pass.rst), so the ECO now runs in
two sessions (28d6496): ``flow/eco_swaps.tcl`` runs the swap repair on
``route.odb`` only to write the list of swaps
(``build/LEVEL/eco_swaps.txt``, generated), and ``flow/eco.tcl`` applies the
list to the untouched routed database with plain master swaps, checks that
every footprint is unchanged, and fails if any multi-pin net has lost its
wire.

.. list-table::
   :header-rows: 1

   * - level
     - swaps (all to SLVT)
     - setup at SS before and after, flow's timing on the full extraction
     - sign-off after the swaps
   * - ``pim_partition`` (3 threads)
     - 1,375
     - -110.6 ps (TNS -35.5 ns) to -29.8 ps (TNS -41.9 ps); hold at FF
       -32.5 ps, unchanged
     - setup -29.1 ps at SS, 2 of 29,367 endpoints (``slide_in_valid`` into
       the slide port's clock-gate enable); hold -32.2 ps at FF, 215
       endpoints; parasitics PASS (no net without parasitics)
   * - ``pim_top`` (8 threads)
     - 986
     - -108.7 ps (TNS -13.9 ns) to -12.7 ps (TNS -40.1 ps); hold at FF
       -126.3 ps, unchanged
     - see below

The swap repair works on an extraction with grounded coupling, on which the
partition read -110.62 ps, the figure that sign-off reads. It repaired to a
10 ps margin; what it left is a clock-gate enable at each level
(``u_slide_port.u_in_gate`` in the partition, ``u_dispatcher.u_result_gate``
at the top), whose path no threshold swap shortens.

Repair with a new route of the changed nets
-------------------------------------------

``flow/eco.tcl``'s repair block (off at both levels) was extended and run
once on the partition after the swaps (9be4338): it put back the port
buffers of ``scan_in[2]`` and ``scan_in[3]``, which a repair had taken out
(sign-off's ``electrical`` names both), repaired 129 slew and one capacitance
violation with 157 buffers and 20 resized cells, and inserted 568 hold
buffers (hold at FF -32.5 ps to +10.0 ps on the flow's timing). Its 1,433 new
or resized cells were legalized within 6.1 um, the others locked, and 2,815
nets lost their wires for the new route. The detailed route of those nets
read 0 violations at 20% of its first iteration, 1,594,893 at 30% and
2,554,561 at 60% (37 GB), and was stopped there. An earlier probe with five
hold buffers alone on the same database read 0 violations at 30% of the first
iteration (27 GB) before it was stopped to keep memory for the top's route.
The ECO therefore swaps and fills only; the cause of the violations is not
yet found.

GDS stream-out of short wire ends
---------------------------------

The partition's GDS lacks 12 short M2 wire ends in sign-off's ``lvs`` check.
A stream of a DEF whose short collinear end steps had been joined to the run
before them (so that KLayout reported no joined path) was compared with the
stream of the original DEF: the XOR of the merged shapes of every layer was
empty, and sign-off's ``lvs`` check reported the same 12 items on it. The
rewrite gained nothing and was not kept; the row stays in signoff/pending.

The top's detailed route
------------------------

The top's detailed route ran from the global route of b9b8db0 (the trunk's
feed in the west channel) with the flow of fbac538, 12 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - violations by iteration
     - 26,097, 5,505, 4,612, 1,059, 703, 529, 386, 353, 288, 229, 29, 10,
       5, 5, 1, 1, 1, 1, 1, 1, 1, 0
   * - wire and vias
     - 1,031,918 um, 728,435 vias
   * - time and memory
     - 61 minutes, 19.4 GB peak
   * - ECO (swaps and fill, 8 threads)
     - 203,546 um2 of cells, 76% utilization; setup -12.7 ps at SS on the
       flow's timing, hold -126.3 ps at FF

Sign-off of the partition
-------------------------

``signoff run signoff/pim_partition.toml -j 5 --record`` on the partition
after the swaps (flow of 9be4338), 41 minutes; its output is in
runs/second_pass_eco_signoff_partition.txt. The 19 checks that passed in the
second full pass pass again, ``parasitics`` included (no net without
parasitics). The run wrote the first rows of runs/signoff.csv; its one failed
check was ``record``, whose pending row had nothing left to fail and has been
removed. Every other failing check is on the pending list: ``slack`` (setup
-29.1 ps at SS on 2 endpoints, hold -32.2 ps at FF on 215), ``electrical``
(401 slew pins at SS, the two scan inputs without port buffers), ``clocks``
(port skew 83.2 ps at SS against 55.6 ps, clock slew 82.2 ps at TT against
60 ps), ``lvs`` and ``drc`` (the 12 stream-out wire ends; V1.M2.EN.2 13,529,
M3.S.6 1,480, M2.S.6 330, M4.S.2 4, M2.S.2 1 in the sampled windows), ``ir``
(0.89% on VDD, 0.85% on VSS against 0.5%) and ``routing`` (corner spacing,
M3 7,528, M4 3,209, M2 1,561, M5 83, M6 4). Not run again since the row was
removed, so the verdict with the corrected list is not known.

Own checks on the final netlists
--------------------------------

``make own-checks THREADS=4`` on both final databases (partition of the flow
of 9be4338 with the swaps, top of 9be4338), with the two sign-off runs'
parasitics for flat timing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_flush.sh``
     - SCAN FLUSH PASS on both levels' final netlists: 9 chains of the
       partition, 14 of the top (its first routed netlist)
   * - ``scripts/design_figures.tcl``
     - partition 87,057 cells, 60.5%, SLVT 4.8% of 83,774 logic cells; top
       84,702 cells, 75.8% with the partitions, SLVT 4.6% of 62,829 logic
       cells; DESIGN_FIGURES PASS at both levels
   * - ``scripts/clock_figures.tcl`` (SS, placement estimate of the wires)
     - partition ``core_clk`` port registers 86.7 ps from the mean (limit
       55.6 ps), FAIL; top port registers 182.7 ps, and the partitions' mean
       register arrival 92.4 ps after the top's (1,245.8 against 1,153.4
       ps), FAIL
   * - ``scripts/flat_timing.sh`` (both netlists, each copy's parasitics
       from sign-off, about 12 minutes a session at two sessions at once)
     - FLAT_TIMING FAIL: ``func`` SS setup -100.8 ps (the top's dispatcher
       into the partitions' ``issue_data_q``), hold -131.6 ps (partitions
       into the reduction network's partial queues); ``func`` FF setup
       +155.4 ps, hold -87.2 ps (into the bank queues' ``open_valid``);
       ``shift`` hold -53.5 ps (SS) and -61.4 ps (FF); ``ring_clk`` hold
       -77.8 ps (SS) at the ring master's ``in_data``
   * - ``scripts/reset_x_check.sh``
     - RESET X FAIL, the four-state pessimism of the lane ALU, as before
   * - ``scripts/netlist_transcript.sh``
     - NETLIST TRANSCRIPT PASS on both final netlists, twelve runs, return
       to dependent request 7 cycles (limit 8) in the chain and release
       runs

Flat timing and the views disagree at the boundary: sign-off of the top,
which times each partition by its Liberty view, reads -23.3 ps setup where
the flat netlist reads -100.8 ps on paths into the partitions, and the clock
figures put the partitions' registers 92.4 ps after the top's. The trunk is
balanced on the mean late arrival that ``flow/views.tcl`` writes beside each
view (runs/second_full_pass.rst); the difference between that figure and the
extracted flat arrival is the next thing to find.

Sign-off of the top
-------------------

``signoff run signoff/pim_top.toml -j 8 --record`` on the routed top after its
swaps (flow of 9be4338), with the partition's final views and GDS of the same
flow; its output is in runs/second_pass_eco_signoff_top.txt. A first run
without ``--record`` was stopped after its crossings check had named eight
unlisted crossings; with the five entries of bcc59d7 the check passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, design, equiv, rtl, bench, coverage, crossings,
       gatesim, grid, placement, mutants, power, parasitics, corners
     - pass
   * - macros
     - the top's database holds the partition's tree-stage abstract, with
       which it was floorplanned, and its obstructions differ from the final
       abstract's (0.540 to 89.424 um against 0.025 to 89.561 um)
   * - lvs
     - 9 stream-out wire ends as in the partition, and 3 shorts, two of them
       into ``u_part0`` and ``u_part6``, in the edge strip that the
       tree-stage abstract left open
   * - slack
     - setup -23.3 ps at SS (35 endpoints, reduction network),
       ``pc_req_valid[13]`` output -4.2 ps, hold -120.6 ps at FF (2,312
       endpoints, ``pc_req_ready`` into the partitions)
   * - electrical
     - 217 slew pins at SS (worst 608.1 ps), one capacitance pin 0.02 fF
       over at TT and FF
   * - ir
     - 8.64% on VDD (60.5 mV at ``u_part2``) and 12.71% on VSS against
       1.5%, at the 90 and 75 microbump points
   * - drc
     - V1.M2.EN.2 101,298, M3.S.6 11,065, M2.S.6 2,133, V1.S.3 40, M4.S.2
       18, M2.S.2 1 in 548 of 2,739 windows, mostly in the south strip
   * - clocks
     - port skew passes at every corner on the extracted top; clock slew
       139.2 ps at TT against 60 ps at 23 register clock pins of the
       ``ring_clk`` tree (``scripts/clock_figures.tcl`` on the placement
       estimate reads 182.7 ps of port offset, which the extracted figures do
       not confirm)
   * - exceptions, constrained, sdc
     - pass
   * - routing
     - the technology LEF's corner-spacing rules: M3 5,999, M4 2,382, M2
       758, M5 226, M6 13, and 22 end-of-line markers; the check notes that
       no wire has a patch
   * - levels
     - fails on the partition's report, which said FAIL from its record
       check alone

Verdict: SIGNOFF FAIL, 19 checks pass; macros, routing, ir, drc, lvs, slack,
clocks, electrical and levels fail, each now with a row in signoff/pending.
The run took 2 hours 27 minutes at ``-j 8``, most of it in drc, ir and the
routing check. It wrote the top's rows of runs/signoff.csv.

The router's patches
--------------------

Both sign-off routing checks note that no wire has a patch, because
``extract_parasitics`` drops them. The partition's ``route.odb`` written to
DEF holds 147,260 patch rectangles in its nets, its ``final.odb`` none: the
ECO stage extracted the routed database in the session that saved it. Since
9c42c16 the routed database is extracted only in ``flow/eco_swaps.tcl``'s
session, which is never saved, and ``flow/eco.tcl`` reads that SPEF. The
patches are the router's fixes of minimum area and of corners at wire ends,
so the corner-spacing, V1 enclosure and stream-out wire-end failures of
both levels may follow from their loss; that is not yet judged (see below).

The ECO and stream-out were run again with the flow of 9c42c16 (same 1,375
and 986 swaps, same timing on the flow's side): the final DEF now holds
147,260 patch rectangles in the partition's nets and 97,082 in the top's, and
neither stream-out logged a joined wire end (``Joining path``), where the
partition's had logged 12. Sign-off's routing, lvs and drc checks were
started on these databases; their result is not in this record.
