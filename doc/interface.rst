Arcturus-PIM interface
======================

Arcturus-PIM executes broadcast vector instructions on 32 vector registers of
8,192 bits, held in eight partitions of 1,024 bits each. The host sends
128-bit commands on the ``cmd_*`` port and reads 64-bit results on the
``res_*`` port. Each partition owns the memory behind its four pseudo-channels
and reaches it through the ``pc_*`` ports. A 16-bit register ring gives access
to configuration and status, and a 576-bit bus passes through two register
stages unrelated to the rest of the design.

This document states what is seen at the ports of ``pim_top`` and at the ports
of ``pim_partition``. A testbench that knows only this document can check every
result.

Clocks and timing conventions
-----------------------------

``core_clk`` runs at 900 MHz (1.111 ns) and clocks everything except the ring.
``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. All ports are
sampled and launched on the rising edge of their clock. In this document a
transfer "at edge ``n``" means that ``valid`` and ``ready`` were both high at
rising edge ``n``.

Top-level ports
---------------

Pseudo-channel ``c`` (0 to 31) uses bit ``c`` of each one-bit group and bits
``[W*c+W-1 : W*c]`` of each ``W``-bit group. Pseudo-channels ``4p`` to ``4p+3``
belong to partition ``p``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - side
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - core clock
   * - ``ring_clk``
     - 1
     - in
     -
     - west
     - ring clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core domain reset, active low
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - west
     - ring domain reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - core
     - south
     - command handshake
   * - ``cmd_data``
     - 128
     - in
     - core
     - south
     - command
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - out, in
     - core
     - south
     - result handshake
   * - ``res_data``
     - 64
     - out
     - core
     - south
     - result
   * - ``pc_req_valid``, ``pc_req_ready``
     - 32, 32
     - out, in
     - core
     - north
     - request handshake per pseudo-channel
   * - ``pc_req_write``
     - 32
     - out
     - core
     - north
     - 1 for a write, 0 for a read
   * - ``pc_req_addr``
     - 32 x 28
     - out
     - core
     - north
     - word address
   * - ``pc_req_tag``
     - 32 x 8
     - out
     - core
     - north
     - read tag
   * - ``pc_req_data``
     - 32 x 64
     - out
     - core
     - north
     - write data
   * - ``pc_req_mask``
     - 32 x 8
     - out
     - core
     - north
     - write byte enables
   * - ``pc_ret_valid``
     - 32
     - in
     - core
     - north
     - return valid
   * - ``pc_ret_tag``
     - 32 x 8
     - in
     - core
     - north
     - tag of the read that returns
   * - ``pc_ret_data``
     - 32 x 64
     - in
     - core
     - north
     - read data
   * - ``bus_in``
     - 576
     - in
     - core
     - south
     - bus from the host PHY side
   * - ``bus_out``
     - 576
     - out
     - core
     - north
     - bus to the TSV field
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - ring
     - west
     - ring input word
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - ring
     - west
     - ring output word
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - scan enable, 0 in functional mode
   * - ``scan_in``
     - 14
     - in
     - core or ring
     - west
     - scan chain inputs (see below)
   * - ``scan_out``
     - 14
     - out
     - core or ring
     - east
     - scan chain outputs, at the end where the chains through the
       partitions leave ``u_part7``

``scan_en`` must be held at 0 in functional operation. The scan chains are
inserted after synthesis. In the RTL ``scan_out`` is driven low and ``scan_in``
is unused.

Commands
--------

Command format
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[5:0]``
     - ``op``
     - operation code
   * - ``[10:6]``
     - ``vd``
     - destination register
   * - ``[15:11]``
     - ``vs1``
     - first source register
   * - ``[20:16]``
     - ``vs2``
     - second source register (index register of gathers and scatters)
   * - ``[22:21]``
     - ``sew``
     - element width of ALU and reduction operations: 0 = 8, 1 = 16, 2 = 32,
       3 = 64 bits
   * - ``[26]``
     - ``sx``
     - ALU operations: the second operand is the scalar
   * - ``[28:27]``
     - ``scale``
     - gathers and scatters: index shift, 0 to 3
   * - ``[39:32]``
     - ``mask``
     - scatters: byte enables of every element
   * - ``[25:23]``, ``[31:29]``, ``[63:40]``
     -
     - ignored
   * - ``[127:64]``
     - ``scalar``
     - scalar operand, base address, slide amount or fence token

