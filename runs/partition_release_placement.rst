Partition placement and the sequencer
=====================================

With the single-box regions the partition placed and legalized. After the
RTL update of the bank queues and the request path, the placed partition
reported at SS, with ideal clocks and placement parasitics::

    worst slack max -1005.00
    tns max -346022.41

All ten worst endpoints lay in the completion tracker, and all but the
return-port paths started at ``u_sequencer/u_issue_queue.head[0]``. The worst
path runs from the sequencer to the tracker, back to the sequencer and into
the tracker again. Of its 1,996 ps, 748 ps were repair buffers on the long
wires between the two units, because the sequencer was free to sit in the
south band while the tracker is held under the north edge. The other
1,248 ps are logic, which alone exceeds the 1,078 ps of the cycle.

The sequencer was added to the release group, so that it is placed with the
tracker. What followed on the restructured RTL is recorded under the
partition placement after the timing restructure.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - utilization
   * - first RTL, sequencer free
     - -966 ps
     - -315,739 ps
     - 50.7%
   * - updated RTL, sequencer free
     - -1,005 ps
     - -346,022 ps
     - 47.2%
