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

The routed partition of the twelfth pass (runs/twelfth_pass.rst), drawn
from its `build/pim_partition/final.gds` by scripts/layout_picture_gds.py
(M2 to M7; the M6 supply straps dominate). The register-file columns stand
at the west and east edges of the upper half. The placed top of an earlier
pass is in doc/images/pim_top_place.png and the seventh pass's routed trial
top in doc/images/pim_top_final.png.

## State

The RTL was frozen at commit 83bf4bd; later RTL changes need a reason from a
report, a review or a failing test. Five have been made since: 8837cd5 and
307d8d4 in the top (the IOTA adders ahead of the dispatcher's second
broadcast stage, and the reduction network's own ALU), and three in the
partition: the operand queue's take select as four 16-bit registers
(3ea6e8c), the operand queues' entry data cleared in reset, because the reset
X check found bits of `pc_req_addr` and `pc_req_data` unknown after reset in
four-state gate simulation (6d111fc, runs/reset_x_fix.rst), and a `SCATTER`
whose mask is 0 pushing no elements, so that it makes no request, as the
interface document's section Order at a pseudo-channel requires (d543873).
The bench's `scatter_mask0` run, and the same steps at the end of `random`,
fail on the RTL before d543873 and pass on it (runs/scatter_mask0.rst). The
partition's synthesis has 77,291 cells.

The register file has a typical view only. Its slow and fast views are
generated from it by `scripts/regfile_views.py` with the median ratio of the
kit's LVT flops between corners (1.433 at SS, 0.740 at FF), and the
constraints derate the macro by 10% on its delays and upward on its setup
and hold; its read data is timed at 344 ps at SS (240 ps on the typical
view) and 145 ps early at FF (196 ps). All three sign-off configurations and
the flow read these views.

The twelfth pass (runs/twelfth_pass.rst, RTL d543873, flow of dc412f2)
starts from the eleventh pass's databases, which survived in `build/`: the
partition's stages up to its detailed route are the eleventh pass's (placement
-107.1 ps, tree -52.0 ps, global route -93.8 ps, detailed route ended after
iteration 40 with two shorts among the south-edge pins). Its ECO stage ran
again with three changes: threshold swaps that may take the hold repair's
delay cells, after the hold repair too; clock buffers moved to the centre of
their registers where those see over 62 ps of clock slew at SS; and the slew
buffers of 9d32a5a. It made 645 swaps, moved three writeback-queue clock
leaves by 25 to 31 um, added two slew buffers and 410 delay cells, and swapped
the delay cell behind the eleventh pass's -0.63 ps path to a buffer; its route
of 944 nets left two shorts at the south-edge pins after one round of routing
the violating nets again, which turned one short into two (sign-off's routing
check reads one of them).

Sign-off of that partition ends SIGNOFF FAIL with 23 checks passing
(runs/twelfth_pass_signoff_partition.txt). Clock slew (55.6 ps at TT, 0 of
14,316 pins over) and port skew (52.1 ps at SS against 55.6 ps) now pass, and
so do the eleventh pass's 10 slew pins and its -0.63 ps path; the clocks
check reads FAIL only on the pending row that had nothing left to excuse, now
removed. Open: setup -144.3 ps at SS at 2 endpoints and 2 slew pins over 320
ps, all on one new delay cell (`hold26233`, routed with 14.4 fF on its output)
on a register file's write data; hold -6.9 ps at FF on three shift links into
a writeback-queue entry whose upstream clock wire grew when a sibling leaf
moved; and one M3 short between `issue_data[112]` and `slide_out_data[18]`
(routing, lvs). The ECO stage judges its hold repair and its moves on the
routed database's parasitics, which those new and moved nets lack; the cure of
the short is in the floorplan (pins two tracks apart). IR drop 0.32% and
0.35%, DRC on the kit's deck, gatesim, mutants, bench and coverage pass; on
the project's own checks the scan chains flush, SLVT is 3.6% and the port
offset is 47.9 ps at SS.

The ECO revision was laid out on that base by `make eco-function`, which now
times the patched database on the base's extracted parasitics and repairs
setup on the new logic's fan-in and fan-out cones alone: 8 cells added, 23
resized, 7 moved, 85 nets routed again, and the layout netlist matched the
revision's synthesis on 30,943 endpoints by simulation. Its sign-off ends
SIGNOFF FAIL with 25 checks passing, frozen, goals and clocks among them
(runs/twelfth_pass_signoff_partition_eco.txt): setup -116.3 ps at 538
endpoints (-151.3 ps at 622 on the eleventh pass), the worst on the base's
`hold26233` path and the new logic's own paths at -89 ps and less, since the
repair saw the changed nets with their pins' loads only; the base's hold and
slew misses; and one M3 short at the same south-edge pins.

The top is the eleventh pass's up to its global route, on the partition's
abstract and tree-stage views (functional -12.2 ps after placement, -180.7 ps
after the tree, -130.1 ps and hold -85.7 ps at 849 endpoints after the global
route). Of its 1,912 congested grid cells at the last global route, 1,418 lie
between x = 400 and 500 um in the south strip, where the dispatcher meets the
buses to all eight partitions, and two thirds are horizontal. Its detailed
route on this pass (THREADS=11) read 89,797 violations after iteration 0 and
14,368 after iteration 7, at 14 to 25 minutes an iteration, and was stopped in
iteration 8, since it could not end within the stage's limit; the top has no
routed database, ECO stage or sign-off of d543873. A trial of the placer's
routability mode (not in the flow) halved the congested cells at the global
route (1,061 against 1,912) for 43 ps of setup (-172.9 ps against -130.1 ps). A first start of that route was killed by the
out-of-memory killer beside the partition's sign-off and two trial sessions
(runs/twelfth_pass.rst, Memory). Its last sign-off is the seventh pass's trial
top (runs/seventh_pass.rst), and flat timing last ran on that pair
(runs/flat_timing_join.rst).

Earlier passes and their findings are in runs/: the eleventh pass
(runs/eleventh_pass.rst) built both levels from an empty `build/` and took
the partition and its ECO revision through sign-off runs (SIGNOFF FAIL, setup
-0.63 ps and -151.3 ps); the eighth pass (runs/eighth_pass.rst) was the last layout on the
typical register-file view and a smaller outline; the ninth and tenth
passes moved the partition to its present outline (95.904 x 287.28 um) and
lane regions. The flow's estimates of signal wires use per-layer figures
fitted to the routed extraction (runs/wire_rc_calibration.rst). The
partition's abstract is written once from its grid stage with every routing
layer obstructed over the whole outline (runs/make_signoff_schedule.rst).

The return-priority ECO has its specification (doc/interface.rst), an
independent review of the specification and patch (thirteen findings,
doc/design_review.rst RP-1 to RP-13; eight fixed in the specification, no
RTL fault, five open questions for the customer and for integration), the
patch and `make eco-rtl`, the release model in both revisions, a directed
bench and bench rounds at three and four entries in both revisions, a
sign-off configuration (signoff/pim_partition_eco.toml) and a scripted ECO
stage (`make eco-function`).

The design ships in two revisions, which differ only in the return priority
threshold of every lane (four entries in the base revision, three in the ECO
revision; doc/interface.rst, section Return priority at a lane's banks).
`make eco-rtl` writes the ECO revision's RTL and bench to `build/eco`, and
`signoff/pim_partition_eco.toml` is its sign-off configuration. The bench's
`release` run fills a lane's return buffer to three and to four entries
against ALU operand reads and checks each revision's hold at the ports, and
`core_reset` and `ring_reset` each reset at such a burst. The ECO revision
measures 4.000 gather and 4.000 scatter elements and 256.0 ALU bits per
cycle, as the base revision does, and its transcripts differ from the base
revision's in `release`, `sameword` and `ring_reset`, by steps held at three
entries (doc/verification.rst).

Closed: the bench runs pass on both levels and every run's port transcript
equals the trial RTL's (`scripts/transcript.sh`: 13 of 13 runs on d543873
with the bench of 3128dcd, `random` and `scatter_mask0` recorded on the trial
RTL with the same mask-0 mend, runs/scatter_mask0.rst, and `sameword`
recorded on the trial RTL with that bench, whose `sameword` builds a word
from eight scatters of one byte each, runs/single_byte_masks.rst); coverage
is 100% of lines and branches at both levels; the mutation bars are met at
both levels (partition 29 of 30 and 18 of 20, top 29 of 30 and 17 of 20,
bench of 3128dcd) and in the ECO revision; the protocol models pass and each broken variant fails (`make
model`); the floorplan check in CI traces every scan chain against the chain
table of doc/scan.rst on the quick placement and fails on
`tests/cases/scan_broken_chain.tcl` (runs/scan_chain_check.rst); on the
twelfth pass's partition the scan chains flush, SLVT is 3.6%, the reset X
check and the netlist transcript (13 of 13 runs, bench of a22ffba) pass on
its final netlist with the top's tree-stage netlist, and the partition's lock, size,
structure, placement, design, crossings, grid, macros, parasitics, corners,
equiv, coverage, power, bench, rtl, exceptions, constrained, sdc, ir,
gatesim, drc, mutants and goals checks pass, with every item of clocks.
`.ci/run` passed on a clean clone of 9022047 in 879 s with `CI_CORES=5`,
with nothing else running (the next commit changes only this sentence).

Open, each in signoff/pending with its figure: the partition's setup miss
(-144.3 ps) and two slew pins on one delay cell of its ECO stage, its hold
miss (-6.9 ps) on three shift links, and its short at the south-edge pins,
whose cure is a floorplan with those pins two tracks apart; the ECO stage's
judging of its new and moved nets on the routed database's parasitics, which
they lack; the ECO revision's setup (-116.3 ps at 538 endpoints), hold, slew
and short; the top's floorplan at the middle of its south strip, its detailed
route, ECO stage and sign-off, with its setup, hold, clock slew and port
skew, slew pins, drop, and macros and LVS on the fixed abstract; flat timing,
and the reset X check and netlist transcript with a final top netlist; the
netlist transcript of the `sameword` run of the bench of 3128dcd, not yet run
on a netlist. Nothing is signed off.

Figures in this section come from the runs that each sentence names; this
README is at the commit that records them.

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
| trial transcript reproduced | every run, cycle for cycle | 13 of 13 runs match on the RTL of d543873 with the bench of 3128dcd (`random` and `scatter_mask0` recorded on the trial RTL with the same mask-0 mend, runs/scatter_mask0.rst; `sameword` recorded on the trial RTL with that bench, runs/single_byte_masks.rst); 12 of 12 on the RTL of 83bf4bd with the bench of fff2f14, and on both levels' tree-stage netlists of the first full pass (runs/first_full_pass.rst); NETLIST TRANSCRIPT PASS on the twelfth pass's final partition netlist with the top's tree-stage netlist (13 runs, bench of a22ffba; chain and release return to dependent request 7 cycles, limit 8, runs/twelfth_pass.rst) and on both levels' final netlists of the third pass (12 runs) | met on the RTL; on the final partition with the bench of a22ffba, not yet with the `sameword` of 3128dcd; a final top netlist of d543873 not yet made |
| coverage | 90% of lines and branches | 100% and 100% at both levels: partition 959 lines and 361 branches, top 1,291 and 501 on the RTL of 6d111fc (runs/reset_x_fix.rst); partition 957 and 359 in both revisions, top 1,289 and 499, with the bench of 5529109 on the RTL before 6d111fc | met |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 on 6d111fc, and in both revisions with the bench of 5529109 (RTL of 16b76a4) | met |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 on 6d111fc, and with the bench of 5529109 (RTL of 16b76a4) | met |
| partition cells | about 28,000 (plan) | 76,504 at `QUEUE_DEPTH` 4 (synthesis of 83bf4bd); 77,253 on 6d111fc; 77,291 on d543873 | estimate corrected to about 77,000 |
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd); 38,529 with the IOTA adders' per-partition registers and the reduction network's own ALU (synthesis of 307d8d4) | estimate corrected to about 39,000 plus port buffers |
| partition outline | 1:3, 50% | 95.904 x 287.28 um (die 27,551 um2, goal at most 27,600, the largest outline on the grids within it); 51.1% placed with scan flops and port buffers (13,809 of 27,036 um2), 56% after the global route (ninth pass, runs/ninth_pass.rst); 50% needs a core of 27,618 um2, which the goal does not leave | 51.1%, within the floorplan check's 48% to 52% |
| top outline | 5:2, channels at most 12 um | 872.208 x 345.28 um (2.53:1, 301,156 um2, goal at most 306,000), channels of 11.664 um; placed and taken through its tree stage and global route on the eleventh pass's partition views (runs/eleventh_pass.rst); 1,418 of its 1,912 congested grid cells lie at x = 400 to 500 um in the south strip; its detailed route read 14,368 violations after iteration 7 on the twelfth pass and was stopped (runs/twelfth_pass.rst) | open until routed |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -107.1 ps after placement (TNS -120,451 ps), -52.0 ps after the tree, -93.8 ps after the global route, -84.0 ps routed on the flow's extraction (eleventh pass, runs/eleventh_pass.rst); -0.05 ps after the ECO stage's threshold swaps and +10.0 ps after its post-hold swap, -144.3 ps at sign-off at 2 endpoints through one of its new delay cells (twelfth pass, runs/twelfth_pass.rst) | open at placement and at sign-off |
| placed setup at SS, top | worst slack no worse than about -55 ps | -4.0 ps after placement on functional paths (`bus_out[42]`) on a trial of the seventh pass's placement with the repair of eb83191, -67.2 ps without it; -33.8 ps on the sixth pass; the flow also times scan inputs at the functional period with the scan enable free (-497.6 ps there) | met on functional paths with eb83191; the routed top open |
| SLVT share | at most 25% of cells | final partition 3.6% of its logic cells (3,218, twelfth pass, scripts/design_figures.tcl); final top 4.8% of its 61,435 (timed run of 1e59749) | met on the partition |
| scan | chains by clock, flushed | 8 + 1 chains per partition (1,774 x7, 1,773 and 115 flops), 4 + 1 of the top's own (2,132, 2,131 x3 and 83), restitched by clock leaf after the tree and held to doc/scan.rst by the floorplan check in CI (runs/scan_chain_check.rst); SCAN FLUSH PASS on the twelfth pass's final partition netlist (all nine chains); the top's last flush is the timed run's | met on the partition |
| clock trees | port registers within 5% of the period of the mean | partition: port skew 52.1 ps at SS against 55.6 ps and clock slew 55.6 ps at TT against 60 ps at sign-off on the twelfth pass (port offset 47.9 ps at SS, 43.3 ps at FF by scripts/clock_figures.tcl, runs/twelfth_pass.rst); top: 132.3 ps at SS and clock slew 140.9 ps at 87 pins (seventh pass trial top's sign-off) | met on the partition; the top open |
| reset X check | no control output unknown after reset | RESET X PASS on the twelfth pass's final partition netlist with the top's tree-stage netlist (runs/twelfth_pass.rst); RESET X PASS on the synthesized, placed and tree-stage partition of 6d111fc with the seventh pass's trial top (runs/reset_x_fix.rst); RESET X FAIL on every netlist of the RTL from 83bf4bd to 3ea6e8c that it ran on, from four-state pessimism in the lane ALU; a final top netlist not yet made | met on the final partition |
| routing | no overflow before detailed routing, then clean | partition: 520 congested grid cells at the first global route and 602 at the last on the eleventh pass, nearly all on M3 and M5; its detailed route ended after iteration 40 with 2 shorts among the south-edge pins (runs/eleventh_pass.rst), and the twelfth pass's ECO stage left one M3 short there at sign-off (runs/twelfth_pass.rst); top: 1,401 to 1,912 congested cells, detailed route stopped at 14,368 violations after iteration 7 on the twelfth pass, 1,001 to 1,061 congested cells on a trial of the placer's routability mode; seventh pass trial top routed clean | open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF FAIL on the twelfth pass (RTL d543873, flow of dc412f2): 23 checks pass and every item of clocks; setup -144.3 ps at 2 endpoints and hold -6.9 ps at 3, 2 slew pins (electrical), one M3 short (routing, lvs) (runs/twelfth_pass_signoff_partition.txt); ECO revision SIGNOFF FAIL, 25 pass, setup -116.3 ps at 538 endpoints (runs/twelfth_pass_signoff_partition_eco.txt) | open |
| sign-off of the top | SIGNOFF PASS | not run on the eleventh or twelfth pass (no routed top of d543873); seventh pass trial top: setup -96.3 ps at SS, hold -0.13 ps at FF, 33 slew pins, 5 shorts into the partitions (runs/seventh_pass.rst); last complete run: SIGNOFF FAIL on the timed run (flow of 1e59749), 21 checks pass (runs/make_signoff_signoff_top.txt) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.32% on VDD and 0.35% on VSS (twelfth pass sign-off); top 1.96% on VDD and 2.95% on VSS on the seventh pass's trial top (runs/seventh_pass.rst) | partition met; top open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | seventh pass trial pair (func): setup -459.6 ps at SS from a 499 um unbuffered top wire into `u_part0` (the join is correct, runs/flat_timing_join.rst), 670 joined partition pins over the slew limit at SS; hold -26.6 ps at FF and -97.2 ps on ring_clk, both port paths | open |
| `make signoff` time | noted | 6 h 52 min 50 s wall clock from a clean clone of 1e59749 at 12 threads, exit 0 (runs/make_signoff.rst); on the eleventh pass the target reached the partition's tree-stage views in 28 min and its routed database in 2 h 07 min, and was stopped when the top's detailed route and the partition's ECO stage met the machine's memory together (runs/eleventh_pass.rst); the target in steps, with the top started on the partition's tree-stage views and the fixed abstract, is estimated at about 6 h 05 min with the top's sign-off whole (5 h 06 min with it split, which gives no verdict) and has not yet run (runs/make_signoff_schedule.rst) | noted |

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
| `make views LEVEL=pim_partition` | the partition's abstract (from its grid stage) and its Liberty view for each corner |
| `make abstract-access` | global route and pin access of one partition placed from its abstract, and the same with buried pins, which must fail |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, and the own checks, in the steps of runs/make_signoff_schedule.rst; times in `build/signoff/times.txt` |
| `make flat-stitch-cases` | the join of both levels' parasitics on hand-written nets, a converted partition and a floating load pin (part of `make ci`) |
| `make own-checks` | scan flush, clock and design figures, reset X check, netlist transcript (`own-checks-layout`), then flat timing (`flat-timing`) |
| `make early` | `signoff run --early` on the placed partition and the top's netlist |
| `scripts/transcript.sh` | compares every bench run's port transcript with the trial RTL's |
| `make eco-rtl` | the ECO revision: `eco/return_priority.patch` and `eco/return_priority_bench.patch` applied to copies of `rtl/` and `tb/` in `build/eco`, failing unless they apply exactly |
| `make eco-signoff` | `make eco-rtl`, then `signoff run signoff/pim_partition_eco.toml --only lock,design,bench,coverage,mutants` |
| `make eco-function` | the ECO revision's layout: the patched RTL synthesized and its changed logic copied into the base's routed partition (doc/flow.rst, Functional ECO) |
| `make handoff` | both revisions' databases, GDS, partition abstract and views, netlists, sign-off parasitics, SDC and the ECO's script and patches in `build/handoff/REVISION/LEVEL`, failing with every missing input named (doc/integration.rst) |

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
