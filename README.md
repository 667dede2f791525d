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
scripts/layout_picture_gds.py. The routed top of the fifth pass
(RTL and flow of 307d8d4, runs/fifth_pass.rst) with its eight partitions and the M7
straps at a 2.7 um pitch that join them is in doc/images/pim_top_final.png
(same script, that run's top GDS); the placed
top is in doc/images/pim_top_place.png, and both levels after global routing
in the first full pass in doc/images/pim_partition_grt.png and
doc/images/pim_top_grt.png.

## State

The RTL was frozen at commit 83bf4bd (tag `rtl-freeze`); later RTL changes
need a reason from a report, a review or a failing test. Two have been made
since, both in the top: 8837cd5 moves the IOTA adders ahead of the
dispatcher's second broadcast stage, and 307d8d4 gives the reduction network
an ALU of its own (`pim_reduction_alu`: no subtract, the compare in a tree
beside the add), because those paths were the top's worst after placement on
the timed run (-87.0 and -86.3 ps). On 307d8d4 the top's bench (16 of 16),
coverage (100% of 1,288 lines and 497 branches) and mutants (29 of 30, 17 of
20) pass, the transcript comparison with the trial RTL matches every run cycle
for cycle, and the top synthesizes to 38,529 cells. The partition's RTL is
that of 83bf4bd.

The fifth pass (runs/fifth_pass.rst) built both levels from a clean clone at
12 threads: the partition on the flow of 9d7fb9d, the top on 307d8d4. The
partition's sign-off is SIGNOFF OPEN with 23 checks passing and DRC and LVS
clean: its clocks now pass (port registers within 43.8 ps of the mean, limit
55.6 ps) and hold is +6.7 ps at FF; open are setup -18.2 ps at SS (4
endpoints, clock-gate enables of one bank queue), 9 slew pins and a drop of
0.556% against 0.5%. The top's placement meets the placed-timing target on
functional paths for the first time (-23.8 ps at `bus_out`; the flow also
times scan inputs at the functional period, -1,424 ps there). Routed, the flow reads setup -137.5 ps (paths from the partitions into the
slide network and the dispatcher) and hold -176.8 ps, with 3 M3 shorts left
by the detailed route at its 40th iteration; scripts/clock_figures.tcl puts
the top's registers 278 ps ahead of the partitions' at SS, after the global
route's rebalance took four delay cells out of the top's line on an estimate
that put the top 165 ps late. Its global
route's hold repair stopped on RSZ-3009 after 45 minutes without inserting a
buffer (a net whose only load is a clock-gate enable), so the routed top
carries hold misses of up to -173 ps from that stage; the flow now holds such
nets from the hold repair (flow/platform.tcl, cb2f304); a trial global route
of the same tree stage then ran its repair for over two hours without the
stop and without finishing, so the rebalance that moved the top's registers
comes first on the next pass. The top's sign-off of this pass (`--record`)
is SIGNOFF FAIL with 20 checks passing: routing and lvs fail on the 3 shorts,
drc on rule M4.W.3 at the channel grid, ir 4.46%, port skew 64.0 ps, setup -137.5 ps, hold -125.9 ps at FF on 4,024 endpoints, 27 slew
pins at SS against 249 on the timed run (runs/fifth_pass.rst). `make ci`
passed on a clean clone of 57aa39f in 919 s.

The timed `make signoff` run of 1e59749 (runs/make_signoff.rst) took 6 h 52
min 50 s from a clean clone and exited 0; its top sign-off is the last full
one: SIGNOFF FAIL with 21 checks passing, DRC and LVS clean, setup -79.4 ps,
hold -33.7 ps at FF on 1,220 paths, 249 slew pins, port skew 81.4 ps and a
drop of 4.46%. Nothing is signed off.

Closed: the twelve bench runs pass on both levels and every run's port
transcript equals the trial RTL's (tag `trial-rtl`, `scripts/transcript.sh`),
on 83bf4bd and on the top RTL of 307d8d4; coverage is 100% of lines and
branches at both levels; the mutation bars are met at both levels; the
protocol models pass and each broken variant fails (`make model`); the scan
chains flush on both levels' final netlists of the timed run (SCAN FLUSH
PASS); the final netlists' transcripts match (NETLIST TRANSCRIPT PASS, timed
run); sign-off's design, bench, coverage, mutants, size, structure, equiv,
rtl, gatesim, crossings, placement, grid, macros, parasitics, corners, power,
drc, lvs, constrained, sdc, exceptions, routing and clocks checks pass on the
fifth pass's partition; the top's placed setup on functional paths.