Element numbering
~~~~~~~~~~~~~~~~~

A register holds 128 elements of 64 bits, ``v[0]`` to ``v[127]``. Element ``i``
is held by partition ``i / 16`` (integer division). Within the partition,
element ``i mod 16`` is held by lane ``i mod 4`` as its lane element
``(i mod 16) / 4``. ALU and reduction operations divide every 64-bit element
into ``64 / w`` sub-elements of ``w`` bits, ``w`` being the width that ``sew``
selects. Sub-element ``j`` is bits ``[w*j+w-1 : w*j]``.

Memory
~~~~~~

Each partition ``p`` has its own memory ``M[p]`` of 2\ :sup:`28` words of 64
bits. Word ``a`` of ``M[p]`` is held by top-level pseudo-channel
``4p + a[1:0]``. Gathers and scatters of element ``i`` access ``M[i / 16]``
only.

Operations
~~~~~~~~~~

In this table ``s`` is the scalar field and ``s_w`` is its low ``w`` bits
repeated over 64 bits. For ALU operations the second operand ``b`` is
``vs2[i]``, or ``s_w`` when ``sx`` is 1. Comparisons write a sub-element of all
ones where they are true and zero where false.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - result, for every element ``i`` and sub-element
   * - 0x00
     - ``NOP``
     - no effect
   * - 0x01
     - ``ADD``
     - ``vd = vs1 + b``, modulo 2\ :sup:`w`
   * - 0x02
     - ``SUB``
     - ``vd = vs1 - b``, modulo 2\ :sup:`w`
   * - 0x03
     - ``AND``
     - ``vd = vs1 & b``
   * - 0x04
     - ``OR``
     - ``vd = vs1 | b``
   * - 0x05
     - ``XOR``
     - ``vd = vs1 ^ b``
   * - 0x06
     - ``MIN``
     - signed minimum of ``vs1`` and ``b``
   * - 0x07
     - ``MAX``
     - signed maximum
   * - 0x08
     - ``MINU``
     - unsigned minimum
   * - 0x09
     - ``MAXU``
     - unsigned maximum
   * - 0x0A
     - ``SEQ``
     - ``vs1 == b``
   * - 0x0B
     - ``SLT``
     - ``vs1 < b``, signed
   * - 0x0C
     - ``SLTU``
     - ``vs1 < b``, unsigned
   * - 0x10
     - ``SPLAT``
     - ``vd[i] = s``
   * - 0x11
     - ``IOTA``
     - ``vd[i] = s + i``, modulo 2\ :sup:`64`
   * - 0x20
     - ``GATHER``
     - ``vd[i] = M[i/16][A(i)]`` with
       ``A(i) = (s + (vs2[i] << scale)) mod 2^28``
   * - 0x21
     - ``SCATTER``
     - ``M[i/16][A(i)] = vs1[i]`` in the bytes that ``mask`` enables
   * - 0x30 to 0x37
     - ``REDSUM``, ``REDAND``, ``REDOR``, ``REDXOR``, ``REDMIN``,
       ``REDMAX``, ``REDMINU``, ``REDMAXU``
     - one result: the sum (modulo 2\ :sup:`w`), and, or, xor, signed minimum
       and maximum, or unsigned minimum and maximum of all 128 x 64/w
       sub-elements of ``vs1``, zero-extended to 64 bits
   * - 0x38
     - ``SLIDEUP``
     - with ``k = s[6:0]``: ``vd[i] = vs1[i-k]`` for ``i >= k``, ``vd[i]``
       unchanged for ``i < k``
   * - 0x39
     - ``SLIDEDOWN``
     - with ``k = s[6:0]``: ``vd[i] = vs1[i+k]`` for ``i+k < 128``, else 0
   * - 0x3F
     - ``FENCE``
     - one result, equal to ``s``, once every older command has completed
   * - others
     - none
     - accepted with no effect, as ``NOP``

