Protocol models
===============

The ordering and release rules of the partition are checked by two Murphi
models before the RTL of the request path, the return path and the completion
tracker is written. The message model follows every element of a few commands
from the lane address queues through the crossbar, the bank queues and the
pseudo-channels back to the return buffers and the completion tracker. The
release model follows one lane cycle by cycle, with its return port flops,
return buffer, slot table, bank write ports, operand queues, ALU pipeline and
writeback queue, through the release cycle and a core reset. Both are explicit
state models checked with rumur. They are small, so every reachable state is
visited, and the rules below hold for every order of events at that size.

``make model``, which runs ``make -C model``, builds and runs both models and
their variants from ``model/`` into ``build/model``. Each verifier is generated with ``rumur --threads 2
--pack-state off``, compiled with ``cc -O2 -mcx16`` and run under a limit of
300 seconds. The target fails when a run that must pass reports an error, an
unreached cover or a time-out, and when a run that must fail does not report
its expected error. A variant is a copy of the model with one constant edited,
and the target stops if the edit does not change the file.

Message model
-------------

The model ``model/messages.m`` runs a program of three commands, each a
gather or a scatter, chosen in every combination at the start. Every cycle is
one rule firing. Its inputs are the ``pc_req_ready`` of each pseudo-channel,
the crossbar grant between two lanes that want the same bank queue, and the
words of the elements pushed in that cycle. Everything else is the design's
own choice and is deterministic.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - item
     - model
     - design
   * - lanes
     - 2
     - 4
   * - pseudo-channels
     - 2
     - 4
   * - words
     - 3 (words 0 and 2 on pseudo-channel 0 in rows 0 and 1, word 1 on
       pseudo-channel 1)
     - 2\ :sup:`28`
   * - commands in flight
     - 3
     - any
   * - elements per lane and command
     - 1
     - 4
   * - slots
     - 2
     - 16
   * - address queue entries
     - 2
     - 4
   * - bank queue entries
     - 2
     - ``QUEUE_DEPTH``
   * - read latency
     - 1 cycle, then the return port flop
     - ``READ_LATENCY``
   * - bypass bound of the row-hit pick
     - 2
     - 8

Rules of the design in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both lanes are pushed together, one element each, while both address queues
have room at the start of the cycle. A gather takes the lowest free slot at
its first push and waits while no slot is free. Its tag is the slot, lane and
element, and the memory value it must return is recorded at the push, from
the scatters pushed before it.

An element leaves its address queue for the bank queue of its pseudo-channel
when that queue had room at the start of the cycle. Under the crossing rule it
leaves only if no element of an older command is still in any address queue,
unless both commands are gathers. The rule is evaluated on the queue contents
at the start of the cycle, so an older element that leaves in the same cycle
still holds the younger one back. Where both lanes want one bank queue, either
may win, which covers every rotating order of the four-lane crossbar.

A bank queue offers the oldest entry that hits the open row of its DRAM bank,
else the oldest entry, and it offers the oldest entry once that entry has been
passed twice by younger row hits. The pick is loaded into the port's output
register when the register is empty or transfers in that cycle. A read is not
loaded when another port presents a read for the same lane that stays
presented, or when another port loads a read for that lane in the same cycle.
A pick held back by another new pick gets the first choice in the next cycle.
A held-back pick stays in its queue, and its port presents nothing in that
cycle.

A transfer writes memory at once or sends the read's value down the
pseudo-channel. The return passes the port flop, decrements its slot and
enters the lane's return buffer, which writes one entry per cycle. Contention
for the bank write ports is left to the release model. A slot whose last entry
has been written sends a release message, which frees the slot and completes
the gather in the next cycle.

Checks
~~~~~~

Each unit checks every message it receives against its own state, and a
message that its state does not expect is an error.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership of slots and tags
     - a slot is taken only when none of its tags is in flight, a return to a
       free slot, a second return for one tag, a release of a free slot and a
       release before the last write are errors
   * - data
     - every gather element writes the value of the latest older scatter to
       its word, and when the program ends each word holds the latest scatter
   * - same-word order
     - a pick never passes an older entry to the same word
   * - lane rule
     - no two ports present a read for the same lane, and no lane receives
       two returns in one cycle
   * - starvation bound
     - the oldest entry is never passed more than twice
   * - progress
     - see below
   * - deadlock
     - rumur's stuttering check, in which a state whose every successor is
       itself is an error

