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

Partition drop beside the register files
----------------------------------------

OpenROAD's static analysis (``analyze_power_grid`` at TT, sources on the
M6 straps, ``set_power_activity -input -activity 0.2``, each register file
set to 1.2 mW by ``set_pdnsim_inst_power``) on a copy of this pass's
``cts_tree.odb`` put the worst node of both nets at 10.2, 165.0 um: the M1
rail just east of the halo of ``g_lane[1].u_lane/g_bank[1]``, where the
solver joins the register file's current to the rails, and where
sign-off's worst cell ``clkbuf_macro_3`` stands. Its absolute figures are
higher than sign-off's, because its activity is not the workload's.

The core's M5 pairs sat at 4.32 um steps from 0.97 um, so the pair at
9.4 to 9.7 um fell inside the west column's halo (to 9.98 um) and was cut
over the register files, and the nearest whole pair stood at 13.7 to
14.1 um. On the east column the nearest pair stood 1.3 um from the halo.
With the grid rebuilt on the same placement:

.. list-table::
   :header-rows: 1

   * - M5 core straps
     - VDD worst (mV)
     - VSS worst (mV)
     - where
   * - offset 0.3 um (as built)
     - 6.75
     - 6.45
     - west column's halo, y = 165 um
   * - offset 0.8 um
     - 2.92
     - 7.91
     - VDD: address generator; VSS: as built, its strap now in the halo
   * - offset 1.0 um
     - 2.90
     - 3.06
     - spread over the core

With the offset at 1.0 um both pairs beside the west halo run the full
height (10.12 and 10.31 um), and the east column's nearest pair moves to
79.24 and 79.43 um, 0.6 um from its halo (d76b43c). Not yet through a
routed pass or sign-off.

Partition clock slew at ``slide_vd[0]``
---------------------------------------

The tree builder hangs ``slide_vd[0]`` among 13 leaf buffers and a dummy
load on ``clknet_4_12_0_core_clk_regs`` (66.6 um), on this pass as on the
sixth; it is the only register on such a net (a scan of this pass's tree
stage). The tree stage now moves any register on a net that also drives
clock buffers to the nearest register leaf of its own root (d76b43c). A
trial of the stage on this pass's placement (4 threads) moved it to
``clknet_leaf_135_core_clk_regs``, beside ``slide_vd[1]`` and the rest,
with setup -20.69 ps and hold +8.91 ps as before.

Partition hold at the global route
----------------------------------

The global route's hold repair left +14.6 ps, and the electrical repair
that follows it on the final routes (209 buffers on 130 nets) brought
hold to +1.7 ps at the end of the stage, -0.8 ps after routing and +1.4 ps
at sign-off. The stage now repairs hold once more after that repair
(d332527). A trial of the stage from this pass's ``cts.odb`` at 4 threads
repaired 16 endpoints and ended at hold +14.99 ps, setup -19.48 ps (as
before), TNS -462.3 ps (-458.6 ps before), area unchanged.

Top on the partition's tree-stage views
---------------------------------------

The top ran in a scratch tree of the flow of d76b43c (the top's flow as in
a360f9b, with the tree stage's register move, which found no register to
move at the top), each stage by hand with ``openroad flow/STAGE.tcl``:
the partition's views written from this pass's ``cts.odb`` (``VIEW_STAGE=cts``,
one session a corner), floorplan to tree stage at 4 threads beside the
partition's detailed route, global and detailed route at 4 and 8 threads.
Before the ECO stage the partition's final views, GDS and sign-off report
replaced the tree-stage ones. The final views put the partition's registers
45 ps later at SS than the tree-stage views (core_clk 380.5 against
335.4 ps), and the final abstract's obstruction reaches 0.025 um from the
partition's west and east edges, where the tree-stage one stopped at 0.54
um, so the top was routed against a slightly smaller keep-out.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - place
     - -658.5 (-67.2 functional)
     - -2,809
     - not run
     - functional worst: ``core_reset_n`` through an inverter and four buffers
       (386 ps) into the dispatcher's ``issue_data[374]``; -33.8 ps on the
       sixth pass's placement; 75% utilization
   * - tree
     - -963.1 (scan input)
     - -9,743
     - -33.35
     - core_clk balanced at 1,313.3 ps (top registers) against 1,314.9 ps
       (partitions) with three delay cells in each line; 6,088 hold buffers
   * - global route
     - -107.7 (``cmd_ready``)
     - -9,424
     - -44.77
     - no rebalance and no hold repair here (2ab91b1); 14 congested grid
       cells; the electrical repair at a 30% margin inserted 733 and 178
       buffers
   * - detailed route
     - -99.34
     - -18,446
     - not read
     - 0 violations after 88 minutes at 8 threads (25,430 after the first
       iteration); the flow's extraction
   * - threshold swaps
     - -96.0 (``cmd_ready``)
     - -2,187
     - -56.48
     - 801 swaps kept, 121 taken back for hold

