Verification
============

The top-level testbench ``pim_tb`` drives ``pim_top`` at its ports and checks
every output against the interface specification, from which alone it was
written. A reference model executes the accepted commands one at a time and
predicts every result and every memory word. A model of the 32
pseudo-channels holds the memory and checks each request against the
pseudo-channel contract. Verilator builds the bench (``--binary --timing``,
``--timescale 1ns/1ps``), and ``+test=NAME`` selects one of thirteen runs. A run
ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the errors it found.
Sign-off takes at most twelve runs, so the design files list every run except
``scatter_mask0``, whose steps ``random`` repeats at its end.

Bench
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/pim_bench_pkg.sv``
     - command encoding, the reference model ``pim_model``, the memory
       ``pim_memory`` and the random generator
   * - ``tb/pim_channel_model.sv``
     - the 32 pseudo-channels with their memory, return pipeline and request
       checks
   * - ``tb/pim_ring_driver.sv``
     - ring frames in and out, with a model of the ring registers
   * - ``tb/pim_tb.sv``
     - clocks and resets, the host side of the command and result ports, the
       bus checker and the runs

``core_clk`` takes its period from ``+period_ns`` (1.111 ns). ``ring_clk``
runs at 10 ns from a start of 3.217 ns, so the two clocks never hold a fixed
phase. The bench drives every input a quarter period after the rising edge
(2.5 ns for the ring) and samples every output at the rising edge. This
keeps it free of races with a netlist's clock tree in zero-delay simulation.
Stimulus comes from the bench's own generator, seeded by ``+seed`` (default
1), so a design that behaves the same always sees the same stimulus.
``+trace`` prints every accepted command and every result.

Pseudo-channel model
~~~~~~~~~~~~~~~~~~~~

Each partition has a sparse memory of 64-bit words. A word that was never
written holds a fixed hash of its partition and address. A read takes the word
at its transfer edge and returns it at exactly the transfer edge plus the
model's latency, which is 32 except in run ``latency48``. ``pc_req_ready`` of
each channel is always high, always low, random with a set probability, or
high at every third edge for all channels, and depends on nothing but the
model's own state. The runs load registers by preloading words, in this memory
and in the reference model alike, and gathering them.

The model also follows the order of requests at each pseudo-channel. When a
gather or a scatter is accepted, the bench works out from the reference
model's index values which request each element will send, and appends it to
the list of its pseudo-channel. A request newly presented must be on that
list, and is judged by the rules of the interface specification, section
Order at a pseudo-channel, with the open rows that the model keeps from the
transfers. Among the requests of one lane the age is known, so a request that
passes an older one of its lane must hit an open row that the older one
misses. Where every listed request of a pseudo-channel comes from one lane, no
more than eight choices in a row may pass over the oldest. After the bench has
declared the queues full, with at most three requests left at each stopped
pseudo-channel, every later choice is predicted and compared. A scatter with a
zero mask lists no request. A gather or scatter whose index is unspecified
ends the following of the order until the next core reset.

Reference model
~~~~~~~~~~~~~~~

The model keeps 32 registers of 128 elements and a flag per element that
says whether its value is specified. After a core reset every register is
unspecified, and a slide whose destination is its source leaves the
destination unspecified. A gather with an unspecified index gives unspecified
elements. A reduction over unspecified elements is not compared, and the runs
never ask for one. When several elements of one scatter write one word, the
model keeps every candidate value and accepts any of them. Such words are
never gathered again. A scatter with a zero mask changes no word.

