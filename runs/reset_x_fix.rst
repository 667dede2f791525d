Reset X check and the operand-queue entries
===========================================

The reset check (``scripts/reset_x_check.sh``) failed on every pass with
single bits of ``pc_req_addr`` and ``pc_req_data`` unknown at core cycles 248
and 249 after power-on. It was run again at the start of this work on the
netlist written from the seventh pass's routed trial top (final database,
flow of a360f9b) with the partition's netlist from the pass with the new
flow (clean clone of ffa0e29, RTL of 3ea6e8c), both final and synthesized.
Both runs printed the same lines.

.. code-block:: text

   X at 276.109 ns, core cycle 248: pc_req_addr[2] = X00102
   X at 276.109 ns, core cycle 248: pc_req_addr[6] = X00112
   ...
   X at 277.221 ns, core cycle 249: pc_req_addr[30] = X00176
   250 core samples, 27 ring samples, 250 cycles
   20 unknown outputs or incomplete accesses
   RESET X FAIL

Cause
-----

In every partition the unknown requests are on pseudo-channel 2, whose
addresses (0x102, 0x106 and so on) come from elements 2, 6, 10 and 14, which
lane 2 holds. The check stops at its twentieth unknown value. A dump of the four
lanes of ``u_part0`` from 150 to 280 ns showed that the four results of the
first ``IOTA`` in lane 2 (2, 6, 10 and 14) reached the writeback queue with
bit 21 unknown, and that every other lane's results were known. A walk back
from ``alu_result[21]`` through the cells of the synthesized lane, at each
step following the inputs that were unknown, ended at two flops that had not
been written since power-on: ``u_operand_a.entry_data[21]`` and
``u_operand_a.entry_data[85]``, bit 21 of both entries of the first-operand
queue. The dump module and the walk were scratch work in the build folder and
are not part of the project.

.. list-table::
   :header-rows: 1

   * - net
     - cell
     - inputs at 255.2 ns
   * - ``alu_result[21]``
     - OR3x1
     - one unknown
   * - (sum bit 21)
     - NAND2, AOI221, XOR2, XNOR2
     - one unknown each
   * - (carry term)
     - OA21x2
     - A1 and A2 unknown, B at 1
   * - A1 and A2
     - two AOI211x1
     - C is ``operand_a[21]`` in one and its complement in the other
   * - ``operand_a[21]``
     - AO21x1 (take select at 0)
     - bit 21 of entry 0, unknown

``IOTA`` adds the scalar to the element number and selects neither operand
queue. ABC nevertheless built the carry term of bit 21 from both polarities
of the first operand's bit 21. In two states one of the two AOI211 outputs
is 1 for either value of that bit, so the OA21 gives 1. With the bit unknown
both are unknown, and so is the OA21. The unknown bit went into the IOTA's
destination register and from there into the indices and data of the gathers
and scatters built from it.

Fix
---

Commit 6d111fc clears the data of both entries of each operand queue in
reset. The entry clock gates are enabled while ``rst_n`` is low, and the data
flops take zero. The element numbers keep no reset, because they are only
read together with the valid bits, which are reset. The accumulator also
keeps none. It was not on the traced path, and the check passes without it.

The partition's synthesis goes from 76,313 to 77,253 cells (+940, 1.2%), with
the flop and clock-gate counts unchanged. The lanes account for +815 (+23,
+208, +328 and +256). The completion tracker (+148) and the partition's own
logic (-23) have the same RTL as before: ABC maps each module anew, and its
result moves with the order of the netlist. At most 66 gates per queue are
needed, one per data bit and one per entry enable, 528 in the partition. In
lane 2 the reset was merged into the last gate ahead of the entries (OA21 to
OA211 at bit 21), and ABC put a buffer ahead of the two D pins.

The gate sits in the entry write path. On the new-flow pass that path had
+10.04 ps of setup slack at SS on the flow's extraction of the routed
partition (``u_operand_a.entry_data[45]`` of lane 0), the second worst
endpoint after the slide port's clock gate. ``make place LEVEL=pim_partition
THREADS=2`` on 6d111fc (21 minutes) shows what the reset costs there, read
from both placed databases at SS with the flow's placement parasitics.

.. list-table::
   :header-rows: 1

   * - placed, SS
     - RTL of 3ea6e8c (new-flow pass)
     - RTL of 6d111fc
   * - worst setup slack
     - -17.78 ps (completion tracker)
     - -6.92 ps (lane 2 writeback queue)
   * - total negative slack
     - -336.45 ps
     - -58.46 ps
   * - worst of the 1,024 operand-queue entry D pins
     - +19.42 ps
     - +5.01 ps
   * - worst of the 16 entry clock-gate enables
     - +115.6 ps
     - +155.5 ps
   * - design area, utilization
     - 13,422 um2, 56%
     - 13,418 um2, 56%

