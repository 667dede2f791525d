Sixth pass: partition placed timing, supply pins and register-file vias
======================================================================

The partition ran ``make gds views LEVEL=pim_partition THREADS=10`` from a
clean clone of 15686fd in an empty build folder. Beside it, a trial of the
top's clock and hold flow ran in a scratch tree from the fifth pass's placed
top and partition views (below).

Changes of 3ea6e8c and 15686fd
------------------------------

**Take select of the operand queue.** The fifth pass's worst placed path
(-87.2 ps at SS) started at the operand queue's ``take_second`` register,
which drove the 64 select bits of the queue's output through three buffers
(210 ps) ahead of the lane ALU. The select is now four registers, each
driving 16 bits. Synthesis merged such copies on earlier trials, since
``opt_merge`` keeps no register apart for a keep on its wire alone, so
flow/synth.tcl now sets keep on every flop that drives a kept wire before
the coarse passes. Partition synthesis: 76,313 cells (76,504 before), with
the four ``g_select[*].take_second`` flops in each of the eight queues.
``signoff run --only lock,design,bench,coverage,mutants`` passes at both
levels, and ``scripts/transcript.sh`` matched the trial transcript cycle for
cycle (random 10,851 cycles, starve 4,846 cycles, all runs).

**Setup repair on the placement estimate.** The partition's placement ended
with electrical repair only, so the placed figure carried sizing that the
tree stage then did in seconds. flow/place.tcl now runs ``repair_timing
-setup`` with sizing and pin swaps (SLVT stays barred until the tree) where
a level's settings ask for it. A probe on the fifth pass's ``place.odb``
went from -87.2 to -2.9 ps after legalization in 25 s. The top leaves it
out, because the flow times its scan inputs at the functional period there.

**M6 supply pins.** The partition's M6 straps are 0.576 um at a 2.7 um pitch
(0.288 um at 5.4 um before), four times the conductance, for the top's
static drop (runs/fifth_pass.rst: 1.30% in a trial with pins of that
conductance, 4.46% as built).

**Register-file via pads.** The top's fifth-pass sign-off drew 2,450 markers
of the deck's rule M4.W.3 (an M4 width that is an even multiple of the
minimum) at y = 223.904 to 224.0 um and every 0.768 um above. They lie on
the register files: pdngen's M4-to-M5 vias on the macros' M4 rails
(``via4_5_216_96``, 0.216 by 0.096 um on M4; 1,088 of them in a partition,
counted on the fifth pass's ``pdn.odb``) take the rails' height of 0.096 um,
twice the minimum width. The register file's layout is an empty stub, so
only the via's M4 shape reaches the GDS. flow/pim_partition/pdn.tcl grows
each such pad by 0.024 um north and south (0.144 um, three minimum widths);
the stage logs ``pdn: 1088 M4 via pads grown to three minimum widths``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place, fifth pass
     - -87.22
     - -23,199
     - not run
     - ``take_second`` into lane 2's writeback queue
   * - place
     - -17.78
     - -336.5
     - not run
     - 56% utilization; the setup repair resized 334 cells (206 threshold
       swaps among LVT and RVT) and swapped pins on 36

The placed worst path now runs from a lane's return buffer (``head_bank``)
through the lane's stall logic and the sequencer to the completion
tracker's ``count_four`` (-17.8 ps), within the target of about -55 ps.