Registers are observed by reductions and by scatters with a unit index
into a fresh read-back area, and memory is compared with the model at the end
of every run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``res_*``
     - Every result equals the model's, in command order. A result is held
       until its transfer. At most eight reductions and fences are accepted
       and not yet delivered.
   * - ``res_*``
     - When a fence result is first presented, every partition has accepted
       at least as many writes as the distinct words of the older scatters
       with a nonzero mask, and no more than the elements (16 per partition)
       of the scatters with a nonzero mask accepted so far.
   * - ``cmd_*``, ``res_*``
     - ``cmd_ready`` and ``res_valid`` are low 10 ps after ``core_rst_n``
       falls, at every edge while it is low and at the first two edges after
       it rises.
   * - ``pc_req_*``
     - Address bits [1:0] equal the channel within its partition. A read
       carries zero data and mask, and a write a zero tag. A request is held
       unchanged until its transfer. No partition presents two reads of one
       lane (tag bits [3:2]) in one cycle.
   * - ``pc_req_*``
     - Every request is one that an accepted command asked for, and the
       requests of a pseudo-channel follow its order rules as far as the bench
       knows the ages.
   * - ``pc_req_valid``
     - Low 10 ps after ``core_rst_n`` falls, while it is low, and through the
       38th edge after it rises.
   * - ``bus_out``
     - At edge n + 2 it equals ``bus_in`` at edge n, with ``bus_in`` random
       every cycle.
   * - ``ring_out_*``
     - Each frame leaves in order, its data word right after its header, with
       ``hops`` reduced by 9 modulo 16 and data as the register model gives.
       The latency is at most 20 ``ring_clk`` cycles and the same for every
       frame between ring resets. ``ring_out_valid`` is low during a ring
       reset.
   * - memory
     - At the end, every word that the model or the design wrote holds the
       model's value.

