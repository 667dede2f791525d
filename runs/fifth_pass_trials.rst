Trials for the fifth pass: register-file clock branches, repair with a new route
================================================================================

These runs were made in a scratch tree beside the timed ``make signoff`` run
(runs/make_signoff.rst), on the RTL of 83bf4bd, each from a database of the
partition's fourth pass (flow of 97b25c4, runs/fourth_pass_trials.rst), at 3
threads. Each is judged at the stage named; none was routed.

Register-file clock branches
----------------------------

On the fourth pass the port registers of the bank queues of channels 2 and 3
were the latest of the partition's ``core_clk`` tree (up to 61.1 ps after the
mean at sign-off, against 55.6 ps). A walk up their tree (final database of
the fourth pass) found their leaf buffers on ``clknet_4_7_0_core_clk_regs``, a
``BUFx12`` net with 15 loads, two of them the leaf buffers of the register
files of lane 3 (``clkbuf_macro_6`` and ``clkbuf_macro_7``, about 30 um east
and 45 to 75 um north of the net's driver). Every register file's leaf buffer
hung on the parent net of its nearest register leaf, so the parents of
register-file leaves carried the most load.

``flow/cts.tcl`` now gives the register files that share a parent net a branch
buffer of their own: the parent driver's cell, placed beside it, driven from
the net that drives the parent (7 branch buffers for the 8 register files).
``flow/cts.tcl`` was run alone on the fourth pass's placed database, and
``scripts/clock_figures.tcl`` read both tree-stage databases at SS (``func``,
parasitics estimated from placement):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - fourth pass
     - with branch buffers
   * - port registers, min / mean / max
     - 390.5 / 441.3 / 526.4
     - 420.2 / 455.8 / 501.3
   * - port offset from the mean (limit 55.6)
     - 95.7 (FAIL)
     - 52.2 (pass)
   * - skew of all 14,172 registers
     - 140.4
     - 92.5
   * - register-file clock pins, min / max
     - 480.6 / 561.0
     - 466.9 / 503.4
   * - tree stage after repair: setup, hold, TNS
     - -44.27 ps, -7.86 ps, -3,868 ps
     - -12.65 ps, +9.40 ps, -60.8 ps

The flow keeps the branch buffers. On the global route of the same trial
(``flow/grt.tcl`` alone, 3 threads) the stage read setup -33.69 ps, hold
+9.00 ps and TNS -1,980 ps, against -41.25 ps, +4.33 ps and -4,167 ps on the
fourth pass. ``scripts/clock_figures.tcl`` there read a port offset of 68.7 ps
(max 57.0 ps after the mean, min 54.4 ps before it): the late side stayed
fixed, and the early side had moved 21 ps.

Clock buffers swapped by the timing repair
------------------------------------------

The earliest registers on that global route were the reduction port's
``value`` registers, behind ``u_reduction_port/u_value_gate``. A walk up their
tree found ``clkbuf_0_core_clk``, ``clkbuf_1_0_0_core_clk`` and
``clkbuf_2_1__f_core_clk`` (the gated tree's root) in SLVT on the global
route and in LVT on the tree stage: the global route's setup repair had
swapped them, together with three more. The fourth pass's tree stage already
held six clock-net drivers in SLVT (5 ``BUFx12``, 1 ``BUFx8``, counted on its
``cts.odb``), and its sign-off shows ``clkbuf_0_core_clk`` in SLVT on the
clock paths of the slide port's clock-gate enable. The repair speeds a
launching clock path that way, and moves every register below the buffer.

The flow now holds the drivers of clock nets (``clock_cells_hold`` in
``flow/platform.tcl``, odb's do-not-touch flag) during the setup and hold
repairs of the tree and global-route stages, and in the swap session of the
ECO stage, and releases them after, so that the top's trunk balancing can
still change its delay line.

Repair with a new route of the changed nets
-------------------------------------------

``flow/eco.tcl``'s repair block (off at both levels since the partition's
detailed route of 2,815 changed nets read 2.55 million violations in its first
iteration, runs/second_pass_eco.rst) was switched on in the scratch tree and
run on the fourth pass's routed partition after its 660 threshold swaps, with
clone moves added to the setup repair
(``-sequence sizeup,swap,vt_swap,clone -max_iterations 50``). The repair
inserted 11 buffers for 12 slew violations, 76 hold buffers (worst hold on the
flow's timing -0.23 ps, repaired to a 10 ps margin) and resized 6 cells on the
slide port's clock-gate enable (-22.6 ps to +1.5 ps on the flow's timing).
Its 91 new or resized cells were legalized within 5.9 um and 181 nets lost
their wires. The resizer warned that it had no estimated parasitics (EST-0027)
and used wire-load models for the changed nets, since the stage reads the
routed database's SPEF.

The detailed route of those nets ended its first iteration with 886
violations after 22 minutes at 3 threads (32 GB), and was stopped in its
second iteration to leave the memory to the timed run's detailed route. The
violations did not grow as in the run of the second pass, but the route is not
known to converge; the ECO stays off.

The tree and global-route stages were run again in the scratch tree with the
branch buffers and the held clock cells (3 threads). The tree stage read the
same -12.65 ps and +9.40 ps (2,089 clock cells held; its repair had swapped
none on the branch-buffer trial). The global route read setup -24.14 ps
(``u_issue_gate.u_icg/ENA``), hold +9.00 ps and TNS -128 ps, and
``scripts/clock_figures.tcl`` read a port offset of 50.7 ps at SS (max 44.2
ps after the mean, min 35.1 ps before it) and 52.3 ps at FF, both under the
55.6 ps limit, with a register skew of 91.2 ps at SS.


The partition's static drop
---------------------------

Sign-off of the fourth pass read 0.63% (4.41 mV) on VDD, at the register
file of lane 3, bank 0. Its ``ir/VDD.voltage.csv`` holds only the cells' M1
nodes: the median cell reads 0.14 mV and the 90th percentile 0.32 mV; the 208
nodes over 1.5 mV are the eight register files (4.18 to 4.41 mV) and the rows
beside their clock pins at x = 10 and 80 um (up to 3.93 mV, at
``clkbuf_macro_2`` and the fillers that share its rail). Its
``ir/VDD.current.csv`` puts the largest currents in the vias over the register
files: 0.78 mA through one M5-M6 via and 0.30 mA through one M4-M5 via,
against at most 40 uA in any standard-cell via stack. Each register file
draws 6.2 mW in sign-off's power analysis.

To compare grids, sign-off's own script of that run (``ir/VDD.tcl``, with its
resistances, feed points and instance powers) was run on the fourth pass's
floorplan database with the grid rebuilt by ``flow/pim_partition/pdn.tcl``'s
commands, so that only the register files draw current:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on VDD
   * - as built (M5 straps of 0.12 um at 2.16 um over the register files)
     - 4.41 mV (the figure of the full sign-off run)
   * - M5 straps of 0.216 um over the register files, same pitch
     - 2.79 mV (0.40%)
   * - extra M6 straps of the macro grid between the core's
     - not measured: the solver found the register files unconnected
       (PSM-0069)

The wider straps take 0.58 um of each 2.16 um of M5 over the register files,
against 0.38 um. A partition run from the grid stage with them and with the
branch buffers and held clock cells above (scratch tree, 2 threads) read the
same placement (-87.22 ps), and on its global route setup -26.86 ps, hold
+8.99 ps and TNS -454 ps (-24.14 ps, +9.00 ps and -128 ps with the narrow
straps). The first global route's congestion report listed 535 grid cells over
capacity (653 tracks, 530 of them vertical), against 463 (559, 461) on the
timed run's partition, whose detailed route ended clean. The flow takes the
wider straps; the next partition pass routes them.

Top: buffer distance in the tree builder
----------------------------------------

On the third pass's routed top the reset and ring-master registers at the
west end (``core_reset_n``, ``u_core_reset_sync``, ``u_ring_master``,
``u_ring_reset_sync``, x = 20 to 30 um) were 80 to 84 ps after the mean
(port skew, sign-off) and their ``ring_clk`` leaf gave 143.7 ps of clock
slew: a walk up their tree (final database of the third pass) found their leaf
buffer at x = 21.7 um driven from x = 156 um through a ``max_length`` repeater
of the tree builder's clock-net repair, hanging on a branch that starts at
x = 232.7 um; the repair's repeaters come after the builder's balancing.

A tree stage with ``-distance_between_buffers 100`` added to the top's
``cts_arguments`` (scratch tree, 2 threads, the timed run's placed top of
1e59749, flow of 559aa1d) was compared with the timed run's own tree stage by
``scripts/clock_figures.tcl`` at SS: the port registers' offset from the mean
rose from 81.5 to 143.6 ps and their skew from 159.7 to 197.1 ps, and the
stage's hold went from -9.9 to -69.4 ps. The setting was not kept.

Clone moves in the global route's setup repair
----------------------------------------------

The partition's global-route stage was run once more on the same tree stage
with ``clone`` added to ``route_setup_repair_arguments`` (2 threads). The
repair made no clone move and the stage read the same figures (-26.86 ps,
+8.99 ps, -454 ps), so the sequence was not changed. The worst endpoints there
are the clock-gate enable of ``u_issue_gate`` (-26.86 ps) and the register
files' write data (``wdata_in``, down to -26.73 ps).
