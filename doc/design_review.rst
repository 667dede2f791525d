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
