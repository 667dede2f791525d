Gate-level checks
=================

Two checks run on the netlists of both levels together. The reset check
simulates the whole design in four states with Icarus and shows that no
control output is unknown once the resets have been applied. The transcript
match builds the top-level bench with Verilator on the netlists and requires
every run's port transcript to equal the one recorded from the trial RTL. Both
take the same two files, the top netlist and the partition netlist, and add the
cell models and the register-file model themselves.

.. code-block:: sh

   scripts/reset_x_check.sh TOP_NETLIST PARTITION_NETLIST
   scripts/netlist_transcript.sh TOP_NETLIST PARTITION_NETLIST

Netlists
--------

The top netlist holds the eight partitions as instances of ``pim_partition``
with no contents, and the partition netlist supplies that module. The final
netlists are written from ``build/pim_top/final.odb`` and
``build/pim_partition/final.odb``. Before they exist, the synthesized
netlists (``build/*/synth.v``) or a netlist written from a placed database
serve the same purpose. ``scripts/netlist_transcript_write.tcl`` writes one
from any database, without the cells that have no signal pins (taps, fillers
and decaps).

.. code-block:: sh

   ODB=build/pim_top/place.odb NETLIST=top.v openroad -exit scripts/netlist_transcript_write.tcl

Both checks start by confirming that the first file defines ``pim_top`` and the
second ``pim_partition``, and fail otherwise. Copy a netlist out of
``build/`` before a long run, since the flow may rewrite it.

Cell models
-----------

The kit ships behavioural models for its RVT cells only. The netlists use LVT
cells and may use SLVT cells, which have the same functions, so
``scripts/netlist_transcript_cells.sh`` writes each kit model file once per
flavour with the cell suffix renamed, together with empty modules for the
physical cells. Its output is generated into the check's build folder and
never committed.

.. list-table::
   :header-rows: 1

   * - check
     - combinational cells
     - flops, latches and clock gates
     - register files
   * - reset check (Icarus)
     - kit models
     - kit models, with their primitive tables, so every flop starts at X
     - ``model/fakeregfile_64x64.sv``, contents X until written
   * - transcript match (Verilator)
     - kit models
     - two-state models written by the same script, every stored bit at 0
     - ``model/fakeregfile_64x64.sv``

Verilator reads the kit's sequential models too, but they start with ``QN`` at
0, which is a stored 1. The RTL starts every register at 0 under Verilator,
and the registers without reset (the bus stages and the port data registers)
would then differ from the recorded transcript until first written. The
two-state models store ``Q`` and start it at 0.

Reset check
-----------

The specification gives no minimum length for a reset. The check holds each
reset low over three rising edges of its own clock, the length of the bench's
core reset run, and ``RESET_EDGES`` sets another. Both resets are low from
time 0 with the clocks running, so the power-on reset meets flops that are all
unknown. The simulation then goes through three phases.

.. list-table::
   :header-rows: 1

   * - phase
     - stimulus
   * - power-on
     - both resets released, idle, then the access
   * - core reset alone
     - the access starts, the core reset falls 24 cycles later with gathers
       in flight and ring frames passing, idle, then the access again
   * - ring reset alone
     - commands and frames start, the ring reset falls 30 cycles later and
       stops the frames, idle, then the access again

Each idle stretch is ``IDLE_CYCLES`` (200) core cycles. The access is a short
program of 13 commands that writes every register before it reads it:
``IOTA``, ``SPLAT``, ``ADD``, a gather, a scatter, a dependent gather,
``REDSUM``, another ``SPLAT``, a slide up and a slide down, ``REDMAX``, ``SLT``
and ``FENCE``, with the three results taken at once. Nine ring frames go with
it. They read ``ID`` of the top, write and read back its ``SCRATCH``, and read
``STATUS`` of the top and of partitions 0 and 7, ``CONFIG`` of partition 7,
``RETURNS_LO`` of partition 3 and an unmapped address of partition 1. Every read returns after exactly 32 cycles with data made
from its tag and address, and ``pc_req_ready`` stays high. An access that
does not finish within 3,000 core cycles is an error.

Inputs change a quarter period after the rising edge. Outputs are judged at 80%
of the period, once per cycle of their own clock. An output is unknown when it
has any bit at X or Z.

The check uses its own copy of the kit's sequential models, in which every
flop and latch output changes 10 ps after the clock edge. Icarus gives the
clock-tree buffers no delay but still evaluates them one after another within
the time step, so without it a flop on a shallow branch of the tree changes
before a flop on a deeper branch has sampled it. With the synthesized top and
a partition after its clock tree, the partitions' reset flop took the top's
released reset at the same edge and left reset a cycle early. The clock gates
keep no delay, since their output is a clock.

.. list-table::
   :header-rows: 1

   * - outputs
     - judged
   * - ``cmd_ready``, ``res_valid``, ``pc_req_valid[31:0]``, ``ring_out_valid``
     - in every cycle from time 0, through every reset
   * - ``bus_out``
     - from the third core edge, and required unknown at the first
   * - ``res_data``
     - while ``res_valid`` is high, once the power-on reset has ended
   * - ``pc_req_write``, ``pc_req_addr``, ``pc_req_tag``, ``pc_req_data``,
       ``pc_req_mask`` of pseudo-channel ``c``
     - while ``pc_req_valid[c]`` is high, once the power-on reset has ended
   * - ``ring_out_data``
     - while ``ring_out_valid`` is high, outside ring resets
   * - ``issue_valid``, ``done_credit``, ``done_fence``, ``red_valid``,
       ``slide_out_valid``, ``slide_out_ready``, ``slide_in_valid``,
       ``slide_in_ready`` at the pins of ``u_part0`` to ``u_part7``
     - in every core cycle once the power-on reset has ended
   * - ``ring_in_valid`` and ``ring_out_valid`` at the same pins
     - in every ring cycle outside ring resets

``STATUS`` is covered through the ring reads, whose data must be known.
``scan_out`` is not judged, because after scan insertion it is the last flop
of a chain, which has no reset. ``bus_out`` at the first edge must still be
unknown, because its registers have no reset, so a flop model that starts known
makes the check fail instead of passing unseen. The check prints the outputs
it judges, stops at the twentieth unknown value, and ends with ``RESET X
PASS`` or ``RESET X FAIL``.

Four-state simulation of gates is pessimistic. Where synthesis builds a
function from both polarities of one signal, an unknown on that signal makes
the output unknown even when the function does not depend on it. The lane ALU
is such a place. Bit 21 of the ``IOTA`` sum in lane 2 was built from both
polarities of a first-operand bit that ``IOTA`` does not select, and while
the operand-queue entries had no reset, that bit of the first results was
unknown. It reached the register file and then the gather and scatter
addresses and data built from it, which is how every netlist of the RTL from
83bf4bd to 3ea6e8c that the check ran on failed. Since commit 6d111fc the
entries' data is cleared in reset. The accumulator still has no reset, and
no unknown from it reaches a judged output. Trace an unknown data output back to its first unknown flop
before taking it for a design fault.

Transcript match
----------------

``scripts/netlist_transcript.sh`` runs ``scripts/transcript.sh`` with the
netlists, the cell models and the register-file model as its design list. The
bench and its thirteen runs are the same as on the RTL, with the scan inputs
held at 0. The script then reads the return-to-dependent-request figure of
the ``chain`` and ``release`` runs, which the bench checks cycle by cycle, and
fails if either is missing or above the specification's limit of 8 cycles. It
ends with ``NETLIST TRANSCRIPT PASS`` or ``NETLIST TRANSCRIPT FAIL``.

Settings
--------

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - effect
   * - ``GATES_DIR``
     - ``build/gates``
     - build folder of both checks
   * - ``GATES_JOBS``
     - 3
     - Verilator and run threads of the transcript match
   * - ``RESET_EDGES``
     - 3
     - edges of its own clock over which each reset is held
   * - ``IDLE_CYCLES``
     - 200
     - core cycles of idle after each reset
   * - ``RESET_X_SECONDS``
     - 1800
     - time limit of the reset simulation
   * - ``TRANSCRIPT_DIR``
     - ``build/transcript``
     - build folder of ``scripts/transcript.sh``
   * - ``TRANSCRIPT_JOBS``
     - 4
     - its Verilator and run threads
   * - ``TRANSCRIPT_RUNS``
     - all thirteen
     - the runs it makes
   * - ``RUN_SECONDS``
     - 900
     - time limit of each run

Failing cases
-------------

Two scripts in ``tests/cases/`` break a netlist on purpose.
``reset_x_check_held_register.py`` feeds one flop its own value, by default
the request-valid register of the first pseudo-channel in the partition, so
that it keeps its power-up X. ``netlist_transcript_inverted_output.py``
inverts one output bit of the top, by default ``res_data[0]``. The reset check
also fails when it runs with ``--no-reset``, which never asserts either reset.

.. code-block:: sh

   tests/cases/reset_x_check_held_register.py partition.v held.v
   scripts/reset_x_check.sh top.v held.v
   tests/cases/netlist_transcript_inverted_output.py top.v inverted.v
   scripts/netlist_transcript.sh inverted.v partition.v

Results
-------

On the RTL of 6d111fc the reset check passes with the synthesized, placed
and tree-stage partition and the top netlist written from the seventh pass's routed trial top, whose
partition ports are unchanged (runs/reset_x_fix.rst). The same top with the
partition of the RTL before it fails.

.. list-table::
   :header-rows: 1

   * - partition netlist
     - outcome
     - time
   * - final, RTL of 3ea6e8c (pass with the new flow)
     - ``RESET X FAIL``, bits of ``pc_req_addr`` of pseudo-channel 2 of
       every partition unknown from core cycle 248
     - 81 s build, 100 s simulation
   * - synthesized, RTL of 3ea6e8c
     - ``RESET X FAIL``, the same values
     - 50 s build, 55 s simulation
   * - synthesized, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 53 s build, 173 s simulation
   * - placed with scan flops, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 75 s build, 306 s simulation
   * - tree stage, RTL of 6d111fc
     - ``RESET X PASS``, 1,734 core and 192 ring samples
     - 102 s build, 315 s simulation
   * - synthesized, RTL of 6d111fc, with the held request-valid register
     - ``RESET X FAIL``, ``pc_req_valid`` unknown from cycle 6
     - 46 s build, 48 s simulation
   * - synthesized, RTL of 6d111fc, with ``--no-reset``
     - ``RESET X FAIL``, ``cmd_ready``, ``res_valid`` and ``pc_req_valid``
       unknown from cycle 3
     - 60 s build, 54 s simulation

The final netlists of 6d111fc have not been through the check.

The first runs of both checks, in the table below, were on netlists written
from the placed databases of both levels, on a machine busy with other jobs.
Their ALUs added to a constant (see below), so the pass of the reset check
there says nothing about the operand queues. The reset check loads the whole design into
Icarus, all eight partitions at gate level, so no partition stands in as RTL.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - time
   * - reset check
     - ``RESET X PASS``, 1,752 core and 194 ring cycles
     - 81 s build, 268 s simulation
   * - reset check with ``RESET_EDGES=1``
     - ``RESET X PASS``
     - 80 s build, 266 s simulation
   * - reset check with ``--no-reset``
     - ``RESET X FAIL``, ``cmd_ready``, ``res_valid`` and ``pc_req_valid``
       unknown from the third edge
     - 102 s build, 107 s simulation
   * - reset check with the held request-valid register
     - ``RESET X FAIL``, ``pc_req_valid`` unknown from edge 6
     - 79 s build, 90 s simulation
   * - transcript match
     - ``NETLIST TRANSCRIPT FAIL``, every run at its first gather, with the
       transcript equal up to that cycle (58 to 68)
     - 1,354 s build on two threads
   * - transcript of the ``chain`` run, top netlist with ``res_data[0]``
       inverted, partitions as RTL
     - ``TRANSCRIPT FAIL``, the first fence result wrong in bit 0
     - 448 s build on two threads

Of the reset simulation, about 100 s is the loading of the 580 MB compiled
design. The transcript build spends 8 minutes in Verilator on one thread and
the rest compiling four C++ units of about 57 MB each. The runs on the full
netlist simulate about 400 core cycles a second, so the 59,463 cycles of the
twelve runs would take about 2.5 minutes of processor time.

The transcript match in the table failed on netlists of RTL older than
commit 83bf4bd, whose ``pim_alu`` declared its guarded add one bit wider than
it assigned. In four-state semantics the unassigned bit makes the whole sum
unknown, Yosys folded the add to a constant, and every ``IOTA``, ALU operation
and reduction sum of those netlists was wrong. With the top netlist and the
partitions as RTL, the ``chain`` run matched all its 1,270 cycles and
``reduce`` failed at its first sum. Since that commit the synthesized ALU
matches the RTL on 20,000 random vectors of every operation. The match has not
yet been run on the netlists of the corrected RTL.
