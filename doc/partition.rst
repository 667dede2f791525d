Partition core
==============

The partition core executes every broadcast command on the partition's 16
elements of each register. Four lanes hold the elements, and a sequencer issues
each command to all four in lock step, one element per lane per cycle. Gathers
and scatters leave through the address generator and the request path. Returns
come back through the north-edge port registers, the completion tracker and the
return buffers of the lanes. The request path is described in its own section.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``pim_partition``
     - 1
     - boundary reset registers, drain window, command port register, wiring
       of the units, reset gating of the outputs
   * - ``pim_sequencer``
     - 1
     - issue queue, decode, hazard checks, grant, read plan, operand-read
       stalls, execute queue of two with a registered head, execute control
   * - ``pim_command_queue``
     - 1
     - issue queue of four commands with a registered head
   * - ``pim_write_tracker``
     - 1
     - four entries of ALU destination and writes left per lane, registered
       head checks
   * - ``pim_lane``
     - 4
     - two register banks, forwarding select, operand queues, copy of the
       execute controls and element number, ALU, accumulator, writeback
       queue, return buffer, two bank arbiters, last-return register
   * - ``pim_regfile_bank``
     - 8
     - wrapper of one ``fakeregfile_64x64``
   * - ``pim_operand_queue``
     - 8
     - two entries of element number and data
   * - ``pim_writeback_queue``
     - 4
     - five entries of word, bank, tracker entry and data, two writes per cycle
   * - ``pim_return_buffer``
     - 4
     - four entries of register, element, slot and data, and the occupancy
       count
   * - ``pim_bank_arbiter``
     - 8
     - write port of one bank
   * - ``pim_return_port``
     - 1
     - ``pc_ret`` port registers with the slot and lane of each return in
       one-hot form, and the routing of returns to lanes
   * - ``pim_completion_tracker``
     - 1
     - 16 slots of outstanding count, unwritten count, destination and the
       count flags, registered head checks, slot allocation
   * - ``pim_address_generator``
     - 1
     - copy of scale and base, word address adders and a five-entry element
       queue ahead of ``pim_req_path``
   * - ``pim_reduction_port``
     - 1
     - lane results of a reduction, one ALU, ``red_*`` output registers
   * - ``pim_slide_port``
     - 1
     - ``slide_out`` output register with one spare entry, ``slide_in``
       input register, arrival and write counts

Register file
-------------

Element ``e`` (0 to 3) of register ``r`` lies in bank ``(e + r) mod 2`` of its
lane at word ``{r, e[1]}``. Every bank therefore holds two elements of every
register, and consecutive elements of one register alternate between the
banks.

The read port of every bank is driven by the sequencer, with the same word
address in all four lanes. The write port of each bank is driven by its own
arbiter. Macro pins ``rclk`` and ``wclk`` are tied to ``core_clk`` and
``wmask_in`` is all ones, because every write is a whole word.

The simulation model ``model/fakeregfile_64x64.sv`` has the pins of the
platform's Liberty and LEF views. Its behaviour is given below. Synthesis
treats the macro as a black box.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - ``ren_in`` high at a rising ``rclk``
     - ``rdata_out`` shows the word at ``raddr_in`` after that edge
   * - ``ren_in`` low
     - ``rdata_out`` holds its last value
   * - ``wen_in`` high at a rising ``wclk``
     - the bits that ``wmask_in`` enables take ``wdata_in``
   * - read and write of one word at the same edge
     - the read returns the old word

Commands
--------

A command enters the issue queue one cycle after the command port register
takes it. The command at the head of the queue starts when its hazards allow
it and then issues one step per cycle. A step reads the element of that step
from each source register in all four lanes. ``done_credit`` pulses the cycle
after the command leaves the queue, which is with its last step, or at once for
a command without steps.

.. list-table::
   :header-rows: 1

   * - command
     - steps
     - reads per step
     - execute stage
   * - ALU operation
     - 4
     - ``vs1`` and ``vs2`` (``vs1`` only with ``sx``)
     - ALU to the writeback queue
   * - ``SPLAT``, ``IOTA``
     - 4
     - none
     - ALU (``s OR s``, or ``s`` plus the local element number) to the
       writeback queue
   * - ``GATHER``
     - 4
     - ``vs2``
     - address to the element queue
   * - ``SCATTER``
     - 4
     - ``vs1`` and ``vs2``
     - address and data to the element queue
   * - reductions
     - 4
     - ``vs1``
     - accumulator, then the reduction port
   * - ``SLIDEUP``, ``SLIDEDOWN``
     - 4
     - ``vs1``, one step at a time
     - four elements to ``slide_out``, one per cycle
   * - ``FENCE``
     - none
     -
     - ``done_fence`` once every older command has completed
   * - others
     - none
     -
     -

