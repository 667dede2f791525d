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
scripts/layout_picture_gds.py. The routed top of the timed `make signoff` run
(flow of 1e59749, runs/make_signoff.rst) with its eight partitions and the M7
straps at a 2.7 um pitch that join them is in doc/images/pim_top_final.png
(same script, that run's top GDS); the placed
top is in doc/images/pim_top_place.png, and both levels after global routing
in the first full pass in doc/images/pim_partition_grt.png and
doc/images/pim_top_grt.png.

## State

The RTL was frozen at commit 83bf4bd (tag `rtl-freeze`); later RTL changes
need a reason from a report, a review or a failing test. One has been made
since: 8837cd5 moves the top's IOTA adders ahead of the dispatcher's second
broadcast stage, because the path through them into `u_part6` and `u_part7`
was the top's worst on the timed run (-87.0 ps after placement, -79.4 ps at
sign-off). The top's bench, the transcript comparison with the trial RTL
(every run, cycle for cycle), coverage and mutants pass on it (29 of 30, 17 of
20); the top synthesizes to 41,998 cells (40,662 before). It has not been
through the flow yet: every layout figure below is of the RTL of 83bf4bd.

`make signoff` ran once as one command from a clean clone of 1e59749 at 12
threads (runs/make_signoff.rst): the partition reached its views in 1 h 45
min, its sign-off (`-j 4`, beside the top's flow) took 44 min, and the top
reached GDS 4 h 18 min after the start; the top's sign-off ended 6 h 35 min
after the start, and the whole target, flat timing last, took 6 h 52 min 50 s
and exited 0 (runs/make_signoff.rst). The partition's sign-off is SIGNOFF
OPEN with 23 checks passing (ir, slack, clocks, electrical open: setup -19.2
ps on the slide port's clock-gate enable, hold -0.9 ps at FF on two shift
paths, 13 slew pins, port skew 57.2 ps, drop 0.63%). The top's detailed route
ended with no violation after 15 iterations (66 minutes); its sign-off passes
DRC and LVS (no short left) and leaves setup -79.4 ps (110 endpoints, the IOTA
adders' path), hold -33.7 ps at FF (1,220 endpoints, the partitions'
reduction outputs into the top's reduction queues, where the global route's
hold repair stopped after 13 buffers), 249 slew pins at SS, port skew 81.4 ps
(446 of 1,370 port registers over) and a static drop of 4.46%: SIGNOFF FAIL
with 21 checks passing, where routing and LVS failed only on stale pending
rows (now removed) and record on the third pass's recorded figures (the run
had no `--record`). Nothing is signed off.

The flow has changed since the timed run, judged on trial stages of the
partition in a scratch tree (runs/fifth_pass_trials.rst), none routed yet:
each register file's clock leaf buffer hangs on a branch buffer of its own
instead of the register leaves' parent net (port offset at the tree stage
95.7 to 52.2 ps); the drivers of clock nets are held from the timing repairs,
which had swapped six buffers of the gated tree's root to SLVT (global route:
setup -24.1 ps, hold +9.0 ps, port offset 50.7 ps at SS and 52.3 ps at FF);
the M5 straps over the register files are 0.216 um wide (drop 4.41 to 2.79
mV with sign-off's IR script on a rebuilt grid, global route -26.9 ps).

Closed: the twelve bench runs pass on the RTL of 83bf4bd with the bench of
fff2f14, and on 8837cd5, on both levels, and every run's port transcript
equals the trial RTL's (tag `trial-rtl`, `scripts/transcript.sh`); coverage is
100% of lines and branches at both levels on 83bf4bd; the mutation bars are
met at both levels; the protocol models pass and each broken variant fails
(`make model`); the scan chains flush on both levels' final netlists of the
timed run (SCAN FLUSH PASS); the final netlists' transcripts match (NETLIST
TRANSCRIPT PASS, timed run); sign-off's design, bench, coverage, mutants,
size, structure, equiv, rtl, gatesim, crossings, placement, grid, macros,
parasitics, corners, power, drc, constrained, sdc, exceptions and routing
checks pass on the timed run's partition, and LVS and DRC on both levels.

Open, each in signoff/pending with its figure: at both levels setup, hold,
slew limits, clock balance at the port registers and static IR drop; the
partition's first global route overflows by one or two tracks in a band; the
top's placed setup; flat timing across the hierarchy (FLAT_TIMING FAIL: setup
-175.4 ps on the IOTA adders' path, hold -145.8 ps into the reduction queues,
where the views read 100 ps or more better); the reset X check fails
on four-state pessimism in the lane ALU (doc/gate_checks.rst); the top's
recorded sign-off figures are the third pass's (pim_top:record). The fifth-pass
flow and the RTL of 8837cd5 are not yet routed.