Progress is checked as a safety property. Each element and command carries a
weight for the distance it still has to go, and the sum must never grow. It
must fall in every cycle in which no port presents a request, and in every
cycle in which a presenting port is ready. A cycle may therefore stand still
only while a pseudo-channel holds a presented request, and the program ends
when every pseudo-channel is ready again and again, which is the fairness that
the interface gives. Five covers must be reached in the passing run: a pick
held back by the lane rule, a row hit passing the oldest entry, the oldest
entry offered at the bound, an element held back by the crossing rule and a
slot reused by a later gather.

Left out
~~~~~~~~

The model has one element per lane and command, so elements of one command
never queue behind each other in a lane. With two elements per lane and two
commands it has 7,300,022 states and needs 429 seconds, which is over the
five-minute limit. That run found no error, and with two commands it reaches
no slot reuse. Write data and byte masks are reduced to the number of
the writing command, which is enough because two elements of one scatter to
one word may leave either value. Register hazards, index reads and the bank
write ports are outside this model. The row-hit pick has one DRAM bank per
pseudo-channel.

Release model
-------------

The model ``model/release.m`` follows one lane through one program. A gather
into register 1 has two elements in this lane and one return still to come in
the other lanes. Six returns of older gathers arrive, each for a bank chosen
when its request is accepted. Three
operations follow in program order. A background operation reads registers 4
and 5 or 4 and 6 and writes an odd or even register, chosen at the start, then
a dependent operation reads register 1 and register 4, and then an
overwriting operation writes register 1. Every cycle is one rule firing, with
four inputs: which request, if any, the pseudo-channel accepts, whether the
other lanes' return arrives, whether the sequencer starts the operations, and
whether another lane's return priority holds the ordinary reads in this cycle,
which it does in exactly one cycle of each program. A core reset may replace
any cycle once.

.. list-table:: Sizes of the release model
   :header-rows: 1

   * - item
     - model
     - design
   * - elements per lane and operation
     - 2
     - 4
   * - return buffer entries
     - 4
     - 4
   * - operand queue entries, per operand
     - 2, plus 1 reserved
     - 2, plus 1 reserved (see below)
   * - writeback queue entries
     - 4, plus 1 reserved
     - in flight, plus 1 reserved
   * - ALU stages
     - 2
     - from the RTL
   * - ``READ_LATENCY``
     - 3
     - 32
   * - drain window
     - ``READ_LATENCY`` + 4
     - ``READ_LATENCY`` + 4

Cycle
~~~~~

A request accepted at an edge returns into the port flop ``READ_LATENCY``
edges later. In the cycle in which the port flop holds it, the tag is decoded,
the slot count falls, and if it reaches zero the dependent operation is
released and its first read is granted in that same cycle. The bank samples
the read address at the next edge, and the data reaches the operand queue one
edge after that. The return enters the buffer at the end of its decode cycle.

Bank write ports
~~~~~~~~~~~~~~~~

The return buffer is a queue that writes only its oldest entry, at most one
per cycle. At each bank, the oldest writeback queue entry for that bank goes
first, then the ALU result, then the oldest return. When the buffer holds four
entries (three in the ECO revision), the oldest return takes its bank's port
ahead of every writeback, and an ALU result displaced there goes into the
writeback queue. A result that finds the writeback queue full is lost.

Operand reads
~~~~~~~~~~~~~

Each operand of the operations in program order forms a stream of reads, and
each cycle a stream may have its next two reads granted, in order, one per
bank. The stream that is behind goes first, and the release read goes before
both. An ordinary read is granted only when the operand queue can take it. The
count is the entries, plus the reads in flight and granted in this cycle,
minus an entry that leaves in this cycle, and the read is granted while that
count plus one plus the reserved entry fits. A read that starts a new element
must also fit the writeback queue. The count is every element that has a
granted read and has not reached the ALU, every ALU stage, the ALU result that
is not written in this cycle and the queue entries that stay, and the new
element plus the reserved entry must fit beside them. No ordinary read is
granted while the return buffer holds four entries in the base revision or
three in the ECO revision, nor in the cycle in which another lane's return
priority holds the lane, because the four lanes of a partition read in one
step.

