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

![routed partition: M5 and M6 wiring over the filled rows, register-file columns at the west and east edges](doc/images/pim_partition_final.png)

The routed partition of the seventh pass (runs/seventh_pass.rst), drawn
from its `build/pim_partition/final.gds` by scripts/layout_picture_gds.py
(M2 to M7; the M6 supply straps at a 2.7 um pitch dominate). The routed trial top
of the seventh pass with its eight partitions, the M7 straps that join them
and the south strip's logic is in doc/images/pim_top_final.png (same
script, that run's top GDS); the placed
top is in doc/images/pim_top_place.png, and both levels after global routing
in the first full pass in doc/images/pim_partition_grt.png and
doc/images/pim_top_grt.png.

## State

The RTL was frozen at commit 83bf4bd (tag `rtl-freeze`); later RTL changes
need a reason from a report, a review or a failing test. Three have been made
since: 8837cd5 and 307d8d4 in the top (the IOTA adders ahead of the
dispatcher's second broadcast stage, and the reduction network's own ALU),
and 3ea6e8c in the partition, where the operand queue's take select is four
registers of 16 bits each in place of one that drove 64 select bits through
three buffers (the worst placed path, -87.2 ps). On 3ea6e8c both levels'
bench (16 of 16), coverage and mutants pass, and the transcript comparison
with the trial RTL matches every run cycle for cycle.

