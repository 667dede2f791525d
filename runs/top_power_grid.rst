Top power grid of the strips and channels
=========================================

The seventh pass's trial top read a static drop of 1.96% on VDD and 2.95% on
VSS at sign-off against the specification's 1.5%, at a clock buffer on the
south strip's top row and at a repair buffer in the centre channel. This
record designs the strips' and channels' grid at the outline of 95.04 x 285.12 um partitions
(865.296 x 343.12 um) from the current that they carry.

Runs and estimate
-----------------

The top ran in this clone with the partition's abstract built here
(``make abstract LEVEL=pim_partition``) and the eighth pass's final timing
views, by ``make place`` and ``make cts LEVEL=pim_top THREADS=4
PARTITION_SCHEDULED=1``. The base is the flow of fd34fd4 with 929bff8.

``signoff/pim_top.power.toml`` is now written by ``make power-sources``
(``scripts/bump_sources.tcl`` on the top's ``pdn.odb``): 96 VDD bump sites
with 2,256 feed points and 90 VSS sites with 2,136 points for the new
outline. The grid changes below leave M7 as it was, and the file written from
the final grid is the same byte for byte.

``scripts/power_drop.tcl`` reads a stage's database at TT, gives each
partition the 72.1 mW of its own sign-off run, sets an input activity of 0.2
for the top's own cells (38.7 mW at placement, where sign-off's workload
gave the seventh pass's top 21.8 mW), copies the partitions' M6 pins into
the supply nets of its session, feeds each net at the points of the power
file and runs ``analyze_power_grid`` on both nets. It prints the worst cell
of the south strip, each channel (channel 0 is the west margin, channel 8
the east one), the north strip and the partitions. With
``GRID_TRIAL=file`` it first tears the grid up and builds another, which is
how the trials below ran on one placement. The solver uses the platform's
layer resistances, which are lower than sign-off's, and joins a partition's
whole current to the column of M6 pin nodes under its centre, so its
partition figure is a bound set by that model and did not move with any of
the strip and channel trials.

Cause
-----

Three things set the drop outside the partitions.

- The south strip has no VSS bump: the VSS rows stand at y = 55, 110, ... um,
  so every VSS current of the strip runs north to the pads of the first row,
  whose 16 um pads reach down to y = 47 um. The drop grows from 7.4 mV at the
  strip's top to 12.5 mV at its bottom in the dense centre (x = 400 to
  440 um), on the base's placement.
- Only the channel between ``u_part6`` and ``u_part7`` and the east margin
  lie under a VDD pad. A channel's current runs along its straps to the two
  strips, and the centre channel, full of repair buffers, read 12.5 mV at
  mid-height with 7.5 and 5.7 mV at its ends.
- The south strip's top VDD rail (y = 48.87 um) had no via to M5. The core
  grid keeps the partitions' 1.08 um halo, and the M5 straps ended at the
  rail below (48.35 um), so that rail reached M5 only in the channels, 107 um
  apart. On the base's tree stage the cells on it read 10.7 mV where the
  row beneath read 4.5 mV, and the seventh pass's sign-off found its worst
  VDD cell on the same rail (``clkbuf_5_8_0_core_clk_regs`` at y = 48.87 um).

M7 is already at the widest width in the layer's width table (0.544 um), and
over the partitions it is the only layer that the top has for the bus and the
pseudo-channel nets, so its pitch stays. M5 and M6 are obstructed over the
partitions and belong to the strips and channels alone.

Change
------