The partition writes ``s + i`` for ``IOTA``, with ``i`` the local element number
``4e + l`` of lane ``l``. The top raises the scalar by ``16p`` for partition
``p``.

When both sources of a step have the same parity, their elements of one index
lie in one bank. The second source is then read in the order 1, 0, 3, 2, so
every step still reads one word from each bank. Its operand queue holds the
out-of-order element until the execute stage asks for it by element number, and
the execute stage runs one cycle behind the reads for that command.

Pipeline
--------

The stages below count cycles from the step's read grant. The execute stage
never stalls on its outputs, because every read is granted only when the
writeback queue or element queue has room for it. It waits only for an operand
that the read order delivers a cycle later, and for a slide, for room in the
slide port.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - read
     - hazards, stalls and release, grant, macro ``ren_in`` and ``raddr_in``
   * - 1
     - data
     - macro output (344 ps estimated at SS), forwarding select, operand queue write
   * - 2
     - execute
     - operand select, ALU or address add or reduction step, write into the
       writeback queue, element queue or slide port
   * - 3
     - write
     - writeback queue head to the bank arbiter and the macro write pins
   * - 4
     -
     - word written, readable by a read granted in this cycle

With same-parity sources, the execute and write stages move one cycle later.
Independent ALU commands, gathers and scatters issue one step per cycle with no
gap between commands, so a partition sustains 256 ALU bits and four gather or
scatter elements per cycle.

Hazards
-------

Hazards are checked only before a command's first step. Once started, a
command's later steps wait only for the operand-read stalls.

.. list-table::
   :header-rows: 1

   * - the command at the head
     - waits while
   * - reads ``r``
     - a gather into ``r`` has returns outstanding, an ALU write to ``r`` is
       not yet in the bank, or a slide into ``r`` is not yet written
   * - overwrites ``r``
     - a gather into ``r`` has entries not yet written (slot in use), or a
       slide into ``r`` is not yet written
   * - is a gather or slide writing ``r``
     - also, an ALU write to ``r`` is not yet in the bank
   * - is an ALU, ``SPLAT`` or ``IOTA``
     - all four write tracker entries are in use
   * - is a gather
     - all 16 slots are in use
   * - is a slide
     - another slide is pending, or the execute queue is not empty
   * - follows a slide
     - the slide has not yet sent its 16 elements
   * - is a fence
     - any older command has not completed

Every check against the slot table and the write tracker is registered. Each
cycle the completion tracker and the write tracker compare the head that the
issue queue will hold after the edge, with and without a pop, against their
entries after this cycle's returns and writes, and the pop selects the result.
A start moves the head to its second step, so the cycle after an allocation
never checks hazards, and these registers leave allocations out. The free slot
and the free write tracker entry are registered in the same way. The slide
checks compare the registered head with the slide port's registers.

ALU results to one register may overlap, because one lane's writebacks leave
its writeback queue in order for each bank. A gather into a register waits for
the previous gather into it to be written, so gathers in a sustained stream
must rotate their destination registers.

Operand-read stalls
-------------------

An ordinary step is granted only if every lane's writeback queue, or the
element queue, can take every element already granted and not yet executed,
the new one, and one more entry that is kept for the release read. The room is
counted after this cycle's writes, so a queue that drains as fast as it fills
keeps its full size available. Each lane compares its writeback room for zero,
one and two writes from its registers, and its write grants select one of the
three results. A step that reads a register also waits while any lane's return
buffer has the write priority.

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - steady state at full rate
   * - writeback queue
     - 5
     - 3 elements in flight (one of them held by the same-parity order), the
       new one, the kept entry
   * - element queue
     - 5
     - the same count for a scatter with same-parity sources
   * - operand queue
     - 2
     - the execute stage never stalls, so two entries hold the element in use
       and the one read ahead

The execute stage never stops, so the operand queues need no entry kept back.

The head of the execute queue is a register that loads whenever the queue is
empty or pops. Each lane and the address generator keep a copy of the ALU
controls, the scalar, the scale and the base, loaded at the same edges, and
each lane counts the element in execution as the sequencer does. The ALUs and
the address adders therefore start from flops beside them. An empty head
loads the entry a start would push, and nothing fires from it.
The writeback queue writes its head and, if the head writes and the next entry
is for the other bank, that entry too.

