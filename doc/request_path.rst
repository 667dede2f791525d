Request path
============

The request path takes the gather and scatter elements of the address
generator and presents them on the partition's four ``pc_req`` ports. Each lane
has a four-entry address queue. A 4x4 crossbar moves the head of every lane
queue into the bank queue of its pseudo-channel, and each bank queue feeds the
output registers of one port. The pseudo-channel is bits [1:0] of the word
address, so bank queue ``c`` and port ``c`` serve pseudo-channel ``c``.

The module is ``pim_req_path``, with the bank queue depth ``QUEUE_DEPTH`` as
its only parameter (4 to 12, 8 planned).

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``pim_addr_queue``
     - 4
     - four entries of address, tag and data for one lane, occupancy and a
       one-hot head pointer
   * - ``pim_crossbar``
     - 1
     - shared write pointer, write flag and mask of each queue row, crossing
       rule, one round-robin grant per bank queue
   * - ``pim_bank_queue``
     - 4
     - ``QUEUE_DEPTH`` entries, age matrix, row-hit scoreboard of 16 DRAM
       banks, pick register and bypass count
   * - ``pim_req_port``
     - 4
     - output registers of one ``pc_req`` port

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1, 1, 1
     - in
     - core clock, synchronous reset (active low), scan enable for the clock
       gates
   * - ``drain``
     - 1
     - in
     - no new request is presented while high
   * - ``row_hit_enable``
     - 1
     - in
     - row-hit pick enable (``CONFIG`` bit 0)
   * - ``elem_valid``, ``elem_ready``
     - 1, 1
     - in, out
     - push of one element per lane, taken at an edge where both are high
   * - ``elem_write``, ``elem_last``
     - 1, 1
     - in
     - scatter push, last push of its command
   * - ``elem_addr``, ``elem_tag``, ``elem_data``
     - 4 x 28, 4 x 8, 4 x 64
     - in
     - word address, read tag and write data of each lane
   * - ``elem_mask``
     - 8
     - in
     - write byte enables of the push
   * - ``idle``
     - 1
     - out
     - no element in any queue and no request presented
   * - ``pc_req_*``
     - 4 channels
     - as the partition
     - pseudo-channel request ports

``elem_ready`` and ``idle`` are decoded from registers and do not depend on any
input in the same cycle.

Pipeline
--------

An element pushed at edge ``n`` is moved by the crossbar into its bank queue at
edge ``n + 1``. If that bank queue has no other entry waiting, the element
becomes the queue's pick at the same edge, and the port's output registers load
it at edge ``n + 2``. ``pc_req_valid`` is therefore high two cycles after the
push edge. Each stage moves one element per lane and per port every cycle, so a
stream whose four lanes fall on four pseudo-channels in every push leaves at
four elements per cycle. A unit-stride gather or scatter does this from every
base alignment, and also when the alignment changes from one command to the
next.

Address queues
--------------

All four lanes push together into the row at a shared write pointer.
``elem_ready`` is high while that row is free in every lane. Each lane pops its
own head, so the lanes may drift apart when their elements collide at a bank
queue. A read is stored with zero data and a write with a zero tag, which is
what the pseudo-channel contract asks for at the port. The write flag and the
mask are common to a push and are kept once per row in the crossbar, and the
mask of a read row is stored as zero.

Crossing rule
-------------

A lane queue keeps its own order, but a fast lane could otherwise carry a
gather to a word ahead of an older scatter to the same word still waiting in a
slow lane. An element therefore enters the crossbar only when every older
command's elements have left all four lane queues, unless both commands are
reads.

The crossbar keeps, for each pair of queue rows, a conflict bit that is set
when the younger row is pushed behind a live row of an older command and the
two are not both reads. A row belongs to the command still being pushed until
``elem_last`` is seen. A lane head is blocked while any live row holds a
conflict bit against its row. The bits and the occupancy are registers, so an
element enters at the earliest in the cycle after the last older element has
left. The lanes of a conflict-free stream move in step, so the last row of one
command leaves every lane at the same edge and the next command loses no cycle.

