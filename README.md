# Arcturus-PIM

Arcturus-PIM is the near-bank vector processor of an HBM3 logic die, in ASAP7
at 900 MHz. Eight identical partitions (`pim_partition`, each with four 64-bit
lanes, eight two-port register-file macros, an address generator, a 4x4
crossbar, bank queues with a row-hit pick and a completion tracker that matches
out-of-order DRAM returns) sit in one row under a shared top (`pim_top`), which
holds the dispatcher, the reduction and slide networks, the ring master and two
register stages of a 576-bit bus. The host sends 128-bit vector commands and
reads 64-bit results. Each partition reaches its own memory through four
pseudo-channel ports on its north edge.

![routed partition: M5 (orange) and M6 (magenta) wiring over the filled rows, register-file columns at the west and east edges](doc/images/pim_partition_final.png)

The routed partition of the third pass (runs/third_pass.rst), its
M2 to M7 wiring drawn from `build/pim_partition/final.gds` by
scripts/layout_picture_gds.py. The routed top of the third pass with its eight
partitions and the M7 straps at a 2.7 um pitch that join them is in
doc/images/pim_top_final.png (same script, the top's GDS of the flow of
e78e778); the placed
top is in doc/images/pim_top_place.png, and both levels after global routing
in the first full pass in doc/images/pim_partition_grt.png and
doc/images/pim_top_grt.png.

## State

The RTL is frozen at commit 83bf4bd (tag `rtl-freeze`). Later RTL changes need
a reason from a report, a review or a failing test. The flow runs from
synthesis through scan insertion, the clock trees (with the top's trunk), the
scan restitch by clock leaf, global and detailed routing, an ECO stage on the
routed database (threshold swaps chosen in a session of their own and applied
by plain master swaps; its repair with a new route is off,
runs/second_pass_eco.rst) and fill to GDS and the partition's timing views
(`make gds`, `make views`). `make signoff` chains both levels, the sign-off
command and the project's own checks; it has not yet run to its end in one
go, so its time is not known. Nothing is signed off.

The third pass (runs/third_pass.rst, flow of f293e21 and e78e778 on the RTL of
83bf4bd, rebuilt from synthesis on a new machine) gave the register files a
denser M5 grid and leaf buffers of their own, routes the clock trees on M4 to
M6, repairs hold again on the global route, and gives the top's M7 straps a
2.7 um pitch. Both levels of this pass are routed and have run through the
sign-off command. The partition passes routing, DRC and LVS and leaves setup -29.8 ps
on one clock-gate enable, hold -8.0 ps at FF and -10.9 ps at SS, 70 slew
pins, the port-register skew (81.0 ps against 55.6 ps) and a static drop of
0.63% against 0.5%. The top, placed from the final partition views, passes
macros and DRC and leaves one M3 short from its detailed route, setup -44.8 ps,
hold -105.9 ps at FF on the inputs passed to the partitions, 234 slew pins,
one port register's skew and a static drop of 4.46% against 1.5%.

The flow of 97b25c4 balances the top's trunk with a line of buffers and wire
in place of delay cells (on a trial global route the hold misses fell from
419 to 8), takes back threshold swaps that open hold or change a cell's size,
repairs slew after the global route's last incremental route and buffers the
scan inputs (runs/fourth_pass_trials.rst). The partition was routed and signed
off with it in a scratch tree: hold now passes, setup -21.5 ps on the same
clock-gate enable, 18 slew pins, port skew 61.1 ps, drop 0.63%. The top has
not yet been routed with it, so the top's figures below are the third pass's.

Closed: the twelve bench runs pass on the RTL of 83bf4bd with the bench of
fff2f14, on both levels, and every run's port transcript equals the trial
RTL's (tag `trial-rtl`, `scripts/transcript.sh`); coverage is 100% of lines
and branches at both levels; the mutation bars are met at both levels; the
protocol models pass and each broken variant fails (`make model`); the scan
chains flush on both levels' final netlists of the third pass (SCAN FLUSH
PASS, 9 chains in the partition, 14 at the top); sign-off's design, bench,
coverage, mutants, size, structure, equiv, rtl, gatesim, crossings, placement,
grid, parasitics, corners, power, constrained, sdc and exceptions checks pass
at both levels, and macros, routing, DRC and LVS on the partition of the third
pass and on the top of the third pass. The project's own checks ran on both
levels' final databases of the third pass (`make own-checks`): SCAN FLUSH PASS,
DESIGN_FIGURES PASS and NETLIST TRANSCRIPT PASS; CLOCK_FIGURES, FLAT_TIMING and
RESET X fail (below).

