Seventh pass: partition slew repair and via pads, the top on calibrated clock wires
===================================================================================

``make signoff THREADS=10`` ran from a clean clone of a360f9b in an empty
build folder. Its partition reached GDS and views, and its partition sign-off
ran beside the rest (``signoff run -j 4``, 47 minutes). The chain's own top
was stopped as it began: the top ran instead in a scratch tree from the
partition's tree-stage views, started while the partition was still routing
(below), so that its sign-off could finish within the session.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place
     - -17.78
     - -336.5
     - not run
     - 56% utilization, as on the sixth pass
   * - tree
     - -20.69
     - -450.5
     - +8.91
     - 6,920 hold buffers
   * - global route
     - -19.48
     - -458.6
     - +1.68
     - 537 congested grid cells (531 vertical; 615 on the sixth pass); the
       electrical repair at a 40% slew margin inserted 1,567 buffers on 835
       nets, and 209 on 130 after the last incremental route
   * - detailed route
     - -65.65
     - -7,883
     - -0.82
     - 0 violations, 53 minutes in the router at 10 threads, peak 32.2 GB
   * - ECO (161 threshold swaps)
     - -2.83
     - -2.8
     - -0.82
     - flow's extraction; 64% utilization

Sign-off (``signoff run -j 4``, no ``--record``; excerpt in
runs/seventh_pass_signoff_partition.txt): SIGNOFF FAIL with 22 checks
passing. DRC passes, so the register-file via pads of 0.120 um (0024225)
clear rule M4.W.3. LVS and routing pass.

- electrical passes: no pin is over the 320 ps slew limit (53 on the sixth
  pass). The 40% slew margin of 538e810 on the global route's repair did
  it; the check fails only on its stale pending row (removed).
- slack: setup -1.8 ps at SS at one endpoint, ``slide_in_valid`` into the
  slide port's clock gate (``u_slide_port.u_in_gate.u_icg/ENA``), through
  the port buffer and three SLVT gates, against a clock-gate clock that
  arrives 155 ps ahead of the registers. Hold +1.4 ps at FF.
- clocks: clock slew 62.4 ps at TT at ``slide_vd[0]``, the register that
  the tree builder hangs on a level-4 net (below); port skew 44.8 ps.
- ir: 0.608% on VDD (4.26 mV at ``clkbuf_macro_3``, 10.4, 166.1 um) and
  0.560% on VSS against 0.5% (below).
- record: cell area 13,300 um2 against 12,985 um2 recorded.

Power 72.1 mW at TT on the workload, utilization 64.1%, wire 845 mm.
