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

The routed partition of the eighth pass at the new outline
(runs/eighth_pass.rst), drawn from its `build/pim_partition/final.gds` by
scripts/layout_picture_gds.py (M2 to M7; the M6 supply straps at a 2.7 um
pitch dominate). The signal wiring fills the upper half, beside the
register-file columns, and thins out in the lower half, since global
placement packs the cells to its 60% density target. The routed trial top
of the seventh pass with its eight partitions, the M7 straps that join them
and the south strip's logic is in doc/images/pim_top_final.png (same
script, that run's top GDS); the placed
top is in doc/images/pim_top_place.png, and both levels after global routing
in the first full pass in doc/images/pim_partition_grt.png and
doc/images/pim_top_grt.png.

## State

The RTL was frozen at commit 83bf4bd; later RTL changes
need a reason from a report, a review or a failing test. Five have been made
since: 8837cd5 and 307d8d4 in the top (the IOTA adders ahead of the
dispatcher's second broadcast stage, and the reduction network's own ALU),
and three in the partition. In 3ea6e8c the operand queue's take select is four
registers of 16 bits each in place of one that drove 64 select bits through
three buffers (the worst placed path, -87.2 ps). In 6d111fc the operand
queues' entry data is cleared in reset, because the reset X check failed with
bits of `pc_req_addr` and `pc_req_data` unknown at core cycles 248 and 249,
traced to unwritten first-operand entries that made bit 21 of the first IOTA
results unknown in four-state gate simulation (runs/reset_x_fix.rst). The
partition's synthesis grows from 76,313 to 77,253 cells. On 6d111fc both
levels' bench (16 of 16), coverage and mutants pass, the transcript
comparison with the trial RTL matches every run cycle for cycle, and the
reset X check passes on the synthesized, placed and tree-stage partition
with the seventh pass's trial top. The reset costs the entry write path
20 ps at the tree stage (worst -23.1 ps there). In d543873 a `SCATTER`
whose mask is 0 pushes no elements, so it makes no request, as the interface
document's section Order at a pseudo-channel requires; before it every
partition presented 16 writes with mask 0 for such a command. The bench's
`scatter_mask0` run, and the same steps at the end of `random`, fail on the
RTL before it and pass on it (runs/scatter_mask0.rst); the partition's
synthesis has 77,291 cells.

The register file has a typical view only. Its slow and fast views are now
generated from it by `scripts/regfile_views.py` with the median ratio of the
kit's LVT flops between corners (1.433 at SS, 0.740 at FF), and the
constraints derate the macro by 10% on its delays and upward on its setup
and hold. Its read data is timed at 344 ps at SS (240 ps before) and 145 ps
early at FF (196 ps); all three sign-off configurations and the flow read
the views. The partition is not signed off on them.

The tenth pass (runs/tenth_pass.rst, RTL d543873, flow of a643e0e with
837b616) holds each lane's read side (return buffer, bank arbiters, operand
queues and the cells feeding them) in a region beside its own two banks,
with the release box between the lane regions and the request box under the
columns. It reads -107.1 ps after placement (-115.3 ps on the ninth pass's
floorplan with the same RTL and views), -52.0 ps after the tree (TNS
-11,879 ps, port offset 50.9 ps against the limit of 55.6 ps) and -138.4 ps
after the global route (TNS -9,018 ps at 611 endpoints), with 303 congested
grid cells at the first route. The global route's worst paths run from
`pc_req_ready` at the north edge to the bank queues' open-row clock gates
130 to 175 um south. A new route of that database read -44.9 ps, so the
global-route stage now routes the partition again from the start after each
repair (9965b90); on the same tree stage it then ends at -93.8 ps (TNS
-25,431 ps, the ALU's paths into the reduction port) with 452 to 602
congested cells per route. With neither form near timing or free of
overflow, the detailed route was not started. Two trials that
moved the request box between the lane regions, and one with whole lanes in
their regions, failed detailed placement for lack of free rows beside the
lanes. The top was placed and taken through its tree stage and global route at
its new outline on this pass's views (functional -12.2 ps after placement,
-180.7 ps after the tree at the result gate's enable, -112.6 ps and hold
-85.2 ps after the global route with 1,885 congested cells). Nothing of this pass is
signed off.

