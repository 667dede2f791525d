Scan chains in the floorplan check
==================================

CI ran ``scripts/check_floorplan.tcl`` on the partition's quick global
placement, which holds no scan flop, and the check had no chain item. The only
check of the chains, the shift simulation, runs in ``make own-checks`` and
``make signoff``. A change that cut, crossed or lengthened a chain therefore
passed CI. The check now traces every chain from its ``scan_out`` port back
to its ``scan_in`` port and holds its length and clock to the chain table of
the scan document. On the quick placement it first runs the placement stage's
``scan_swap`` and ``scan_stitch`` in its own session. Its SLVT verdict could
not fail before the tree, where SLVT is barred, so it is printed as skipped
there.

All runs below were made on a clean clone of 8a84b1f with this change, at 4
threads, synthesis at ``QUEUE_DEPTH`` 4 (partition 77,253 cells, top 38,529).
The partition was built through its tree stage and the top through its
placement stage.

Chain table
-----------

The first run on the quick placement failed every ``core_clk`` chain. The
table still gave the lengths of an earlier synthesis, while the current one
has 14,306 scan flops in the partition. The placement stage of the same
synthesis (``make place``) stitched the same lengths as the check's own stitch.
The top's own flops were first counted in a scratch session that read the top's
synthesized netlist with the partition abstract, ran ``scan_swap`` and
followed each scan flop's clock to its port with ``scan_domain`` (8,525 on
``core_clk``, 83 on ``ring_clk``). The top's placement stage (``make place
LEVEL=pim_top`` on the partition's tree-stage views of this run) then stitched
exactly the lengths below.

.. list-table::
   :header-rows: 1

   * - chains
     - table before
     - current synthesis
   * - partition 0, 1
     - 1,758
     - 1,774
   * - partition 2 to 6
     - 1,757
     - 1,774
   * - partition 7
     - 1,757
     - 1,773
   * - partition 8 (``ring_clk``)
     - 115
     - 115
   * - top 9
     - 2,023
     - 2,132
   * - top 10 to 12
     - 2,023
     - 2,131
   * - top 13 (``ring_clk``)
     - 83
     - 83

Results
-------

On the quick placement (``make check-floorplan-ci``)::

   chain 0: scan_in[0] to scan_out[0], 1774 flops on core_clk, not inverted (table 1774 on core_clk)
   chain 7: scan_in[7] to scan_out[7], 1773 flops on core_clk, inverted (table 1773 on core_clk)
   chain 8: scan_in[8] to scan_out[8], 115 flops on ring_clk, inverted (table 115 on ring_clk)
   FLOORPLAN PASS scan chains
   FLOORPLAN PASS all, SLVT share not judged at global_place

The same with ``tests/cases/scan_broken_chain.tcl`` fails the chain item and
no other::

   FLOORPLAN FAIL scan chains: 2 problems
     chain 3 has 1772 flops, the table gives 1774
     2 scan flops are on no chain, among them u_address_generator/entry_mask\[17\]$_DFF_P_, ...

The placed partition (``make check-floorplan``, ``make
check-floorplan-fault``) gave the same chain lines and the same failure on
chain 3. On the tree stage's database, after ``scan_restitch`` and the hold
repair, every chain passed through its link and hold buffers with the table's
lengths. The SLVT share was judged there (2,368 of 86,649 cells, 2.7%), while
the utilization (54.5%) and the placement groups, which the tree stage no
longer has, failed as expected of a window set for placement.

On the placed top (``make check-floorplan LEVEL=pim_top``, 41 s) every chain
passed, chains 0 to 8 through the eight partitions::

   chain 7: scan_in[7] to scan_out[7], 14184 flops through 8 partitions on the partitions' clock, not inverted (table 14184 on core_clk)
   chain 9: scan_in[9] to scan_out[9], 2132 flops on core_clk, not inverted (table 2132 on core_clk)
   chain 13: scan_in[13] to scan_out[13], 83 flops on ring_clk, inverted (table 83 on ring_clk)
   FLOORPLAN PASS scan chains

Four more faults were tried as scratch edits through ``SCAN_EDIT``, and each
failed the chain item alone. On the placed partition they were
``scan_out[2]`` and ``scan_out[3]`` trading nets (chain 2 starts at
``scan_in[3]``), an inverter before one flop of chain 5 (one inverter in its
links) and the last flop of chain 2 on ``ring_clk`` (1 flop clocked by
``ring_clk``). On the placed top, ``u_part4/scan_in[5]`` was taken from chain
4 (chain 5 runs back to ``u_part3/scan_out[4]``).

Time
----

.. list-table::
   :header-rows: 1

   * - run, quick placement
     - before
     - after
   * - check alone
     - 21 s
     - 31 s
   * - ``make check-floorplan-ci``, with its failing cases, load about 4
     - 44 s
     - 71 s
   * - the same, load about 8
     - 60 s
     - 100 s

The chain item adds about 10 s to the check and the failing case 20 to 30 s to
CI.

Not checked
-----------

The check was not run on a routed or ECO database. The ECO revision's new
flops join chains, so its chains are longer than the table, which gives the
base's lengths. Plain flops outside the synchronizers are not counted by the
chain item, since they are on no chain. At the top the chains inside the
partitions are taken at the partition's lengths, which the partition's own
check holds, and their clock is not traced.
