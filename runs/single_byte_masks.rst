Scatters with a mask of one byte
================================

A ``SCATTER`` makes one request of each element only when its mask field
(command bits [39:32]) is nonzero (interface specification, section Order at
a pseudo-channel). The sequencer decides this in ``decode`` of
``rtl/pim_sequencer.sv``:

.. code-block:: systemverilog

   c.elements  = c.gather || (c.scatter && data[39:32] != 8'd0);

Changed to test bits [39:33] only, the sequencer pushes no element for a
scatter whose mask is 0x01. Every run of the bench of a22ffba passes on that
change: its ``sameword`` reproduces the recorded transcript, all 6,226
cycles. No scatter of that bench has mask 0x01. The ``random`` run takes a
random byte as the mask of about 45% of its scatters, and at seed 1 its 172
scatters and the 1,256 of ``workload`` have none (counted from the ``+trace``
output of both runs on the RTL of d543873).

Test
----

Each of the three passes of ``sameword`` now sends, after the four masked
scatters on one word, eight scatters that build one word per element:

.. code-block:: text

   SCATTER  (0x21)  vs1 = 16 + b, vs2 = 1, s = area + 0x4000, mask = 1 << b    b = 0 to 7
   GATHER   (0x20)  vd = 13, vs2 = 1, s = area + 0x4000

Register 1 holds the ``split`` pattern, which gives each element a word of
its own, so every byte of such a word comes from one command. The pass then
reads registers 8 to 13 back. The bench lists the requests of each element
when it accepts the command. The eight scatters write the same words, so when
one of them makes no request, the writes of the others take the oldest
listed entries, the last scatter's writes stay listed and never sent, and the
gather's reads of those words pass them. The byte that was not written keeps
the value of a word never written, which the memory compare at the end of
the run would also find.

Runs
----

``scripts/transcript.sh`` with ``TRANSCRIPT_RUNS=sameword``, bench of
3128dcd:

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL of d543873
     - ``BENCH PASS``, 6,855 cycles
   * - trial RTL (27d5d73)
     - ``BENCH PASS``, 6,855 cycles, transcript equal to that of d543873;
       recorded as ``tests/transcript/sameword.txt``
   * - RTL of d543873 with bits [39:33] in the test above
     - ``BENCH FAIL``, stopped at its limit of 20 errors at cycle 793
   * - RTL of d543873 with bits [38:32] in the test above, so that mask
       0x80 makes no request
     - ``BENCH FAIL``, the same 20 errors

With the bench of a22ffba both changed designs pass ``sameword`` and
reproduce its transcript of that commit, all 6,226 cycles.

The first and last errors of both failing runs:

.. code-block:: text

   ERROR cycle 779 pseudo-channel: pc 29 request 0404005 passes older 0404005 of lane 1, an open row hit
   ERROR cycle 779 pseudo-channel: pc 29 request 0404005 passes older 0404015 of lane 1, an open row hit
   ...
   ERROR cycle 793 pseudo-channel: pc 29 request 0400001 passes older 0404035 of lane 1 and misses its open row
   20 errors
   BENCH FAIL

The RTL of d543873 then reproduces all thirteen recorded transcripts
(``TRANSCRIPT PASS``, bench of 3128dcd).