Register fields that an operation does not use are ignored. A slide whose
``vd`` equals ``vs1`` leaves ``vd`` unspecified, and every other register and
memory word as the table says.

Execution order
~~~~~~~~~~~~~~~

Every register and memory result is that of executing the commands one at a
time in the order they were accepted, with one exception: when two or more
elements of one ``SCATTER`` address the same word of one memory, the word
takes the value of one of them, and which one is not specified. Commands are
pipelined and overlap, so this order is kept by the hardware's hazard checks
and never by the host.

A command has completed when every register write that it makes is done, every
one of its scatter writes has been accepted by its pseudo-channel, and its
result, if any, has been handed to the result queue.

Results
~~~~~~~

Reductions and fences produce one result each on ``res_*``, in the order their
commands were accepted. A fence's result is presented only after every command
accepted before it has completed in all eight partitions. A fence also holds
younger commands. Each partition starts no command accepted after the fence
until the commands accepted before it have completed in that partition.

Results wait in a queue of eight entries while ``res_ready`` is low. While
eight reductions and fences are accepted whose results have not yet been
transferred, ``cmd_ready`` is low and no command of any kind is accepted, so
the result queue never overflows.

``cmd_ready`` may be low for any number of cycles. Once presented, a command
must be held until its transfer, as must a result.

Pseudo-channel contract
-----------------------

Requests
~~~~~~~~

A request is a transfer on ``pc_req_*``. A read (``pc_req_write`` = 0) carries
``pc_req_addr`` and ``pc_req_tag``, with ``pc_req_data`` and ``pc_req_mask`` at
zero. A write carries address, data and mask, with the tag at zero. The
address is the full 28-bit word address, and its bits ``[1:0]`` always equal
the number of the pseudo-channel within its partition.

Once ``pc_req_valid`` is high, the request is held unchanged until its
transfer. The controller may hold ``pc_req_ready`` low for any number of
cycles. ``pc_req_ready`` may depend on nothing but the controller's own state,
and the partition accepts it as late as 445 ps into the cycle.

Returns
~~~~~~~

A read transferred at edge ``n`` returns with ``pc_ret_valid`` high at edge
``n + READ_LATENCY`` exactly, with its request's tag in ``pc_ret_tag``.
``READ_LATENCY`` is a parameter of ``pim_partition`` (32). Every
pseudo-channel of a partition has the same latency. There is no ready on
returns. The partition accepts every return except in the drain window after
a core reset (section Core reset alone), in which it discards them. A write
returns nothing.

The memory behind a pseudo-channel serves its requests in the order of their
transfers. A read transferred at edge ``n`` returns the word as written by
every write to that word transferred before edge ``n``, and by none after.

Tags
~~~~

The tag of a read is ``{slot[3:0], lane[1:0], element[1:0]}``, where ``slot``
(0 to 15) is the gather's completion slot, and ``lane`` and ``element`` name
the register element that the return is written to. Tags are an internal
matter of the partition. A controller returns them unchanged.

The partition never presents more than one read for the same lane across its
four request ports in one cycle. Because the latency is the same on every
pseudo-channel, at most one return per lane arrives in any cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a gather and an older scatter on one word
     - the gather returns the scatter's data
   * - a scatter and an older gather on one word
     - the gather returns the data from before the scatter
   * - two scatters from different commands on one word
     - the younger scatter's data remains
   * - two elements of one scatter on one word
     - one of them remains, which one is not specified
   * - two reads of one word
     - the order is free, both return the same data
   * - reads and writes on different words, from any commands
     - the order is free
   * - a gather whose index register is the destination of an older gather
     - the index is the older gather's data
   * - any command writing a register that an older gather still fills
     - the younger command's data remains
   * - a return write and an ALU writeback to different words of one register
       bank
     - the order is free, every later read sees both
   * - a slide writing a register that an older command reads
     - the older command reads the old data
   * - requests of several lanes to one pseudo-channel
     - served oldest first among those that hit an open DRAM row, else oldest
       first; an entry bypassed 8 times by younger row hits is offered next

