Arcturus-PIM plan
=================

Arcturus-PIM is the near-bank vector processor of an HBM3 logic die. It sits in
the strip between the host PHY and the TSV field, and holds eight identical
partitions (``pim_partition``, instances ``u_part0`` to ``u_part7``) under a
shared top (``pim_top``). Each partition serves two HBM3 channels, that is four
pseudo-channels, and executes every broadcast vector command on its own
1,024-bit slice of the 32 vector registers. The ports and the command set are
specified in the interface document. This document gives the units, their
pipelines, the floorplan and the clocking, and derives the main sizes and
margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - metal
     - outline
   * - partition
     - ``pim_partition``
     - eight, hardened once
     - M1 to M6
     - set from the first synthesis at 50% utilization and about 1:3
   * - top
     - ``pim_top``
     - one
     - M1 to M7
     - about 5:2, partitions in one row with channels of at most 12 um

The partition's sizing parameter is ``QUEUE_DEPTH``, the number of entries in
each bank queue, within 4 to 12. It is set at the first synthesis to come
nearest 28,000 partition cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - relation
   * - ``core_clk``
     - 1.111 ns
     - 10 ns
     -
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

In ``shift`` the scan enable is held at 1 by case analysis, in ``func`` at 0.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and an uncertainty of 33 ps for setup and 10 ps for hold.

Main sizes
----------

Register file
~~~~~~~~~~~~~

A partition holds 32 registers of 1,024 bits, 32,768 bits in all, which is
exactly eight ``fakeregfile_64x64`` macros of 64 words by 64 bits. Each lane
owns two of them. Element ``e`` (0 to 3) of register ``r`` lies in bank
``(e + r) mod 2`` of its lane at word ``{r, e[1]}``, so each bank holds two of
the four elements of every register. An ALU command reads two operands and
writes one result per lane each cycle. Two banks give two reads and two writes,
so four lanes sustain 4 x 64 = 256 ALU bits per cycle. When both source
registers have the same parity, their elements of one index lie in one bank.
Operand queues of two entries then let one operand stream run a cycle behind
the other, and the pair of banks still delivers two reads every cycle.

Completion slots
~~~~~~~~~~~~~~~~

A gather moves 16 elements per partition, four per lane, so at four elements
per cycle a new gather starts every four cycles. A slot is held from issue
until the last return is written, about ``READ_LATENCY`` + 16 cycles. At a
latency of 32 a slot is held about 48 cycles, and 16 slots allow a new gather
every 3 cycles, with one slot to spare every 12 cycles. At a latency of 48 the
slots are held 64 cycles, which is exactly the rate of one gather every four
cycles, and above 48 the slots limit the rate.

Return buffers
~~~~~~~~~~~~~~

The read latency is a contract, exact on every pseudo-channel, and the request
ports never present two reads of one lane in the same cycle. A lane therefore
receives at most one return per cycle. Its return buffer is drained by at least
one write per cycle once it is full, because a full buffer takes the write port
ahead of an ALU writeback. The occupancy can therefore never pass four, which
the release model checks.

Bank queues
~~~~~~~~~~~

A pseudo-channel takes one request per cycle and the crossbar delivers at most
one element per lane and per bank queue each cycle. A unit-stride stream
addresses four consecutive words, which lie in four different pseudo-channels,
so it passes at four elements per cycle from any alignment and needs no queue
depth. The queue depth buys reordering for row hits and absorbs the collisions
of other patterns. The element rate holds across 4 to 12 entries, and the share
of row hits grows with depth.

Port budgets
~~~~~~~~~~~~

The pseudo-channel ports have a budget of 445 ps of the 1.111 ns cycle outside
the design. An input thus leaves 1,111 - 445 - 33 = 633 ps, less the register's
setup, for the path from the pin to the first register, and ``pc_req_ready``
must select the output registers of its port within that time. The command
and result ports have 555 ps outside, leaving 523 ps inside. The bus has 500 ps
outside on each side, so each bus stage leaves 578 ps for the wire from the
pins to its register and from its register to the pins.

Release path
~~~~~~~~~~~~

When the last return of a gather arrives, its slot count reaches zero and the
command waiting for the destination register must win its bank in the same
cycle, because chained gathers depend on it. The path runs from the return port
flops at the north edge through the tag decode, the decrement, the zero detect
and the bank arbiter to the address and enable pins of the macros. To shorten
it, the flags ``count == 1`` to ``count == 4`` of each slot are computed a
cycle ahead, so the zero detect is a one-of-four select by the number of
returns that match the slot in this cycle. The macros' clock-to-output of
about 344 ps at the slow corner (an estimate from the typical view, see the
flow document's Constraints) leaves the rest of the following cycle for the
forwarding select and the address generation.

IR drop
~~~~~~~

Each rail may drop 2% of its supply. The partition is given 0.5% and the top
1.5%, because their drops add. Each macro is taken at 1.2 mW.

Units, floorplan and clocking
-----------------------------

The units of the partition are described in the documents *Partition core*
(sequencer, lanes, register file, completion tracker, return buffers and the
release path) and *Request path* (address queues, crossbar, bank queues and
request ports). The top's units, with its slide and reduction networks and
the ring, are described in *Top level*. The floorplan, power grid, clock plan,
constraints and Vt plan of both levels, with their sizes derived, are in
*Implementation flow*. The protocol rules that the models settled are in
*Protocol models*.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis gave the partition 60,519 cells at ``QUEUE_DEPTH`` 4 and
69,208 at 12, against the 28,000 estimated, so the depth is 4 and the
estimate is corrected. The outline was set again at RTL freeze from the
placed area of the frozen RTL (13,330 um2 of cells, taps and macros with scan
flops and port buffers in), for 50% utilization at 1:3. With the reset fix of
the operand queues and the calibrated wire estimate, placement grew to
13,847 um2, so the partition is now the largest outline on its grids within
the die-area goal of 27,600 um2: 95.904 um by 287.28 um. The top, with eight
partitions at a pitch of 107.568 um and a south strip of 50 um, is
872.208 um by 345.28 um.
