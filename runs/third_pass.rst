Third pass: grids, register-file clocks and hold on the global route
====================================================================

The RTL is that of 83bf4bd (tag ``rtl-freeze``). The build machine was new, so
every stage ran again from synthesis in one working tree, with the thread
count given for each stage. Synthesis reproduced the counts of the earlier
passes (76,504 partition cells, 40,662 of the top's own), and the partition's
placement with the grid of the second pass gave the same -87.22 ps at SS.

Partition
---------

The second pass left the partition's static drop at 0.89% (against 0.5%),
worst at the register files, and its hold at FF at -32.2 ps. This pass changed
the grid over the register files, their clock connection, the layers of the
clock nets and the hold repair, and judged each change at the tree stage and
on the global route before the detailed route started.

.. list-table::
   :header-rows: 1

   * - run (flow)
     - tree stage, SS setup / FF hold
     - global route, congested cells / SS setup / FF hold
   * - macro straps at 1.08 um, hold margin 15 ps, clock on M4 to M6
     - -45.1 ps / -25.7 ps
     - 660 / -46.7 ps / -27.7 ps
   * - macro straps at 2.16 um, a leaf buffer for each register file
     - -44.3 ps / -7.9 ps
     - 519 / -47.2 ps / -27.0 ps
   * - the same, hold repaired on the global route (f293e21)
     - same
     - 497 / -48.0 ps / +13.2 ps

Register-file grid
~~~~~~~~~~~~~~~~~~

Each register file now has a grid of its own with M5 straps over its M4
rails. At a 1.08 um pitch, eight straps of each supply crossed a macro, but
the global route then found no vertical capacity over the macros' south ends
(27 grid cells with a capacity of 0, all over the west column at
y = 140.8 to 149 um) and 655 cells over capacity along that edge. At 2.16 um
(four straps of each supply, against two of the core grid alone) the route
kept 519 cells over by one or two tracks, in the same band, 29 of them with
no capacity. The drop that this grid gives is judged by sign-off below.

Register-file clocks
~~~~~~~~~~~~~~~~~~~~

The tree stage hangs the register files' clock pins on a register leaf once
the tree is built. With the pins on the leaf net itself, the worst hold path
at FF on the global route ended at a register file's write data, 27.7 ps
short of its 50 ps hold requirement:

.. code-block:: text

   76.59  319.65 ^ clkbuf_leaf_75_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
   36.93  356.58 ^ g_lane[3].u_lane/g_bank[0].u_bank/u_macro/wclk (fakeregfile_64x64)
   50.00  416.58   library hold time
          -27.68   slack (VIOLATED)

Each register file now gets a leaf buffer of its own beside its clock pins,
driven from the net above the nearest register leaf. The tree stage's hold
improved to -7.9 ps, but the global route read the same -27.0 ps: the new
buffer's input wire from that net is long (105.8 ps through
``clkbuf_macro_6`` on the global route), so the register files stay about
110 ps behind the write queues' gated clocks at FF. The tree stage's repair
stopped at -7.5 ps on these pins, short of its margin, for a reason that was
not found; the repair on the global route mended them.

Hold on the global route
~~~~~~~~~~~~~~~~~~~~~~~~

The second pass repaired hold at the tree stage only, because the partition's
repair on the global route had run 36 minutes without a step. With the tree
routed on M4 to M6, the layers that its estimate assumes, the repair found 461
endpoints below its 15 ps margin and took the worst from -27.0 ps to +13.2 ps
in about four minutes (8 threads). Setup on the global route was -48.0 ps.

Clock balance
~~~~~~~~~~~~~

``scripts/clock_figures.tcl`` on the tree stage (placement estimate, SS) puts
the port registers from 390.5 to 526.4 ps, 95.7 ps from the mean of all
registers against 55.6 ps (FAIL). The late registers are on seven leaves
under ``clknet_4_7_0_core_clk_regs`` (lane 3), which now also drives two of
the register files' leaf buffers; the early ones are the reduction port's
gated value registers.

Top
---

Power grid
~~~~~~~~~~

The second pass's top dropped 8.64% on VDD and 12.71% on VSS at sign-off,
against 1.5%. A trial top was floorplanned from the partition's
placement-stage abstract in a scratch tree, and OpenROAD's
``analyze_power_grid`` was run on its grid with each partition drawing 71.55
mW and the bumps at a 55 um pitch. With the platform's resistances, which are
lower than those of sign-off, it read 1.22% on VDD with the 10.8 um pitch of
the M7 straps and 0.41% at 2.7 um. The straps are now at 2.7 um, and
sign-off's feed points lie on every strap under each bump's 16 um pad (3,852
points at 165 bump sites). These are estimates of the design aid, not
sign-off figures.

