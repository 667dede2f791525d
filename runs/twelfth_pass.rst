Twelfth pass: the partition's ECO stage again, its ECO revision and the top's route
====================================================================================

The twelfth pass starts from the eleventh pass's databases (runs/eleventh_pass.rst),
which survived in ``build/`` on the same machine (15 cores, 47 GB). The RTL is
d543873's, as on the eleventh pass. The partition's stages up to its detailed
route are not run again: the closure settings that they read changed only in
comments and in settings of the ECO stages, which those stages do not read, so
their recorded inputs were brought to the new file by hand. The partition's ECO
stage, GDS, views and sign-off, its ECO revision, and the top's detailed route
and later stages ran on the flow of this pass's commit.

Partition ECO stage
-------------------

Changes to the stage, each from a figure of the eleventh pass:

* ``flow/eco_swaps.tcl`` lets the threshold-swap repair use the hold repair's
  delay cells; ``flow/eco.tcl`` runs a threshold-swap repair after the hold
  repair (``eco_post_hold_swap_arguments``: 5 ps margin, 30 steps) and a hold
  repair behind it. The eleventh pass's one setup miss at sign-off (-0.63 ps,
  ``slide_in_valid`` into ``u_slide_port.arrived[3]``) ran through the RVT
  delay cell ``hold22115`` (134.6 ps at SS), whose own hold slack was 25.3 ps
  at FF on sign-off's parasitics.
* ``clock_slew_moves`` moves a clock buffer that drives registers with more
  than ``eco_clock_slew_limit`` (62 ps at SS) of clock slew to the centre of
  its load pins when it stands 10 um or more from it; a buffer that drives a
  macro's clock pin stays. The eleventh pass's 11 clock pins over 60 ps at TT
  hung on two BUFx12 leaves of lane 2's writeback queue that stood about 20 um
  beside the corner of their registers; on sign-off's parasitics their worst
  pin read 78.8 ps at SS and 74.1 ps at TT, so a wire sets that slew and it
  hardly changes with the corner.
* ``slew_buffers`` (9d32a5a) ran as part of the stage for the first time.
* One round of routing again the nets of the ECO route's last violations on
  their own (``eco_drc_rounds`` 1, ``eco_drc_pin_distance`` 0).

``make eco LEVEL=pim_partition THREADS=11`` (stage end 07:39:44 UTC):

* 645 threshold swaps, the same list as the eleventh pass's (WNS -84.04 to
  -0.05 ps on the grounded extraction); the delay cells' use changed nothing
  in that list.
