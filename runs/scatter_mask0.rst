Scatter with a zero mask
========================

The interface specification, section Order at a pseudo-channel, makes one
request of each element of a gather and of each element of a scatter with a
nonzero mask. A ``SCATTER`` whose mask field (command bits [39:32]) is 0 is a
legal command that makes no request and completes with no effect. The input
below, sent right after reset with every pseudo-channel ready, is the
``scatter_mask0`` run's first group.

.. code-block:: text

   IOTA     (0x11)  vd = 31, s = 0                          v31[i] = i
   SCATTER  (0x21)  vs1 = 31, vs2 = 31, scale = 0, s = 0x1000, mask = 0x00
   FENCE

Cause
-----

On the RTL of d543873~1 the sequencer pushed elements for every scatter,
whatever its mask, so every partition presented 16 writes with mask 0x00,
128 in all. The new run on that RTL stops at its error limit in the first
cycle of requests:

.. code-block:: text

   ERROR cycle 60 pseudo-channel: pc 0 presents address 0001000, write 1, tag 00, which no command asked for
   ERROR cycle 60 pseudo-channel: pc 1 presents address 0001001, write 1, tag 00, which no command asked for
   ...
   ERROR cycle 60 pseudo-channel: pc 31 presents address 0001073, write 1, tag 00, which no command asked for
   32 errors
   BENCH FAIL

The bench had let this pass. It stopped following the request order at a
scatter with a zero mask, and the writes leave memory unchanged, so neither
the order checks nor the memory compare saw them. The bench now lists no
request for such a scatter and keeps following the order. At every fence
result each partition may have made no more writes than the elements of the
scatters with a nonzero mask accepted so far, and ``scatter_mask0`` requires
exactly that many after each of its groups. On a scratch copy of the bench
that still stopped following the order, the old RTL failed those two checks
(``first scatter: partition 0 made 16 writes for 0 scatter elements``), and
the fence behind four zero-mask scatters with every channel stopped did not
return within the bench's 100 cycles.

Fix
---

Commit d543873 changes ``rtl/pim_sequencer.sv`` so that only a gather or a
scatter with a nonzero mask pushes elements. A scatter keeps its four steps
and so still takes them in command order.

Sign-off takes at most twelve bench runs, and its design check failed with
``bench/runs: 13 runs (at most 12)`` when the design files listed the new
run. The design files keep the twelve runs, and ``random`` ends with the
steps of ``scatter_mask0``. ``scripts/transcript.sh`` makes all thirteen.

.. list-table::
   :header-rows: 1

   * - run (bench of 65874e9)
     - RTL of d543873~1
     - RTL of d543873
   * - ``scatter_mask0``
     - ``BENCH FAIL``, 32 requests at cycle 60
     - ``BENCH PASS``, 942 cycles
   * - ``random``, seed 1
     - ``BENCH FAIL``, 32 requests at cycle 10,855
     - ``BENCH PASS``, 11,769 cycles
   * - ``random``, seeds 2 to 13
     - not run
     - ``BENCH PASS``
   * - the other eleven runs
     - ``BENCH PASS``
     - ``BENCH PASS``

Before the zero-mask steps were added to ``random`` (bench of b94d2b7), its
own draws gave a scatter with a zero mask at seeds 7 and 10 of seeds 1 to 16,
one each. With the new expectation both seeds failed on d543873~1 and passed
on d543873.

Transcripts
-----------

The trial RTL (the RTL of 27d5d73) has the same fault and fails
``scatter_mask0`` and ``random``. Their transcripts were recorded on a copy of
it whose ``rtl/pim_sequencer.sv`` reads as below, with the bench of 65874e9.
On that copy the other eleven runs still equal their recorded transcripts,
and the new ``random`` transcript equals the old one up to cycle 10,818.

.. code-block:: text

   assign head_elements = head.gather || (head.scatter && head.mask != 8'd0);
   assign head_steps    = head_writes || head.gather || head.scatter || head.reduce || head.slide;

The RTL of d543873 gives ``TRANSCRIPT PASS`` on all thirteen runs. The ECO
RTL with its bench passes all thirteen, and only ``release``, ``sameword`` and
``ring_reset`` differ from the base, at cycles 4,260, 2,011 and 5,584 as
before. ``eco/return_priority_bench.patch`` moved down one line with the
same change, and ``make eco-rtl`` and ``make eco-rtl-fault`` pass.

Sign-off
--------

The function groups ran on the RTL of d543873 with the bench of 65874e9,
each with its own out folder, at four threads.

.. list-table::
   :header-rows: 1

   * - configuration
     - groups
     - result
   * - ``signoff/pim_partition.toml``
     - lock, design, bench, coverage, mutants
     - ``SIGNOFF PARTIAL``: lock N/A (no locked copy beside the clone),
       design 14 of 14, bench 16 of 16, coverage 959 of 959 lines and 361 of
       361 branches, mutants 29 of 30 and 18 of 20
   * - ``signoff/pim_top.toml``
     - lock, design, bench, coverage, mutants
     - ``SIGNOFF PARTIAL``: lock N/A, design 14 of 14, bench 16 of 16,
       coverage 1,291 of 1,291 lines and 501 of 501 branches, mutants 29 of
       30 and 17 of 20
   * - ``signoff/pim_partition_eco.toml``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``: lock N/A, design 14 of 14, bench 16 of 16

The survivors are those already listed in the verification document, section
Mutants (``release_pending``, the two ``RETURNS_HI`` captures, the slide
port's busy flag and start value, the request path's first port and the
lane's second writeback bank). No mutant was drawn in the changed line of the
sequencer.

Not checked
-----------

The netlist transcript was not run with the new runs. The random draws
rarely give a scatter a zero mask, so the check in ``random`` rests on its
directed steps.