Trial top on the partition's tree-stage views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same scratch tree took the top through the tree and the global route with
views written from the partition's tree stage (6 threads, then 4). The
global route found 156 congested cells, against 936 in the second pass, so the
denser M7 grid costs no routability. Setup on the global route was -114.4 ps
and hold at FF -59.7 ps over 1,142 endpoints. A hold repair on the global
route, now on at the top, took hold to -23.1 ps; what is left are the
``pc_req_ready`` inputs into the partitions, whose setup leaves no room for
delay.

Detailed route of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route (10 threads) went 44,424, 9,933, 8,598, 865, 225,
148, then down to 33 violations by its eleventh iteration, where the stage's
one-hour time limit stopped it in the stubborn-tile iterations (30.4 GB peak)
and the route was lost. The route stage now has a limit of three hours of its
own (``ROUTE_LIMIT``), and the route ran again at 14 threads: 44,424,
9,933, 8,598, 865, 225, 148, 88, 66, 59, 59, 33, 33 and 0 violations in 47
minutes (33.3 GB peak), with 844,045 um of wire and 1,100,616 vias.

Routed partition
~~~~~~~~~~~~~~~~

On the routed database with its full extraction (``flow/eco_swaps.tcl``, 8
threads) setup at SS read -117.4 ps (TNS -40.1 ns) and hold at FF +6.0 ps. The
threshold-swap repair chose 1,070 swaps to SLVT, after which the flow read
-30.0 ps on one endpoint (TNS -30.0 ps), and hold -11.2 ps: the swaps speed up
short paths too, and the swap repair does not check hold.

``scripts/design_figures.tcl`` on the final partition: 92,975 standard cells
(89,692 logic cells, 14,479 flops, 3,283 taps), 9,308 hold cells, 63.1%
utilization of the core with its macros, SLVT 4.1% of the logic cells.
``scripts/clock_figures.tcl`` (placement estimate of the final tree): port
registers 94.4 ps (SS) and 80.3 ps (FF) from the mean against 55.6 ps, FAIL;
register files 484.9 to 562.8 ps at SS, against a register mean of 433.7 ps.
The partition's views give a mean register arrival of 368.3 ps at SS from the
clock pin, 41 ps more than the tree stage's views (327.4 ps).

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pim_partition.toml -j 8 --record`` on the final
database took 22 minutes; its verdicts and failed items are in
runs/third_pass_signoff_partition.txt.

