Partition first synthesis
=========================

The first synthesis of the landed RTL was run flat at the three queue depths
and then with the kept hierarchy at the default depth of 8. Its purpose was to
set the partition outline and to give the queue depth its figure.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flops
     - area with macros
   * - ``QUEUE_DEPTH`` 4, flat
     - 60,519
     - 13,622
     - 10,398 um2
   * - ``QUEUE_DEPTH`` 8, flat
     - 64,505
     - 15,486
     - 11,111 um2
   * - ``QUEUE_DEPTH`` 12, flat
     - 69,208
     - 17,414
     - 12,021 um2
   * - ``QUEUE_DEPTH`` 8, kept hierarchy
     - 69,626
     - 15,536
     - 11,798 um2

The largest flop groups at depth 8 were the bank queues (4,920), the address
generator (1,919), the lanes' own registers (1,704), the address queues
(1,614) and the writeback queues (1,484). Each queue entry adds about 1,100
cells, so no depth from 4 to 12 comes near the plan's 28,000 cells. Depth 4
is the nearest.

The kept hierarchy costs 6% of area against the flat netlist, and is kept
because the placement regions select cells by their unit. The outline follows
from the hierarchical run at depth 8: 11,798 um2 at 50% needs a core of
23,600 um2, and at 1:3 the die was set to 90.0 um by 270.0 um (core 88.92 um
by 267.84 um, 49.5% full after synthesis). Depth 4 would leave it 47% full.
The top grows with it to 826.992 um by 328 um.