The last row is a performance rule of the bank queue (see the plan). It never
changes a result. The rules below state it exactly.

A gather fills its destination register until every one of its returns has
been written to its register bank, which can be some cycles after the return
that completes it. A command that writes that register takes its first step
only after the last of these writes, so a return write and a younger write
never meet at one word. A command that reads the register is not held for the
writes. From the edge after a return is sampled at the ``pc_ret`` pins, a read
of its element returns the gathered data, taken from the return buffer while
the return has not yet been written to its bank.

A gather is not held by older ``SPLAT`` or ``IOTA`` commands that write other
registers. A partition takes one step per cycle, in command order, and no step
passes a step of an older command, whatever holds that step. A gather,
``SPLAT`` or ``IOTA`` takes four steps, so the gather starts in the cycle after
their last step. In a stream of such commands and gathers at full acceptance,
with every pseudo-channel ready, the reads of each unit-stride gather are
transferred ``4 * (n + 1)`` cycles after those of the previous gather, where
``n`` commands lie between the two.

Order at a pseudo-channel
~~~~~~~~~~~~~~~~~~~~~~~~~

Each element of a gather, and each element of a scatter with a nonzero mask,
is one request at the pseudo-channel of its word. Word address bits ``[10:7]``
select one of 16 DRAM banks and bits ``[27:11]`` the row. The open row of a
bank is the row of the last request to that bank that the pseudo-channel
transferred since the core reset. A bank without such a request has no open
row.

Requests wait in a queue for each pseudo-channel, which holds at least three
of them besides the one presented. The requests of one lane join the queue in
command order, and those of one command in element order. The order in which
requests of different lanes join is not specified.

While a request is presented, the next one has already been chosen. If the
previous request of the pseudo-channel was first presented at edge ``p``, the
next one was chosen in the cycle that ends at edge ``p - 1``, from the
requests waiting in that cycle, with the open rows of the transfers up to
edge ``p - 2``. A request that joins an empty queue is chosen
as it joins. Each choice takes the oldest waiting request whose row is open,
and the oldest waiting request if none is. A request waits from the cycle
after it joins, and counts as open only from the cycle after that. Once the
oldest waiting request has been passed over by eight choices in a row, the
next choice takes it. While ``CONFIG`` bit 0 is 0, every choice takes the
oldest waiting request.

A pseudo-channel that holds ``pc_req_ready`` low holds back the requests
addressed to it. Once its queue is full, it also holds back the later requests
of each lane whose next request is addressed to it. Since no two reads of one
lane are presented in one cycle (see Tags), a read that it holds also holds
back the other reads of that lane and the requests queued behind them at other
pseudo-channels.

Latency of dependent gathers
----------------------------

A gather whose index register is filled by an older gather starts as soon as
the older gather's last return has arrived. The return that completes the
older gather is sampled at the partition's ``pc_ret`` pins at edge ``t``. The
dependent gather's first read request is presented at the ``pc_req`` pins,
with ``pc_req_valid`` high, at edge ``t + 7``, provided that every older
command has left the partition's issue queue at or before edge ``t``, no other
hazard holds the dependent gather and its pseudo-channel accepted every
earlier request at once. The specification's limit is ``t + 8``. A low
``pc_req_ready`` at a pseudo-channel that has no request to send does not
delay it. Inside the partition, that return reaches the dependent read's
register data in at most four cycles.

