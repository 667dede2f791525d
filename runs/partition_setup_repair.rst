Partition setup repair at placement
===================================

The first complete placement of the partition ran ``repair_timing -setup``
after global placement, with SLVT released to it. Its first line was::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -709.932 |  -149116.5 |  -289769.9 |   1315 | u_completion_tracker/count_one\[15\]$_SDFF_

After 25 minutes it had printed no further iteration, and the run was
stopped. The setup repair was taken out of the placement stage. It belongs
after the clock tree, where clocks are propagated and the port budgets follow
the tree, and SLVT is released there. The placement stage now reports setup
as placed and repaired for slew, capacitance and fanout only.

The worst endpoint lies in the completion tracker, on the release path from
the return port registers, which is the single-cycle path that the plan
requires. Its slack of -710 ps at SS before any sizing is the figure to
compare the tree-stage repair with.
