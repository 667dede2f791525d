Functional ECO trial: return priority at three entries
=====================================================

The ECO revision lowers each lane's return priority threshold from four
entries to three (``eco/return_priority.patch``). The trial put it into a
routed partition built by the flow of ffa0e29, whose ``synth.v``,
``final.odb`` and views were copied into ``build/pim_partition``. That
database has an older outline than the current floorplan, which does not
matter to the stage. The stage is that of e33d544 (``make eco-function``,
described in doc/flow.rst), run step by step at two threads. The stage of
58a8854, which changes only the steps for new and removed flops, gave the same
counts and slacks up to the global route.

Comparison
----------

The revised synthesis has 76,571 cells against the base's 76,313. Only the
four ``pim_lane`` modules differ in text, and ABC mapped each of them anew, so
a structural comparison of the cones found 5,662 changed endpoints and 25,434
new gates. The comparison by simulation (1,024 random words) found 766
changed endpoints, among them the register files' write data and write
addresses (the first 20 listed by the comparison). Of the
1,213 named bits that differ, the shallowest in each lane is
``return_priority``, and one substitution per lane settled every endpoint:

.. code-block:: text

   eco cones: return_priority[0] replaces g_lane[0].u_lane/return_count[2] at 4 pins, 589 endpoints left
   eco cones: return_priority[1] replaces g_lane[1].u_lane/return_count[2] at 4 pins, 415 endpoints left
   eco cones: return_priority[2] replaces g_lane[2].u_lane/return_count[2] at 4 pins, 226 endpoints left
   eco cones: return_priority[3] replaces g_lane[3].u_lane/return_count[2] at 4 pins, 0 endpoints left
   eco cones: 8 new gates, 16 base pins moved to them

Each lane gets an AOI21 and an inverter (``count[2] | count[1] & count[0]``),
and the lane's own loads of ``return_count[2]`` move to it, while the return
buffer's counter keeps the old bit. One of the four moved pins in each lane is
the synthesized buffer that drove the lane's ``return_priority`` port, which
the layout had taken out, so its 285 loads in the arbiters and the sequencer
moved instead. Moving whole layout buffers where all their loads move brought
the 1,152 pins down to 139.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (``final.odb``)
     - ECO, synthesized sizes
     - ECO, drivers sized to the old ones
   * - cells added
     -
     - 8
     - 8
   * - cells removed, resized, moved
     -
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again (global)
     -
     - 28
     - 28
   * - setup at SS (ps)
     - -0.92
     - -319.29
     - -2.37
   * - hold (ps)
     - -3.92
     - -24.30
     - -24.30

The base's figures are those of its ECO stage on the flow's extraction. The
ECO's are on the global route's parasitic estimate, so they compare only
with each other. With the synthesized sizes, lane 1's new INVx1 drove a net of
104 pins and added 404.6 ps. The stage now gives the new driver the drive
strength and flavour of the old net's driver (INVx3_ASAP7_75t_SL in lanes 0
and 3, INVx2_ASAP7_75t_SL in lane 1), and the worst path through the new
cells then reads -2.37 ps
(``g_lane[1].u_lane/u_return_buffer/count[0]`` to
``u_completion_tracker/destination_hold``, 157.4 ps in the INVx2). The worst
hold path (-24.30 ps, return buffer entry data into a register file) does not
pass through a new cell.

``make eco-compare`` on the patched netlist and on the placed one:

.. code-block:: text

   eco compare: 30943 endpoints on 1024 random words, 0 differ, 0 missing: PASS

``make eco-compare-fault`` on the base's final netlist:

.. code-block:: text

   eco compare: 30943 endpoints on 1024 random words, 766 differ, 0 missing: FAIL

Detailed route
--------------

The detailed route of the 28 nets did not finish. The router runs pin
access and its first iteration over the whole partition, even for a few nets.
At four threads, pin access took 12 min 52 s and the process then passed
10.5 GB at the start of the first iteration, over the 10 GB that the machine
allows a session. It was stopped there. At two threads, pin access took
21 min 31 s and the process reached 9.1 GB in the first iteration. The
kernel's out-of-memory killer then ended it, while another session's
detailed route held 31.7 GB of the shared memory.

New flop on a scratch patch
---------------------------

The revision adds no flop, so the new-flop step was tried on a patch written
by hand (not committed): one ``DFFHQNx1_ASAP7_75t_L`` fed from an existing
net and clocked from ``core_clk``, run through the stage up to the
legalization. The flop became an SDFH flop on the clock leaf net of the
nearest flop with the same clock root, and went into that flop's chain:

.. code-block:: text

   eco: flop eco_trial_flop on clock net clknet_leaf_8_core_clk_regs, scan after u_req_path/g_lane\[1\].u_addr_queue.entry_data\[140\]$_DFF_P_
   trial: SI from hold18782
   trial: QN net has u_req_path/g_lane\[1\].u_addr_queue.entry_addr\[73\]$_DFF_P_/SI

A first version looked for the next scan input on the previous flop's output
net only. The link runs through a hold buffer there, so the flop hung off the
chain with its output unread. The step now follows the link through repeaters
and goes in behind its hold buffers.

A second scratch patch removed
``u_req_path/g_lane[1].u_addr_queue.entry_addr[73]``. The next flop's scan
input then read the removed flop's own scan link (``hold18782``), and the
hold buffer of the removed flop's outgoing link was taken out as unread:

.. code-block:: text

   trial: u_req_path/g_lane\[1\].u_addr_queue.entry_data\[154\]$_DFF_P_ SI now on net18782 driven by hold18782
   eco: 1 cells of the old logic taken out

Not run
-------

The detailed route, antenna check, fill, GDS and views of the ECO, and the
sign-off on ``signoff/pim_partition_eco.toml`` (``equiv``, ``frozen`` and the
rest) were not run, because they need the routed ``final.odb``. The
comparison by simulation is not a proof of equivalence. The new-flop and
removed-flop steps ran only on the scratch patches, to the legalization,
because the revision adds and removes no flop.

Routed trial on the eighth pass
-------------------------------

``make eco-function THREADS=8`` ran to its end on a copy of the eighth
pass's routed partition (the outline of 95.04 x 285.12 um) after its
hold-only ECO stage (runs/ninth_pass.rst). That layout was built from the
RTL of 3ea6e8c, so the clone's ``rtl/`` was set to 3ea6e8c for this run, and
the base ``synth.v`` was the eighth pass's, so that the revision differs from
the base by the patch alone:

.. code-block:: text

   eco cones: 8 new gates, 16 base pins moved to them
   eco: 8 cells added, 0 removed, 0 resized, 0 moved, 27 nets routed again
   [INFO DRT-0199]   Number of violations = 223.   (iteration 0; then 17, 5, 0)
   eco compare: 30943 endpoints on 1024 random words, 0 differ, 0 missing: PASS
   build/pim_partition_eco/final.gds written

The stage took 27 minutes, 18 of them in the detailed route, at a peak of
31.9 GB. The goals of ``signoff/pim_partition_eco.toml`` allow 150 added and
400 moved cells. The make target then wrote the SS, TT and FF views and
ended with exit 0. The ECO revision's sign-off was not run, and a final ECO on the database
that closure signs off is still to come.
