Scan chains
===========

Every flop that synthesis maps to ``DFFHQNx1`` becomes its scan twin
``SDFHx1`` of the same threshold flavour, except the flops of synchronizers.
The scan enable of every scan flop is the ``scan_en`` port, which already
drives the test pins of the clock gates. Each level stitches its scan flops
into chains of a single clock, ``core_clk`` or ``ring_clk``, since the two
clocks are unrelated in both modes and a hop between them would not be timed.
The chains are ordered by placement, so that each chain wire runs to a near
neighbour.

``SDFHx1`` has only the inverted output ``QN``. With ``scan_en`` at 1 a flop
loads the inverse of its scan input, so the data inverts at each stage. A
chain of odd length delivers the bit at ``scan_out`` inverted, and a chain of
even length delivers it as it went in. With ``scan_en`` at 0 the flop loads
the inverse of ``D`` on ``QN``, exactly as the ``DFFHQNx1`` it replaces.

Chains
------

The partition has eight ``core_clk`` chains and one ``ring_clk`` chain. Top
chains 0 to 8 pass the same-numbered chain of ``u_part0`` to ``u_part7`` in
turn, a connection made in the RTL. Chains 9 to 12 hold the top's own
``core_clk`` flops and chain 13 its ``ring_clk`` flops. The flops of a clock
are split into chains whose lengths differ by at most one, the lower-numbered
chains taking the extra flop.

.. list-table:: Chain lengths in flops
   :header-rows: 1

   * - chain
     - clock
     - partition
     - top
   * - 0 to 6
     - ``core_clk``
     - 1,774
     - 14,192 (8 partitions)
   * - 7
     - ``core_clk``
     - 1,773
     - 14,184 (8 partitions)
   * - 8
     - ``ring_clk``
     - 115
     - 920 (8 partitions)
   * - 9
     - ``core_clk``
     -
     - 2,132
   * - 10 to 12
     - ``core_clk``
     -
     - 2,131
   * - 13
     - ``ring_clk``
     -
     - 83

The lengths were counted by ``scan_swap`` and ``scan_stitch`` in each level's
placement stage, from the synthesis at ``QUEUE_DEPTH`` 4 (77,253 cells in the
partition, 38,529 at the top, runs/scan_chain_check.rst). The partition has
14,306 scan flops and the top 8,608. After the timing-driven
placement a partition chain of 1,774 flops takes 2.3 to 3.2 mm of wire,
measured as the Manhattan distance from cell to cell. The floorplan check
reads the partition and top columns of this table and fails on a chain whose
length or clock differs from them (Implementation flow, section Checks).

Flops left out
--------------

Flops with an asynchronous set or reset map to ``DFFASRHQNx1``, which has no
scan twin. They are the stages of the reset synchronizers ``pim_reset_sync``.
The two-stage synchronizers of ``pim_sync`` map to plain flops, but they stay
out of the chains too. A scan multiplexer on the second stage would sit in the
path in which a metastable first stage settles, and the first stage captures a
signal of the other clock, whose value a test cannot predict. Yosys names the
second stage after the wire it drives, so ``scan_swap`` finds the first stage
by its instance name and the second stage as the flop that the first one
feeds.

.. list-table:: Flops outside the chains
   :header-rows: 1

   * - level
     - flops
     - cell
     - instance
   * - partition
     - ``rst_n``, ``ring_reset_n``
     - ``DFFASRHQNx1``
     - ``u_core_reset``, ``u_ring_reset``
   * - partition
     - ``first_stage`` and ``row_hit_enable``
     - ``DFFHQNx1``
     - ``u_ring_node.u_config_sync``
   * - partition
     - ``first_stage`` and ``ring_core_rst_n``
     - ``DFFHQNx1``
     - ``u_ring_node.u_core_reset_sync``
   * - partition
     - ``first_stage`` and ``core_request``
     - ``DFFHQNx1``
     - ``u_ring_node.u_status_snapshot.u_request_sync``
   * - partition
     - ``first_stage`` and ``ring_acknowledge``
     - ``DFFHQNx1``
     - ``u_ring_node.u_status_snapshot.u_acknowledge_sync``
   * - top
     - ``stages[0]`` and ``core_reset_n``
     - ``DFFASRHQNx1``
     - ``u_core_reset_sync``
   * - top
     - ``stages[0]`` and ``ring_reset_n``
     - ``DFFASRHQNx1``
     - ``u_ring_reset_sync``
   * - top
     - ``first_stage`` and ``ring_core_rst_n``
     - ``DFFHQNx1``
     - ``u_ring_master/u_core_reset_sync``
   * - top
     - ``first_stage`` and ``core_request``
     - ``DFFHQNx1``
     - ``u_ring_master/u_status_snapshot.u_request_sync``
   * - top
     - ``first_stage`` and ``ring_acknowledge``
     - ``DFFHQNx1``
     - ``u_ring_master/u_status_snapshot.u_acknowledge_sync``

That is 10 of 14,316 flops in the partition and 10 of 8,618 at the top.

Insertion
---------

``scripts/scan.tcl`` defines two procedures for the placement stage. Both take
no arguments and work on the block that is open, at either level.

.. list-table::
   :header-rows: 1

   * - procedure
     - when
     - result
   * - ``scan_swap``
     - before global placement
     - each ``DFFHQNx1_ASAP7_75t_<flavour>`` outside a synchronizer is replaced
       by ``SDFHx1_ASAP7_75t_<flavour>`` under the same name, in the same
       group, with ``SE`` on ``scan_en`` and ``SI`` open
   * - ``scan_stitch``
     - after global placement
     - each chain runs from ``scan_in[k]`` through its flops to
       ``scan_out[k]``, and the tie cells that drove ``scan_out`` are removed

