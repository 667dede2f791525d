Eleventh pass: a clean build, the partition and its ECO revision through sign-off
==================================================================================

The eleventh pass builds both levels from an empty ``build/`` on a new
machine of the same kind (15 cores, 47 GB), on the RTL of d543873 (a
scatter with mask 0 makes no request), the register file's corner views of
``scripts/regfile_views.py`` and the CI floorplan check with its chain
items, with the flow of 8d095a5. ``make signoff`` was started at 8dacaa9;
fc3e563 and 8d095a5 (the ECO stages' route end and time limit) landed
before any stage that reads them began, and every sub-make after the
partition's tree stage read the Makefile of 8d095a5.

Stages up to the global route
-----------------------------

The partition's stages up to its global route, and the top's up to its tree
stage, repeat the tenth pass's figures to the picosecond (the flow's own
estimates, SS for setup and FF for hold):

.. list-table::
   :header-rows: 1

   * - level, stage
     - functional setup (ps)
     - TNS (ps)
     - hold (ps)
   * - partition, place (51% of the core)
     - -107.06 (lane 2's writeback queue)
     - -120,451
     - not judged
   * - partition, tree (2,078 hold cells)
     - -52.01 (a bank queue's open-row clock gate enable)
     - -11,879
     - +11.77; scan +6.63
   * - partition, global route
     - -93.76 (``u_reduction_port/value[61]``)
     - -25,431
     - -2.74 (a register file's ``wdata_in``); scan -12.81
   * - top, place
     - -12.24 (``bus_out[404]``)
     - -140
     - not judged
   * - top, tree (8,178 hold cells)
     - -180.73 (the dispatcher's result clock gate enable)
     - -9,939
     - -26.88
   * - top, global route
     - -130.13 (``u_reduction/g_partial[7].u_queue.count[1]``)
     - -8,983
     - -85.69 at 849 endpoints (the dispatcher's ``command_data``); scan -56.39

The top's global route differs from the tenth pass's (-112.6 ps, hold -85.2
ps at 591 endpoints) since that one ran with the flow of 837b616, before
9965b90 routed again from the start after each repair.

Partition detailed route
------------------------

``make route`` at THREADS=11 (stage times from ``build/pim_partition/times.txt``:
global route 23:17:55, route 00:29:14 UTC):

.. code-block:: text

   iteration   0       1       2      3    4    5    8   17   19   21   24   27   29   32 .. 40
   violations  47,834  10,801  9,707  987  319  224  180  353  73   24   7    5    3    2

1 h 05 min 47 s of detailed routing at a peak of 33.6 GB, against 2 h 29
min and 9 violations on the tenth pass's run at THREADS=12 from the same
global-route database figures. The two violations left are M3 shorts at the
south edge, x = 44.3 and 46.3 um, between the command and slide ports' nets
(``issue_data[121]`` with ``issue_data[46]``, ``issue_data[110]`` with
``slide_out_data[18]``); the antenna check found nothing. The ECO stage
routes those four nets again.

Partition ECO stage
-------------------

``make eco gds views`` (THREADS=11, the ECO stage of 8d095a5), on the
flow's extraction of the routed database:

.. code-block:: text

   before the ECO:  setup -84.04 ps (TNS -23,517 ps, 1,081 endpoints, u_reduction_port/value[61])
                    hold  -3.20 ps functional (a register file's wdata_in), -6.29 ps scan (7 shift links)
   eco_swaps: 645 swaps (9 taken back for hold or size)      setup -0.05 ps, TNS -0.05 ps
   hold repair at a 10 ps margin: 347 endpoints, 454 new or resized cells, largest move 5.6 um
   eco: 4 nets of the route's violations routed again
   eco: 910 nets routed again

The route of the 910 nets went 1,474, 90, 62, 12, 12, 3 ... 1 and ended
after iteration 20 with one violation (27 min, peak 34.9 GB): an M5 short
at x = 44.11 um, y = 0.13 to 0.24 um, between ``slide_out_data[18]`` and
``slide_out_data[32]``. The south edge has an M5 pin on every track there
(48 nm apart, ``slide_out_data[26]`` to ``[38]`` between x = 43.8 and
44.5 um), and ``[18]``'s wire leaves the edge on ``[32]``'s track. The
stage's own report after it is on the global route's estimate and is not a
measure; sign-off's figures follow.

Partition sign-off
------------------

``signoff run -j 4 signoff/pim_partition.toml --out build/signoff/pim_partition``
on the ECO stage's ``final.odb``, ``final.gds`` and views, started 01:14:48
UTC and ended 02:13:30 (excerpt in runs/eleventh_pass_signoff_partition.txt):

.. code-block:: text

   SIGNOFF FAIL pim_partition (not signed off): 23 passed; failed: routing, lvs, electrical, record;
   open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack (open)
     - setup -0.63 ps at SS at 1 of 29,415 endpoints: ``slide_in_valid`` into
       ``u_slide_port.arrived[3]``, through the hold cell ``hold22115``
       (HB4xp67, 134.6 ps) that the path shares with a hold-critical one; every
       other setup and hold item passes, hold at least +7.84 ps
   * - routing, lvs (fail)
     - the M5 short between ``slide_out_data[18]`` and ``slide_out_data[32]``
       at (44.124, 0.18) um that the ECO stage's route left; DRC (KLayout deck)
       passes
   * - electrical (fail)
     - 10 pins over the 320 ps slew limit at SS on five nets (worst 394.7 ps at
       lane 0's ``_10001_/A1``, driven by ``place14914``, a BUFx6f; the other
       four are the bank queues' ``_36xx_`` pairs at 345 to 347 ps), the same
       pins at TT and FF (372.5 and 362.3 ps)
   * - clocks (open)
     - clock slew 74.1 ps at TT against 60 ps at 11 of 14,316 clock pins, the
       worst at lane 2's writeback queue (``entry_data[134]``), whose gated leaf
       net ``clknet_3_1__leaf_..._g_entry[2].entry_clk`` runs from a BUFx12 to 9
       flops; port skew passes
   * - ir
     - 0.32% on VDD and 0.35% on VSS (static, limit 0.5%)
   * - record (fail)
     - the figures of runs/signoff.csv are the eighth pass's outline: die 27,551
       against 24,300 um2, core 27,036 against 23,807, cell area 13,005 against
       13,300, wire 864,360 against 841,330 um
   * - passed
     - lock, size, structure, placement, design, crossings, grid, macros,
       parasitics, corners, equiv, coverage, power (71.9 mW), bench (16 of 16),
       rtl, exceptions, constrained, sdc, ir, gatesim, drc, mutants, goals

``signoff run -j 2 signoff/pim_partition.toml --only size,placement,parasitics,routing --record``
then wrote this run's die, core and cell area, wire length and synthesis cell
count to runs/signoff.csv (27,551, 27,036 and 13,004.5 um2, 864,361 um,
77,283 cells).

The project's own checks on the same ``final.odb`` (``scripts/design_figures.tcl``,
``scripts/scan_flush.sh``, ``scripts/clock_figures.tcl`` at SS and FF, run by
hand at 2 threads as ``make own-checks-layout`` runs them for the partition):
89,003 logic cells, 3,217 of them SLVT (3.6%, limit 25%), 14,503 flops, 4,499
hold cells, 55.4% utilization with the macros; SCAN FLUSH PASS on all nine
chains; port offset 47.9 ps at SS and 43.4 ps at FF against 55.6 ps (the
script's clock wires are estimated from placement).

Top detailed route
------------------

The top's detailed route (``make route LEVEL=pim_top``, THREADS=11, on the
partition's abstract and tree-stage views) was started twice and stopped
twice. The first start, beside the partition's ECO stage, was stopped within
minutes, since the two routes together (21 and 35 GB) exceed the machine's
47 GB. The second began at 01:26 UTC and read 89,797 violations after
iteration 0 (24 min 43 s, peak 23.4 GB), nearly twice the partition's
47,834. It was stopped at 02:04 in iteration 1 to give the
memory to the ECO revision's stage, whose first start had been killed by the
kernel's out-of-memory killer at 32.6 GB beside the partition's sign-off
(01:25 UTC). The top has no routed database on this pass, and its ECO stage,
GDS and sign-off did not run.

ECO revision
------------

``make eco-function THREADS=11`` (flow of 8d095a5, with the route lock held
by hand) on this pass's ``final.odb``: the first start was killed by the
kernel's out-of-memory killer at 32.6 GB in its detailed route, beside the
partition's sign-off; the second ran alone with that sign-off's last groups
(02:11 to 02:46 UTC):

.. code-block:: text

   eco cones: 8 new gates, 16 base pins moved to them
   eco: 14 inputs moved to the new logic, 1 new drivers sized to the old ones
   eco: 8 cells added, 0 removed, 0 resized, 0 moved, 25 nets routed again
   eco compare: 30943 endpoints on 1024 random words, 0 differ, 0 missing: PASS

The route of the 25 nets went 68, 4, 3, 1 ... 0 and ended clean in its
sixteenth iteration (18 min 42 s, peak 34.4 GB). The GDS and the three corner views were written, each
corner in a session of its own.

Gate-level checks on the final partition netlist
------------------------------------------------

With no routed top, ``scripts/reset_x_check.sh`` ran on the partition's final
netlist (written from ``final.odb`` by ``scripts/netlist_transcript_write.tcl``)
with the top's netlist written from its tree stage (``cts.odb``):
``RESET X PASS`` (1,735 cycles, build 97 s, simulation 340 s).

``scripts/netlist_transcript.sh`` on the same pair of netlists matched all
thirteen bench runs with the trial RTL's transcripts cycle for cycle
(``workload`` 12,999 cycles, ``scatter_mask0`` 942, ``random`` 11,769 among
them; return to dependent request 7 cycles in ``chain`` and ``release``,
limit 8): ``NETLIST TRANSCRIPT PASS`` (build 747 s, runs 23 s).

ECO revision sign-off
---------------------

``signoff run -j 8 signoff/pim_partition_eco.toml --out build/signoff/pim_partition_eco``
on the revision's ``final.odb``, GDS and views, 02:46:39 to 03:17:56 UTC
(excerpt in runs/eleventh_pass_signoff_partition_eco.txt):

.. code-block:: text

   SIGNOFF FAIL pim_partition_eco (not signed off): 25 passed; failed: routing, slack, clocks, electrical,
   record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack (fail)
     - setup -151.3 ps at SS at 622 of 29,415 endpoints (TNS -54.4 ns), from
       lane 1's return-buffer count through the ECO's new ``_06288__eco0``
       (AOI21x1, LVT) and ``_06289__eco0`` (INVx1, LVT, 73.8 ps into 13 fF)
       to the sequencer's second clock gate enable; hold +7.84 ps. The ECO
       stage's own report read +53.5 ps on the global route's estimate. The
       new gates keep the revised synthesis's LVT cells at their smallest
       size on a path that the base's swaps had brought to zero
   * - routing (error, then pass)
     - one of the rule check's tile sessions (``tile17-2``) was killed by the
       kernel's out-of-memory killer (11.3 GB) while a ``--record`` run of the
       base and two gate simulations ran beside the sign-off; run again alone
       (``signoff run -j 4 signoff/pim_partition_eco.toml --only routing``,
       03:21 to 03:32 UTC) it passed 6 of 6 items, no violation
   * - electrical, clocks (fail)
     - the base's 10 slew pins and 11 clock slew pins at TT, unchanged
   * - record (error)
     - runs/signoff.csv has no row for ``pim_partition_eco``
   * - lvs, frozen (pass)
     - LVS passes: the base's M5 short at the south edge is not in the
       revision's layout, whose route began with 68 violations and ended with
       none; frozen passes 5 of 5 items
   * - passed
     - lock, size, structure, placement, crossings, equiv, design, bench (16
       of 16), coverage, grid, frozen, macros, lvs, parasitics, corners, rtl,
       gatesim, drc, exceptions, constrained, sdc, mutants, power, ir, goals

Not run
-------

The top's detailed route, ECO stage, GDS and sign-off, the project's own
checks on a final top, and flat timing did not run on this pass, and the
top's figures above are the flow's own estimates. The ECO stage of 86cb1d0
(electrical repair at a hold-only level, and new routes of the violations
left with the port nets near them) had not run as a stage of this pass when
these sections were written. The clock slew at TT, the one setup path of the
base and the ECO revision's setup through its new gates have no mend in the
flow yet.

ECO stage trial of fb73b0f
--------------------------

The ECO stage of 86cb1d0 (same ``flow/eco.tcl`` at fb73b0f) ran on a copy
of this pass's ``route.odb``, extraction and swap list
(``BUILD_DIR=/var/cache/arcturus/eco_trial``, THREADS=11, 03:32 to 04:52
UTC). Its ``repair_design`` at the hold-only level read no parasitics
(``EST-0027``, wire-load models), found one slew violation and inserted and
resized nothing, so the 10 slew pins stayed; the hold repair and the route
of 910 nets repeated the stage of 8d095a5 to one violation after iteration
20. The first round then routed that violation's two nets again with the 80
other port nets within 1 um of it (82 nets): 351 violations in its first
iteration, 6 after its twentieth. The second round began with 95 nets and was
stopped; nothing of the trial was saved. Routing the port nets of the
crowded south edge again makes more violations there than it mends, so the
stage's rounds are now off by default (``eco_drc_rounds`` 0), and the slew
repair at the hold-only level takes its pins from the extracted parasitics
instead (``slew_buffers`` in ``flow/eco.tcl``).

``slew_buffers`` was run by hand on this pass's ``final.odb`` with the
flow's extraction (``open_stage final func extracted``, 8 threads): it read
the same 10 pins from ``report_check_types -max_slew`` and inserted two
buffers, one on ``g_lane[0].u_lane/net14914`` for its 2 load pins and one on
``u_req_path/_3543_`` for 8 (the four bank queues' pairs share that net).
Neither was placed, routed or timed; the stage with it has not run.