.. code-block:: text

   SIGNOFF FAIL pim_partition (not signed off): 20 passed; failed: routing, drc, lvs;
     open: ir, slack, clocks, electrical
   fail pending/*: nothing fails under the pending row pim_partition:lvs: remove the row
   fail drop/VDD: 0.62971 % (at most 0.5), 4.41 mV at g_lane[3].u_lane/g_bank[0].u_bank/u_macro
   fail setup/func/SS: -0.029848 ns, slide_in_valid to u_slide_port.u_in_gate.u_icg/ENA
   fail hold/func/FF: -0.007953 ns, ... entry_data[73]$_DFF_P_/QN to ... u_macro/wdata_in[9]; 4 of 29367
   fail port_skew/func/SS/core_clk: 0.08096 ns (at most 0.05555); 25 of 1242 port registers over

Routing, DRC and LVS failed only on their pending rows, which had nothing
left to hold: the router's own check, the sampled DRC windows and the layout
trace of the stream are clean with the router's patches kept (9c42c16). Those
rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - second pass (flow of 9be4338)
     - third pass (flow of f293e21)
   * - setup at SS
     - -29.1 ps, 2 endpoints
     - -29.8 ps, 1 endpoint (the same clock-gate enable)
   * - hold
     - -32.2 ps at FF, 215 endpoints
     - -8.0 ps at FF (4 endpoints), -10.9 ps at SS (1 input)
   * - slew at SS
     - 401 pins over, worst 461.5 ps
     - 70 pins over, worst 451.1 ps
   * - clock slew at TT
     - 82.2 ps at 67 pins
     - passes
   * - port skew at SS
     - 83.2 ps
     - 81.0 ps
   * - static drop
     - 0.89% / 0.85%
     - 0.63% / 0.63%
   * - routing, DRC, LVS
     - open
     - clean

``scripts/scan_flush.sh`` on the final partition's netlist (written by
``scripts/netlist_transcript_write.tcl``) shifted every chain through: SCAN
FLUSH PASS, 8 ``core_clk`` chains of 1,770 to 1,771 stages and the
``ring_clk`` chain of 115. The other own checks, which need both levels, have
not run on this pass.

What is left: the slide port's clock-gate enable, the few hold endpoints that
the threshold swaps opened, 70 slew pins, one scan input without a port
buffer, the port-register skew and 0.13% of drop at the register files.

Top on the final partition views
--------------------------------

The top was floorplanned, placed, given its tree and globally routed from the
final partition's abstract and views (6 threads), so that its wires see the
obstructions of the routed partition; the second pass had placed it from the
tree-stage abstract, whose obstructions ran from 0.540 to 89.424 um against
0.025 to 89.561 um. Detailed routing, the ECO and sign-off of this top have not
run.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup
     - FF hold
     - other
   * - placement
     - -199.0 ps (TNS -5.9 ns)
     - not run
     - 75% utilization (second pass: -165.7 ps)
   * - tree with the trunk
     - -734.8 ps
     - -72.4 ps
     - trunk: top registers 1,089.1 ps, partition registers 1,083.5 ps
   * - global route, after repair
     - -272.1 ps
     - -94.7 ps
     - no congestion reported (second pass: 936 cells); 1,652 hold buffers

The worst setup path on the global route runs from ``scan_in[10]`` on the
west edge into the scan input of a dispatcher flop in the south strip, on an
unbuffered wire with a 730.7 ps slew. The flow times it against ``core_clk``
only because it leaves ``scan_en`` free, but the slew is real and is the next
electrical repair at the top. The worst functional endpoints are the
dispatcher's ``command_data`` registers, -73.7 ps behind the host inputs. The
worst hold endpoints are again the ``pc_req_ready`` inputs into the partitions
(-94.7 ps at ``u_part5``), where the repair stopped short of its margin; their
cause is traced in runs/fourth_pass_trials.rst.

Detailed route, ECO and sign-off of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route (12 threads) went 26,765, 6,490, 5,508, 1,228, 876, 669,
545, 515, 467, 395, 131, 72, 34 and 33 violations, then spent 57 iterations
in all, most of them in stubborn-tile iterations between one and four
violations, and ended after 1 h 56 min (22.7 GB peak) with one M3 short
between ``net2378`` and ``net7106`` at 258.2, 320.1 um, near the north edge:
1,045,571 um of wire and 749,481 vias. The ECO's threshold-swap repair chose
746 swaps, which took the flow's setup at SS from -98.7 ps (TNS -13.1 ns) to
-65.8 ps (TNS -0.27 ns); hold at FF stayed at -111.9 ps.

``signoff run signoff/pim_top.toml -j 8 --record`` took 2 h 25 min; its
verdicts and failed items are in runs/third_pass_signoff_top.txt.

.. code-block:: text

   SIGNOFF FAIL pim_top (not signed off): 20 passed; failed: macros, drc;
     open: routing, ir, lvs, slack, clocks, electrical, levels
   fail setup/func/SS: -0.044822 ns, u_part0/slide_in_ready to u_dispatcher/slides_in_flight[0]$_SDFF_PN0_/D; 54 of 20685
   fail output_setup/func/SS: -0.064854 ns, core_reset_n$_DFF_PN0_/QN to cmd_ready; 2 of 4129
   fail hold/func/FF: -0.10594 ns, pc_req_ready[11] to u_part2/pc_req_ready[3]; 1210 of 20685
   fail drop/VDD: 4.4581 % (at most 1.5), 31.2 mV at u_part7 (770.31, 184.277)
   fail drop/VSS: 4.376 % (at most 1.5), 30.6 mV at u_part4 (464.454, 183.893)

Macros and DRC failed only on their pending rows: with the top placed from
the final abstract, the macro views agree, and the sampled DRC windows show
no marker beyond those of stock blocks. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - second pass (flow of 9be4338)
     - third pass (flow of e78e778)
   * - setup at SS
     - -23.3 ps, 35 endpoints
     - -44.8 ps, 54 endpoints; ``cmd_ready`` output -64.9 ps
   * - hold at FF
     - -120.6 ps, 2,312 endpoints
     - -105.9 ps, 1,210 endpoints
   * - slew at SS
     - 217 pins over, worst 608.1 ps
     - 234 pins over, worst 541.6 ps
   * - static drop, VDD / VSS
     - 8.64% / 12.71%
     - 4.46% / 4.38%
   * - routing, LVS
     - corner-spacing markers; 9 wire ends and 3 shorts
     - 1 M3 short
   * - macros, DRC
     - open
     - clean

The project's own checks ran on both levels' final databases of this pass
(``make own-checks``): SCAN FLUSH PASS on both netlists; DESIGN_FIGURES PASS
(top: 86,224 standard cells, 64,351 logic cells, SLVT 3.6%, 75.8%
utilization with the partitions); CLOCK_FIGURES FAIL (top port registers
171.0 ps from the mean at SS, the partitions' mean register arrival 102.8 ps
after the top's at SS and 108.5 ps at FF, placement estimate); FLAT_TIMING
FAIL (setup -100.5 ps at SS into ``u_part6/issue_data_q``, hold -115.9 ps at
SS and -72.2 ps at FF into the reduction network's queues in ``func``);
RESET X FAIL as before (doc/gate_checks.rst); NETLIST TRANSCRIPT PASS (every
run of the bench on both final netlists matches the trial RTL's transcript,
return to dependent request 7 cycles against a limit of 8 on the chain and
release runs).