Top clock slew and skew: trials on the tree stage
-------------------------------------------------

The fifth pass's top failed sign-off's clock slew at 57 register clock pins
(worst 154.8 ps at TT at ``u_ring_master/in_data[0]``, limit 60 ps) and its
port skew (64.0 ps against 55.6 ps). The flow's estimate with the
calibrated clock wires of 2ab91b1 (0.033 kohm/um, 0.22 fF/um, at TT)
reproduces the slew: 155.3 ps at the same pin on this pass's tree stage, 83
register clock pins over 60 ps. The causes read there:

- the tree builder drives the ring master's registers at the west end
  (x = 5 to 11 um) from level-3 buffers that it placed at x = 89 um, and
  its clock-net repair drives some from buffers 143 um away
  (``wire26427``);
- its upper nets are long for these wires: ``clknet_5_31_0_core_clk_regs``
  spans 132 um to 11 leaf buffers, whose inputs read up to 337 ps of slew,
  and the dispatcher's registers on those leaves arrive about 190 ps after
  the mean (late arrivals at SS, 1,408 against about 1,220 ps). The
  outputs ``cmd_ready`` and ``res_valid`` are the top's worst setup paths
  on the global route (-107.7 ps) and after the swaps (-96.0 ps).

Tried on copies of this pass's placed top (tree stage only, 3 or 4
threads), judged with the calibrated wires at SS (port offset, as
scripts/clock_figures.tcl computes it) and TT (clock slew). None is kept:

.. list-table::
   :header-rows: 1

   * - trial
     - register pins over 60 ps
     - port offset (ps)
     - note
   * - as built
     - 83
     - 171.5
     -
   * - calibrated wires set before the tree builder
     - 75
     - not read
     - the builder's ring tree is unchanged; the balance stopped 70 ps apart
   * - ``-sink_clustering_max_diameter 25 -sink_clustering_size 12``
     - 113
     - not read
     - ring tree unchanged
   * - leaf buffers beside far registers, fed from the leaf
     - 0
     - 226.1
     - 72 buffers; the far registers 70 ps later
   * - the same, fed from the leaf driver's input
     - 0
     - 264.0
     - the parent nets' long wires made them 90 ps later
   * - ``-distance_between_buffers 60``
     - 83
     - 170.2
     -
   * - ``-distance_between_buffers 100``
     - 20
     - 143.2
     - ring_clk left 54 ps apart by the balance

The fifth pass's sign-off read a port skew of 64.0 ps on its routed top,
while this estimate reads about 170 ps on this pass's tree stage, so the
calibrated wires (fitted to the trunk's long runs) likely overstate the
tree's own nets, and these figures rank the trials without predicting
sign-off. The routed top of this pass gives
the extracted picture for the next change.

Top placement repair
--------------------

The top's placement ended without a setup repair, because the flow times
its scan inputs at the functional period there. On this run its functional
worst was -67.2 ps: ``core_reset_n`` through an inverter and four buffers
(386 ps) and the dispatcher's OR tree into ``issue_data[374]``. Two trials of
the stage from this run's ``pdn.odb`` with the partition's tree-stage views
(4 threads, as the run), with the repair of the partition's placement
(sizing and pin swaps, ``-repair_tns 5``):

.. list-table::
   :header-rows: 1

   * - placement
     - worst (ps)
     - functional worst (ps)
     - TNS (ps)
   * - as run, no repair
     - -658.5 (scan input)
     - -67.2 (``issue_data[374]``)
     - -2,808.6
   * - repair, ``scan_en`` held at 0 during it
     - -498.3 (scan input)
     - -4.0 (``bus_out[42]``)
     - -598.6
   * - repair
     - -497.6 (scan input)
     - -4.0 (``bus_out[42]``)
     - -583.0

Holding the scan enable by case analysis changed nothing, since the scan
flops' setup checks on SI stand either way, so the top now takes the repair
as it is (eb83191).

The top's ECO stage, first run with its repair
----------------------------------------------

With the partition's final views in place, ``flow/eco.tcl`` (``eco_repair``
on at the top since 2ab91b1) read the routed top on the flow's extraction
at setup -99.23 ps and hold -56.22 ps, applied the 801 swaps, and
rebalanced the trunk:

