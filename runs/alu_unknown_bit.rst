Unknown bit in the ALU's add
============================

The netlist transcript (``scripts/netlist_transcript.sh``) on netlists written
from the placed databases of both levels failed in all twelve runs at the
first gather, with the transcript equal up to that cycle. ``pim_alu``
synthesized alone by ``flow/synth.tcl`` differed from the RTL in every add and
subtract of 20,000 random vectors.

``wide_a``, ``wide_b`` and ``wide_sum`` were declared 73 bits wide, and bit 72
was never assigned. In four-state semantics the sum of a vector with an
unknown bit is unknown in every bit, and Yosys's ``opt_expr`` replaced the add
with a constant (``Replacing $add cell ... (x-bit in input) ... with constant
driver``). Verilator simulates two states, so the RTL bench and its transcript
never saw it. The same message appeared for all five ALU instances of the
partition and none other.

Commit 83bf4bd declares the add 72 bits wide. The synthesized ALU then has
1,955 cells, where it had 710, and matches the RTL on 20,000 random vectors of
every operation. Every placement and tree-stage figure before that commit was
measured on the constant add.