Return path
-----------

A return sampled at edge ``t`` is held in the ``pc_ret`` port registers during
cycle ``t``. In that cycle it decrements its slot, and it is routed to its
lane by tag bits [3:2]. The request ports never present two reads of one lane
in a cycle, so a lane receives at most one return per cycle. The return enters
the lane's return buffer at edge ``t + 1``, with the destination register read
from the slot table.

Each bank's write port is granted in this order:

1. the oldest return, if the buffer holds four entries and the return is for
   this bank,
2. the writeback queue,
3. the slide port,
4. the oldest return.

Returns have the priority while the buffer holds four entries, a single
comparison on the occupancy register beside the arbiters. The same comparison
stops every ordinary operand read in all lanes, so the base rule is the ECO's
rule at a threshold of four, and the ECO changes the constant of that one
comparison in each lane to three. A full buffer writes one entry in the cycle
it takes a new one, so it never holds more than four.

Release
~~~~~~~

Each slot keeps its outstanding count and four flags, ``count == 1`` to
``count == 4``, registered from the next count. In cycle ``t`` the slot reaches
zero when the number of port registers carrying its tag equals the one flag
that is set. The command at the head, held on that slot's register, starts in
the same cycle. Its first read goes to the macro pins at edge ``t + 1``. The
path runs from the one-hot slot bits of the port registers through the
per-slot count of matches, the one-of-four select, the registered source match
of each slot, the hold and release terms and the start, to ``ren_in`` of all
eight macros. Every other term of the start is registered or taken from
registers. The word address comes from the head command's registers and is
ready early.

The completion tracker repeats the start of a gather from its own hold and
release terms and the sequencer's registered part of the condition, so the
slot allocation does not wait for the start to come back from the sequencer.
The two copies are the same function. The later steps of a command and the pop
of the issue queue do not depend on the hold and release terms.

The release read is exempt from every operand-read stall and takes the entry
kept for it. A release that meets another hazard of the head sets the
pending-release flag, and the command keeps the exemption for its first step
until it starts. One flag serves the four lanes, because they are granted
together.

Forwarding
~~~~~~~~~~

A read in its data stage compares its register and element with every valid
return buffer entry and with the last-return register, which holds the return
written at the edge where the read was sampled. The macro returns the old word
in that case. On a match the operand queue takes the forwarded data instead of
the macro output. In this pipeline the release read's data stage is one cycle
after the port registers, so the returns that released it are already in the
buffer. The port registers are never compared.

A slot is freed when its unwritten count reaches zero. A command that
overwrites the register waits for that.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - last return sampled at ``pc_ret``
     - ``t``
   * - release read sampled by the macros
     - ``t + 1``
   * - index in the operand queue
     - ``t + 2``
   * - word address in the element queue
     - ``t + 3``
   * - element in the request path's address queue
     - ``t + 4``
   * - first read of the dependent gather at ``pc_req``, valid
     - ``t + 7``

Return to dependent register data takes two cycles, against a limit of four.
The dependent gather's first request is presented at edge ``t + 7``, one cycle
inside the limit of ``t + 8``.

Reduction and slide ports
-------------------------

A reduction accumulates its four elements in each lane's accumulator with the
lane's ALU. With the last element, the reduction port takes the four lane
results and combines them in three cycles with its own ALU, in lane order.
``red_valid`` pulses once with ``red_data``, in command order. A reduction can
follow another every four cycles.

A slide reads one step of ``vs1`` at a time, four elements, and the execute
stage sends them on ``slide_out`` in local element order 0 to 15.
``slide_out_ready`` selects hold or advance of the output register. A spare
entry behind it lets the execute stage see a registered room. The slide's
``vd`` is pending from its first step. ``slide_in_ready`` is high while the
slide is pending, the input register is free and fewer than 16 elements have
arrived. The ready output is registered, so one element arrives every other
cycle. An arrival is written through its lane's bank arbiter, or dropped when
``slide_in_skip`` is set, and ``vd`` is released after 16.

The sequencer repeats the start of a slide for the slide port without the
writeback room, which a slide does not use. The two copies are the same
function.

Reset
-----

``core_rst_n`` and ``ring_rst_n`` are each registered at the boundary by
``pim_reset_sync`` with one stage. Assertion is asynchronous, and the register
output is the synchronous ``rst_n`` of every unit in that domain. While it is
low, ``pc_req_valid``, ``slide_out_valid``, ``slide_in_ready``, ``red_valid``,
``done_credit`` and ``done_fence`` are forced low combinationally.