Each bank queue grants one requesting lane per cycle, in round-robin order
starting after the lane it granted last. A lane requests when its head is not
blocked and its bank queue has a free entry. The free-entry flag is taken from
registers, so an entry freed at an edge can be refilled at the next one.

Bank queues
-----------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - contents
   * - write
     - 1
     - scatter element
   * - address
     - 26
     - word address bits [27:2], since bits [1:0] are the queue's number
   * - tag, data, mask
     - 8, 64, 8
     - as presented at the port
   * - valid, known, hit
     - 3
     - entry in use, row-hit state looked up, entry hits the open row of its
       DRAM bank
   * - age
     - one per pair of entries
     - set when the second entry of the pair arrives

An arriving entry takes the lowest free slot. The age matrix gives the oldest
entry of any subset with one wide AND per entry.

The row-hit scoreboard holds the open row and a valid bit for each of the 16
DRAM banks of the pseudo-channel, with word-address bits [10:7] as the bank and
bits [27:11] as the row. A bank's open row is updated when a request to it is
accepted at the port, and the hit bit of every entry of that bank is updated at
the same edge. A new entry looks up its bank in the cycle after it arrives,
from a copy of its address, so the scoreboard read stays out of the crossbar
path. Until then the entry is no row-hit candidate.

The queue keeps one pick, which is the request that its port will load when it
advances. When the pick leaves, the next pick is the oldest entry that hits
the open row of its bank, or the oldest entry when none hits or
``row_hit_enable`` is low. When the queue is empty, an arriving entry becomes
the pick at once. The pick is held, and not chosen again, while the port holds
its request or the lane rule holds the pick.

The bypass count is the number of picks made ahead of the oldest waiting entry.
It is cleared whenever the oldest entry is picked. When it reaches 8, the next
pick is the oldest entry. A request therefore waits for at most 8 younger row
hits after it has become the oldest entry of its queue.

No entry passes an older entry to the same word, and no address comparison is
needed for this. Two entries to one word share their bank and row, so their
hit bits are updated together and are always equal, and both rules take the
older of two entries with equal hit bits. The only exception, a new entry
whose hit bit is not yet known, is always the youngest entry and is never
picked ahead of an older one.

Request ports
-------------

A port advances when it presents nothing or when ``pc_req_ready`` is high.
``pc_req_ready`` is the select of the port's output registers, so the pick
leaves its queue in the cycle of the transfer and a port that is always ready
carries one request per cycle. Address bits [1:0] of a port are the constant
port number.

The lane rule allows at most one port to present a read for a lane
(``tag[3:2]``) in any cycle. It is kept by deciding which pick may load when
the ports advance.

.. list-table::
   :header-rows: 1

   * - the pick of port ``p`` is a read of lane ``l``, and
     - port ``p`` presents its pick
   * - port ``q`` presents a read of lane ``l``
     - only if ``pc_req_ready[q]`` is high
   * - the pick of port ``q`` is a read of lane ``l``, and ``q`` comes before
       ``p`` in the rotating port order
     - only if port ``q`` holds its request
   * - ``drain`` is high
     - never

The conflicts are decoded from registers at the start of the cycle, and the
ready inputs only select between the two outcomes. A pick that may not be
presented stays in its queue and is offered again in the next cycle. The first
port of the rotating order moves on every cycle, so every port is first once in
four cycles and then presents its pick unless another port holds a read of the
same lane. Only ports that hold their request, or an earlier port whose pick
reads the same lane, delay a pick. A change of alignment between unit-stride
gathers, where port ``c`` takes over the lane that port ``c - 1`` served,
therefore costs no cycle when every port is ready.

Writes are not restricted by the lane rule.

Reset and drain
---------------

``rst_n`` is synchronous. Every queue is empty and ``pc_req_valid`` is low from
the first edge at which ``rst_n`` is low, and the partition forces
``pc_req_valid`` low before that edge. While ``drain`` is high, no request is
presented, and the queues keep their contents and take pushes while they have
room. ``drain`` holds back new requests only, so it is raised while nothing is
presented, as in the drain window after a reset.

Timing
------