A watchdog ends a run that passes 12,000 cycles (30,000 for ``random`` and
40,000 for ``workload``). Each run prints ``FIGURE cycles`` with its length.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 52 16 8

   * - run
     - stimulus and checks beyond those of every run
     - design review
     - cycles
   * - ``workload``
     - Sustained streams at full acceptance and latency 32. Unit-stride
       gathers and scatters at each of the four word alignments of the
       base, an ALU stream and random-index gathers, each measured over a
       window of 1,000 cycles after a 200-cycle start. The run fails when a
       figure with a target misses it.
     - DR-6, DR-7, DR-10
     - 12,999
   * - ``latency48``
     - Pseudo-channel latency 48 with unit-stride gathers. The figure has no
       target. Then latency 60, at which a gather stream keeps all 16 slots
       in use. The run has no reset after power-on, because
       ``READ_LATENCY`` inside stays 32 and sets only the drain window.
     - DR-10
     - 1,835
   * - ``chain``
     - 24 chained gathers through preloaded words, whose indices are unit
       stride, element mod 4, random, one channel per partition, lanes 0, 2
       and 3 on one channel, reversed and permuted. Each link is measured
       in each partition.
     - DR-1, DR-2
     - 1,270
   * - ``release``
     - Eight rounds of a gather whose lane reads are held back at one channel
       so that they return last and back to back, ALU commands before and
       after, and two dependent gathers. Then 13 rounds in which up to nine
       gathers hold the lower slots and an older gather's returns arrive one
       to four a cycle, with its dependent gather on one channel while the
       channels it leaves idle are stopped. Link latency as in ``chain``.
       Then the return priority rounds below.
     - DR-2, DR-4
     - 4,777
   * - ``sameword``
     - Scatter then gather, gather then scatter, four masked scatters on
       one word, and one word built from eight scatters of one byte each,
       with lanes 0, 2 and 3 on channel 0 and lane 1 on channel 1
       so that the last elements of one command meet the first of the next.
       Channel 0 of every partition is slow, stopped for 80 cycles, or
       free. Then every register hazard of the meeting table. Then 20 rounds
       of gather bursts whose returns fill the return buffers while
       ``IOTA`` and ``SPLAT`` keep writing, with ALU commands and slides on
       the registers just written, each round checked by reductions. Then 15
       unit-stride gathers behind one to three ``SPLAT`` or ``IOTA``
       commands each, and five scatters whose lanes 0 to 2 write at channel
       0 while it is stopped and whose lane 3 writes at channel 3.
     - DR-1, DR-4
     - 6,855
   * - ``slide``
     - Slides up and down by 1, 4, 15, 16, 127, 0 and 131 (taken as 3), then
       slides behind a gather while one partition's channels are stopped, and
       a slide onto its own source.
     - DR-8
     - 2,324
   * - ``reduce``
     - Every reduction at every width on extreme, random and small values,
       every ALU operation at every width with vector and scalar operands,
       and 14 reductions and fences against a stopped ``res_ready``.
     -
     - 2,395
   * - ``ring``
     - Back-to-back frames that read and write every register of every node,
       unmapped addresses, read-only writes, frames that no node serves, and
       gaps. ``RETURNS_LO`` and ``RETURNS_HI`` are compared with the returns
       delivered and ``STATUS`` with an idle core. ``CONFIG`` is cleared
       during gather traffic and set again.
     -
     - 6,471
   * - ``core_reset``
     - A three-cycle core reset with 40 reads out and results queued, then a
       longer one during which the ring reads ``STATUS`` and writes
       ``SCRATCH``. The first command after each
       release must be taken at the third or fourth edge. Old returns arrive
       in the drain window while new gathers reuse their slots.
       ``STATUS`` bit 0 reads 1 during the reset and 0 after. Then a core
       reset at a return burst, below.
     - DR-3
     - 2,019
   * - ``ring_reset``
     - A ring reset during core and ring traffic. Frames sent during the
       reset are dropped, and a frame whose header is sampled at the fourth
       ``ring_clk`` edge after the release is served. ``SCRATCH`` and
       ``CONFIG`` read their reset values. Core results are checked as usual.
       Then a ring reset alone at a return burst, below.
     - DR-3
     - 6,235
   * - ``random``
     - 560 mixed commands with random ignored bits and unknown op codes,
       random indices, indices equal to the element mod 4, scatters with
       unique and with repeated words, random ready per channel (stopped at
       times), random ``res_ready`` and gaps in ``cmd_valid``. Then the
       steps of ``scatter_mask0``.
     - DR-1
     - 11,769
   * - ``starve``
     - Row-hit gathers from a small region with every channel ready 60% of
       the time, against an older gather 2\ :sup:`24` words away. The old
       gather's last read must be transferred within 2,000 cycles of its
       command. Then, with each lane on one channel, a miss behind a long run
       of hits at channels ready every third edge, 16 gathers that wait at
       stopped channels, one for each bank, and drain with every choice
       predicted, and 48 gathers over random banks and rows at random
       readiness.
     -
     - 4,846
   * - ``scatter_mask0``
     - Right after reset, ``IOTA`` of register 31 and a ``SCATTER`` of it
       indexed by itself at base ``0x1000`` with a zero mask. Then scatters
       with a zero mask on the words of masked scatters and gathers, eight
       in a row over random words and over words that four elements share,
       with an unspecified register, a register that an older gather still
       fills and registers that younger commands overwrite, four with every
       channel stopped, and 24 commands mixed with masked scatters and
       gathers at a slow channel 0. After each group every partition has
       made exactly one write per element of the scatters with a nonzero
       mask.
     -
     - 942

Dependent gathers
~~~~~~~~~~~~~~~~~

In ``chain`` and ``release`` the channel model takes, per partition, the edge
``t`` of the last return before a request and checks that the next request is
presented at edge ``t + 7``, as the interface specification states for the
conditions that these runs set up. A link counts only where the channel
presenting that request had no request waiting for ready from ``t - 8`` on.
Both runs also require every link to be measured.

Return priority
~~~~~~~~~~~~~~~

The interface specification, section Return priority at a lane's banks,
holds every step that reads a register while a lane of its partition has the
return priority. The count of a return buffer cannot be seen at the ports,
so ``release`` ends with rounds whose counts follow from the stimulus, each
compared with a reference round that differs only in when lane 0's returns
arrive.

