Top level
=========

``pim_top`` holds the eight partitions ``u_part0`` to ``u_part7`` in one row
and the units that serve all of them: the dispatcher, the reduction network,
the slide network, the ring master, the two bus stages and the reset
synchronizers. Every unit except the bus runs on ``core_clk``, and the ring
master on ``ring_clk``. The top's own logic sits in the south strip under the
partitions, except the second bus stage, which sits in the north strip.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
     - contents
   * - ``u_dispatcher``
     - ``pim_dispatcher``
     - south strip, centre
     - command port register, command queue, decode, credits, broadcast
       stages, result slots, fence completion, result port register
   * - ``u_reduction``
     - ``pim_reduction_network``
     - south strip, under the partitions
     - partial queues, operand registers, tree of seven ALUs, reduction
       across sub-elements
   * - ``u_slide``
     - ``pim_slide_network``
     - south strip, under the partitions
     - source queues, barrier, two-level shifter, destination queues and
       port registers
   * - ``u_ring_master``
     - ``pim_ring_master``
     - west
     - ring port registers and the top's ring node
   * - ``u_bus_south``, ``u_bus_north``
     - ``pim_bus_stage``
     - above ``bus_in`` and in the north strip
     - one 576-bit register each, no reset
   * - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``pim_reset_sync``
     - west
     - two-stage reset synchronizer per clock domain

The pseudo-channel ports of partition ``p`` connect straight to top
pseudo-channels ``4p`` to ``4p+3``. The flow adds a buffer at each of these
pins, and the partition holds the port registers. Every other top port is
registered in the top.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - register bits
     - main groups
   * - bus stages
     - 1,152
     - two stages of 576
   * - slide network
     - about 3,200
     - source queues 8 x 2 x 64, shift register 8 x 64, destination queues
       8 x 2 x 69, port registers 8 x 69
   * - reduction network
     - about 2,150
     - partial queues 8 x 2 x 64, operand registers 8 x 64, tree and
       sub-element stages 9 x 64
   * - dispatcher
     - about 1,350
     - command port register, two queue entries of 132, two broadcast
       stages of 128, result slots 8 x 64, result port register
   * - ring master and reset synchronizers
     - about 100
     - port registers, node, snapshot

Queues in the top are ``pim_fifo`` instances. Each entry is loaded through its
own ``pim_clock_gate``, and the head is read through a multiplexer on the read
index.

Dispatcher
----------

Command path
~~~~~~~~~~~~

A command transferred on ``cmd_*`` at edge ``n`` is held in the command port
register after edge ``n``. It then passes to the first broadcast stage at edge
``n + 1`` if it can issue, or waits in the command queue. The second broadcast
stage drives ``issue_valid`` and ``issue_data`` of all eight partitions from
edge ``n + 2``, so a partition samples the command at edge ``n + 3``. The two
stages cross the distance from the centre of the south strip to the outer
partitions.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - function
   * - ``n``
     - command port register
     - ``cmd_data`` and the transfer flag, loaded from the pins
   * - ``n + 1``
     - first broadcast stage
     - the issued command and its side information (kind, result slot)
   * - ``n + 2``
     - second broadcast stage
     - ``issue_valid`` and ``issue_data`` to every partition

The decode keeps five kinds apart: ordinary broadcast commands, reductions
(``0x30`` to ``0x37``), slides (``0x38``, ``0x39``), fences (``0x3F``), and
``NOP`` with every unassigned code. The last kind is dropped at the head of the
queue, because it has no effect, and reaches no partition.