Open, each in signoff/pending with its figure: at both levels setup, hold,
slew limits, clock balance at the port registers and static IR drop; the
partition's first global route overflows by one or two tracks in a band; the
top's detailed route left one short; the top's placed setup; flat timing
across the hierarchy; the reset X check fails on four-state pessimism in the
lane ALU (doc/gate_checks.rst).

## Targets and results

Bench figures are from `signoff run signoff/pim_top.toml --only
lock,design,bench` on the RTL of 83bf4bd; flow figures from the runs in
runs/table.csv, each naming its commit.

| target | required | measured | state |
|---|---|---|---|
| gather elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments) | met |
| scatter elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments) | met |
| ALU bits per cycle per partition | at least 256 | 256.0 (workload run) | met |
| random-index gather rate | reported | 1.533 elements per cycle | reported |
| gather rate at a latency of 48 | reported | 4.000 (latency48 run) | reported |
| return to dependent read data | at most 4 cycles | 2 cycles inside the partition (partition unit bench); 7 cycles from return to the dependent request at the ports, limit 8 (chain and release runs, on the RTL and on both levels' final netlists) | met |
| bus latency | exactly 2 cycles | 2, checked every cycle of every bench run | met |
| trial transcript reproduced | every run, cycle for cycle | 12 of 12 runs match on the RTL of 83bf4bd with the bench of fff2f14, and on both levels' tree-stage netlists of the first full pass (runs/first_full_pass.rst); NETLIST TRANSCRIPT PASS on both levels' final netlists of the third pass (12 runs; chain and release return to dependent request 7 cycles, limit 8) | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels (partition 956 lines, 357 branches; top 1,236 and 470) | met |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 (RTL of 83bf4bd, bench of fff2f14) | met |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 (RTL of 83bf4bd, bench of fff2f14) | met |
| partition cells | about 28,000 (plan) | 76,504 at `QUEUE_DEPTH` 4 (synthesis of 83bf4bd) | estimate corrected to about 77,000 |
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd) | estimate corrected to about 41,000 plus port buffers |
| partition outline | 1:3, 50% | 90 x 270 um, 56% placed with scan flops, 63.1% routed with 92,975 cells (third pass, flow of f293e21, scripts/design_figures.tcl) | outline kept |
| top outline | 5:2, channels at most 12 um | 827.0 x 328.0 um (2.52:1), channels of 11.95 um | met |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -87.2 ps after placement, -44.3 ps after the tree's repair; global route -48.0 ps (third pass, flow of f293e21) and -41.3 ps (fourth pass, flow of 97b25c4); routed, -21.5 ps at sign-off after 660 threshold swaps (3 endpoints, one clock-gate enable), hold passes (fourth pass, runs/fourth_pass_trials.rst) | met after the tree; placement and the routed clock-gate enable open |
| placed setup at SS, top | worst slack no worse than about -55 ps | third pass (flow of e78e778): -199.0 ps after placement on a scan input path that the flow times at the functional period, -81.3 ps on functional paths (reduction network's level-2 sums); second pass -165.7 ps (-67.1 ps functional); routed, -44.8 ps setup and -105.9 ps hold at FF in sign-off (runs/third_pass.rst) | open: missed on every pass, best -103 ps (runs/top_pin_alignment.rst); limited by the reduction network's level-2 paths and the bus outputs |
| SLVT share | at most 25% of cells | final partition 4.0% of its 89,678 logic cells (fourth pass), final top 3.6% of its 64,351 (third pass; scripts/design_figures.tcl) | met |
| scan | chains by clock, flushed | 8 + 1 chains per partition, 4 + 1 of the top's own, restitched by clock leaf after the tree; SCAN FLUSH PASS on both final netlists of the third pass (14 chains at the top, 9 in the partition) | met |
| clock trees | port registers within 5% of the period of the mean | partition 61.1 ps at SS (sign-off of the fourth pass, 19 of 1,242 over; third pass 81.0 ps); top 84.1 ps at SS at one of 1,370 port registers, the reset flop (sign-off of the third pass); partitions' registers 102.8 ps (SS) and 108.5 ps (FF) after the top's (scripts/clock_figures.tcl on the third pass's final top, placement estimate) | open |
| reset X check | no control output unknown after reset | RESET X FAIL on the tree-stage netlists: data bits unknown from four-state pessimism in the lane ALU, no valid or ready output unknown (doc/gate_checks.rst) | open |
| routing | no overflow before detailed routing, then clean | partition: 497 grid cells over by one or two tracks after global routing, detailed routing clean after 13 iterations (47 minutes, 14 threads); top: no congestion after global routing, detailed routing left one M3 short after 57 iterations (1 h 56 min, 12 threads; third pass) | partition overflow and the top's short open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF OPEN on the fourth pass (flow of 97b25c4, scratch tree): 22 checks pass; ir, slack, clocks and electrical open in signoff/pending (runs/fourth_pass_trials.rst); the third pass (flow of f293e21) also failed hold | open |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL on the third pass (flow of e78e778): 20 checks pass; macros and DRC failed only on pending rows that had nothing left to hold, now removed; routing, ir, lvs, slack, clocks, electrical and levels open in signoff/pending (runs/third_pass.rst) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.63% (its M6 pins ideal); top 4.46% on VDD and 4.38% on VSS at the 55 um microbump sites with M7 straps at 2.7 um (8.64% and 12.71% at 10.8 um in the second pass); sign-off of the third pass | open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | FLAT_TIMING FAIL: setup -100.5 ps at SS into the partitions' issue_data_q, hold -115.9 ps at SS and -72.2 ps at FF into the reduction network's queues, `func` (scripts/flat_timing.sh on the third pass) | open |
| `make signoff` time | noted | not run as one command | open |

The partition and the top are larger than the plan estimated, with every
unit at the size that its function needs. `QUEUE_DEPTH` is 4, the depth
nearest the planned count (runs/partition_first_synthesis.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: everything `.ci/run` checks (about 20 minutes) |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the two Murphi protocol models (outside CI, needs the Debian package `rumur`) |
| `make gds LEVEL=pim_partition` | one level from synthesis to GDS: floorplan, grid, placement with scan, tree, routing |
| `make views LEVEL=pim_partition` | the partition's abstract and its Liberty view for each corner |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make own-checks` |
| `make own-checks` | scan flush, clock and design figures, flat timing, reset X check, netlist transcript |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `scripts/transcript.sh` | compares every bench run's port transcript with the trial RTL's |

`build/` is a scratch folder and may be a link to a larger disk. Every result
is rebuilt from the committed files by `make`.

Sign-off is the installed `signoff` command, configured in `signoff/`. The
project needs it, Yosys (with `read_slang`), OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts as installed on
the machine.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, commands, the pseudo-channel contract, the ring and resets
- `doc/partition.rst`, `doc/request_path.rst`, `doc/top.rst`: the units
- `doc/model.rst`: the protocol models and what they found
- `doc/verification.rst`: the testbench, its runs, coverage and mutants
- `doc/flow.rst`: floorplan, grid, constraints and the flow
- `doc/scan.rst`: scan flops and chains
- `doc/own_checks.rst`, `doc/gate_checks.rst`: the project's own timing, physical and gate-level checks
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