``pc_req_ready`` arrives 445 ps into the 1.111 ns cycle, so every register
that it affects is loaded through a final two-way select whose inputs are
computed from registers ahead of it, or through a clock gate enable. The
request fields of a port load the next request through a gate enabled while the
ready is high or the port presents nothing, so the ready reaches one enable
rather than a select on every bit.

For the lane rule, each pick has one pass term for every other port, given for
both values of that port's ready and computed from registers. The bank queue
selects these terms with the readies, adds its own port's advance and loads a
single taken flag. Its pick, valid bits, empty flag and bypass count are kept
twice, as the values for a pick that leaves and for a pick that stays, and the
taken flag selects between the two copies after the edge. The readies thus
drive only the selects in the channel logic, which placement keeps in the
request region. The open-row valid bits, the
scoreboard clock gates and the hit bits select between an accepted and a held
request, with the DRAM bank of the presented request decoded from the port's
registers.

The free-entry flag of a bank queue is a register, loaded with the room left
after the edge, so the crossbar grant starts at flops. The other long paths are
the pick itself (hit mask, oldest entry, select) and the crossbar (lane head,
crossing rule, grant, entry write and the pick of an arriving element in an
empty queue). ``idle`` is a register, because it travels far to the sequencer
and the ring node. An element in a lane or a bank queue cannot leave the path
within one cycle, since a pick that leaves is held by its port. The register
is therefore loaded high when no element is pushed, the lanes and bank queues
are empty and every port with a request sees its ready.

Most of the delay after ``pc_req_ready`` is the route from the pins across the
release region to the request region and the buffer tree of each ready.

Storage
-------

All queue and scoreboard storage is loaded through one ``pim_clock_gate`` per
entry (per DRAM bank for the scoreboard), with ``scan_en`` on its test input.
The request fields of each port load through one more gate, enabled while the
port's ready is high or the port presents nothing.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - flops
     - clock gates
   * - 4
     - 5,253
     - 104
   * - 8
     - 7,149
     - 120
   * - 12
     - 9,109
     - 136

The flop count is 2,129 + 4 x (113 x ``QUEUE_DEPTH`` + ``QUEUE_DEPTH`` x
(``QUEUE_DEPTH`` - 1) / 2 + 323). The fixed part holds the address queues
(1,600), the output registers (432) and the crossbar state. The 323 flops of
each bank queue that do not depend on the depth are mostly its scoreboard
(288).

Verification
------------

The unit testbench runs with ``make -C tests/unit/req_path`` at ``QUEUE_DEPTH``
4, 8 and 12. In every run a checker sees each pushed element leave exactly once
with its address, tag, data and mask, and checks that no element passes an
element of an older command to the same word unless both are reads. It also
checks the lane rule, that a held request stays unchanged, address bits [1:0],
zero data and mask on reads and a zero tag on writes, ``idle``, and that no
request is presented during reset or drain.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - result checked
   * - ``stream``
     - one element, then unit-stride gathers at base alignments 0 to 3,
       scatters, gathers and mixed streams whose alignment changes with every
       command, all ports ready
     - latency of 2 cycles, 4 elements per cycle over 500 cycles
   * - ``crossport``
     - port 0 holds a lane-0 read while port 1 accepts and its next pick is a
       lane-0 read
     - port 1 presents nothing while port 0 holds, and presents the read at
       the edge at which port 0 accepts
   * - ``starve``
     - a row-hit stream on one pseudo-channel against an older miss to the
       same DRAM bank
     - exactly 8 younger hits leave ahead of the miss (at most 8 for depth 4),
       none with ``row_hit_enable`` low
   * - ``sameword``
     - scatters and gathers on the same words, lanes 0, 2 and 3 on one
       pseudo-channel and lane 1 on another, and same-word entries among row
       hits, with random ready
     - order of every same-word pair from different commands
   * - ``random``
     - 3,000 commands of random and colliding addresses, random ready per
       port, ``row_hit_enable`` toggled
     - every check above
   * - ``drain``
     - pushes during a drain window after reset, then random traffic with a
       reset in mid-traffic
     - no request while draining, every element leaves afterwards