A partition numbers its elements 0 to 15 and has no index of its own, so the
top gives each partition its own copy of ``issue_data``. For an ``IOTA``,
partition ``p`` receives the scalar raised by ``16p``, and its lane adds the
local element number. The eight adders sit ahead of the second broadcast
stage, which holds one copy of ``issue_data`` for each partition, so that every
partition's issue inputs come straight from a register. Every other command
reaches all partitions unchanged. Up to the RTL of 83bf4bd the stage carried a
registered ``IOTA`` flag and the adders sat between it and the partitions'
port registers; on the timed ``make signoff`` run that path into ``u_part6``
and ``u_part7`` was the top's worst after placement (-87.0 ps at SS) and on
the flow's final timing (-79.4 ps), so the adders moved ahead of the stage
(runs/make_signoff.rst). The values at the partitions' inputs are the same in
every cycle.

The command at the head issues when every partition holds a credit and, for a
reduction or a slide, its unit has room. Every partition starts with four
credits. The dispatcher spends one from each partition on every broadcast and
regains one from each ``done_credit`` pulse, so a partition's issue queue of
four never overflows.

Command queue
~~~~~~~~~~~~~

The queue has two entries behind the command port register, and the register
bypasses the empty queue. ``cmd_ready`` is a register output and must be
decided one cycle before the transfer that it allows, without seeing the
transfer that happens at the same edge. It is therefore set only when the queue
after this edge, plus one command that may have been transferred at this edge,
leaves an entry free. In a stream that issues every cycle, the queue stays
empty and ``cmd_ready`` stays high. When issue stops, the port register and the
two entries hold every command that was let in.

``cmd_ready`` is also held low while eight result-producing commands are
accepted and not yet transferred on ``res_*``. The same rule counts a possible
transfer at the current edge, so with seven results outstanding ``cmd_ready``
is high only every second cycle. ``cmd_ready`` is forced low combinationally
by the synchronized core reset.

Results
~~~~~~~

Each reduction and fence is given one of eight result slots when it issues, in
command order. A fence writes its token into its slot when it issues, and a
reduction writes its result when the reduction network delivers it. A fence's
slot is marked complete once every partition has pulsed ``done_fence`` for it.
The dispatcher counts the pulses of each partition, and the oldest open fence
completes when every count is at least one. The result port register takes the
oldest slot once it is complete. ``res_ready`` drives the hold or advance
select of that register directly, so a result can leave every cycle.

The slots and the port register hold nine results, and at most eight are ever
outstanding, so no slot is reused before it is read.

.. list-table::
   :header-rows: 1

   * - event at edge ``t``
     - first result transfer on ``res_*``
   * - last ``done_fence`` of a fence sampled by the top
     - edge ``t + 3``
   * - last ``red_valid`` of a reduction sampled by the top
     - edge ``t + 10``

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - where it is held
     - reason
   * - results outstanding
     - 8
     - ``cmd_ready``
     - size of the result slots
   * - credits per partition
     - 4
     - issue
     - size of the partition's issue queue
   * - reductions issued and not yet popped from the partial queues
     - 2 (``REDUCTIONS``)
     - issue
     - depth of each partial queue
   * - slides issued and not yet stepped through
     - 4 (``SLIDES``)
     - issue
     - depth of the slide command queue

Reduction network
-----------------

Each partition's ``red_valid`` pushes its ``red_data`` into a partial queue of
``REDUCTIONS`` entries under that partition. The partials of one reduction
come in command order, so the heads of the eight queues always belong to the
same reduction. The operation, element width and result slot of each issued
reduction wait in an operation queue of the same depth.

When every partial queue holds an entry, the network pops all eight together.
The pop is registered and never issued in two consecutive cycles, so it always
sees up-to-date queue counts. A reduction needs at least four cycles in a
partition, so this costs no throughput. The popped heads are registered before
the first ALU stage so that the queue read and the operation decode stay off
the adder path. Each level 1 ALU has its own operand clock gate and its own copy
of the operation, and each level 2 ALU its own copy of that, so the operation
decode sits next to the adder it controls. The separate gated clocks keep
synthesis from merging the copies.