A round starts from an idle core. Channel 0 of every partition is stopped
while one or two unit-stride gathers are accepted, so lane 0's four or eight
reads wait there. The channel is released 12 cycles after the start, the
reads go out back to back, and their returns arrive while 24 ``ADD``
commands read registers 16 to 23 and write back into both banks of every
lane. A gather behind the ``ADD`` commands reads its index register, and the
bench takes the edge of its first request at each partition's ports,
counted from the start. In the reference round the channel is released at
once, so lane 0's returns arrive before the writebacks. A round must be
later than its reference in every partition when its count reaches the
revision's threshold, and exactly as late when it does not.

.. list-table::
   :header-rows: 1

   * - round
     - gathers
     - lane 0 at most, base revision
     - probe request, base (reference)
     - probe request, ECO (reference)
   * - three entries
     - 1
     - 3
     - 113 (113), not held
     - 114 (113), held
   * - four entries
     - 2
     - 4
     - 118 (117), held
     - 119 (117), held

The bench's threshold ``PRIORITY_ENTRIES`` is 4, and
``eco/return_priority_bench.patch`` sets it to 3 for the ECO revision. The
lane counts in the table were read once from the return buffers' counters,
in every partition, by a copy of the bench with a monitor inside the design.
The committed bench has no such monitor.

In ``core_reset`` three such gathers and the ``ADD`` commands are sent with
channel 0 stopped for 40 cycles, and the core reset is asserted 14 cycles
after its release. In the base revision lanes 1 to 3 of partition 0 then
hold four entries and have the priority. The 168 reads that are out were
sent just before the reset, so their returns arrive in the drain window
while the commands after the release run. The first command after the release is an ``IOTA`` of
register 8, taken at the third or fourth edge. Eight ``SPLAT`` commands
follow, each with a ``REDSUM`` of register 8 behind it, so that writebacks
and register reads meet the returns of the drain window. The last result
must arrive as many cycles after the release as after a reset with nothing
in flight (91 in both revisions). The run fails if no read is out at the
reset.

In ``ring_reset`` the four-entry round is run twice. In the second, the ring
is reset for four ``ring_clk`` cycles from 32 cycles after channel 0 is
released, and frames follow from the fourth ring edge after the release
(``SCRATCH`` of nodes 0 and 3 read and written, ``CONFIG`` of every node
read). The probe request must come at the same edge as in the first round
(118 in the base revision, 119 in the ECO revision).

Each of these checks was run once on a wrong design or bench and failed.

.. list-table::
   :header-rows: 1

   * - check
     - wrong input
     - result
   * - rounds, base bench
     - ECO RTL
     - three-entry round held one cycle in all eight partitions, ``BENCH FAIL``
   * - rounds, ECO bench
     - base RTL
     - three-entry round not held in all eight partitions, ``BENCH FAIL``
   * - reads out at the core reset
     - the reset later in the burst, in the first version of the phase
       (12-cycle stop, ``PRIORITY_RESET_AT`` 46 against 42)
     - no read in flight, ``BENCH FAIL``
   * - reductions after the core reset
     - every return sampled in the drain window holds register reads as the
       priority does (``pim_partition``)
     - last result 102 cycles after the release against 91, ``BENCH FAIL``
       with no other error
   * - probe after the ring reset
     - ``ring_rst_n`` low holds register reads as the priority does
       (``pim_partition``)
     - probe request after 170 cycles against 118 in all eight partitions,
       ``BENCH FAIL``

Earlier versions of the core reset at the burst, with one reduction after
the release or with a 12-cycle stop and the reset 42 cycles after it, did
not fail on that design. The same run also stops at the watchdog, in its
first phase, when the drained returns are accepted by the partition or
taken by the lanes alone.