The ninth pass (runs/ninth_pass.rst, flow of 256012a, RTL 6d111fc) was the
first on the calibrated wire figures and the reset fix, and it was not signed
off. Its placement filled 13,847 um2, 52.1% of the eighth pass's core, so
the partition is now the largest outline on its grids within the
specification's die-area goal of 27,600 um2: 95.904 um by 287.28 um
(27,551 um2), placed at 51.1% (13,809 of 27,036 um2, floorplan check
passes). The goal leaves no core for exactly 50% at this size. The top
follows at 872.208 um by 345.28 um (not yet built). On the calibrated
estimate the partition reads -109.5 ps after placement, -76.3 ps after the
tree and -130.1 ps after the global route (TNS -33,778 ps), where the
eighth pass's kit figures read -24.5, -5.4 and -46.3 ps and its extraction
-84.5 ps after the detailed route. The worst path carries a register file's
operand about 170 um from lane 0's banks at the top of the west column to
its operand queue, since every lane's datapath sits 100 um or more south of
its banks. The first global route left 170 congested grid cells (114 after
the stage's repairs) under the register-file columns' south ends, and the
detailed route, started with them to measure the estimate, was stopped
after its second iteration at 7,648 violations because it could not end with
a sign-off within the session. A clock buffer that drives only leaf buffers
now moves to the centre of its loads (port offset 73.1 ps at the tree
stage, 97.3 ps on the eighth pass's), the shift links' hold margin is 8 ps
(1,392 tree-stage hold cells), and the ECO stage repairs hold alone on the
routed database: on a copy of the eighth pass's routed partition it added
660 delay cells, routed 1,320 nets again clean, and took hold at FF from
-12.56 to +2.71 ps on the flow's extraction, for 6.4 ps of setup on one
bank-queue path (-22.4 ps; sign-off not run on it). Trials with the placer's routability mode
and larger regions (796 congested cells), with tree moves at every level
(halves 40 ps apart) and with the register-file columns 44 um lower
(-182.1 ps at placement) were dropped. The floorplan of lanes against their
banks is the next step.

The eighth pass (runs/eighth_pass.rst, flow of 10910da, RTL before 6d111fc,
kit wire figures, outline 95.04 x 285.12 um) is the last layout that went
through sign-off.
It placed the partition at 50.6%. Its tree
stage needed 731 hold cells where the seventh pass's needed 6,927, because
the hold repair now holds the shift links out of its 15 ps margin and
repairs them to 3 ps (`flow/hold.tcl`); 5,468 of the old cells had driven a
scan input. With the enable logic of the slide port's clock gate placed at
the gate and its other loads buffered (e92b36b), that gate reads +54.6 ps
at the tree stage, where the seventh pass's sign-off read -1.8 ps. Its
first global route left 54 grid cells over capacity by one track, against
537 on the seventh pass, along the request region's south edge; setup reads
-46.3 ps and hold +3.0 ps at the end of the stage. The detailed route ended
with no violation after 11 iterations (1 h 08 min at 8 threads, peak 31.6
GB; the first attempt was killed by the kernel's out-of-memory killer at
22.9 GB while other runs held 20 GB), and the flow's extraction reads -84.5
ps before the threshold swaps. Its sign-off (runs/eighth_pass.rst) ends
SIGNOFF FAIL with 24 checks passing: the drop is 0.29% (0.608% on the
seventh pass) and no clock pin is over the slew limit, both fixes of the
seventh pass now shown routed; DRC, LVS, routing and electrical pass. Open:
setup -15.9 ps at the slide port's gate in this run's unbuffered form of
the enable placement, hold -12.3 ps at 16 shift links that the 3 ps margin
left short after the route, port skew 81.5 ps at the bank queues' `hit`
registers, and `record`, whose figures are still the old outline's.

The flow's estimates of signal wires now use per-layer figures fitted to
the routed extraction (flow/rc_calibration.tcl, runs/wire_rc_calibration.rst):
on the seventh pass's partition the global route's error on its 300 worst
endpoints falls from -46.1 to -18.2 ps and the placement's mean error from
-50.1 to +6.9 ps. The ninth pass uses them from placement on; no pass with
them has been routed to the end.

The partition's abstract is written once from its grid stage, with every
routing layer obstructed over the whole outline, so the tree-stage and final
abstracts are identical (the 5 shorts of the seventh pass's trial top came
from a tree-stage abstract that stopped 0.5 um short); `make signoff` starts
the top on the partition's tree-stage timing views beside the partition's
route and gives the top its final views before its ECO stage, with a lock
that keeps the two detailed routes apart (runs/make_signoff_schedule.rst,
about 6 h 05 min estimated with the top's sign-off whole, not yet run).

The top has been placed and taken through its tree stage at the eighth
pass's outline (partitions of 95.04 x 285.12 um, top 865.296 x 343.12 um),
with that partition abstract and the eighth pass's final views, before the
ninth pass enlarged the partition; it has not been built at the ninth pass's
outline.
The scan inputs' wires are buffered at placement (scan setup from -1,077.7 to
+3.6 ps, runs/top_scan_inputs.rst); the dispatcher's result clock gate gains
11.9 ps from its enable path placed at the gate and stays the worst
functional path at -141.3 ps, behind a hold buffer on `res_ready`
(runs/top_result_gate.rst). A wider M5 and M6 grid in the strips and channels
brings the solver's drop estimate at the tree stage from 2.10% to 1.07% on
VDD and from 2.20% to 1.16% on VSS outside the partitions, at the cost of
1,666 congested grid cells at the first global route against 174
(runs/top_power_grid.rst). The views used carry no slew limit on the
partitions' pins, and 630 of them are over 320 ps at the tree stage
(runs/top_partition_pin_slew.rst). No global route of the top finished at
this outline. `make power-sources` at the ninth pass's outline writes the
same feed points as at the eighth's.

At the top, the core reset's synchronizer is placed at the centre of its
fan-out beside the dispatcher and the synchronized reset reaches the eight
partitions through a balanced tree; leaf drivers stand beside their
registers. On trial placements and tree stages with the seventh pass's
partition views (runs/top_reset_and_leaves.rst) the `core_clk` port offset
fell from 125.0 to 29.8 ps, the clock slew pins from 62 to 1, and the worst
path from `core_reset_n` from -43.9 to +157.7 ps; the tree stage's worst
functional path is a clock gate's enable in the dispatcher (-138.8 ps), and
the level offset (20.4 ps against 5 ps) still fails. Every stage reports
functional and scan paths apart; both stay judged at the functional
period, as sign-off's functional mode judges them.

Flat timing of the seventh pass's pair read setup -459.6 ps at SS on
`issue_data[63]` into `u_part0`. The join of the two levels' parasitics is
correct there: the top's buffer drives four partition pins over a 499 um
unbuffered wire, and the partition's hold buffer behind the pin sees 1,775
ps of slew (runs/flat_timing_join.rst). At SS 670 partition pins on joined
nets are over the 320 ps slew limit, which the partition's view did not
carry; the views now carry it (2fb5640) and flat timing fails on such pins.
The flat hold misses are port paths, timed against a port reference that
counts the partitions' registers and a view without on-chip variation.

The return-priority ECO has its specification (doc/interface.rst), an
independent review of the specification and patch (thirteen findings,
doc/design_review.rst RP-1 to RP-13; eight fixed in the specification, no
RTL fault, five open questions for the customer and for integration), the
patch and `make eco-rtl`, the release model in both revisions, a directed
bench and bench rounds at three and four entries in both revisions, a
sign-off configuration (signoff/pim_partition_eco.toml) and a scripted ECO
stage (`make eco-function`). On a copy of the eighth pass's routed
partition the stage ran to GDS: 8 cells added, none moved, 27 nets routed
again clean in four iterations (27 minutes, 31.9 GB), and the ECO netlist
matched the ECO synthesis on 30,943 endpoints by simulation
(runs/eco_function_trial.rst). Nothing of the ECO revision is signed off,
and its final run waits for a signed-off base.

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
(doc/verification.rst). Its netlist and layout exist only as the trial above.

Closed: the bench runs pass on both levels and every run's port transcript
equals the trial RTL's (the RTL of 27d5d73, `scripts/transcript.sh`); coverage
is 100% of lines and branches at both levels; the mutation bars are met at
both levels; the protocol models pass and each broken variant fails (`make
model`); the scan chains flush and the final netlists' transcripts match on
the timed run; the floorplan check in CI traces every scan chain against
the chain table of doc/scan.rst on the quick placement and fails on
`tests/cases/scan_broken_chain.tcl` (runs/scan_chain_check.rst); the partition's placement within the floorplan check's 48% to 52% (51.1% on the ninth pass); the partition's design,
bench, coverage, mutants, size, structure, equiv, rtl, gatesim, crossings,
placement, grid, macros, parasitics, corners, power, drc, lvs, electrical,
constrained, sdc, exceptions and routing checks on the seventh pass. `make ci`
passed on a clean clone of dd06b64 in 1,448 s (`.ci/run`, beside the partition's
detailed route at 12 threads), of 837b616 in 1,145 s (`.ci/run`, beside two
placement runs and the top's global route; later commits change the
global-route stage's repair, which CI does not reach, and records), of 2c35309 in 846 s (later commits change only this
README), of 49835c9 in 1,009 s, of 8c146c6 in 1,035 s (and of cbcd2f6 in 799 s,
beside a 31 GB detailed route whose memory guard stopped one equivalence
proof of the top's surviving mutants). On the RTL of 6d111fc with the bench
of 5529109 `scripts/transcript.sh` matches all twelve runs with the trial
RTL cycle for cycle (TRANSCRIPT PASS, clean clone of 8c146c6). On d543873
with the bench of 65874e9 it matches all thirteen runs, with `random` and
`scatter_mask0` recorded on the trial RTL with the same mask-0 mend; both
levels' bench (16 of 16), coverage (100%) and mutants (partition 29 of 30
and 18 of 20, top 29 of 30 and 17 of 20) pass there (runs/scatter_mask0.rst).

Open, each in signoff/pending with its figure: both levels' and both
revisions' sign-off on the new outline, the register-file views and the
mask-0 mend (the tenth pass's partition routed and in its ECO stage, not yet
signed off; the top through its global
route only); the partition's setup (-93.8 ps at the tenth pass's global
route with full routes, -138.4 ps with incremental ones); the partition's port
skew at sign-off; its global route overflow (303 to 602 cells, vertical layers)
and the 394 south-edge pins on every M3 and M5 track, where its detailed route's
last violations lie; the top's
strip grid, whose first global route at the eighth pass's outline read
1,666 congested cells against 174; the placement's repeated electrical
repair and port-buffer clamp of the top's scan-input work, which the
partition's flow shares and has not yet run; the top's setup,
hold, clock slew and port skew, slew pins, drop, and macros and LVS on the
fixed abstract; flat timing on a signed-off pair; the reset X check on final
netlists of 6d111fc; the ECO revision. Nothing is signed off.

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
| trial transcript reproduced | every run, cycle for cycle | 13 of 13 runs match on the RTL of d543873 with the bench of 65874e9 (`random` and `scatter_mask0` recorded on the trial RTL with the same mask-0 mend, runs/scatter_mask0.rst); 12 of 12 on the RTL of 83bf4bd with the bench of fff2f14, and on both levels' tree-stage netlists of the first full pass (runs/first_full_pass.rst); NETLIST TRANSCRIPT PASS on both levels' final netlists of the third pass (12 runs; chain and release return to dependent request 7 cycles, limit 8) | met on the RTL; netlists of d543873 not yet made |
| coverage | 90% of lines and branches | 100% and 100% at both levels: partition 959 lines and 361 branches, top 1,291 and 501 on the RTL of 6d111fc (runs/reset_x_fix.rst); partition 957 and 359 in both revisions, top 1,289 and 499, with the bench of 5529109 on the RTL before 6d111fc | met |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 on 6d111fc, and in both revisions with the bench of 5529109 (RTL of 16b76a4) | met |
| mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 on 6d111fc, and with the bench of 5529109 (RTL of 16b76a4) | met |
| partition cells | about 28,000 (plan) | 76,504 at `QUEUE_DEPTH` 4 (synthesis of 83bf4bd); 77,253 on 6d111fc; 77,291 on d543873 | estimate corrected to about 77,000 |
| top cells of its own | about 16,000 (plan) | 40,662 (synthesis of 83bf4bd); 38,529 with the IOTA adders' per-partition registers and the reduction network's own ALU (synthesis of 307d8d4) | estimate corrected to about 39,000 plus port buffers |
| partition outline | 1:3, 50% | 95.904 x 287.28 um (die 27,551 um2, goal at most 27,600, the largest outline on the grids within it); 51.1% placed with scan flops and port buffers (13,809 of 27,036 um2), 56% after the global route (ninth pass, runs/ninth_pass.rst); 50% needs a core of 27,618 um2, which the goal does not leave | 51.1%, within the floorplan check's 48% to 52% |
| top outline | 5:2, channels at most 12 um | 872.208 x 345.28 um (2.53:1, 301,156 um2, goal at most 306,000), channels of 11.664 um; placed and taken through its tree stage and global route on the tenth pass's partition views (runs/tenth_pass.rst), not routed | open until routed |
| placed setup at SS, partition | worst slack no worse than about -55 ps | -107.1 ps after placement on the tenth pass (lane regions, register-file views scaled to the corners, TNS -120,451 ps), -115.3 ps with the ninth pass's floorplan on the same RTL and views; -52.0 ps after its tree stage and -93.8 ps after its global route with full routes (-138.4 ps with incremental ones); routed, -78.3 ps with the flow's extraction and +1.56 ps after the ECO stage's 583 threshold swaps, flow figures with no sign-off run yet (runs/tenth_pass.rst); routed, -1.8 ps at sign-off on the seventh pass and -15.9 ps on the eighth, both on the typical register-file view | open |
| placed setup at SS, top | worst slack no worse than about -55 ps | -4.0 ps after placement on functional paths (`bus_out[42]`) on a trial of the seventh pass's placement with the repair of eb83191, -67.2 ps without it; -33.8 ps on the sixth pass; the flow also times scan inputs at the functional period with the scan enable free (-497.6 ps there) | met on functional paths with eb83191; the routed top open |
| SLVT share | at most 25% of cells | final partition 3.9% of its 89,678 logic cells, final top 4.8% of its 61,435 (timed run; scripts/design_figures.tcl) | met |
| scan | chains by clock, flushed | 8 + 1 chains per partition (1,774 x7, 1,773 and 115 flops), 4 + 1 of the top's own (2,132, 2,131 x3 and 83), restitched by clock leaf after the tree and held to doc/scan.rst by the floorplan check in CI (runs/scan_chain_check.rst); SCAN FLUSH PASS on both final netlists of the timed run | met |
| clock trees | port registers within 5% of the period of the mean | partition: port offset 50.9 ps at the tenth pass's tree stage (placement estimate, limit 55.6 ps), 73.1 ps at the ninth pass's, port skew 81.5 ps at the eighth pass's sign-off, 44.8 ps and clock slew 62.4 ps at one pin at TT (seventh pass sign-off); top: 132.3 ps at SS and clock slew 140.9 ps at 87 pins (seventh pass trial top's sign-off); on a trial tree stage with the reset synchronizer moved and leaf drivers beside their registers, `core_clk` port offset 29.8 ps and one slew pin (runs/top_reset_and_leaves.rst) | open |
| reset X check | no control output unknown after reset | RESET X PASS on the synthesized, placed and tree-stage partition of 6d111fc with the seventh pass's trial top (runs/reset_x_fix.rst); RESET X FAIL on every netlist of the RTL from 83bf4bd to 3ea6e8c that it ran on, from four-state pessimism in the lane ALU; final netlists of 6d111fc not yet made | met before routing |
| routing | no overflow before detailed routing, then clean | partition: 303 congested grid cells after the first global route of the tenth pass, 452 to 602 per route with full routes after each repair, nearly all on M3 and M5; its detailed route went from 47,610 violations to 9 by iteration 39, all among the south-edge pins, and met the stage's time limit in iteration 44 without saving; run again with the stage's end at iteration 40 (4cd7b0d, THREADS=12), it saved its route with those 9 violations, which the ECO stage routes again (runs/tenth_pass.rst); 170 after the first global route of the ninth pass (114 after the stage's repairs), whose detailed route was stopped at 7,648 violations after two iterations; 54 on the eighth pass, whose detailed route ended clean in 11 iterations; top: 14 congested cells and detailed routing clean after 88 minutes at 8 threads (seventh pass trial top) | open |
| sign-off of the routed partition | SIGNOFF PASS | SIGNOFF FAIL on the eighth pass at the new outline (RTL 3ea6e8c, flow of 10910da with the unbuffered enable placement): 24 checks pass, drop 0.29%, no clock slew pin; setup -15.9 ps, hold -12.3 ps at 16 shift links, port skew 81.5 ps, record on old figures (runs/eighth_pass_signoff_partition.txt). SIGNOFF FAIL on the seventh pass (flow of a360f9b): 22 checks pass, DRC clean, no slew pin; setup -1.8 ps at one endpoint, hold +1.4 ps; clocks (62.4 ps of clock slew at one pin) and ir (0.608%) open (runs/seventh_pass_signoff_partition.txt) | open |
| sign-off of the top | SIGNOFF PASS | seventh pass trial top (partition's tree-stage views, final views from its ECO stage), checks finished at this commit: setup -96.3 ps at SS, hold -0.13 ps at FF, 33 slew pins, 5 shorts into the partitions (runs/seventh_pass.rst); last complete run: SIGNOFF FAIL on the timed run (flow of 1e59749), 21 checks pass (runs/make_signoff_signoff_top.txt) | open |
| IR drop at the bump sites | partition 0.5%, top 1.5% | partition 0.29% on VDD and 0.28% on VSS (eighth pass, runs/eighth_pass.rst); 0.608% on VDD on the seventh pass (0.610% on the sixth), at the west register-file column, whose nearest M5 pair stood 4 um from its halo (moved in d76b43c); top 4.46% on VDD and 4.38% on VSS at the 55 um microbump sites (timed run and fifth pass); sign-off's IR script with only the partitions drawing read 1.30% with M6 pins of the sixth pass's conductance (runs/fifth_pass.rst), not yet run on a top with them | open |
| flat timing | both levels' final netlists and parasitics, SS and FF, both modes | seventh pass trial pair (func): setup -459.6 ps at SS from a 499 um unbuffered top wire into `u_part0` (the join is correct, runs/flat_timing_join.rst), 670 joined partition pins over the slew limit at SS; hold -26.6 ps at FF and -97.2 ps on ring_clk, both port paths | open |
| `make signoff` time | noted | 6 h 52 min 50 s wall clock from a clean clone of 1e59749 at 12 threads, exit 0 (runs/make_signoff.rst); the target in steps, with the top started on the partition's tree-stage views and the fixed abstract, is estimated at about 6 h 05 min with the top's sign-off whole (5 h 06 min with it split, which gives no verdict) and has not yet run (runs/make_signoff_schedule.rst) | noted |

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
