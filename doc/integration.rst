Integration notes
=================

``pim_top`` is delivered as a hardened block for the strip between the host
PHY (south) and the TSV field (north) of the HBM3 logic die. It contains eight
placed copies of the hardened ``pim_partition``. This note lists what the die
must provide and what it receives.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - level
   * - GDS (register-file macros as black boxes)
     - ``make signoff``
     - both
   * - LEF abstract
     - ``make signoff``
     - both
   * - Liberty at SS, TT and FF, each written in its own session
     - ``make signoff``
     - both
   * - final netlist and SPEF
     - ``make signoff``
     - both
   * - SDC for modes ``func`` and ``shift``
     - ``constraints/``
     - both

Pseudo-channel controllers
--------------------------

The controllers adjoin the north edge. They must meet the pseudo-channel
contract of the interface document: every read returns exactly
``READ_LATENCY`` cycles after its transfer, on every pseudo-channel alike.
``READ_LATENCY`` is 32 on this die. It is a parameter of ``pim_partition`` and
sets only the drain window after a core reset, so a controller with another
latency needs a partition built with that value. A controller that cannot
return a read in time (a row to open, a refresh) must hold ``pc_req_ready``
low instead. ``pc_req_ready`` arrives within the 445 ps budget and must not
depend on ``pc_req_valid`` of the same cycle.

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``ring_clk`` (100 MHz) enter on the west edge and
are unrelated. Both resets are active low and may be asserted at any time. The
top synchronizes their release. The die must not rely on any phase between the
two clocks.

Scan
----

``scan_en`` selects shift for every chain at once and must be held at 0 in
functional operation. There are 14 chains at the top: eight ``core_clk``
chains that pass through the partitions, one ``ring_clk`` chain through the
partitions, four ``core_clk`` chains of the top's own flops and one
``ring_clk`` chain of the top's own flops. No chain changes clock domain, so
each chain is shifted by its own clock.

Power
-----

The top is fed at microbump sites on a 55 um pitch over its M7 straps. Of the
2% static drop allowed per rail, 1.5% is the top's and 0.5% the partition's.