A command leaves the issue queue with its last step, and a command without
steps (``NOP``, ``FENCE`` and unknown op codes) when the partition passes it
on. A dependent gather whose older commands still have steps to take at edge
``t`` starts after them, as an ordinary read, and has no such bound. For
example, when gathers G0 and G1 complete at edges ``t`` and ``t + 1`` and
their dependent gathers follow them in the same order, the dependent of G1
presents its first request at ``t + 11``.

Return priority at a lane's banks
---------------------------------

The design ships in two revisions, the base revision and the ECO revision,
which differ only in the return priority threshold ``T`` of every lane. No
register tells the two revisions apart.

.. list-table::
   :header-rows: 1

   * - revision
     - threshold ``T``
     - most entries a return buffer holds
   * - base
     - 4 (the buffer is full)
     - 4
   * - ECO
     - 3
     - 3

Entries
~~~~~~~

Each lane has two register banks and a return buffer of four entries. Lane
element ``e`` of register ``r`` is in bank ``(r + e) mod 2``. Every read
return that the partition accepts becomes one entry of the buffer of the lane
named by its tag, whichever gather it belongs to and whether or not a command
waits for it. A return sampled at the ``pc_ret`` pins at edge ``t`` is an
entry from edge ``t + 1`` until the edge that ends the cycle in which it is
written to its bank. A return that the partition discards in the drain window
after a core reset is never an entry. The count of a lane in cycle ``c`` is
the number of entries that it holds between edges ``c`` and ``c + 1``, and the
lane has the return priority in cycle ``c`` when that count is at least
``T``.

Write port order
~~~~~~~~~~~~~~~~

The return buffer writes only its oldest entry, at most one per cycle. Each
cycle the write port of bank ``b`` takes the first of these that is present:

1. the oldest entry, if the lane has the return priority and the entry is for
   bank ``b``,
2. the writeback queue's oldest entry if it is for bank ``b``, or its second
   oldest if that one is for bank ``b`` and the oldest is written at the other
   bank in this cycle,
3. a slide element for bank ``b``,
4. the oldest entry, if it is for bank ``b``.

Under the return priority the oldest entry is therefore written in the same
cycle, so a buffer at ``T`` entries takes a new return and writes one, and
never holds more than ``T``.

Operand reads
~~~~~~~~~~~~~

A partition reads the register operands of its commands one step at a time. A
step reads one lane element of each source in all four lanes at once, and a
command that reads registers takes four steps. In a cycle in which any lane of
a partition has the return priority, that partition grants no step that reads a
register, except the release read below. A ``SPLAT`` or ``IOTA`` at the head of
the issue queue steps on, because it reads no register. A held step is granted
in the first cycle in which no lane of its partition has the return priority
and no other stall holds it.

An ordinary step is also granted only while room stays free behind it. Each
lane queues the results for its write port in five entries, and the address
generator queues gather and scatter elements in five. A step is granted only
while its results leave one entry free in each queue that it fills. That
entry is kept for the release read, which is granted without this check.

Steps of other partitions are not held by the return priority. They run out
of commands once the held partition has four commands waiting, because a
command is broadcast only while every partition has a credit (section
Partition ports).

The release read is the first step of a command that reads a gather's
destination register and waits for that gather, when the return that
completes the gather at that partition is sampled at edge ``t`` and every
older command has left the partition's issue queue at or before edge ``t``.
The step is granted in cycle ``t`` whatever the count of any lane, and the
banks sample its read addresses at edge ``t + 1``. If another hazard of the
command holds it in cycle ``t``, the step keeps this exemption until it is
granted. A command that waits for several gathers is released by the last of
them to complete. A command whose gather completes while an older command
still has steps to take, held by the return priority or not, takes its first
step after them as an ordinary read. The command's later steps are ordinary
reads and wait out the return priority.

For example, let lane 0 of a partition take returns at edges ``t``,
``t + 1`` and ``t + 2`` and write none of them in cycles ``t + 1`` and
``t + 2``, because the writeback queue holds their banks. In cycle ``t + 3``
the lane has three entries. In the ECO revision the oldest entry is written in
cycle ``t + 3`` and the partition grants no ordinary step in that cycle. In
the base revision the oldest entry waits for its bank's writebacks and slide
elements, and the steps go on until the lane counts four entries.