``make cts LEVEL=pim_partition THREADS=3`` then built the tree on the fixed
placement (17 minutes). The flow's log reads -23.08 ps of setup, +12.68 ps of
hold and -186.95 ps of total negative slack, against -20.69 ps, +8.91 ps and
-365.91 ps on the new-flow pass. A query of both tree-stage databases with
the flow's ``open_stage cts`` reads the operand-queue entry D pins at
-8.44 ps (``u_operand_a.entry_data[10]`` of lane 3) against +11.76 ps, and
the entry clock-gate enables at +94.3 ps against +132.3 ps. That session's
worst setup on the fixed tree is -21.75 ps, not the log's -23.08 ps.

The entry write path loses 14 ps at placement and 20 ps at the tree, and it
is now among the tree stage's failing endpoints, though not the worst. The
global route's and the ECO stage's repairs have to take it, and no routed
pass has tried yet.

Runs
----

The netlists were copied out of the build folder before each check, and the
top netlist was written once from the trial top's final database.

.. code-block:: sh

   ODB=TRIAL_TOP/final.odb NETLIST=top.v openroad -exit scripts/netlist_transcript_write.tcl
   make synth LEVEL=pim_partition THREADS=3
   scripts/reset_x_check.sh top.v synth.v
   make place LEVEL=pim_partition THREADS=2
   ODB=build/pim_partition/place.odb NETLIST=place.v openroad -exit scripts/netlist_transcript_write.tcl
   scripts/reset_x_check.sh top.v place.v
   make cts LEVEL=pim_partition THREADS=3
   ODB=build/pim_partition/cts.odb NETLIST=cts.v openroad -exit scripts/netlist_transcript_write.tcl
   scripts/reset_x_check.sh top.v cts.v
   tests/cases/reset_x_check_held_register.py synth.v held.v
   scripts/reset_x_check.sh top.v held.v
   scripts/reset_x_check.sh --no-reset top.v synth.v
   signoff run -j 3 signoff/pim_partition.toml --only lock,design,bench,coverage,mutants --out OUT
   signoff run -j 3 signoff/pim_top.toml --only lock,design,bench,coverage,mutants --out OUT
   TRANSCRIPT_JOBS=3 scripts/transcript.sh

Before and after
----------------

Every run used the same top netlist. The build and simulation times are from
a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - partition netlist
     - outcome
     - time
   * - final, new-flow pass (RTL of 3ea6e8c)
     - ``RESET X FAIL``, 20 unknown values from cycle 248
     - 81 s build, 100 s simulation
   * - synthesized, RTL of 3ea6e8c
     - ``RESET X FAIL``, the same 20 values
     - 50 s build, 55 s simulation
   * - synthesized, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 53 s build, 173 s simulation
   * - placed with scan flops, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 75 s build, 306 s simulation
   * - tree stage, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 102 s build, 315 s simulation
   * - synthesized, RTL of 6d111fc, request-valid register held
       (``tests/cases/reset_x_check_held_register.py``)
     - ``RESET X FAIL``, ``pc_req_valid`` unknown from cycle 6
     - 46 s build, 48 s simulation
   * - synthesized, RTL of 6d111fc, ``--no-reset``
     - ``RESET X FAIL``, ``cmd_ready``, ``res_valid`` and ``pc_req_valid``
       unknown from cycle 3
     - 60 s build, 54 s simulation

The function checks ran on 6d111fc, each level with ``signoff run -j 3
signoff/LEVEL.toml --only lock,design,bench,coverage,mutants``, and
``scripts/transcript.sh`` with three jobs.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - design, bench
     - pass, 16 of 16 runs
     - pass, 16 of 16 runs
   * - coverage
     - 959 of 959 lines, 361 of 361 branches
     - 1,291 of 1,291 lines, 501 of 501 branches
   * - mutants
     - 29 of 30 and 18 of 20 (474 s)
     - 29 of 30 and 17 of 20 (1,202 s)
   * - lock
     - not applicable (no locked copy on this machine)
     - not applicable
   * - transcript
     - ``TRANSCRIPT PASS``, all 12 runs equal to the trial RTL's, 60,417
       cycles
     -

The counts equal the ones recorded on 83bf4bd, and no survivor is in the
operand queue.

Not run
-------

The fixed RTL has not been through a routed pass, so the check has not run on
its final netlists, and neither have the netlist transcript, gate-level
simulation, equivalence or timing beyond the tree stage. The top netlist comes from
the seventh pass's trial top, whose partition ports are those of 6d111fc.