The seven ALUs are ``pim_reduction_alu``, not the lanes' ``pim_alu``: a
reduction never subtracts, so its add takes both operands as they are, and the
compare for the minimum and maximum has a tree of its own beside the add (an
unsigned compare of each byte, combined over 16, 32 and 64 bits from the upper
half down, with the sign bits deciding where they differ and the operation is
signed). Neither waits for an operand inversion, and the operation code only
selects the result at the end. It takes the operation codes of ``pim_alu`` and
gives zero for any code that is not a reduction's. With ``pim_alu`` the level 2
paths, through the subtract select and the carry into each element's compare,
were the top's worst functional paths after placement (-86.3 ps at SS on the
timed run of 1e59749).

.. list-table::
   :header-rows: 1

   * - stage
     - ALUs
     - function
   * - operands
     - none
     - eight partials and the operation
   * - level 1
     - 4
     - partitions 0 and 1, 2 and 3, 4 and 5, 6 and 7
   * - level 2
     - 2
     - pairs of level 1
   * - level 3
     - 1
     - the whole register, still 64 bits of sub-elements
   * - half
     - 1
     - the two 32-bit halves, unless the width is 64
   * - result
     - 2
     - the 16-bit halves and then the bytes, as the width needs, and the
       zero extension

Reduction op ``r`` uses the ALU operation ``1, 3, 4, 5, 6, 7, 8, 9`` for
``r = 0`` to ``7``. Every operation is associative and commutative within its
width, so the order of the tree does not change the result. Each ALU of the
last two stages only sees the low bits of its operands, and synthesis removes
the unused upper logic.

Slide network
-------------

The network moves the 128 elements of ``vs1`` to their destinations in 16
steps. Step ``t`` takes element ``t`` from every partition. With
``k = 16q + r``, a slide up sends source element ``16p + t`` to element
``16p + t + k``, which is element ``(t + r) mod 16`` of partition
``p + q + c``, with ``c`` = 1 when ``t + r`` is 16 or more. A slide down sends
it to element ``(t - r) mod 16`` of partition ``p - q - b``, with ``b`` = 1
when ``t`` is below ``r``. In one step, every destination partition therefore
receives exactly one element, all with the same element number, and the data
moves by the same number of partitions ``m = q + c`` (or ``q + b``), from 0 to
8. A destination without a source is a skipped element on a slide up and a
zero on a slide down.

Flow control
~~~~~~~~~~~~

The network steps when every source queue holds an element and every
destination has a free place. This barrier is decided at the centre from
registers under the partitions, and its result is registered and sent back, so
each of the two paths crosses the south strip once per cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``n``
     - source element transferred into its source queue, barrier decided
   * - ``n + 1``
     - source queues popped, data shifted by 0 or 4 partitions into the
       shift register
   * - ``n + 2``
     - data shifted by 0 to 3 partitions into the destination queue or
       straight into the ``slide_in`` port register
   * - ``n + 3``
     - earliest transfer to the destination partition

A source element waits one cycle in its queue before the pop. The queue's
``slide_out_ready`` register must stay high while one element sits there and
another may arrive, so the source queue has two entries. A destination place
is claimed by the barrier at edge ``n`` and released by the transfer at edge
``n + 3``, which the barrier sees in that same cycle. Three elements are
claimed at once in steady state, so each destination has three places, two
queue entries and the port register. With these sizes the network steps every
cycle when all partitions send and take one element per cycle. A slide then
takes 16 cycles, and partitions that reach it late only delay it.

The network checks nothing of ``slide_out_elem``. The barrier relies on every
partition sending its 16 elements in order, and it holds fewer than 16
elements per partition. A partition must therefore not make its
``slide_in_ready`` wait for its own source elements to leave.

Register ring
-------------

The ring master registers ``ring_in`` at the west pins, passes each word
through the top's node into a register that drives partition 0, and registers
the word that partition 7 returns before it leaves on ``ring_out``. Every
partition's ``pim_ring_node`` registers the word on arrival and again on
departure.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
   * - top input port
     - 1
   * - top node
     - 1
   * - eight partition nodes
     - 16
   * - top output port
     - 1