Gathers behind SPLAT and IOTA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``sameword`` the bench takes the edge of the first read transfer of the
first gather and that of the last read transfer of the fifteenth. The span may
be at most four cycles for every command after the first gather, plus three
for the reads of the last one, as the interface specification, section Where
requests meet, states for such a stream.

Lanes of one scatter
~~~~~~~~~~~~~~~~~~~~

Each of the five scatters at the end of ``sameword`` starts with no request
waiting. Its lanes 0 to 2 send 12 writes to the stopped channel 0 of each
partition, and the four writes of lane 3 at channel 3 must all have been
transferred while channel 0 is still stopped. The specification gives no time
for this, and the bench allows 100 cycles from the command's transfer. Five
rounds of one command each place the scatter differently in the partition's
queues.

Masks of one byte
~~~~~~~~~~~~~~~~~

Each of the three passes of ``sameword`` scatters registers 16 to 23 onto one
word per element, with masks 0x01, 0x02 and so on to 0x80, gathers those
words into register 13 and reads it back. Every byte of such a word comes
from one command, so a scatter of one byte that makes no request leaves a
byte unwritten and the four listed writes of each lane of each partition
unsent, which the gather's reads then pass. The sequencer's test of a nonzero mask, changed to
look at bits [39:33] only or at bits [38:32] only, fails the run at its error
limit at cycle 793 (RTL of d543873 so changed, bench of 3128dcd,
runs/single_byte_masks.rst).

Scatters with a zero mask
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification, section Order at a pseudo-channel, makes one
request of each element of a scatter with a nonzero mask only, so a scatter
with a zero mask makes none and completes with no effect. ``scatter_mask0``
has no core reset, and after each group and its fence the writes of every
partition must equal 16 per scatter with a nonzero mask. A request of a
zero-mask scatter is also one that no command asked for, and the order must
still be followed at the end of the steps if it was at their start. With
every channel stopped, the fence behind four such scatters must return. The
specification gives no time for this, and the bench allows 100 cycles from
the fence's command.

Starvation bound
~~~~~~~~~~~~~~~~

A read waits in its bank queue behind at most ``QUEUE_DEPTH`` older entries
(12 at most), and each of them is offered after at most eight bypasses, so at
full acceptance it leaves within about 108 transfers of its channel. The
bench allows 2,000 cycles from the command to the last read, which covers the
60% acceptance of the run and the queues ahead of the bank queue. The gather
stream goes on until the old gather completes or the bound passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - target
     - measured
   * - ``partition_gather_elements_per_cycle``
     - reads transferred at the 32 ``pc_req`` ports per cycle, divided by 8,
       lowest of the four alignments
     - at least 4
     - 4.000
   * - ``partition_scatter_elements_per_cycle``
     - writes transferred, as above
     - at least 4
     - 4.000
   * - ``partition_alu_bits_per_cycle``
     - 1,024 bits (16 elements of 64 bits) times the ALU commands accepted per
       cycle
     - at least 256
     - 256.0
   * - ``partition_random_gather_elements_per_cycle``
     - reads transferred with random 64-bit indices
     -
     - 1.533
   * - ``partition_gather_elements_per_cycle_l48``
     - as the gather figure, at latency 48
     -
     - 4.000
   * - ``chain_return_to_request_cycles_max``
     - longest link in ``chain``
     - at most 8
     - 7
   * - ``release_return_to_request_cycles_max``
     - longest link in ``release``
     - at most 8
     - 7
   * - ``starve_old_gather_cycles``
     - old gather's command to its last return
     - at most 2,032
     - 89

The ALU stream keeps the command queue full, so over the window the commands
accepted equal the commands completed.

Decisions where the specification is open
-----------------------------------------

Edge 1 is the first rising edge at which ``core_rst_n`` is high. The core
domain leaves reset at edge 2 or 3, so the bench requires the first command
to be taken at edge 3 or 4, and keeps ``pc_req_valid`` checked low through
edge 38 (2 + ``READ_LATENCY`` + 4). On the ring the first edge certain to be
out of reset is the fourth, and the bench sends the first header there.