Figures in this section come from the timed run of 1e59749 unless another
commit is named; this README is at the commit that records them.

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
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd); 41,998 with the IOTA adders' per-partition registers (synthesis of 8837cd5) | estimate corrected to about 42,000 plus port buffers |
| partition outline | 1:3, 50% | 90 x 270 um, 56% placed with scan flops, 63.2% routed with 92,961 cells (timed `make signoff` run, flow of 1e59749, scripts/design_figures.tcl) | outline kept |
| top outline | 5:2, channels at most 12 um | 827.0 x 328.0 um (2.52:1), channels of 11.95 um | met |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -87.2 ps after placement, -44.3 ps after the tree's repair, -41.3 ps on the global route (timed run and fourth pass, flow of 1e59749 and 97b25c4); routed, -19.2 ps at sign-off after 496 threshold swaps (4 endpoints, one clock-gate enable) and hold -0.9 ps at FF on two shift paths (timed run, runs/make_signoff.rst); the flow of 9d7fb9d reads -12.7 ps after the tree and -26.9 ps on the global route of a trial (runs/fifth_pass_trials.rst) | met after the tree; placement and the routed clock-gate enable open |
| placed setup at SS, top | worst slack no worse than about -55 ps | timed run (flow of 1e59749, RTL of 83bf4bd): -861.4 ps after placement on a scan input path that the flow times at the functional period, -87.0 ps on functional paths (`issue_data` into `u_part6` through the IOTA adders, -86.3 ps in the reduction network's level-2 ALU); third pass -81.3 ps functional, second pass -67.1 ps functional; routed, -79.4 ps setup at sign-off (runs/make_signoff.rst) | open: missed on every pass, best -103 ps overall (runs/top_pin_alignment.rst); limited by the IOTA adders (moved ahead of their register stage in 8837cd5, not yet placed), the reduction network's level-2 ALU and the bus outputs |
| SLVT share | at most 25% of cells | final partition 3.9% of its 89,678 logic cells, final top 4.8% of its 61,435 (timed run; scripts/design_figures.tcl) | met |
| scan | chains by clock, flushed | 8 + 1 chains per partition, 4 + 1 of the top's own, restitched by clock leaf after the tree; SCAN FLUSH PASS on both final netlists of the timed run | met |
| clock trees | port registers within 5% of the period of the mean | timed run's sign-off: partition 57.2 ps at SS (16 of 1,242 over); top 81.4 ps at SS (446 of 1,370 over) and 61.9 ps at TT, clock slew 174.6 ps at TT at 34 pins; the fifth-pass flow reads 50.7 ps (SS) and 52.3 ps (FF) on a trial partition global route (runs/fifth_pass_trials.rst) | open |
| reset X check | no control output unknown after reset | RESET X FAIL on the tree-stage netlists: data bits unknown from four-state pessimism in the lane ALU, no valid or ready output unknown (doc/gate_checks.rst) | open |
| routing | no overflow before detailed routing, then clean | partition: 463 grid cells over by one or two tracks after the first global route, detailed routing clean after 13 iterations (50 minutes, 12 threads); top: detailed routing clean after 15 iterations (66 minutes, 12 threads); timed run | partition overflow open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF OPEN on the timed run (flow of 1e59749): 23 checks pass; ir, slack, clocks and electrical open in signoff/pending (runs/make_signoff_signoff_partition.txt) | open |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL on the timed run (flow of 1e59749): 21 checks pass, DRC and LVS clean; routing and lvs failed only on stale pending rows (removed), record on the third pass's recorded figures; ir, slack, clocks, electrical and levels open in signoff/pending (runs/make_signoff_signoff_top.txt) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.63% (its M6 pins ideal); top 4.46% on VDD and 4.38% on VSS at the 55 um microbump sites with M7 straps at 2.7 um (timed run, as on the third pass; 8.64% and 12.71% at 10.8 um in the second pass); M5 straps of 0.216 um over the register files read 2.79 mV (0.40%) for the partition with sign-off's IR script on a rebuilt grid (runs/fifth_pass_trials.rst) | open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | FLAT_TIMING FAIL on the timed run: setup -175.4 ps at SS into `u_part7/issue_data_q` (the IOTA adders' path), hold -145.8 ps at SS and -130.0 ps at FF into the reduction network's queues, `func`; the sign-off with the partition's views read that hold 100 ps or more better, not yet explained (scripts/flat_timing.sh, runs/make_signoff.rst) | open |
| `make signoff` time | noted | 6 h 52 min 50 s wall clock from a clean clone of 1e59749 at 12 threads, exit 0: partition views after 1 h 45 min, top GDS after 4 h 18 min, top sign-off after 6 h 35 min, flat timing last (runs/make_signoff.rst) | noted |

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
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, and the own checks, with independent parts side by side; times in `build/signoff/times.txt` |
| `make own-checks` | scan flush, clock and design figures, reset X check, netlist transcript (`own-checks-layout`), then flat timing (`flat-timing`) |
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