.. code-block:: text

   trunk: core_clk rebalanced, top registers 1262.4 ps, partition registers 1301.3 ps; 2 delay cells out of the part line, 0 into the top line, expected gap -5.3 ps
   trunk: ring_clk rebalanced, top registers 953.5 ps, partition registers 964.8 ps; 0 delay cells out of the part line, 1 into the top line, expected gap -11.0 ps

Its electrical repair inserted 6 buffers on 21 nets and its hold repair 7
(952 endpoints at first, -9.1 ps left on its view, which had no parasitics
for the changed nets: EST-0027). The detailed route of the 1,432 nets that
lost their wires ended with 0 violations after 30 minutes (1,010 in the
first iteration, 14 from the fourth to the sixth), peak 20.9 GB. The
stage's closing report, on the global route's estimate, reads setup
-298.4 ps at the ``pc_req_valid`` outputs and hold -195.5 ps at FF at the
partitions' ``pc_ret_tag`` inputs. That estimate puts the top's registers
at 436 ps at FF against the extraction's 1,262 ps at SS, a ratio that the
corners alone do not give, so it is not read as the top's timing; the
rebalance also measures a delay cell from its input to its output, without
the 100 um of wire that each coarse step carries, so a removed coarse cell
moves the gap by more than its figure. Sign-off of this top started at
07:03 (``signoff run -j 10``).

The top's clock on sign-off's parasitics
----------------------------------------

scripts/clock_figures.tcl on the trial top's ``final.odb`` with sign-off's
``parasitics/SS.spef`` (mean of late and early arrivals at SS, func):

.. code-block:: text

   clock      pins               count       min      mean       max      skew     limit verdict
   core_clk   port registers      1367    1129.0    1158.4    1322.8     193.8
   core_clk   all registers       8529    1129.0    1190.4    1338.1     209.1
   core_clk   port offset                                                132.5      55.6 FAIL
   core_clk   macro pins             8     820.2     830.8     846.4      26.2
   ring_clk   port offset                                                 72.0     500.0 pass
   core_clk   partition mean                        1211.3
   core_clk   level offset                                                21.0       5.0 FAIL

The port offset is set at the late end by one register, ``core_reset_n``
(1,322.8 ps), which sits at the west edge (x = 2.8 um) on
``clknet_leaf_13_core_clk_regs``, whose driver the tree builder placed far
from it; only two other port registers are more than 24 ps after the mean.
At the early end 958 of the 1,367 port registers are more than 24 ps before
the mean, and the earliest is 61.4 ps before it. The partitions' registers
are 21.0 ps after the top's on average: the rebalance in the ECO stage
expected 5.3 ps before them.

The level offset used to add the partition's own mean arrival from its
standalone figures, which include the driving cell that its constraints put
on the clock port (472.0 ps at SS against 380.5 ps in its views), and read
112.4 ps here; it now takes the views' latency (3ec0ab4). The level
offsets that earlier records give (102.8 ps at SS on the third pass, for
one) were computed the old way and likely carry the same overcount; they
were not measured again.

The trial top's sign-off
------------------------

``signoff run signoff/pim_top.toml -j 10`` on the trial top's ``final.odb``
and GDS with the partition's final views and GDS, 07:03 to 09:20: SIGNOFF
FAIL with 19 checks passing (runs/seventh_pass_signoff_top.txt).

- size, structure, equiv, design, coverage, bench, crossings, rtl,
  gatesim, mutants, placement, parasitics and corners pass.