Open, each in signoff/pending with its figure: the partition's setup, slew
and drop; the partition's placed setup (-87.2 ps, lane 2's operand select:
the operand queue's `take_second` drives 64 select bits through three
buffers); the top's hold, setup, slew, clock balance and drop (4.46% on the
timed run: the partitions' current spreads between bump columns on their M6
supply pins, and a trial with those pins four times as conductive read 1.30%,
runs/fifth_pass.rst); the partition's first global route leaves 533 grid
cells congested; flat timing across the hierarchy, whose session times the
partitions' port nets without their inner halves (runs/fifth_pass.rst); the
reset X check on four-state pessimism in the lane ALU (doc/gate_checks.rst).

Figures in this section come from the fifth pass unless another run is named;
this README is at the commit that records them.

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
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd); 38,529 with the IOTA adders' per-partition registers and the reduction network's own ALU (synthesis of 307d8d4) | estimate corrected to about 39,000 plus port buffers |
| partition outline | 1:3, 50% | 90 x 270 um, 56% placed with scan flops, 63.2% routed with 92,961 cells (timed `make signoff` run, flow of 1e59749, scripts/design_figures.tcl) | outline kept |
| top outline | 5:2, channels at most 12 um | 827.0 x 328.0 um (2.52:1), channels of 11.95 um | met |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -17.8 ps after placement with the setup repair by sizing (sixth pass, 15686fd, runs/sixth_pass.rst; -87.2 ps on the fifth pass); routed, -18.2 ps at sign-off on the fifth pass (4 endpoints, clock-gate enables), hold +6.7 ps (flow of 9d7fb9d, runs/fifth_pass.rst) | met after placement; the routed clock-gate enables open |
| placed setup at SS, top | worst slack no worse than about -55 ps | fifth pass (RTL and flow of 307d8d4): -23.8 ps after placement on functional paths (`bus_out[524]`), -1,424.4 ps on a scan input path that the flow times at the functional period with the scan enable free; timed run -87.0 ps functional (runs/fifth_pass.rst) | met on functional paths; the routed top open |
| SLVT share | at most 25% of cells | final partition 3.9% of its 89,678 logic cells, final top 4.8% of its 61,435 (timed run; scripts/design_figures.tcl) | met |
| scan | chains by clock, flushed | 8 + 1 chains per partition, 4 + 1 of the top's own, restitched by clock leaf after the tree; SCAN FLUSH PASS on both final netlists of the timed run | met |
| clock trees | port registers within 5% of the period of the mean | partition 43.8 ps at SS, 41.9 ps TT, 39.9 ps FF, clock slew 35.4 ps (fifth pass sign-off); top 81.4 ps at SS (446 of 1,370 over) and 61.9 ps at TT, clock slew 174.6 ps at TT at 34 pins (timed run's sign-off) | partition met; top open |
| reset X check | no control output unknown after reset | RESET X FAIL on the tree-stage netlists: data bits unknown from four-state pessimism in the lane ALU, no valid or ready output unknown (doc/gate_checks.rst) | open |
| routing | no overflow before detailed routing, then clean | partition: 533 congested grid cells after the first global route, detailed routing clean (49 minutes, 12 threads, fifth pass); top: detailed routing clean after 15 iterations (66 minutes, 12 threads, timed run) | partition congestion open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF OPEN on the fifth pass (flow of 9d7fb9d): 23 checks pass; ir, slack and electrical open in signoff/pending (runs/fifth_pass_signoff_partition.txt) | open |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL on the timed run (flow of 1e59749): 21 checks pass, DRC and LVS clean; routing and lvs failed only on stale pending rows (removed), record on the third pass's recorded figures; ir, slack, clocks, electrical and levels open in signoff/pending (runs/make_signoff_signoff_top.txt) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.556% (its M6 pins ideal; fifth pass, M5 straps of 0.216 um over the register files); top 4.46% on VDD and 4.38% on VSS at the 55 um microbump sites (timed run); sign-off's IR script with only the partitions drawing reads the same 4.46%, and 1.30% with the partitions' M6 supply pins four times as conductive (runs/fifth_pass.rst) | open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | FLAT_TIMING FAIL on the timed run: setup -175.4 ps, hold -145.8 ps at SS and -130.0 ps at FF; the flat session times the partitions' port nets without their inner halves (the clock port's 135 um run to the first buffer: 13.8 ps flat, 67.0 ps in the views' session, at FF), so its figures bound nothing (runs/fifth_pass.rst) | open |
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