The seventh pass (runs/seventh_pass.rst) built the partition from a clean
clone of a360f9b with `make signoff THREADS=10`: placement -17.8 ps at SS,
detailed route clean in 53 minutes, 64% utilization. Its sign-off is
SIGNOFF FAIL with 22 checks passing. DRC now passes (register-file via pads
of 0.120 um), and no pin is over the slew limit (53 on the sixth pass,
before the global route's repair took a 40% margin). Open: setup -1.8 ps at
SS at one endpoint (`slide_in_valid` into the slide port's clock gate), a
drop of 0.608% against 0.5% beside the west register-file column, and 62.4
ps of clock slew at `slide_vd[0]`; hold is +1.4 ps at FF. Three flow
changes for the next pass came from this run, each tried on its stage but
not yet through a routed pass: M5 strap pairs beside the register files'
halos (OpenROAD's static analysis: 6.75 to 2.90 mV at the drop's site),
registers moved off the tree's branch nets (d76b43c), and a second hold
repair at the end of the global route (hold +14.99 ps there against +1.7
ps, d332527).

The top's clock was the cause of its fifth-pass hold and setup misses, and
its tree stage now balances the trunk on clock wires calibrated to the
extraction, with the balance redone on the extracted top in the ECO stage
(2ab91b1). On this pass the top ran from the partition's tree-stage views in
a scratch tree, beside the partition's route, and took the partition's
final views before its ECO stage. Its detailed route ended clean after 88
minutes, 14 grid cells congested on the global route. On the flow's
extraction the ECO stage read the top's registers 1,262.4 ps and the
partitions' 1,301.3 ps at SS and took two delay cells out of the
partitions' line. Setup reads -96.0 ps at the `cmd_ready` output after the
threshold swaps: the dispatcher's leaves of the top's tree arrive late, on
upper tree nets of up to 132 um. On sign-off's SS parasitics of the routed
top the partitions' registers are 21.0 ps after the top's (188 ps apart on
the fifth pass), and the port registers reach 132.5 ps from the mean, set by
`core_reset_n` at the west edge (scripts/clock_figures.tcl, whose level
offset now takes the partition's latency from its views, 3ec0ab4). The top's placed functional slack read
-67.2 ps on this run (`core_reset_n` into the dispatcher) against -33.8 ps
on the sixth pass; the placement stage now ends with a setup repair at the
top too, which took it to -4.0 ps on a trial of this run's placement
(eb83191). The sign-off of this
trial top is SIGNOFF FAIL with 19 checks passing (drop 1.96% and 2.95%
against 1.5%, from 4.46%; port skew 132.3 ps at `core_reset_n`; clock
slew 140.9 ps at 87 pins; routing clean); its timing checks read setup -96.3 ps at SS (from `core_reset_n`, whose path the placement
repair addresses) and hold -0.13 ps at FF (-125.9 ps on the fifth pass),
33 slew pins, DRC clean in the windows drawn (M4.W.3 gone), and 5 shorts
into the partitions from routing against the
tree-stage abstract, which stops 0.5 um short of the final one's edges.
Flat timing of the pair reads hold -26.6 ps at FF inside two partitions
and -97.2 ps into the ring master; its worst setup path crosses a joined
port net whose 1.2 ns delay is not yet explained.

Flat timing now joins each port net's two halves from both levels' SPEF
(scripts/flat_spef_stitch.py) and fails on a partially annotated driver; on
the fifth pass's parasitics the partially annotated drivers went from 8,484
to 0. `make ci` passed on a clean clone of d332527 in 821 s. Nothing is
signed off.

The design ships in two revisions, which differ only in the return priority
threshold of every lane (four entries in the base revision, three in the ECO
revision; doc/interface.rst, section Return priority at a lane's banks).
`make eco-rtl` writes the ECO revision's RTL and bench to `build/eco`, and
`signoff/pim_partition_eco.toml` is its sign-off configuration. The bench's `release` run now
fills a lane's return buffer to three and to four entries against ALU
operand reads and checks each revision's hold at the ports, and `core_reset`
and `ring_reset` each reset at such a burst; each new check has failed once
on a wrong design or bench. With the bench of 5529109 the ECO revision
passes design, bench (16 of 16) and coverage (957 lines, 359 branches) in
the partition's sign-off groups, and mutants 29 of 30 and 18 of 20, as the
base revision does. Its workload run measures 4.000 gather and
4.000 scatter elements and 256.0 ALU bits per cycle, as the base revision
does. Its transcripts differ from the base revision's in `release`,
`sameword` and `ring_reset`, by steps held at three entries
(doc/verification.rst). Its netlist and layout are not yet made.

Closed: the twelve bench runs pass on both levels and every run's port
transcript equals the trial RTL's (tag `trial-rtl`, `scripts/transcript.sh`);
coverage is 100% of lines and branches at both levels; the mutation bars are
met at both levels; the protocol models pass and each broken variant fails
(`make model`); the scan chains flush and the final netlists' transcripts
match on the timed run; placed timing at both levels (at the top with the
placement repair of eb83191, on a trial); the partition's design, bench,
coverage, mutants, size, structure, equiv, rtl, gatesim, crossings,
placement, grid, macros, parasitics, corners, power, drc, lvs, electrical,
constrained, sdc, exceptions and routing checks.

Open, each in signoff/pending with its figure: the partition's setup at the
slide port's clock gate, its drop and its clock slew at one pin (fixes in
the flow, not yet routed); the partition's first global route leaves 537
grid cells congested; the top's sign-off (setup, hold, clock slew and port
skew, slew pins, drop, shorts of the fifth pass); flat timing on a signed-off pair of levels;
the reset X check on four-state pessimism in the lane ALU
(doc/gate_checks.rst).

Figures in this section come from the seventh pass unless another run is
named; this README is at the commit that records them.

## Targets and results

Bench figures are from `signoff run signoff/pim_top.toml --only
lock,design,bench` on the RTL of 83bf4bd; flow figures from the runs in
runs/table.csv, each naming its commit.

| target | required | measured | state |
|---|---|---|---|
| gather elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments), both revisions, bench of 5529109 | met |
| scatter elements per cycle per partition | at least 4 | 4.000 (workload run, all four alignments), both revisions, bench of 5529109 | met |
| ALU bits per cycle per partition | at least 256 | 256.0 (workload run), both revisions, bench of 5529109 | met |
| random-index gather rate | reported | 1.533 elements per cycle | reported |
| gather rate at a latency of 48 | reported | 4.000 (latency48 run) | reported |
| return to dependent read data | at most 4 cycles | 2 cycles inside the partition (partition unit bench); 7 cycles from return to the dependent request at the ports, limit 8 (chain and release runs, on the RTL and on both levels' final netlists) | met |
| bus latency | exactly 2 cycles | 2, checked every cycle of every bench run | met |
| trial transcript reproduced | every run, cycle for cycle | 12 of 12 runs match on the RTL of 16b76a4 with the bench of 5529109 (release, core_reset and ring_reset recorded again on the trial RTL); 12 of 12 on the RTL of 83bf4bd with the bench of fff2f14, and on both levels' tree-stage netlists of the first full pass (runs/first_full_pass.rst); NETLIST TRANSCRIPT PASS on both levels' final netlists of the third pass (12 runs; chain and release return to dependent request 7 cycles, limit 8) | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels (partition 957 lines, 359 branches, both revisions, bench of 5529109; top 1,289 and 499, base revision) | met |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, both revisions (RTL of 16b76a4, bench of 5529109) | met |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 (RTL of 16b76a4, bench of 5529109) | met |
| partition cells | about 28,000 (plan) | 76,504 at `QUEUE_DEPTH` 4 (synthesis of 83bf4bd); 76,313 on 3ea6e8c | estimate corrected to about 77,000 |
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd); 38,529 with the IOTA adders' per-partition registers and the reduction network's own ALU (synthesis of 307d8d4) | estimate corrected to about 39,000 plus port buffers |
| partition outline | 1:3, 50% | 90 x 270 um, 56% placed with scan flops, 63.2% routed with 92,961 cells (timed `make signoff` run, flow of 1e59749, scripts/design_figures.tcl) | outline kept |
| top outline | 5:2, channels at most 12 um | 827.0 x 328.0 um (2.52:1), channels of 11.95 um | met |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -17.8 ps after placement with the setup repair by sizing (sixth and seventh passes; -87.2 ps on the fifth pass); routed, -1.8 ps at sign-off on the seventh pass (+2.4 ps on the sixth) | met after placement |
| placed setup at SS, top | worst slack no worse than about -55 ps | -4.0 ps after placement on functional paths (`bus_out[42]`) on a trial of the seventh pass's placement with the repair of eb83191, -67.2 ps without it; -33.8 ps on the sixth pass; the flow also times scan inputs at the functional period with the scan enable free (-497.6 ps there) | met on functional paths with eb83191; the routed top open |
| SLVT share | at most 25% of cells | final partition 3.9% of its 89,678 logic cells, final top 4.8% of its 61,435 (timed run; scripts/design_figures.tcl) | met |
| scan | chains by clock, flushed | 8 + 1 chains per partition, 4 + 1 of the top's own, restitched by clock leaf after the tree; SCAN FLUSH PASS on both final netlists of the timed run | met |
| clock trees | port registers within 5% of the period of the mean | partition: port skew 44.8 ps, clock slew 62.4 ps at one pin at TT (seventh pass sign-off); top 64.0 ps at SS (276 of 1,370 over), clock slew 154.8 ps at TT at 57 pins (fifth pass sign-off) | open |
| reset X check | no control output unknown after reset | RESET X FAIL on the tree-stage netlists: data bits unknown from four-state pessimism in the lane ALU, no valid or ready output unknown (doc/gate_checks.rst) | open |
| routing | no overflow before detailed routing, then clean | partition: 537 congested grid cells after the first global route, detailed routing clean (53 minutes, 10 threads, seventh pass); top: 14 congested cells and detailed routing clean after 88 minutes at 8 threads (seventh pass trial top); 3 M3 shorts left at the 40th iteration on the fifth pass | open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF FAIL on the seventh pass (flow of a360f9b): 22 checks pass, DRC clean, no slew pin; setup -1.8 ps at one endpoint, hold +1.4 ps; clocks (62.4 ps of clock slew at one pin) and ir (0.608%) open (runs/seventh_pass_signoff_partition.txt) | open |
| sign-off of the top | SIGNOFF PASS | seventh pass trial top (partition's tree-stage views, final views from its ECO stage), checks finished at this commit: setup -96.3 ps at SS, hold -0.13 ps at FF, 33 slew pins, 5 shorts into the partitions (runs/seventh_pass.rst); last complete run: SIGNOFF FAIL on the timed run (flow of 1e59749), 21 checks pass (runs/make_signoff_signoff_top.txt) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.608% on VDD (seventh pass; 0.610% on the sixth), at the west register-file column, whose nearest M5 pair stood 4 um from its halo (moved in d76b43c); top 4.46% on VDD and 4.38% on VSS at the 55 um microbump sites (timed run and fifth pass); sign-off's IR script with only the partitions drawing read 1.30% with M6 pins of the sixth pass's conductance (runs/fifth_pass.rst), not yet run on a top with them | open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | seventh pass trial pair (func): hold -26.6 ps at FF inside two partitions and -97.2 ps on ring_clk into the ring master, setup -67.7 ps at FF and -459.6 ps at SS on a joined port net not yet explained (runs/seventh_pass.rst) | open |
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
| `make eco-rtl` | the ECO revision: `eco/return_priority.patch` and `eco/return_priority_bench.patch` applied to copies of `rtl/` and `tb/` in `build/eco`, failing unless they apply exactly |
| `make eco-signoff` | `make eco-rtl`, then `signoff run signoff/pim_partition_eco.toml --only lock,design,bench,coverage,mutants` |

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