``flow/pim_top/settings.tcl``: M5 straps of 0.984 um (the widest in the
layer's table) at 4.32 um, where they were 0.12 um, carry the north-south
current beside M7; M6 straps of 0.544 um at M7's 2.7 um pitch, where they
were 0.288 um at 5.4 um, spread it east and west to the straps under the
pads; and the core grid keeps 0.54 um from a partition instead of 1.08 um
(``pdn_macro_halo``, used in ``flow/pim_top/pdn.tcl``), so the top rail gets
its vias. The pdn stage now warns 211 times (PDN-0110) that no V6 fits where
an M7 strap overlaps the east end of a partition's M6 pin by 4 nm. M5 now
takes 47% of its tracks in the strips and channels and M6 40%.

Trials
------

On the base's placement (drop in mV; 7.0 mV is 1.0%):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD south strip
     - VDD centre channel
     - VDD north strip
     - VSS south strip
     - VSS channel 7
   * - base (M5 0.12 at 4.32, M6 0.288 at 5.4)
     - 9.30
     - 12.45
     - 8.07
     - 12.52
     - 6.86
   * - M7 at 1.0 um (outside the width table)
     - 8.23
     - 9.81
     - 7.09
     - 8.99
     - 4.94
   * - M6 0.576 at 5.4
     - 7.67
     - 11.12
     - 7.92
     - 11.58
     - 6.58
   * - M5 0.12 at 2.16
     - 8.61
     - 11.15
     - 8.17
     - 11.54
     - 5.73
   * - M5 0.6 at 4.32, M6 0.544 at 5.4
     - 7.13
     - 8.67
     - 8.02
     - 8.95
     - 4.72

On the base's tree stage, where the clock tree and 5,501 hold buffers add
their current (worst of the strips and of all channels, in mV and percent):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD south strip
     - VDD channels
     - VDD north strip
     - VSS south strip
     - VSS channels
     - partitions VDD / VSS
   * - base
     - 14.68 (2.10%)
     - 13.45 (1.92%)
     - 8.09 (1.16%)
     - 15.38 (2.20%)
     - 7.20 (1.03%)
     - 9.30 / 7.73
   * - M5 0.6 at 4.32, M6 0.544 at 5.4
     - 12.72 (1.82%)
     - 9.30 (1.33%)
     - 8.04
     - 10.91 (1.56%)
     - 4.95
     - 9.18 / 7.67
   * - the same with a grid halo of 0.54 um
     - 6.15 (0.88%)
     - 9.27 (1.32%)
     - 8.02
     - 10.90 (1.56%)
     - 3.49
     - 9.16 / 7.60
   * - M5 0.984 at 4.32, M6 0.544 at 2.7
     - 10.69 (1.53%)
     - 7.08 (1.01%)
     - 7.51
     - 7.73 (1.10%)
     - 3.88
     - 9.02 / 7.54
   * - the same with a grid halo of 0.54 um (chosen)
     - 5.12 (0.73%)
     - 7.02 (1.00%)
     - 7.48 (1.07%)
     - 7.80 (1.11%)
     - 2.69
     - 8.99 / 7.49

The worst base cells at the tree stage were ``clkbuf_4_15_0_core_clk_regs``
on the top VDD rail (502.6, 48.9 um) and ``clkbuf_leaf_224_core_clk_regs``
at the strip's bottom (421.6, 8.1 um), the kind of cells that the seventh
pass's sign-off named.

Result
------

The chosen grid through the flow (``make place cts``, its own placement and
tree), against the base run, worst cell of each region in mV (percent of
0.7 V):

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - VDD south strip
     - VDD channels
     - VDD north strip
     - VDD partitions
     - VSS south strip
     - VSS channels
     - VSS north strip
     - VSS partitions
   * - base
     - place
     - 9.30 (1.33%)
     - 12.45 (1.78%)
     - 8.07 (1.15%)
     - 9.26 (1.32%)
     - 12.52 (1.79%)
     - 6.86 (0.98%)
     - 5.31
     - 7.72 (1.10%)
   * - new
     - place
     - 4.88 (0.70%)
     - 6.46 (0.92%)
     - 7.45 (1.07%)
     - 8.98 (1.28%)
     - 6.45 (0.92%)
     - 2.59
     - 4.24
     - 7.49 (1.07%)
   * - base
     - tree
     - 14.68 (2.10%)
     - 13.45 (1.92%)
     - 8.09 (1.16%)
     - 9.30 (1.33%)
     - 15.38 (2.20%)
     - 7.20 (1.03%)
     - 5.31
     - 7.73 (1.10%)
   * - new
     - tree
     - 5.18 (0.74%)
     - 7.23 (1.03%)
     - 7.48 (1.07%)
     - 8.99 (1.28%)
     - 8.12 (1.16%)
     - 2.71
     - 4.24
     - 7.49 (1.07%)

On this estimate every region of both nets is now below 1.5%, the strips and
channels by 0.3 to 0.8 points. The worst figures left are the partitions'
(1.28% on VDD, 1.07% on VSS), which the strip and channel grid does not reach
and which the solver's partition model sets, and the north strip (1.07%),
fed through the partitions' M7 from the VDD row at y = 302.5 um.

The cost is routing. The first global route of the tree stage (the route
that ``flow/grt.tcl`` starts with, before its repairs) found:

.. list-table::
   :header-rows: 1

   * - run
     - congested grid cells, first global route
   * - base (the first route alone, on a copy of the base run's ``cts.odb``)
     - 174
   * - new (the stage's own first route, ``grt_congestion.rpt``)
     - 1,666

Nearly all of them are horizontal (M2, M4 and M6 run east to west), in the
south strip's dense centre and in the north strip, where M6 at the 2.7 um
pitch now takes 40% of the layer. The base's own 174, at this outline,
against 5 on the old outline (runs/top_reset_and_leaves.rst), were not looked
into. The stage's repairs did not finish: the global route of the new grid
was stopped in its first electrical repair after about 7 minutes, to leave
time for this record, so the stage's setup, hold and the count of partition
pins over 320 ps (now printed by ``flow/grt.tcl``) were not reached.

A lighter variant (M6 back to 0.544 um at 5.4 um, M5 and the halo as
chosen) was tried on the new tree stage with the grid rebuilt in the session;
its first global route stopped with ``ORD-2008 unknown master term type``
right after the rebuilt grid, and was not run again. Its drop on the new tree
stage (``GRID_TRIAL``) reads 6.03 mV (0.86%) in the south strip, 8.25 mV
(1.18%) in the channels and 7.91 mV (1.13%) in the north strip on VDD, and
9.92 mV (1.42%) in the south strip and 3.09 mV in the channels on VSS, so it
meets the 1.5% on this estimate with little margin on VSS.

Not run or open
---------------

- The routing cost above is open: before this grid is used past the tree
  stage, M6 in the strips should go back toward the 5.4 um pitch where the
  signal wires need it (the VSS figure of the south strip depends mostly on
  M6's pitch: 10.9 mV at 5.4 um, 7.7 mV at 2.7 um on the base's tree stage,
  both with wide M5), and the first route compared again.
- Sign-off's ``ir`` check did not run; its resistances are higher than the
  platform's that the solver uses, and its activity is the workload's (21.8
  mW for the seventh pass's top, against 38.7 mW here).
- The partitions' figure is the solver's model, a single column of each
  partition's pins carrying its whole current; the partition's own grid and
  its 0.5% share were not part of this work.
- No detailed route, extraction or sign-off of this grid ran; DRC of the wide
  M5 and M6 straps and of the straps 0.54 um from the partitions is unchecked.