* 3 clock buffers moved (lane 0's writeback-queue entry 4 leaf by 27.7 um,
  lane 2's entry 2 and entry 3 leaves by 30.5 and 25.3 um).
* 2 slew buffers (``g_lane[0].u_lane/net14914`` for 2 load pins,
  ``u_req_path/_3543_`` for 8).
* Hold repair: 347 endpoints, 409 delay cells. The threshold-swap repair
  after it made one change, ``hold22115`` from HB4xp67_R to BUFx4_SL (the
  kit gives both one footprint), and took the flow's worst setup from -0.05
  to +10.01 ps; the hold repair behind it mended 4 endpoints with one delay
  cell.
* 478 new or resized cells, 944 nets routed again (4 of them for the route's
  two shorts). The detailed route of those nets read 1,943 violations after
  iteration 0 and one after iteration 20 (31 min 52 s, peak 34.1 GB), the
  M5 short between ``slide_out_data[18]`` and ``[32]`` at (44.124, 0.18) um
  that the eleventh pass left. The round routed those two nets again: 9
  violations after its iteration 0, two after its iteration 20 (24 min 45 s),
  the same M5 short and an M3 short between ``issue_data[112]`` and
  ``slide_out_data[18]`` at (44.361, 0.153) um. The round made the route
  worse, as the eleventh pass's trial round with the 80 port nets near the
  short did.

The pins at that spot stand on every M5 track (48 nm pitch, 24 nm pins) and
every M3 track (36 nm) from x = 42 to 50 um at the south edge; a wire leaving
one of them on a neighbour's track shorts, and the router's last iterations
do not find another way. The cure is in the floorplan (the pins spread two
tracks apart), which needs the partition's stages from its floorplan on and a
new abstract for the top.

The ECO stage judges its hold repair and its clock-buffer moves on the routed
database's parasitics (``route.spef``), which the new delay cells' nets and the
moved buffers' nets do not have. Two of this pass's sign-off misses come from
that: the delay cell ``hold26233`` on a register-file write-data path, routed
with 14.4 fF on its output, and the shift links into lane 2's writeback-queue
entry 2, whose upstream clock wire grew when a sibling leaf moved.

Partition sign-off
------------------

``signoff run -j 4 signoff/pim_partition.toml --out build/signoff/pim_partition
--record`` on the final database, GDS and views of this stage (07:49 to 08:45
UTC; runs/twelfth_pass_signoff_partition.txt): SIGNOFF FAIL, 23 checks pass.

* clocks: every item passes (clock slew 55.6 ps at TT against 60 ps, 0 of
  14,316 pins over; port skew 52.1 ps at SS against 55.6 ps); the check
  itself reads FAIL only because the pending row of the eleventh pass's clock
  slew had nothing left to excuse, and that row is removed.
* electrical: the eleventh pass's 10 slew pins are gone; 2 pins over at SS
  (341.1 ps at ``g_lane[3].u_lane/g_arbiter[1].u_arbiter/_627_/B``), both on
  ``hold26233``'s output net. TT and FF pass.
* slack: setup -144.3 ps at SS at 2 of 29,415 endpoints, lane 3's
  return-buffer head into ``g_bank[1]``'s ``wdata_in[21]`` through
  ``hold26233`` (271.8 ps); +120.6 ps at TT and +185.8 ps at FF. Hold -6.9 ps
  at FF at 3 endpoints, the shift links ``entry_data[17]`` to
  ``entry_data[145]`` and two more into entry 2 of lane 2's writeback queue;
  +20.6 ps at SS. The eleventh pass's -0.63 ps input path passes.
* routing and lvs: one short, M3, ``issue_data[112]`` to ``slide_out_data[18]``
  at (44.361, 0.153) um. The routing check does not list the M5 short that
  the flow's own report still shows.
* IR drop 0.32% (VDD) and 0.35% (VSS), DRC on the kit's deck, gatesim,
  mutants, bench, coverage, equiv and the rest pass; ``record`` wrote 22
  figures to runs/signoff.csv.

The project's own checks on the same final database (``build/checks``): SCAN
FLUSH PASS on all nine chains (``scripts/scan_flush.sh``), SLVT 3,218 logic cells (3.6%), port offset 47.9
ps at SS and 43.3 ps at FF against 55.6 ps (``scripts/clock_figures.tcl``).

ECO revision
------------

``flow/eco_function.tcl`` now times the patched database on the base's
extracted parasitics (``build/pim_partition/views_SS.spef``, which the base's
``make views`` writes from the same ``final.odb``) and repairs setup on the new
logic's fan-in and fan-out cones alone, by sizing and threshold swaps
(``eco_function_setup_repair_arguments``: 15 ps margin, 200 steps); every
cell outside the cones is held. On the eleventh pass the revision's stage read
+84.8 ps on the new paths with no parasitics at all, and its sign-off -151.3
ps at 622 endpoints.

A trial of the stage up to its repair (no route, nothing saved) on this pass's
base, with the whole block free and a 30 ps margin, resized 779 cells (134 up)
and ended at +22.8 ps; that form was not kept. With the cones alone (7,984
cells, 84,774 held) the repair took the flow's worst from -144.3 ps, the
base's own ``hold26233`` path, which lies in the new logic's fan-out cone, to
-115.5 ps, with 33 cells changed; every path of the revision's own logic met
the margin.

``make eco-function THREADS=11`` (end 09:19 UTC): 8 cells added, none
removed, 23 base cells resized, 7 moved by the legalization, 85 nets routed
again; its detailed route read 1,082 violations after iteration 0 and one
after iteration 20 (19 min 37 s, peak 35.1 GB), an M3 short between
``issue_data[10]`` and ``slide_out_data[18]`` at (44.253, 0.189) um, among the
same south-edge pins. The layout netlist matched the revision's synthesis on
30,943 endpoints over 1,024 random words (``make eco-compare``, not a proof).

Its sign-off, ``signoff run -j 4 signoff/pim_partition_eco.toml --out
build/signoff/pim_partition_eco --record`` (09:24 to 10:09 UTC, beside the
top's detailed route; runs/twelfth_pass_signoff_partition_eco.txt), ends
SIGNOFF FAIL with 25 checks passing, frozen, goals (8 cells added against at
most 150), clocks, equiv, drc, gatesim, mutants, bench and coverage among
them:

* slack: setup -116.3 ps at SS at 538 of 29,415 endpoints (23.5 ns in all).
  The worst is the base's ``hold26233`` path, which the repair sped up by 28
  ps; next come the new logic's own paths, from lane 1's return-buffer count
  through ``_06288__eco0`` and ``_06289__eco0`` into the completion tracker and
  the sequencer's clock gate, at -89 ps and less. The repair saw the changed
  nets with their pins' loads only: the new INVx1_SL drives 13.1 fF after the
  route, and the resized ``place19008`` a 100 um wire of 33.6 fF that the base
  already had. The eleventh pass's revision read -151.3 ps at 622 endpoints.
  Hold -7.1 ps at FF on the base's three shift links.
* electrical: the base's two slew pins on ``hold26233``'s net.
* lvs and routing: one M3 short between ``issue_data[10]`` and
  ``slide_out_data[18]`` at (44.253, 0.156) um. The routing check's rules item
  stopped there (``openroad exited with -9``): the kernel's out-of-memory
  killer took its 15 GB tile session beside the top's detailed route. It was
  run again alone (below).
* ``record`` wrote the revision's 22 figures to runs/signoff.csv.

Memory
------

The machine's 47 GB bounded this pass's order. The top's first detailed
route of the pass (07:42 UTC) was killed by the out-of-memory killer at 08:13,
in its iteration 1 at 21.9 GB, beside the partition's sign-off at four cores
(whose own process held 10.7 GB), a trial of the functional ECO's repair and a
timing session of about 4 GB each, and the project's scan flush; nothing of it
was saved. It was started again at 09:17, after ``make eco-function``, with
the sign-off processes beside it marked as the killer's first choice
(``oom_score_adj`` 1000), which is how the ECO revision's sign-off lost its
routing tile session and the top's route went on.

The ECO revision's routing check, run again alone (``signoff run -j 4
signoff/pim_partition_eco.toml --only routing --out
build/signoff/pim_partition_eco_routing``, 10:10 to 10:29 UTC, beside the
top's route), reads the one M3 short and nothing else (4 of 6 items pass,
opens and the layer limits among them).

Gate-level checks
-----------------

On this pass's final partition netlist (written from ``final.odb`` by
``scripts/netlist_transcript_write.tcl``) with the top's netlist of the
eleventh pass's tree stage, the only top netlist of d543873 (no top of this
RTL has been routed):