At the ports
~~~~~~~~~~~~

Every register and memory result, and every result on ``res_*`` with its
order, is the same in both revisions, as the execution order requires. The
pseudo-channel contract, the tags and the order at a pseudo-channel hold
unchanged. A dependent gather's first request keeps the latency of the
section Latency of dependent gathers in both revisions, because the release
read is exempt. Whether a first step is a release read depends on when the
older commands take their last steps, which the return priority can delay in
the ECO revision, so in one sequence of commands a first step can be a
release read in one revision and an ordinary read in the other.

What the revisions can change is the cycle of events. The steps held under
the return priority delay the requests that they would send at ``pc_req_*``,
the partial reductions on ``red_*``, ``done_credit`` and ``done_fence``, and
through them ``cmd_ready`` and the results at the top. The count of a return
buffer cannot be seen at the ports, because it depends on the lane's
writebacks as well as on its returns. Nor can the order of a return write and
a writeback at one bank, or which stall held a step.

Register ring
-------------

The ring carries frames of two 16-bit words on consecutive ``ring_clk``
cycles, each with ``ring_in_valid`` high. The first word is the header and the
second the data. ``ring_in_valid`` may be low between frames.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - ``[15]``
     - ``write``
     - 1 for a write, 0 for a read
   * - ``[14:11]``
     - ``hops``
     - node number: 0 is the top, 1 to 8 are partitions 0 to 7
   * - ``[10:0]``
     - ``addr``
     - register address in that node

The frame passes the top's node and then every partition in order. Each node
decrements ``hops`` modulo 16 as the frame passes, and serves the frame when
``hops`` is 0 on arrival. A write then stores the data word. A read replaces
the data word with the register's value. Every other field passes unchanged,
so a frame leaves ``ring_out_*`` with ``hops`` reduced by 9 modulo 16. Every
word has the same latency: a word sampled on ``ring_in_*`` at edge ``n`` is
sampled on ``ring_out_*`` at edge ``n + 19``. Frames therefore leave in the
order they entered, with their two words on consecutive cycles. Unmapped
addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - node
     - addr
     - name
     - access
     - reset
     - contents
   * - top
     - 0x000
     - ``ID``
     - RO
     - 0x5054
     - identification
   * - top
     - 0x001
     - ``SCRATCH``
     - RW
     - 0x0000
     - no effect on the design
   * - top
     - 0x003
     - ``STATUS``
     - RO
     -
     - bit 0: core domain in reset; bit 1: no command in the top's queues or
       broadcast stages, no result outstanding and no slide in progress
   * - partition
     - 0x000
     - ``ID``
     - RO
     - 0x5049
     - identification
   * - partition
     - 0x001
     - ``SCRATCH``
     - RW
     - 0x0000
     - no effect on the design
   * - partition
     - 0x002
     - ``CONFIG``
     - RW
     - 0x0001
     - bit 0: row-hit pick enable; other bits read 0
   * - partition
     - 0x003
     - ``STATUS``
     - RO
     -
     - bit 0: core domain in reset; bit 1: no command in flight
   * - partition
     - 0x004
     - ``RETURNS_LO``
     - RO
     -
     - bits 15:0 of the count of returns accepted since core reset; a read
       also captures bits 31:16 for ``RETURNS_HI``
   * - partition
     - 0x005
     - ``RETURNS_HI``
     - RO
     -
     - bits 31:16 captured by the last read of ``RETURNS_LO``

Status registers are snapshots taken in the core domain and carried to the
ring domain by a handshake. A snapshot is at most 16 ``ring_clk`` cycles old
when it is read. ``CONFIG`` reaches the core domain through a synchronizer and
takes effect within 8 ``core_clk`` cycles. It changes performance only, never a
result.

Bus
---

``bus_out`` at edge ``n`` + 2 equals ``bus_in`` at edge ``n``: two register
stages, no reset, no other function.

