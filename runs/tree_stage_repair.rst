Partition repair after the clock tree
=====================================

The first tree of the partition (RTL of a85854f, placement without scan) was
built by ``flow/cts.tcl`` with the register-file clock pins hung on the
register leaves. Before repair the worst setup slack at SS was -414 ps, at
the enable pins of the writeback queues' clock gates: the gates sit about
150 ps earlier on the tree than the flops that launch their enables, and the
enable path runs from the sequencer through lane 0 and back to lane 3.

The stock setup repair, with every move, printed its first line and no other
in 13 minutes and was stopped. The same database was then repaired in two
side-by-side sessions of two threads each (``build/try/repair_exp.tcl``, not
part of the flow).

.. list-table::
   :header-rows: 1

   * - repair
     - after 18 minutes
     - end
   * - every move, ``-repair_tns 0 -max_passes 5``
     - -331 ps, 70 steps
     - stopped at 171 steps, -280 ps
   * - sizing, pin swaps and threshold swaps, ``-repair_tns 20``
     - -194 ps, 160 steps
     - -14.0 ps, TNS -127 ps, 1,413 cells resized (772 threshold swaps),
       2,090 s

The flow's tree stage therefore repairs with sizing, pin swaps and threshold
swaps only, bounded in steps (``flow/<level>/closure.tcl``). These figures
come from a netlist whose ALUs synthesized to a constant add (fixed in
83bf4bd) and carry no scan flops, so they are optimistic for the design as it
now stands.

A tree stage on the placement with scan flops (RTL of a85854f) left
``scan_en`` free at the functional period, and the repair spent its steps on
the scan-enable tree (-543 ps to -188 ps). The flow now gives ``scan_en`` nine
core periods for setup. Its hold repair at a 20 ps margin then inserted 15,092
buffers, nearly one a scan link, and stopped at its buffer limit; the margin is
now 5 ps.