The release read is exempt from all three stalls and is granted first at its
bank. It is granted in the zero cycle when it is the head of its stream. When
older reads are still waiting, the release is remembered and the read goes,
still exempt, when it reaches the head. The dependent operation's other reads
are ordinary. The overwriting operation reads nothing until the slot's count
is zero and its last entry has been written.

Every read of register 1 is matched in its grant cycle against every valid
return buffer entry and the port flop, on register and element, and takes the
youngest match. Without a match it takes the word as the bank held it before
the edge, because the macro returns the old word when the same edge writes it.

Reset
~~~~~

A core reset empties every table of the lane and starts the slot again with a
new generation, while the reads already accepted stay in the pseudo-channel.
For ``DRAIN_CYCLES`` cycles after the reset the lane accepts no request and
discards every return. After a reset only the gather that reuses the slot is
run.

Checks
~~~~~~

.. list-table:: Checks of the release model
   :header-rows: 1

   * - property
     - how it is checked
   * - buffer bound
     - a return that finds the buffer full after its write is an error
   * - no return or writeback lost
     - return buffer overflow, writeback queue overflow and operand queue
       overflow are errors, and the program must end with every return and
       result written
   * - data
     - every read of register 1 by the dependent operation returns the
       gather's value, forwarded or from the bank
   * - release in the zero cycle
     - the release read at the head of its stream is always granted, and a
       cover requires a grant in the zero cycle
   * - overwrite order
     - no return is written after the overwrite, and register 1 ends with the
       overwrite
   * - reset
     - a return of an older generation that reaches the slot is an error
   * - progress
     - the program must end within 13 cycles of its last input (the last
       acceptance, the other lanes' return and the start), so the buffer,
       queues and pipeline always drain

The bound of 13 cycles is the longest tail that the model reaches, and 12 is
reported as an error. The passing runs must reach five covers: the
zero-cycle release, a forwarded read, a buffer of three or more entries, a
return write that takes priority and an ordinary read held by a return
priority.

Left out
~~~~~~~~

The model has one lane and two elements per lane. The other lanes appear only
as one return of the gather and their share of the slot count. Source
registers of one operation never conflict on a bank except in the background
operation's choice of registers 4 and 6. The other lanes' return priority
holds the reads in one cycle of each program. With two such cycles the base
revision's run took 292 seconds (4,796,315 states), too close to the limit.

At this size the lane's own buffer never reaches the threshold while an
ordinary read could be granted, in either revision. With a cover for that
event added, the ECO revision's run (2,991,419 states) did not reach it. Every
ordinary read that the model holds is therefore held by the other lanes'
input, which may fall in any cycle, including one in which the lane's own
buffer holds three entries. The tail after a reset runs the gather alone.
Before the other lanes' hold was added, in a run with covers added for these
events, the base revision filled the buffer (240 times) but displaced no ALU
result at this size, and the ECO revision displaced results (896 times).
Neither revision overflows the writeback queue at this size, even without its reserved entry.
The writeback queue holds four ordinary entries because that is the count at
one result per cycle with two ALU stages: a read in flight, an element in the
operand queues, one ALU stage and the new element.

Results
-------

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - run
     - outcome
     - states
     - time (s)
   * - ``messages``
     - no error
     - 718,833
     - 33
   * - ``messages_without_crossing_rule``
     - gather wrote stale data
     - 477,815
     - 12
   * - ``release``
     - no error
     - 2,987,779
     - 167
   * - ``release_eco``
     - no error
     - 2,991,419
     - 180
   * - ``release_without_reserve``
     - operand queue overflow
     - 585,078
     - 15
   * - ``release_eco_without_reserve``
     - operand queue overflow
     - 573,372
     - 13
   * - ``release_short_drain``
     - stale return reached a reused slot
     - 47,420
     - 1
   * - ``release_late_forwarding``
     - dependent read got stale data
     - 584,511
     - 14

Times are wall-clock seconds with two threads, from ``make model`` on a
clean ``build/model`` at the commit that added the other lanes' hold. The
whole target, with the generation and compilation of every verifier, took
nine minutes. The state counts of the runs that stop at an error vary a
little from run to run, because the two threads search in parallel and stop
at the first error, but each finds a counterexample of the length described below.

Counterexamples
~~~~~~~~~~~~~~~

Without the crossing rule (``CROSSING_RULE`` false), the message model finds a
stale gather in eight cycles. Command 0 is a scatter whose lane 0 element
writes word 2 and whose lane 1 element writes word 0, both on pseudo-channel
0. Commands 1 and 2 are gathers of word 0 in both lanes. In cycle 2 both
scatter elements want bank queue 0 and lane 0 wins. In cycle 3 the lane 1
scatter element and the lane 0 element of gather 1 both want bank queue 0, and
the gather's read wins, so it enters the bank queue ahead of the older write
to the same word. The same-word rule then keeps that wrong order, the read
transfers in cycle 5 before the write, and the return in cycle 7 carries the
value from before the scatter. With the crossing rule the read waits until the
scatter element has left lane 1's address queue.

Without the reserved entries (``RESERVED`` 0, in both revisions), the release
model overflows an operand queue in seven cycles. The gather's two requests
are accepted in cycles 1 and 2 and the operations start in cycle 4. In cycle 5
the background operation's first-operand reads of both elements take both
banks. In cycle 6 the second return and the other lanes' return bring the
count to zero, and the release read of register 1 element 0 takes bank 1,
which the background operation's next second-operand read also needs. In
cycle 7 the first-operand queue holds the background operation's two
operands, nothing pops because their partners are still being read, and the
release read's data arrives as a third entry. With the reserved entry the
queue has a third place, and the ordinary reads never take it.

With forwarding matched in the data cycle instead of the grant cycle
(``FORWARD_AT_GRANT`` false), the dependent read gets stale data in seven
cycles. The gather's returns arrive in consecutive cycles. In the zero cycle
the buffer writes the entry of element 0 to its bank while the release read of
element 0 is granted. The bank returns the old word at that edge, and one
cycle later the entry has left the buffer, so nothing matches.

With a drain window of ``READ_LATENCY`` - 1 cycles, a read accepted at the
last edge before a core reset reaches the port flop ``READ_LATENCY`` edges
later, in the first cycle after the window, and is decoded into the reused
slot. The model passes with a window of ``READ_LATENCY`` cycles, since it has
no boundary register, and the design's window of ``READ_LATENCY`` + 4 leaves
four cycles for the boundary register and the reset synchronizer.

Rules for the RTL
-----------------

These rules are part of the specification and are the ones the models check.

* The crossing rule is evaluated on the address queue contents at the start
  of the cycle. An older element that leaves in the same cycle still holds a
  younger element back.
* A bank queue takes a crossbar element only when it had room at the start of
  the cycle, and the crossbar grant between lanes may follow any order.
* A request port whose read was held back by another port's new read for the
  same lane presents nothing in that cycle and has the first choice in the
  next one. A read held back by a read that another port keeps presenting
  waits without a change of priority.
* A slot is freed only after its last return entry has been written to its
  bank, not when its count reaches zero.
* The return buffer writes only its oldest entry, at most one per cycle. It
  takes its bank's port ahead of every writeback when it holds four entries in
  the base revision and three in the ECO revision.
* Forwarding serves every read of the gather's register until the slot's last
  entry is written, not only the release read. The match is made in the grant
  cycle on the buffer entries and port flops valid at the start of that cycle,
  which includes the entry written in that same cycle.
* The release read is granted first at its bank and is exempt from the
  operand queue count, the writeback count and the return priority. It is
  granted in the zero cycle when it is the head of its operand stream. Otherwise the
  pending-release flag keeps it until it reaches the head, where it is still
  exempt.
* An operand queue counts its entries, the reads in flight and the reads
  granted in the cycle, less an entry that leaves in the cycle. With one entry
  reserved, an operand queue needs three entries to take two reads of one
  operand in one cycle, which is how two entries absorb the bank conflicts of
  two same-parity source registers.
* The writeback count covers every element with a granted read that has not
  reached the ALU, every ALU stage and the queue entries. A read that only
  completes an element already counted is not held by it.
* The return priority of any lane holds ordinary reads at both banks of every
  lane of the partition, in both revisions.
* An operation that overwrites the gather's register reads nothing until the
  slot count is zero and its last entry is written.
* The drain window must cover ``READ_LATENCY`` cycles after the last cycle in
  which a request can be accepted, plus every register stage between the
  reset pin and the port flops.

Cases for the testbench
-----------------------

Element ``i`` of a register is in lane ``i mod 4`` of partition ``i / 16``,
and word ``a`` of a partition's memory is on pseudo-channel ``a[1:0]``. Every
case is checked against the reference model, register by register and word
by word.

.. list-table:: Cases for the testbench
   :header-rows: 1

   * - case
     - command sequence
     - pseudo-channel ready
     - expected outcome
   * - gather behind a delayed scatter element
     - ``SCATTER`` of v3 to ``M[v2]`` with base 0 and scale 0, where element
       ``i`` of v2 is ``4i``, so that the 16 elements of partition 0 write
       pseudo-channel 0 and element 13 (lane 1) writes word 52, then at once
       a ``GATHER`` into v5 whose element 0 (lane 0) reads word 52 and whose
       other elements read pseudo-channels 1 to 3
     - pseudo-channel 0 of partition 0 holds ``pc_req_ready`` low for
       ``h`` cycles from its first request, for ``h`` from 0 to 12,
       pseudo-channels 1 to 3 always ready
     - v5 element 0 equals v3 element 13, and word 52 holds v3 element 13
   * - release read meets full operand queues
     - ``GATHER`` into v1, then 24 independent ``ADD`` commands of v4 and v6
       into v8 and v9 in turn, which keep the lanes reading for about 100
       cycles, then ``ADD`` v3 = v1 + v4, then ``ADD`` v1 = v4 + v5
     - all four pseudo-channels hold ``pc_req_ready`` low for ``h`` cycles
       from the gather's first request, for ``h`` from 0 to 40, then accept
       every cycle
     - v3 equals the gathered v1 plus v4, v8 and v9 are correct, v1 ends as
       v4 + v5, and the first read of v1 by the dependent ``ADD`` follows the
       gather's last return by at most four cycles
   * - dependent read of an entry written in the zero cycle
     - ``GATHER`` into v1 with element 0 (lane 0) on pseudo-channel 0,
       element 4 (lane 0) on pseudo-channel 1 and the other 14 elements of
       partition 0 on pseudo-channels 2 and 3, then ``GATHER`` into v7 with
       v1 as its index
     - pseudo-channels 0 and 1 hold ``pc_req_ready`` low until every other
       element of the first gather has been accepted, then pseudo-channel 0
       accepts element 0 at edge ``t`` and pseudo-channel 1 accepts element 4
       at edge ``t`` + 1
     - v7 element 0 is the word addressed by the gathered v1 element 0, and
       the dependent gather presents its first request by edge ``t`` + 1 +
       ``READ_LATENCY`` + 8
   * - release read meets a full return buffer
     - in both revisions, ``GATHER`` commands into v10, v12, v14 and v16,
       then a ``GATHER`` into v1, then 40 independent ``ADD`` commands, then
       ``ADD`` v3 = v1 + v4
     - the controllers accept elements 0 and 8 (lane 0, bank 0) of the four
       older gathers on eight consecutive cycles, after every other request
       of those gathers and just before the last element of v1
     - no return or result is lost, v3 is correct, and the dependent read
       follows the last return by at most four cycles
   * - return of a read accepted before a core reset
     - ``GATHER`` into v12, then after the reset a ``GATHER`` into v12 in the
       first cycle that ``cmd_ready`` is high
     - ``core_rst_n`` is low for one cycle in the cycle after pseudo-channel 2
       accepts a read of the first gather, the controller returns that read
       ``READ_LATENCY`` cycles after accepting it
     - every ``pc_req_valid`` stays low for ``READ_LATENCY`` + 4 cycles after
       the reset ends, the old return changes nothing, and v12 holds the
       second gather's data
   * - row-hit stream against an old miss
     - ``CONFIG`` bit 0 set, a ``GATHER`` whose first element misses the open
       row of a DRAM bank of pseudo-channel 0 and whose younger elements hit
       it
     - pseudo-channel 0 accepts every cycle
     - the missing request is presented after at most 8 younger requests of
       its bank queue, and all gathered data is correct