A word sampled on ``ring_in`` at edge ``n`` is sampled on ``ring_out`` at edge
``n + 19``, for every word, so frames leave in the order they entered.

A node recognizes the header as the first valid word after reset or after a
data word. On the header it decrements ``hops`` and notes whether ``hops`` was
zero. On the data word that follows, a served write loads the register, and a
served read replaces the word with the register's value.

Status snapshots
~~~~~~~~~~~~~~~~

``pim_status_snapshot`` carries core-domain status to the ring domain with a
four-phase request and acknowledge. The ring side raises its request when the
synchronized acknowledge is low and drops it when it is high, and it loads the
snapshot while both are high. The core side copies the synchronized request
into its acknowledge and captures the snapshot on the cycle where the request
is high and the acknowledge still low. The snapshot register therefore never
changes while the ring can load it.

A core reset holds the acknowledge high instead of clearing it, and the
request synchronizer resets to high as well. A reset never creates a capture
that the ring side could meet halfway, and the ring keeps the last values
during a core reset. The core-side snapshot register has no reset for the same
reason.

A round trip takes about six ``ring_clk`` cycles, so a snapshot is at most ten
``ring_clk`` cycles old when it is read. After a ring reset the first snapshot
arrives within eight ``ring_clk`` cycles.

The partition node also synchronizes ``CONFIG`` bit 0 into ``core_clk`` with a
``pim_sync`` that resets to 1, and counts the returns of ``core_returns`` in a
32-bit core-domain counter that a core reset clears.

Bus
---

``bus_in`` passes ``u_bus_south`` above its pins and ``u_bus_north`` in the
north strip to ``bus_out``. Both are 576-bit registers without reset or
enable, so ``bus_out`` at edge ``n + 2`` is ``bus_in`` at edge ``n``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` each pass a two-stage ``pim_reset_sync``,
which asserts asynchronously and releases on the second ``core_clk`` or
``ring_clk`` edge. The top's own logic uses these outputs as synchronous
resets. Each partition registers them once more at its boundary, so all eight
partitions leave reset together, one edge after the top. The top forces
``cmd_ready``, ``res_valid`` and ``ring_out_valid`` low combinationally from
the synchronized resets, so they fall with the reset pin.

Scan
----

In the RTL, top scan chains 0 to 8 run from ``scan_in[8:0]`` through
``u_part0`` to ``u_part7`` to ``scan_out[8:0]``. The partitions drive their
``scan_out`` low until the flow stitches their chains. ``scan_out[13:9]`` is
driven low and ``scan_in[13:9]`` is unused until the flow stitches the top's
own chains 9 to 13.

Testbenches
-----------

``make -C tests/unit/top`` runs the unit testbenches with Verilator. The
clock-gate model for simulation is written by the Makefile into the build
folder.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``alu``
     - ``pim_alu`` against a behavioural model for every operation and width,
       and ``pim_reduction_alu`` against the same model for the reduction
       operations and zero for every other code, 256,000 operand pairs with
       boundary values
   * - ``top-reduce``
     - every reduction at every width, interleaved with fences, NOPs and ALU
       commands, under random ``res_ready``, and the ``IOTA`` base that each
       partition receives
   * - ``top-latency``
     - the fence and reduction latencies of the table in Results
   * - ``top-slide``, ``top-slide_skew``
     - slides up and down by 0, 1, 4, 15, 16 and 127, with random source and
       destination stalls, and one partition 45 cycles late
   * - ``top-ring``
     - every register of every node, unmapped addresses, back-to-back frames
       and the fixed latency of 19 cycles
   * - ``top-reset``
     - a core reset in mid-traffic with the ring read during it, a command at
       the first ready edge after it, and a ring reset in mid-traffic

Every top run also checks the bus latency. The top runs use a behavioural
stand-in for ``pim_partition`` that keeps the partition's port protocol,
executes commands one at a time with random delays, and holds a real
``pim_ring_node``.
