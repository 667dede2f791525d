Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each fault below was shown with a failing case, and
the design carries each fix. The table gives the test or run that covers the
case and its state at commit 26387ab, or later where a row names the run. "Passes" means that the named model
runs and bench runs pass there, and that each model's variant with the fix
switched off fails.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-1
     - A rule that no two of four consecutive reads at one pseudo-channel
       belong to one lane deadlocks a gather whose index is the element
       number modulo 4, since each pseudo-channel then holds four reads of
       one lane. Counting cycles instead of reads loses the buffer bound.
     - high
     - ``READ_LATENCY`` is a contract, exact on every pseudo-channel, and at
       most one request port presents a read for a given lane in any cycle.
       A rotating first port always presents, so progress holds.
     - release model (buffer bound, progress); bench runs ``random``
       (index = element mod 4, random indices) and ``chain``
     - passes
   * - DR-2
     - Four returns of one lane arrive in one cycle and the count reaches
       zero. The released read of element 0 at the next edge misses the
       buffer entry that is written three cycles later, and waiting for the
       write breaks the four-cycle limit.
     - high
     - The released read is forwarded from every valid buffer entry and from
       the return port flops, matched on register and element. A command
       that overwrites the destination waits for the slot's last write.
     - release model (data check); bench runs ``chain`` and ``release``
       with the return-to-request latency checked on every link
     - passes
   * - DR-3
     - A read accepted just before a core reset returns after the slot has
       been reused and writes stale data into a new destination.
     - high
     - Every ``valid`` and ``ready`` output is low from the first cycle the
       reset is seen. After the reset, requests are held and returns are
       discarded for ``READ_LATENCY`` + 4 cycles.
     - release model (reset at any cycle); bench runs ``core_reset`` and
       ``ring_reset``
     - passes
   * - DR-4
     - In the revision after the change order, three buffered returns stop
       operand reads, so the released command waits one or two cycles. A
       full writeback queue does the same in the base revision.
     - high
     - The release read is exempt from every operand-read stall in both
       revisions. The writeback queue is sized for the writebacks in flight,
       and a pending-release flag holds the release until the read is
       granted. One flag serves the four lanes, which are granted together.
     - release model (both revisions); bench run ``release``
     - model passes; the bench drives the case, but a full buffer cannot
       be seen at the ports
   * - DR-5
     - A scan chain through ``core_clk`` and ``ring_clk`` flops crosses two
       unrelated clocks, so no hop is timed and a bit can be lost.
     - medium
     - ``ring_clk`` flops have chains of their own at every level.
     - scan shift simulation on the routed netlists; crossings check in
       ``shift``
     - chains stitched per clock by ``scripts/scan.tcl`` and restitched per
       clock leaf after the tree; scan flush passes on both levels'
       tree-stage netlists and on both levels' final netlists; the
       crossings check passes in ``func`` at both levels, and sign-off does
       not search ``shift`` (runs/second_full_pass.rst,
       runs/second_pass_eco.rst)
   * - DR-6
     - A registered ``pc_req_ready`` tells the partition of a transfer a
       cycle late, so only every second cycle carries a read.
     - high
     - Every ``ready`` input selects hold or advance of its port's output
       registers directly, with both picks computed in advance.
     - bench run ``workload`` (four elements per cycle); placed timing of
       the ready paths within 445 ps
     - rate passes; the partition's worst setup after the tree is -47.0 ps
       in the second full pass (-16.8 ps in the first), and the routed
       partition's worst paths are in the return logic, not on the ready
       inputs; at the top the ready inputs into the partitions are the worst
       on the global route, -171.3 ps, with a port-budget reference chosen
       before the parasitics (runs/second_full_pass.rst), open
   * - DR-7
     - A hashed pseudo-channel select sends a unit-stride gather one word
       past a 16-word boundary to channels 1, 2, 3 and 1.
     - medium
     - The pseudo-channel is word-address bits [1:0], and each lane has a
       four-entry address queue ahead of the crossbar.
     - bench run ``workload`` at all four alignments
     - passes
   * - DR-8
     - A slide up by one moves element 36 (lane 0) to element 37 (lane 1),
       and no unit moves data between lanes.
     - medium
     - Every slide element passes through the top's slide network and is
       written in its destination partition and lane.
     - bench run ``slide`` (1, 4, 15, 16 and 127, both directions)
     - passes
   * - DR-9
     - About 7,950 scan flops and 20,000 other cells with 1,873 um2 of macros
       fill a 64 by 192 um core to 60% after repair.
     - high
     - The outline is set from the first synthesis at 50% utilization and
       about 1:3.
     - first synthesis cell count; utilization at placement and after
       routing
     - 76,504 cells at 83bf4bd, 90 by 270 um, 56% placed with scan flops;
       61% after the tree with 3,733 hold buffers and 60.5% routed
       (runs/second_full_pass.rst), where the first full pass reached 63%
       with 14,005 hold buffers
   * - DR-10
     - Sixteen slots held for about ``READ_LATENCY`` + 16 cycles cap the
       gather rate at 3.2 elements per cycle for a 70-cycle round trip.
     - medium
     - ``READ_LATENCY`` is 32 on this die, and 16 slots sustain the rate up
       to 48.
     - bench runs ``workload`` and ``latency48``
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - item
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SR-1
     - Scatter A's last element to word X still waits in lane 0's address
       queue when gather B's read of X reaches the head of the empty lane 1
       queue. A fair crossbar grants the read first, and the bank queue's
       same-word rule sees the read as the older entry, so B returns the old
       value.
     - high
     - Unless both are reads, an element enters the crossbar only when every
       older command's elements have left all four address queues.
     - messages model (with the rule switched off it finds the stale read);
       bench run ``sameword``
     - passes
   * - SR-2
     - One partition is stalled by its pseudo-channels while another starts a
       slide and sends elements to it. The slide port had no ready and no
       register number, so the late partition drops them or writes the
       destination before an older read.
     - high
     - The slide ports have valid and ready both ways. The top moves a slide
       step only when all eight sources present an element, and a partition
       accepts slide elements only once it has issued the slide and its
       older reads of the destination are done.
     - bench run ``slide`` with one partition's pseudo-channels stalled
     - passes
   * - SR-3
     - With the return buffer full and the writeback queue full, the release
       read, exempt from every stall, produces a result that neither the
       queue nor the write port can take.
     - high
     - One entry of each operand queue and of the writeback queue is
       reserved for the release read, and ordinary reads are granted only
       while the reserved entries are free.
     - release model (with the reservation switched off it finds the loss);
       bench run ``release``
     - passes
   * - SR-4
     - Port 0 holds a lane 0 read while port 1 is accepted and advances to a
       lane 0 read, so two lane 0 returns arrive together. Excluding every
       lane presented elsewhere idles all ports at each alignment change.
     - high
     - Conflicts between each advance pick and the other ports' current
       reads are precomputed, and those ports' ``ready`` inputs gate the new
       ``pc_req_valid``. A blocked pick stays queued.
     - request-path unit bench; bench pseudo-channel model checks the lane
       rule on every cycle of every run
     - passes
   * - SR-5
     - A stream of row hits from other commands keeps an older row miss from
       ever being offered, so its gather never completes.
     - medium
     - The bank queue counts how often its oldest entry is bypassed and,
       after eight bypasses, offers it next.
     - request-path unit bench; bench run ``starve``
     - passes