Reset
-----

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer in the top. After ``core_rst_n`` rises, the
top leaves reset at the second or third ``core_clk`` edge, and a command can
be transferred at the next edge. The eight partitions leave reset together,
one edge after the top. The ring domain leaves reset in the same way on
``ring_clk``, and a ring word sampled at the edge after the top's release is
served.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, ``cmd_ready``, ``res_valid`` and every
``pc_req_valid`` are low, starting asynchronously with ``core_rst_n`` falling,
so no port accepts or offers a transfer. Returns are discarded. Every command,
queued result, register lock and slot is dropped, and every return buffer is
emptied, so each lane leaves the reset with no entry, without the return
priority and with no release read pending. Vector register contents are not
reset and are unspecified until written. Memory is outside the design and
keeps every write that its pseudo-channel accepted.

After the core domain leaves reset, each partition keeps ``pc_req_valid`` low
and discards every return for ``READ_LATENCY`` + 4 cycles, so that returns of
reads accepted before the reset never reach a reused slot. Commands are
accepted from the first cycle after reset ends. Their requests wait out that
window, and commands that send no request are not held by it.

The ring keeps working during a core reset. ``STATUS`` bit 0 reads 1 once the
reset has been synchronized. Other snapshots keep their last values.

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring domain is in reset, ``ring_out_valid`` is low and ring words
are dropped. ``SCRATCH`` and ``CONFIG`` return to their reset values, so the
row-hit pick is enabled again, and ``RETURNS_HI`` returns to 0. The return
buffers and their counts are not touched. The first
status snapshot after the reset arrives within 16 ``ring_clk`` cycles, and
until then ``STATUS`` bit 1 and ``RETURNS_LO`` read 0. The core domain keeps
working, and its results are unchanged.

Partition ports
---------------

The partition has the same ``pc_*`` ports as the top for its four
pseudo-channels, on its north edge (pseudo-channel 0 at the west). Every other
port is on its south edge. Every port is registered within a few microns of its
pin, except ``pc_req_ready``, which drives the hold or advance select of its
port's output registers directly.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``core_clk``, ``ring_clk``
     - 1, 1
     - in
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - 1, 1
     - in
     - synchronized resets from the top
   * - ``pc_req_*``, ``pc_ret_*``
     - 4 channels
     - as the top
     - pseudo-channels ``4p`` to ``4p+3``
   * - ``issue_valid``, ``issue_data``
     - 1, 128
     - in
     - broadcast command, one per cycle at most
   * - ``done_credit``
     - 1
     - out
     - one pulse for each command that leaves the partition's issue queue
   * - ``done_fence``
     - 1
     - out
     - one pulse for each fence once every older command has completed here
   * - ``red_valid``, ``red_data``
     - 1, 64
     - out
     - partial reduction over the partition's 16 elements, in command order
   * - ``slide_out_valid``, ``slide_out_ready``
     - 1, 1
     - out, in
     - source element of a slide
   * - ``slide_out_elem``, ``slide_out_data``
     - 4, 64
     - out
     - local element number and data
   * - ``slide_in_valid``, ``slide_in_ready``
     - 1, 1
     - in, out
     - destination element of a slide
   * - ``slide_in_skip``, ``slide_in_elem``, ``slide_in_data``
     - 1, 4, 64
     - in
     - leave the element unchanged; local element number; data
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - ring word to the next node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 9, 9
     - in, in, out
     - chains 0 to 7 of ``core_clk``, chain 8 of ``ring_clk``

The issue queue of a partition holds four commands. The dispatcher starts with
four credits for each partition, spends one on every partition for each
broadcast, and regains one from each ``done_credit`` pulse. It broadcasts a
command only while every partition has a credit.

Top scan chains 0 to 7 each pass the same-numbered core chain of
``u_part0`` to ``u_part7`` in turn, chain 8 passes their ring chains, chains 9
to 12 hold the top's own ``core_clk`` flops and chain 13 its ``ring_clk`` flops.