``STATUS`` is checked in bit 0, and in bit 1 only when the core has been idle
for over 16 ``ring_clk`` cycles. Status is read at least 25 ``ring_clk``
cycles after a reset edge. ``RETURNS_LO`` is checked only in ``ring``, with
no core reset since power-on. Outputs at the first four edges after power-on
are not judged, since a netlist from a random start may need them to reach
reset.

The dependent-gather bound is read per partition, from the return that
completes the older gather at that partition's pins to the first request at
the same partition's ports.

The order checks take each element of a gather, and of a scatter with a
nonzero mask, as one request, and follow the order only while every index is
specified. A request that no command asked for is an error only while the
order is followed. The bench does not know ``QUEUE_DEPTH``, so it predicts
every choice only where at most three requests wait behind the presented one,
the least that the specification allows.

The throughput targets that ``workload`` enforces are the specification's
goals for the figures, 4 gather and 4 scatter elements and 256 ALU bits per
cycle and partition.

Transcript
----------

``scripts/transcript.sh`` builds the bench against the RTL (``rtl/*.sv`` and
``model/fakeregfile_64x64.sv``), or against the files given on its command
line, such as a netlist and its cell models. It writes a model of
``ICGx1_ASAP7_75t_R`` to ``build/transcript/`` unless the files define one.
Every run is made with ``+transcript``, in which the bench prints ``T
<cycle> <digest>`` at every ``core_clk`` edge. The digest is a 64-bit hash of
every top-level port sampled at that edge, except ``scan_out``, which the RTL
ties low and a netlist drives from its chains. The script writes
``build/transcript/RUN.txt`` and compares it with ``tests/transcript/RUN.txt``,
printing the first differing cycle. ``--record`` writes the recorded files
instead. A run without ``BENCH PASS``, a missing recorded file or any
difference fails the script.

ECO revision
------------

``make eco-rtl`` applies ``eco/return_priority.patch`` to a copy of ``rtl/``
in ``build/eco/rtl`` and ``eco/return_priority_bench.patch`` to a copy of
``tb/`` in ``build/eco/tb``, and fails when a hunk does not apply exactly, by
offset or fuzz included. ``make eco-rtl-fault`` shows it refusing a patch with
stale context and one whose hunk lands only by an offset of ten lines (both
in ``tests/cases/``). The bench patch sets only the threshold of the return
priority rounds, because the reference model predicts results, and these do
not depend on the revision.

``signoff/pim_partition_eco.toml`` is the sign-off configuration of the ECO
revision. It includes the partition's limits, reads
``designs/pim_partition_eco.json``, which names the patched RTL and bench,
and adds its own goals of at most 150 cells added and 400 cells moved. Its
``[frozen]`` table starts from the base revision's routed partition
(``build/pim_partition/final.odb``) and keeps the ports, pins, pin order,
outline and clock tree. The resynthesised netlist and the ECO layout are
expected under ``build/pim_partition_eco``, which no make target writes yet,
so only the groups that need the sources have been run. ``make eco-signoff``
runs them.

.. list-table::
   :header-rows: 1

   * - run
     - base revision
     - ECO revision
   * - partition design, bench and coverage, bench of 5529109
     - design, bench (16 of 16) and coverage (957 of 957 lines, 359 of 359
       branches) pass
     - design, bench (16 of 16) and coverage (957 of 957 lines, 359 of 359
       branches) pass
   * - partition mutants, bench of 5529109
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - top design, bench, coverage and mutants, bench of 5529109
     - design, bench (16 of 16), coverage (1,289 of 1,289 lines, 499 of 499
       branches) and mutants (29 of 30, 17 of 20) pass
     - not run
   * - partition design, bench, coverage and mutants, RTL of d543873 and
       bench of 65874e9
     - design, bench (16 of 16), coverage (959 of 959 lines, 361 of 361
       branches) and mutants (29 of 30, 18 of 20) pass
     - design and bench (16 of 16) pass, coverage and mutants not run
   * - top design, bench, coverage and mutants, RTL of d543873 and bench of
       65874e9
     - design, bench (16 of 16), coverage (1,291 of 1,291 lines, 501 of 501
       branches) and mutants (29 of 30, 17 of 20) pass
     - not run
   * - partition lock, design, bench, coverage and mutants, RTL of d543873
       and bench of 3128dcd
     - lock (2 of 2), design, bench (16 of 16), coverage (959 of 959 lines,
       361 of 361 branches) and mutants (29 of 30, 18 of 20) pass
     - lock (1 of 1), design, bench (16 of 16), coverage (959 of 959 lines,
       361 of 361 branches) and mutants (29 of 30, 18 of 20) pass
   * - top lock, design, bench, coverage and mutants, RTL of d543873 and
       bench of 3128dcd
     - lock (2 of 2), design, bench (16 of 16), coverage (1,291 of 1,291
       lines, 501 of 501 branches) and mutants (29 of 30, 17 of 20) pass
     - not run
   * - gather, scatter elements per cycle (``workload``, bench of 5529109)
     - 4.000, 4.000
     - 4.000, 4.000
   * - ALU bits per cycle (``workload``)
     - 256.0
     - 256.0
   * - random-index gathers per cycle (``workload``)
     - 1.533
     - 1.533

The lock check reads N/A in the runs on a clone, which has no locked copy
beside it; the runs on the bench of 3128dcd were made in a checkout with one.
The draws leave the survivors listed under Mutants, at the
same places and with the same verdict for every mutant. The draws on the
bench of f16aab8 gave the same figures.

Transcripts
~~~~~~~~~~~

The transcripts of ``release``, ``core_reset`` and ``ring_reset``, whose
stimulus grew, were recorded again on the trial RTL (the RTL of 27d5d73,
at which the trial transcript was last recorded) with the bench of 5529109,
and that of ``sameword`` with the bench of 3128dcd (6,855 cycles). The trial
RTL makes a request of every element of a scatter with a zero mask and fails
``scatter_mask0`` and ``random``, so these two were recorded on a copy of it
whose sequencer pushes elements only for a gather or a scatter with a nonzero
mask, with the bench of 65874e9. With the bench of 3128dcd the trial RTL
reproduces the other eleven recorded transcripts and fails ``scatter_mask0``
and ``random`` (``BENCH FAIL``). The base revision reproduces all thirteen
cycle for cycle (``TRANSCRIPT PASS``, RTL of d543873, bench of 3128dcd).

``BENCH_DIR=build/eco/tb scripts/transcript.sh build/eco/rtl/*.sv
model/fakeregfile_64x64.sv`` runs the ECO revision with its own bench. All
thirteen runs pass, and ten transcripts equal the base revision's (bench of
3128dcd with the ECO revision's bench patch).

.. list-table::
   :header-rows: 1

   * - run
     - first difference
     - cycles, base and ECO
     - cause
   * - ``release``
     - 4,260
     - 4,777, 4,779
     - The three-entry round holds the ``ADD`` steps for one cycle, and its
       probe request comes at cycle 114 of the round against 113. The four-entry round
       holds from the third entry on (119 against 118).
   * - ``sameword``
     - 2,640
     - 6,855, 6,967
     - The return bursts of the writeback rounds reach three entries and
       hold steps, and command 171 is accepted at cycle 2,652 against 2,640.
       Commands and results are the same, in the same order, and the mixed
       stream still takes 175 cycles for its 15 gathers.
   * - ``ring_reset``
     - 5,584
     - 6,235, 6,235
     - Both four-entry rounds hold from the third entry on (119 against 118).
       The run still ends at cycle 6,235.

The ``core_reset`` transcript of the ECO revision equals the base
revision's, its core reset at the return burst included.

Mutants
-------

Signoff's mutation check, over the partition and over the top, leaves these
mutants alive. On the RTL of d543873 with the bench of 3128dcd it caught 29 of
30 and 18 of 20 at the partition, and 29 of 30 and 17 of 20 at the top, as
with the bench of 65874e9. The false end of a command in ``pim_address_generator`` and the early destination
hazard of ``pim_write_tracker``, which survived earlier draws, fail
``sameword`` through the two checks above.

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
   * - capture of ``RETURNS_HI`` on a read of ``RETURNS_LO`` in
       ``pim_ring_node``, stopped in two places
     - The captured half is nonzero only after 65,536 returns at one
       partition since a core reset. That takes about 16,400 cycles of
       gathers at full rate, which would add a third to the bench time.
   * - pending-release flag ``release_pending`` of ``pim_sequencer``
     - The flag carries a release past a second hazard of the head, so that
       the dependent gather then starts without waiting for credit. Without
       it the gather waits while the element queue is short or a return
       buffer has priority. The specification gives no latency for a gather
       that another hazard holds, and the ports do not show how long that
       hazard lasted. The flag is also raised while the issue queue is
       empty, which lets the next command use only the room kept for a
       release read.
   * - busy flag of ``pim_slide_port``
     - The port outlasts its slide in the execute stage only while its last
       source elements wait in its two registers and its last destination
       elements cross the network, a few cycles. A younger command that uses
       the slide's registers is still held by the slide hazard, and no
       bound of the specification covers the cycles that others gain.
   * - start value of ``slide_in_ready`` in ``pim_slide_port``
     - It keeps the ready low in the first cycle after a partition starts a
       slide. The network waits for that partition's own first source
       element, so its first destination element arrives at least four
       cycles after the start and never meets that cycle.
   * - the phase of the rotating first port of the lane rule in
       ``pim_req_path``
     - Any phase keeps the lane rule. The specification does not say which
       port goes first.
   * - the bank select of the second writeback entry in ``pim_lane``
     - It writes a wrong bank only when the head and the second entry of a
       writeback queue are for one bank and no return write has priority.
       Entries queue up only under return priority, and in the ``sameword``
       bursts such a pair is written only while the priority lasts, when the
       return write takes the other bank and the wrong write is dropped.

Not covered
-----------

The bench does not exercise scan (DR-5), and it cannot see the four-cycle
bound from a return to the dependent register read inside the partition,
only the seven-cycle link at the ports. It does not check the performance
effect of ``CONFIG``, ``STATUS`` bit 1 while commands are in flight, or
that each partition holds younger commands behind a fence. The full return
buffers and writeback queues of DR-4 are driven by ``sameword``, and the
queued writebacks are checked through the values they leave, but the
buffers themselves cannot be seen from the ports.

Coverage
--------

Sign-off's coverage check builds the bench with line and branch coverage and
merges the twelve runs at their default seed. A branch is one arm of an ``if``
or a ``?:``, or one item of a ``case``, and a module counts once however many
instances it has. The partition level counts the modules of the partition
design under the top bench, and the top level counts every module of the top
design, the partition's included. Each level must reach 90% of its lines and of
its branches. The partition's figures below are from that check on the RTL
of d543873 with the bench of 3128dcd, and so are the top's.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``pim_partition``
     - 959 of 959 (100%)
     - 361 of 361 (100%)
   * - ``pim_top``
     - 1,291 of 1,291 (100%)
     - 501 of 501 (100%)

Nothing is excluded. Every line and branch is reached by at least two runs,
except the second writeback of a lane, which sends the second entry of the
writeback queue to the other bank in the same cycle. Only the return bursts
of ``sameword`` reach it, so that run must keep them. The twelve runs take
about 36 s of simulation together.