Return-priority ECO
-------------------

The ECO was reviewed from the requirements, the interface specification and
the patch alone, with thirteen findings. Each finding's case was then worked
against the RTL of both revisions (``rtl/`` and the copy that ``make
eco-rtl`` patches), by the directed testbench in
``tests/unit/return_priority`` where the case can be set up at the partition's
ports. That testbench places returns by stopping and opening pseudo-channels,
and at every cycle it checks that no lane holds more than ``T`` entries, that
the priority follows the count, that no ordinary register-reading step is
granted under it, and that no writeback or slide element is written to a word
for which the lane still buffers a return. ``make -C
tests/unit/return_priority REVISION=base`` and ``REVISION=eco`` (after ``make
eco-rtl``) run its five runs, ``seeds`` runs ``random`` over 60 seeds and
``fault`` shows the checks failing with the other revision's threshold and
with the destination hold forced off. Every run passes in both revisions, and
``random`` passes all 60 seeds in each. The partition unit bench's runs
``smoke``, ``release`` and ``reset`` were also built against both revisions'
RTL and pass.

No finding showed a wrong register result or a hang in the RTL. The one broken
latency promise (RP-1) came from the specification's condition for a release
read, which the RTL never met in that case. No RTL change is therefore proposed
from a failing test. Eight findings were faults of the specification, which now
states what the RTL does. The figures below are from these runs on the RTL of
de171b9.