* ``scripts/reset_x_check.sh``: RESET X PASS (1,734 core and 192 ring
  samples, build 99 s, simulation 294 s).
* ``scripts/netlist_transcript.sh``: NETLIST TRANSCRIPT PASS, 13 of 13 runs
  match the RTL's port transcripts cycle for cycle; return to dependent request
  7 cycles in ``chain`` and ``release``, limit 8 (build and runs 666 s).

Top
---

The top's stages up to its global route are the eleventh pass's (on the
partition's abstract and tree-stage views). Its last global route leaves
1,912 grid cells congested (``build/pim_top/grt_congestion_final.rpt``): 1,418
of them lie between x = 400 and 500 um, and 1,536 below y = 50 um, that is in
the middle of the south strip, where the dispatcher meets the buses to all
eight partitions; 1,292 are horizontal. The congestion report's nets there are
the partitions' ``partition_issue_data`` broadcast, ``bus_in``, the slide and
reduction networks, the dispatcher's own nets and clock leaves.

``make route LEVEL=pim_top THREADS=11 PARTITION_SCHEDULED=1`` was started at
09:17 UTC (after the out-of-memory stop above) and read 89,797, 48,440, 48,001,
25,502, 20,436, 17,454, 15,538 and 14,368 violations after iterations 0 to 7,
at 14 to 25 minutes an iteration (the partition's route read 47,834, 10,801,
9,707 and 987 after its first four). At that pace it could not end its 40
iterations within the stage's four-hour limit, and it was stopped at 12:03 UTC
in iteration 8; nothing of it was saved. The top's ECO stage, GDS and
sign-off, the project's checks on a final top and flat timing did not run on
this pass.

A trial beside it, in a scratch copy of the repository (not committed, its
build outside ``build/``), ran the top's placement, tree and global-route
stages from the eleventh pass's grid database with the placer's routability
mode on (``place_routability_driven 1``), the one change. The placer inflated
the cells by 56% (``GPL-1012``) and ended at a weighted congestion of 1.15;
wire length after placement rose 8% (HPWL 968,986 um against 896,475 um).

.. list-table::
   :header-rows: 1

   * - top, eleventh pass's settings / routability mode
     - place (ps)
     - tree (ps)
     - global route, setup (ps)
     - global route, hold (ps)
     - congested grid cells, first / last route
   * - eleventh pass
     - -12.2
     - -180.7
     - -130.1
     - -85.7 at 849 endpoints
     - 1,401 / 1,912 (1,418 at x = 400 to 500 um)
   * - routability mode
     - -67.0
     - -128.1
     - -172.9 (``u_part2/pc_req_ready[1]``)
     - -122.9 at 3,270 endpoints
     - 1,001 / 1,061 (615 at x = 400 to 500 um)

The mode took the congestion at the middle of the strip down by more than
half and cost 43 ps of setup at the global route, on a partition input; the
top's hold is repaired in its ECO stage, not at the global route. It was not
taken into the flow on this pass.

What did not run
----------------

* The partition's stages before its ECO stage (the eleventh pass's databases
  were kept), and any floorplan change for the south-edge pins.
* A second ECO round on the partition's final database for ``hold26233``,
  the three shift links and the short.
* The top's detailed route to its end, ECO stage, GDS, sign-off and flat
  timing; the reset X check and netlist transcript with a final top netlist;
  a detailed route of the routability-mode trial.