The operand queues' entry data is cleared in reset, although every entry is
written before it is taken. Synthesis builds parts of the ALU from both
polarities of an operand that it does not select, so in four-state gate
simulation an unwritten entry made bits of the first ``IOTA`` results unknown
(Gate-level checks, Reset check).

For ``READ_LATENCY`` + 4 cycles after the core reset ends, the request path is
held in drain and the port registers take no return. Commands are taken from
the first cycle and wait out the window. The partition is idle for its ring node
when nothing is queued, executing, outstanding or being sent.

Storage
-------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - lanes (4 x 1,172: operand queues, writeback queue, return buffer, last
       return, accumulator, execute controls)
     - 4,688
   * - element queue with scale and base
     - 1,960
   * - sequencer with issue and execute queues, write tracker
     - 910
   * - reduction port
     - 330
   * - completion tracker
     - 340
   * - ``pc_ret`` port registers
     - 360
   * - slide port
     - 230
   * - partition core
     - about 8,850

Queue entries and buffers that load under an enable are clocked through
``pim_clock_gate``, one gate per entry and lane.

The project's synthesis script maps the whole partition, request path and ring
node included, at ``QUEUE_DEPTH`` 8 to 64,164 cells, of which 15,486 are flops
and 194 clock gates, and 11,099 um2 with the eight macros. This is about twice
the plan's estimate of 28,000 cells and 8,000 flops, and 1.15 times the
specification's planned size of 56,000 cells. The partition core takes about
60% of it. The five ALUs, the forwarding selects, the read selects of the
writeback and element queues and the slot table are its largest parts. The
element queue and the writeback queues are sized for the elements in flight
between the read grant and the execute stage, as derived above.

Static timing of that netlist at SS, with ideal clocks and no wires, leaves
258 ps on the worst register path. The release path reaches ``ren_in`` of the
macros at 730 ps, 298 ps ahead of the macro's setup, and the macro output
reaches the operand queues with 645 ps to spare. These figures are estimates
before placement.

After placement the read grant is the longest loop. The writeback room, the
element queue's room and the return priority of every lane decide the credit,
and the credit drives the issue queue's pop, the slot table and ``ren_in`` of
the eight macros in the same cycle. The lanes therefore start this loop at
flops. The return buffer keeps the bank of its oldest entry in a register, and
the writeback queue the banks of its two oldest, all loaded from the next
state. Each lane reports whether its writeback queue fits for each of the eight
counts of pending writes, and the sequencer selects the bit of its own count.
The element queue reports its room and its pop apart, so the late pop only
selects between two compares. The write tracker and the slot table check both
candidate heads and let the pop select at their flops.

The operand queues register their availability and their take select for each
outcome of the late take and advance, so the execute stage's fire and the
operand selects of the ALUs start at flops in the lanes. The accumulator takes
its first-element select from the lane's own element count.

Verification
------------

The unit testbench in ``tests/unit/partition`` drives the partition with a
pseudo-channel model of exact read latency 32, a loopback for slides with an
amount of zero, and a command driver that keeps four credits. ``make -C
tests/unit/partition`` builds it with Verilator and runs each case.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``smoke``
     - ALU operations with mixed and same parity and with ``sx``,
       ``SPLAT``, ``IOTA``, gather, scatter then gather of the same words,
       chained gathers with the return to request latency at most 8 cycles,
       slide, reductions, fences, the lane rule and the address bits at every
       request
   * - ``random``
     - the same commands with random ``pc_req_ready`` and ``slide_out_ready``
   * - ``throughput``
     - ALU bits, gather and scatter elements per cycle over 1,196 cycles, at
       the four word alignments and with both source parities
   * - ``release``
     - chained gathers and ALU operations on a gather's result behind swept
       ALU traffic; the zero cycle with all four returns of every lane
       unwritten and every operand read refused, swept against the cycle where
       return writes resume; the release read granted past the stall and its
       data forwarded from the buffer and the last-return register
   * - ``reset``
     - core reset in mid-gather, no request in the reset and drain window, no
       transfer offered in reset, stale returns discarded, gathers correct
       after the reset

The ``release`` run holds off return writes and operand reads by forcing
internal signals, because traffic alone does not fill a return buffer in the
base revision. ALU writebacks alternate banks, so a return waits at most one
cycle for its bank.