The file begins with the dictionary ``scan_chains``, which gives each level's
chain numbers by clock. A caller may set it anew after sourcing the file. The
synchronizer instances are the instances of ``pim_sync`` and
``pim_reset_sync`` in ``rtl/``, so both procedures expect the repository root
as the working directory. ``SDFHx1`` is 1.35 um wide against 1.08 um for
``DFFHQNx1``, which adds about 9% to the partition's cell area.

``scan_stitch`` finds each scan flop's clock by following its clock net back
through buffers, inverters and clock gates to the ``core_clk`` or
``ring_clk`` port. It orders the flops of each clock in horizontal bands,
alternately from west to east and from east to west. The band height is
:math:`\sqrt{3A/n}` rounded to whole rows, for :math:`n` flops spread over an
area :math:`A`, which balances the step along a band against the zigzag within
it. Consecutive runs of that order become the chains, and each chain is
reversed if that brings its ends nearer its two pins. A port buffer in front
of a scan pin is looked through at both ends. The last flop of a chain takes
over the input of the buffer that the tie cell drove, or the port itself.

Once the clock tree stands, ``scan_restitch`` in ``scripts/scan_restitch.tcl``
stitches every chain again, leaf by leaf. The leaves of a clock are taken in
the same serpentine bands by the centroid of their flops, the flops of each
leaf by nearest neighbour from where the last leaf ended, and the order is cut
into chains of the same lengths and ports as before. A link longer than 25 um
gets a ``BUFx2`` beside its source flop, so that the flop's output, which also
carries its functional loads, does not drive the long wire. Repeaters that
carried only the old links are removed. Stitched by location alone, 12,322 of
the partition's 14,273 links joined flops on different leaves, and nearly every
link needed a hold buffer. After the restitch 1,510 do, and the partition's
tree stage inserted 3,733 hold buffers where it had inserted 14,005
(runs/second_full_pass.rst). The chains' wire grows from about 2,300 um to
about 5,600 um each.

Both procedures print their counts. ``scan_stitch`` stops with an error,
before it changes anything, on a scan flop whose clock reaches neither port, on
a clock with fewer flops than chains, and on a ``scan_out`` that no tie cell
drives, which is the case for a database stitched already.

Shift simulation
----------------

``scripts/scan_flush.sh <level> <netlist> [<work directory>]`` shifts a
pattern through every chain of a gate netlist written by ``write_verilog``
and prints one line per chain, then ``SCAN FLUSH PASS`` or
``SCAN FLUSH FAIL``. Its work directory defaults to
``build/<level>/scan_flush``, and the simulation is stopped after
``SCAN_FLUSH_LIMIT`` seconds, 1,200 by default.

The simulator is Icarus Verilog in four states. The combinational cells are
the kit's behavioural models, renamed for each threshold flavour. The kit's
flop and clock-gate models change their outputs in the active region, so a
flop on a deeper branch of a zero-delay clock tree would capture its
neighbour's new value. The flops and the clock gate are therefore modelled in
``scripts/scan_flush_cells.v`` with nonblocking assignments. The kit's
register-file model has other ports than its LEF and Liberty views, and it is
replaced by a stand-in whose read data stay unknown, since the macro is on no
chain. At the top the partitions are replaced by a stub that is generated from
the partition's port list. The stub passes each partition chain through one
inverting stage on that chain's clock, so top chains 0 to 8 are eight stages
long in this run and the partitions' own chains are checked by the
partition's run.

``scripts/scan_flush.py`` reads the expected chains from the netlist itself.
It counts the scan flops of each clock by following their clock nets to the
ports, splits them as ``scan_stitch`` does, and adds one stage for each
partition at the top. The bench holds ``scan_en`` at 1 and leaves every other
input open. It shifts the ``core_clk`` chains while ``ring_clk`` stands still,
and then the ``ring_clk`` chains while ``core_clk`` stands still, so a flop of
the wrong clock stops its chain. Each chain receives its own random stream for
its length plus 200 shifts. After :math:`s` shifts a chain of length
:math:`L` must show an unknown value while :math:`s < L` and afterwards the
bit that entered :math:`L` shifts earlier, inverted when :math:`L` is odd. A
chain that is shorter shows a known bit too early, and one that is longer,
crossed with another or cut shows the wrong bits.

The run is zero-delay. It checks the connection, order, length and clock of
every chain, and leaves the hold margins of the shift paths to the timing
sign-off in ``shift``.

.. list-table:: Runs of the shift simulation
   :header-rows: 1

   * - netlist
     - chains
     - result
     - time
   * - partition, placement stage
     - 9
     - pass
     - 225 s
   * - partition, stitched after a global placement without timing
     - 9
     - pass
     - 170 s
   * - partition, the same with chain 3 broken
     - 9
     - fail in chain 3 after 1,755 shifts
     - 185 s
   * - top, stitched after a global placement without timing, partitions
       stubbed
     - 14
     - pass
     - 90 s

``tests/cases/scan_broken_chain.tcl`` is the broken input. Sourced in a
session with a stitched database, it reconnects the scan input of the middle
flop of chain 3 to the flop three places up the chain, so that two flops drop
out. The flush must then fail on chain 3 alone::

  read_db <stitched database>
  source tests/cases/scan_broken_chain.tcl
  write_verilog <netlist>

followed by ``scripts/scan_flush.sh pim_partition <netlist>``.