- slack: setup -96.3 ps at SS (106 of 21,503 endpoints), worst
  ``core_reset_n`` into the dispatcher's ``issue_data[870]``, and output
  setup -98.9 ps at ``cmd_ready`` from the same register; -16.4 ps at TT.
  Hold -0.13 ps at FF at one endpoint (``res_ready`` into
  ``result_valid_register``), output hold -12.3 ps at ``scan_out[8]``.
  The fifth pass read setup -137.5 ps and hold -125.9 ps at FF on 4,024
  endpoints: the trunk balanced on calibrated wires and rebalanced on the
  extraction closed the levels' hold. The setup misses start at
  ``core_reset_n``, the register whose clock arrives 132 ps after the mean
  (above) and whose output crosses the strip to the dispatcher; the
  placement repair of eb83191 took that path's placed figure from -67.2 to
  above -4.0 ps on a trial.
- electrical: 33 pins over the 320 ps slew limit at SS (worst 476.9 ps at
  ``_1479_/A``), 3 at TT, and one output 0.1 fF over its capacitance
  limit (``wire33433/Y``, 23.05 against 23.04 fF).
- lvs: 5 shorts, each between a top net and the inside of a partition
  (``u_part1`` and ``u_part4`` to ``u_part7``). The top was routed against
  the tree-stage abstract, whose obstruction stopped 0.54 um inside the
  partition's west and east edges where the final one reaches 0.025 um, so
  these are an artefact of this trial's views; a top routed on the final
  views does not have that gap.

- grid passes; drc passes on the 548 of 2,739 windows that the deck drew
  (the fifth pass drew 2,450 M4.W.3 markers at the partitions' register-file
  via pads, now 0.120 um), and fails only on its stale pending row
  (removed); power passes.

Flat timing (scripts/flat_timing.sh, func at FF and SS, on sign-off's
netlists and parasitics of both levels, 12.5 minutes a corner):

.. code-block:: text

   mode   corner clock     check        flat
   func   FF     core_clk  setup       -67.7
   func   FF     core_clk  hold        -26.6
   func   FF     ring_clk  hold        -97.2
   func   SS     core_clk  setup      -459.6
   func   SS     core_clk  hold         10.1
   func   SS     ring_clk  hold        -93.5

The worst flat hold paths at FF run inside the partitions (``u_part5`` and
``u_part3``, return port and bank queue registers, -20 to -27 ps, against
+1.4 ps in the partition's own sign-off), and into the ring master's
``in_data`` (-97.2 ps). The worst flat setup path, the dispatcher's
``issue_data[63]`` into ``u_part0``, shows 1,225 ps on a joined port net
(``place21499`` through the partition's hold buffer ``hold14285``, 112 fF),
where the views' session has no such delay; the joining of that net is in
doubt, and the flat setup figure is not taken as the design's until it is
explained.

The last checks of the top's sign-off:

- clocks: port skew 132.3 ps at SS (138 of 1,370 port registers over the
  55.6 ps), worst ``core_reset_n``; clock slew 140.9 ps at TT at 87 pins,
  worst the ring reset synchronizer at the west edge (154.8 ps at 57 pins
  on the fifth pass).
- ir: 1.96% on VDD and 2.95% on VSS against 1.5% (4.46% and 4.38% on the
  fifth pass), with the partition's M6 pins four times as conductive.
- routing passes; it failed only on its stale pending row (removed).
- macros: the partition's LEF differs from the one that the layout was made
  with (the tree-stage abstract), an artefact of this trial.
- levels: the partition's report says FAIL. record: hold and one more
  figure moved from the recorded fifth pass; not recorded, since this top
  is a trial.

Partition with the new flow, not yet signed off
-----------------------------------------------

``make grt`` and then ``make gds views LEVEL=pim_partition`` ran from a clean
clone of ffa0e29 (5 threads to the global route, 10 after it): placement
-17.78 ps, tree -20.69 ps and hold +8.91 ps (``slide_vd[0]`` moved to
``clknet_leaf_135_core_clk_regs``), global route -68.96 ps and hold +15.00
ps (the second hold repair), detailed route clean in 56 minutes (peak
32.2 GB), and after the threshold swaps -0.92 ps and hold -3.92 ps on the
flow's extraction, 64% utilization. Its sign-off was not run.