.. list-table::
   :header-rows: 1
   :widths: 5 25 6 22 18 16 8

   * - item
     - failing case
     - severity
     - RTL
     - fix
     - covered by
     - state
   * - RP-1
     - Gathers G0 and G1 complete at edges t0 and t1 = t0 + 1, followed by A
       and C, which gather through their destinations. A is released at t0.
       The specification made C's first step a release read as well, since
       every older command had started, and promised its request by t1 + 8.
       Under the ECO, A's later steps can also be held by the priority.
     - high
     - Steps are taken in command order, and only the command at the head
       of the issue queue is released. C steps after A's last step as an
       ordinary read, with its first request at t1 + 10 for a gap of one
       edge, t1 + 9 for two, t1 + 8 for three and t1 + 7 (released) from
       four on, in both revisions. No read of a lane joins a pseudo-channel
       ahead of an older command's read of that lane.
     - Specification. The release read and the latency proviso require
       every older command to have left the issue queue by edge t, steps
       are in command order, and a first step can be a release read in one
       revision only.
     - run ``collision`` (13 gaps, and 7 with a ``NOP`` between A and C,
       which leaves one cycle later, both revisions); bench runs ``chain`` and
       ``release`` in both revisions (Verification, section ECO revision)
     - passes; A's later steps held in this case not set up (RP-6 shows
       such a hold)
   * - RP-2
     - The release read's addresses are sampled at t + 1, before the
       completing return can be written, and the table of meetings said that
       both writes come before a dependent read, so a reader builds no
       forwarding.
     - high
     - Every operand read takes the matching buffered return, or the return
       written at its own sampling edge, ahead of the bank's data (DR-2).
     - Specification. The table row is limited to different words, and a
       read of a filled element returns the gathered data from the edge
       after its return.
     - partition unit bench ``release`` in both revisions (return writes
       held off, so the release read takes all its data from the buffer; 136
       and 40 reads served by forwarding); run ``random``, whose index
       registers are rewritten with new data, against a shadow of the
       registers
     - passes
   * - RP-3
     - G fills v1 and Y, a ``SPLAT`` of v1, follows. G's return for lane 0
       element 0 is still buffered when Y's result reaches the write port,
       and write port rules 2 and 3 put Y ahead of it below the threshold,
       so G's data would remain, at 2 entries in both revisions and at 3 in
       the base revision only.
     - high
     - A command that writes a register waits at its first step until every
       return of an older gather to that register is written to its bank, so
       Y's result never meets the buffered return.
     - Specification. A gather fills its register until its last return is
       written, and the "order is free" row is limited to different words.
     - run ``overwrite`` (171 rounds, writers held for buffered returns in
       4,233 cycles); run ``random`` (in the ECO revision, writers held with
       a lane at the threshold at seeds 15, 45 and 55); the check fails and
       the results are wrong with the hold forced off
     - passes; base revision not reached with a lane at 4 entries
   * - RP-4
     - The requirement gives return writes priority over operand reads at
       the lane's banks, whose read and write ports are separate. A reader of
       the requirement holds only lane 0's read when lane 0 is at the
       threshold, and lets the return win over a release read.
     - medium
     - The return takes the write port ahead of writebacks and slide
       elements, every ordinary register-reading step of the partition is
       held while any lane has the priority, and the release read is exempt.
     - None in the RTL or the specification, which states these three rules.
       Open item.
     - run ``random`` (every lane reaches the threshold, ordinary steps
       held)
     - open
   * - RP-5
     - The count cannot be seen at the ports, so a testbench written from
       the specification passes with either threshold, and the mutant from 3
       back to 4 survives. The trial transcript has the base revision's
       timing.
     - medium
     - In the ECO revision the ``sameword`` transcript differs from the
       trial's from cycle 2640, with the same results (Verification, section
       ECO revision).
     - The directed testbench checks the count, the priority and the step
       hold at every cycle from inside the partition, with ``T`` set by the
       revision. The reference transcript of the ECO revision is an open
       item.
     - ``make fault`` in both revisions (the other revision's threshold
       fails at the first lane at 3 entries)
     - checks pass; transcript reference open
   * - RP-6
     - A chained gather's release read meets the four-cycle target, but its
       later three steps wait while a lane stays at the threshold, so lane
       elements 1 to 3 can reach their data about 20 cycles after the
       return.
     - medium
     - As specified. The later steps are ordinary reads and wait out the
       priority.
     - None without a decision. Open item. If the target covers every step,
       a flag in ``pim_sequencer`` set by the release read and cleared by
       the command's last step can mask the priority term of the step grant,
       one flop, with the room checks kept.
     - run ``random``, where in the ECO revision a release command's later
       steps are held 4 cycles at seed 54 and 1 cycle at seeds 49 and 52,
       and in the base revision at none of 60 seeds
     - open
   * - RP-7
     - A core reset at 3 entries. The specification does not say what
       happens to the buffer, its count and a kept exemption, and a count
       kept with its entries dropped would hold every read forever.
     - medium
     - The core reset clears each buffer's pointers and count and the
       pending release, and the ring reset leaves them.
     - Specification (Core reset alone, Ring reset alone), and commands
       that send no request are not held by the drain window.
     - run ``reset``, with a core reset at 4 entries (base) and 3 (ECO),
       every count 0 after it, and an ``IOTA``, ``ADD`` and ``REDSUM`` done
       27 edges after the release; a ring reset at 3 entries leaves the
       count
     - passes; a four-state run of the RTL after reset not made
   * - RP-8
     - The writeback queue's depth, reservation and admission rule are not
       specified, so the deadlock argument cannot be checked. No failing
       case.
     - low
     - Five results per lane and five elements in the address generator.
       An ordinary step is granted only while one entry stays free behind
       its results, kept for the release read (SR-3).
     - Specification (Operand reads).
     - release models of both revisions (SR-3, run at 577c7a1); partition
       unit bench ``release`` in both revisions; run ``random``
     - passes
   * - RP-9
     - "Accepts every return" against "returns are discarded", so
       ``RETURNS_LO`` after a core reset with 20 reads in flight reads 0 or
       20.
     - low
     - Returns in the drain window are not taken, become no entry and are
       not counted.
     - Specification (Returns).
     - run ``reset`` (20 returns in the window, the counter behind
       ``RETURNS_LO`` at 0 after it); bench run ``ring``
     - passes
   * - RP-10
     - "Other partitions are not held", while a held partition stops
       returning credits and the dispatcher then broadcasts to none.
     - low
     - The dispatcher broadcasts only while every partition has a credit.
     - Specification (Operand reads, Partition ports).
     - ``pim_dispatcher`` read; no run
     - wording
   * - RP-11
     - C adds two gathers' destinations. One completes before C may be
       released and the other after, so C's first step is both an ordinary
       and a release read.
     - low
     - Only the last of the completions releases the command.
     - Specification (Operand reads).
     - run ``two_gathers`` (13 orders, one with both on one edge, both
       revisions)
     - passes
   * - RP-12
     - The frozen ``pim_lane.sv`` says that the ECO lowers the comparison to
       three, which is history after the patch and wrong before it.
     - low
     - Comment only.
     - Proposed for the patch: replace that comment line in the same hunk
       with the reason for a single compare on the occupancy register. The
       frozen file keeps its text. The patch is not changed here.
     - ``make eco-rtl``
     - open
   * - RP-13
     - Both revisions ship with different transcripts, and no register tells
       a part's revision.
     - low
     - No register differs.
     - None here. A read-only bit tied in the ECO revision would fit the
       ECO's cell budget and change the ring's register map of that revision.
       Open item.
     -
     - open

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - item
     - decided by
     - question
   * - RP-4
     - customer
     - The ECO gives return writes priority over operand reads at a lane's
       banks, whose read and write ports are separate. Is the approved
       ordering the one that the RTL implements, in which a lane at three
       entries writes its oldest return ahead of writebacks and slide
       elements, every ordinary register read of the whole partition waits
       while any of its lanes is at three entries, and the first read of a
       command released by a gather's last return is exempt? Or are only the
       reads of the lane at three entries to wait?
   * - RP-5
     - customer
     - Both revisions must sign off with the transcript match standing. The
       ECO revision's transcript differs from the trial RTL's in one run,
       with the same results. Is the ECO revision's match to be shown
       against the trial RTL with the ECO patch applied, the trial
       transcript staying the reference of the base revision?
   * - RP-6
     - customer
     - Does the target of at most 4 cycles from a DRAM return at a partition
       port to the dependent operation's register read data apply to the
       dependent operation's first read (lane element 0 of every lane), or
       to all four of its reads? In the ECO revision the other three wait
       while any lane of the partition holds three entries.
   * - RP-12
     - integrator
     - Should the ECO patch also rewrite the comment line above the
       threshold compare in ``pim_lane.sv``?
   * - RP-13
     - integrator
     - Should the ECO revision carry a read-only revision bit, or is the
       revision left to the hand-off of each revision's databases?
