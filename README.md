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

![placed top: eight partitions in a row over the south strip](doc/images/pim_top_place.png)

The placed top (`make pictures`, from the top placement of the flow's run
recorded in runs/top_pin_alignment.rst). The placed partition is in
doc/images/pim_partition_place.png.

## State

This is the trial netlist: the specification, the protocol models, the whole
RTL at full size with its testbench, the constraints, the sign-off
configuration and both levels taken through placement. Nothing is signed off.
Scan insertion, clock trees, routing, GDS and the sign-off runs past the
sources' checks are not built yet.

Closed at commit 26387ab: the twelve bench runs pass on the RTL (`signoff
run --only lock,design,bench` on both levels), every run's port transcript
equals the trial RTL's (tag `trial-rtl`, `scripts/transcript.sh`), the
protocol models pass and each of their broken variants fails as it should
(`make model`), and both levels place legally.

Open, each with its figure in signoff/pending and below: placed setup
timing at both levels, the cell counts against the plan's estimates, and
everything that follows placement.

## Targets and results

Figures come from commit 26387ab unless a row says otherwise. Commit
a85854f changed the RTL again, cycle-exact (all twelve transcripts match),
and has not been synthesized or placed yet. Bench figures
are from `signoff run signoff/pim_top.toml --only lock,design,bench`; flow
figures from the runs in runs/table.csv.

| target | required | measured | state |
|---|---|---|---|
| gather elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments) | met |
| scatter elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments) | met |
| ALU bits per cycle per partition | at least 256 | 256.0 (workload run) | met |
| random-index gather rate | reported | 1.533 elements per cycle | reported |
| gather rate at a latency of 48 | reported | 4.000 (latency48 run) | reported |
| return to dependent read data | at most 4 cycles | 2 cycles inside the partition (partition unit bench); 7 cycles from return to the dependent request at the ports, limit 8 (chain and release runs) | met |
| bus latency | exactly 2 cycles | 2, checked every cycle of every bench run | met |
| trial transcript reproduced | every run, cycle for cycle | 12 of 12 runs match at a85854f with the bench of fee03ba | met |
| partition cells | about 28,000 (plan) | 68,658 at `QUEUE_DEPTH` 4 (synthesis); 60,519 to 69,208 over depths 4 to 12 at the first synthesis | estimate corrected to about 69,000 |
| top cells of its own | about 16,000 (plan) | 32,945 (synthesis, port buffers excluded) | estimate corrected to about 33,000 plus port buffers |
| placed cells in all | about 240,000 | about 590,000 by the two counts above | estimate corrected |
| partition outline | 1:3, 50% | 90 x 270 um, 47.7% after synthesis, 49% placed | met |
| top outline | 5:2, channels at most 12 um | 827.0 x 328.0 um (2.52:1), channels of 11.95 um | met |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -286 ps before setup repair (runs/port_buffers_at_pins.rst, RTL of 26387ab) | open |
| placed setup at SS, top | worst slack no worse than about -55 ps | -164 ps, all at the partitions' pc_req_ready pins; -79 ps in the top's own logic (runs/port_buffers_at_pins.rst) | open |
| SLVT share | at most 25% of cells | 0% at placement (SLVT is released only after the clock tree) | met so far |
| mutants, partition | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 (RTL of 26387ab, bench of fee03ba) | met |
| mutants, top | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 (RTL of 26387ab, bench of fee03ba) | met |
| hold at FF, static IR drop, DRC, LVS, coverage, scan flush, flat timing | as the requirements | not run | not built |

The partition and the top are larger than the plan estimated, with every
unit at the size that its function needs. The bank queues (with the row
scoreboard of 16 banks per pseudo-channel), the address generator, the lanes'
queues and the writeback queues hold most of the partition's 13,918 flops.
`QUEUE_DEPTH` is 4, the depth nearest the planned count
(runs/partition_first_synthesis.rst).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: everything `.ci/run` checks (about 20 minutes) |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the two Murphi protocol models (outside CI, needs the Debian package `rumur`) |
| `make place LEVEL=pim_partition` | synthesis, floorplan, power grid and placement of one level |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `scripts/transcript.sh` | compares every bench run's port transcript with the trial RTL's |

`build/` is a scratch folder and may be a link to a larger disk. Every result
is rebuilt from the committed files by `make`.

Sign-off is the installed `signoff` command, configured in `signoff/`. The
project needs it, Yosys (with `read_slang`), OpenROAD, Verilator and the ASAP7
platform of OpenROAD-flow-scripts as installed on the machine.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, commands, the pseudo-channel contract, the ring and resets
- `doc/partition.rst`, `doc/request_path.rst`, `doc/top.rst`: the units
- `doc/model.rst`: the protocol models and what they found
- `doc/verification.rst`: the testbench and its runs
- `doc/flow.rst`: floorplan, grid, constraints and the flow
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and records
