Top: core reset synchronizer, clock leaves and scan paths apart
===============================================================

The top ran from a clean clone of 6635bf9 with the partition's final views of
the seventh-pass flow (outline 90 x 270 um) copied into
``build/pim_partition/views``. Synthesis, floorplan, grid, placement and tree
stage ran with ``make cts LEVEL=pim_top THREADS=4 PARTITION_VIEWS=`` for the
base, and each change then reran its stages by hand
(``openroad -threads 4 flow/STAGE.tcl``) from the same grid. Figures are at
SS on each stage's placement estimate, the tree stage's clock wires at the
calibrated 0.033 kohm and 0.22 fF per um. Port offset and insertion are from
``scripts/clock_figures.tcl`` on the tree-stage database
(``CLOCK_WIRE_RC="0.033 0.22"``). The clock slew count is the number of
register clock pins over 60 ps at TT in a session of the same estimate, as in
the seventh pass's trials.

Core reset synchronizer
-----------------------

The synchronizer of ``core_rst_n`` stood beside its pin at the west edge
(7.2, 47.2 um). The tree builder gave its second stage a leaf whose driver
stood 103 um away, so ``core_reset_n`` was clocked 1,444.0 ps late at SS
against a port register mean of 1,234.9 ps, and its output crossed the strip to
the dispatcher and the command outputs:

.. code-block:: text

   core_clk   port registers      1366    1205.5    1234.9    1363.0     157.5
   core_clk   port offset                                                125.0      55.6 FAIL
   RESET from core_reset_n: -43.88 ps to res_valid
   RESET from core_reset_n: -43.65 ps to cmd_ready

``flow/pim_top/reset_tree.tcl`` now runs in the placement stage after global
placement. It removes the 20 buffers that the timing-driven placement had put
on the synchronized reset, moves both stages and their inverters to the centre
of the 215 cells that the reset drives, and feeds the eight partition pins
through ``BUFx4`` cells in even halves from x = 407.6 um along a row 4.5 um
under the partitions (051cb83). The placement's electrical repair then buffers
the rest of the fan-out from the new site, and the wire from the west-edge pin
is on the asynchronous side:

.. code-block:: text

   reset tree: core_rst_n synchronizer (4 cells) at 378.6, 32.4 um, centre of 215 loads (20 buffers removed)
   reset tree: core_rst_n reaches 8 partition pins through even halves from x = 407.6 um
   RESET sync core_reset_n$_DFF_PN0_ at 377.9 32.1, clock late 1293.6 ps
   RESET from core_reset_n: 157.45 ps to u_part7/core_rst_n
   RESET to port: 196.36 ps to cmd_ready from core_reset_n$_DFF_PN0_/QN
   RESET async: 513.85 ps to u_core_reset_sync.stages[0]$_DFF_PN0_/RESETN

That version left the wire from the pin to the synchronizer to the
placement's electrical repair, which buffered it on the straight line from
the pin (0, 165 um, beside ``u_part0``) to the synchronizer,
with repeaters in the channels at x = 10, 103 and 205 um and wires over
``u_part0`` to ``u_part3``. The first global route on its tree stage read 323
congested grid cells, 314 of them on two of that wire's nets (14 in all on
the seventh pass's trial top). The wire now runs down the west channel and
along the strip at the synchronizer's height, as the clock trunks do, with a
``BUFx4`` at least every 100 um (d550762). The first global route of that
flow reads 5 congested cells, and the asynchronous path's slack on the tree
stage is +411.7 ps, where the straight wire gave +513.9 ps; the other
figures of the tree stage are as before.

The partition pins' hold slack lies between 377.3 and 378.3 ps on all eight,
where it rose from 202.9 ps at ``u_part0`` to 482.8 ps at ``u_part4`` with the
distance from the west edge, so the boundary registers now see one delay. The
pins stay on the sides that the plan's pin table gives (clocks and resets on
the west edge), and ``scripts/check_floorplan.tcl`` passes every item on the
new placement, pin sides included. The plan puts the reset synchronizers at
the west end of the strip; the core one now stands beside the dispatcher for
the reasons above, and the ring one stays at the west edge.

Clock leaves
------------

With the reset moved, 50 register clock pins were over 60 ps at TT, the 31
worst of them in the ring master and the ring reset synchronizer. The tree
builder had placed the ring registers' leaf drivers at x = 78.5 um and
369.9 um, 50 to 74 um from the centre of their registers, and its clock-net
repair drove the registers of ``in_data`` at x = 5 um from ``BUFx16f`` cells
139 to 140 um east of them. The tree stage now
moves every leaf driver that is more than 30 um from the centre of its clock
pins to that centre, and a register still more than 30 um from its driver
joins the nearest register leaf with as many buffers under its own root
(4ce7837). Twelve drivers moved and 44 registers joined a nearer leaf.

Two earlier versions also moved the leaves of clock gates and let registers
join any leaf under the same root. The first put registers of the slide
network on leaves of the clock-gate tree and on the builder's delay buffers;
in both, the tree stage's hold repair stopped on RSZ-3009 at
``u_slide/_17533_/Y`` (the enable of a slide queue entry's clock gate). The
first then ended with an STA usage error (STA-0161) in its path report, and
the second was stopped before its end, so neither is kept. Clock-gate
leaves now stay, and the hold repair ran through (5,654 buffers).

.. code-block:: text

   SLEW clock pins over 60 ps at TT: 62 of 8634, worst 160.1 at u_ring_master/in_data[14]$_DFF_P_/CLK   (base)
   SLEW clock pins over 60 ps at TT: 50 of 8634, worst 158.9 at u_ring_master/in_data[10]$_DFF_P_/CLK   (reset)
   SLEW clock pins over 60 ps at TT: 1 of 8634, worst 131.1 at u_ring_master/u_status_snapshot.snapshot$_DFFE_PP_/CLK

The port registers of ``core_clk`` kept their spread (1,206.4 to 1,262.5 ps,
offset 29.8 ps). On ``ring_clk`` the trunk's balance now ends with one delay
cell in the top's line (top 1,020.0 ps against partitions 1,013.6 ps, where
the reset run stopped 45 ps apart with none), and the ring's port registers
span 878.9 to 1,068.5 ps, an offset of 121.4 ps against its 500 ps limit
(68.8 ps before). The one pin left over 60 ps is the status snapshot
register, which was not looked into.

Functional and scan paths apart
-------------------------------

Every stage now reports setup and hold of the functional and the scan paths
apart (0834455). The scan paths are still judged and repaired at the
functional period, because sign-off's functional mode times them there: the
``SDFHx1`` Liberty's unconditioned setup check on ``SI`` stays when
``scan_en`` is held at 0, and the ``scan_*`` limits give 40% of the period in
every mode. On the seventh pass's trial top that mode read the scan inputs at
+44 ps (``scan_in[10]`` into ``u_dispatcher/g_slot[2].data[50]``), where shift
mode's 10 ns leaves several nanoseconds, so judging the scan paths at the
shift period alone would leave unrepaired the paths that sign-off's
functional mode checks. The worst scan
paths on the placement estimate are the top's scan inputs. The port buffer of
``scan_in[12]`` stands at the west edge's north end (2.4, 326.6 um) and
drives 141 fF of unbuffered wire to the chain's first flop at
(527.4, 40.4 um), across the partitions, with 4.1 ns of slew at its ``SI``
pin. A second ``repair_design`` on the saved placement of d550762 buffers
that net and six others (19 buffers, 7 slew and 1 capacitance violations),
so the placement's own electrical repair missed them, for a reason not yet
found; even buffered, the path arrives about 300 ps late, since the chain
starts 810 um from its pin. On the seventh pass a later stage buffered these
wires (sign-off read the scan inputs at +44 ps), and the global route of
4ce7837 read the scan paths at -16.9 ps after its electrical repair.

.. code-block:: text

   slack by mode: cts max functional -138.82 200 u_dispatcher/u_result_gate.u_icg/ENA
   slack by mode: cts max scan -941.21 7 u_dispatcher/g_slot[5].data[22]$_DFF_P_/SI
   slack by mode: cts min functional -36.97 180 u_dispatcher/command_data[119]$_DFF_P_/D
   slack by mode: cts min scan 2.91 0 u_slide/g_source[2].u_queue.entries[105]$_DFF_P_/SI

Results
-------

Hold is not judged at placement, where the clocks are ideal. The base's
functional and scan figures at the tree stage come from the same report run
on its database afterwards (``report_slack_by_mode``), which read the stage's
worst as -799.6 ps where the stage itself read -803.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - functional setup (ps)
     - scan setup (ps)
     - hold (ps)
     - core_clk port offset (ps)
     - clock slew pins
     - level offset (ps)
   * - base (6635bf9)
     - place
     - +2.99 (``bus_out[212]``)
     - -1,192.6
     - not judged
     -
     -
     -
   * - reset synchronizer (051cb83)
     - place
     - +2.99 (``bus_out[212]``)
     - -1,192.6
     - not judged
     -
     -
     -
   * - base (6635bf9)
     - tree
     - -142.95 (``slot_filled[2]``)
     - -799.6
     - -40.19
     - 125.0
     - 62
     - 35.7
   * - reset synchronizer (051cb83)
     - tree
     - -138.82 (clock-gate enable)
     - -921.3
     - -36.97
     - 29.8
     - 50
     - 20.5
   * - leaf drivers (4ce7837)
     - tree
     - -138.82 (clock-gate enable)
     - -941.2
     - -36.97
     - 29.8
     - 1
     - 20.4
   * - leaf drivers (4ce7837)
     - global route
     - -32.84 (``bus_middle[324]``)
     - -16.9
     - -63.07
     -
     -
     -
   * - reset wire down the channel (d550762)
     - place
     - +2.99 (``bus_out[212]``)
     - -1,192.6
     - not judged
     -
     -
     -
   * - reset wire down the channel (d550762)
     - tree
     - -138.82 (clock-gate enable)
     - -941.2
     - -36.97
     - 29.8
     - 1
     - 20.4

The placement figures are unchanged by the reset's move, since the clocks are
ideal there and the reset's paths were not the worst. At the tree stage the
reset's own paths went from -43.9 to +157.5 ps and no longer appear among
the worst. The functional worst is now the enable of the dispatcher's result
clock gate (-137.6 ps on the base), whose clock arrives ahead of the
registers; it was not looked into. Hold at the tree stage is at the
command inputs, which the top's ECO stage repairs. The scan figure at the
tree stage moved with the chain order that the restitch chose, and its worst
path still starts at a scan input (``scan_in[10]`` on the reset run). TNS at
the tree stage went from -9,422 to -6,792, -6,603 and -6,613 ps, and area
stayed between 202,964 and 202,969 um2 (76%).

Not run or open
---------------

- The global route of 4ce7837 ran to its end (24.5 minutes, 203,169 um2,
  hold not repaired there at the top) with the reset's wire still over the
  partitions; its figures are in the table. The global route of d550762 was
  killed (SIGKILL) in its first electrical repair after 474 seconds, while
  other runs held most of the machine's memory, and was not run again, so
  its repaired figures are missing. No detailed route, ECO stage or sign-off
  ran, so the routed figures of these changes and the ECO stage's new report
  are unchecked.
- The partition was not rebuilt. Its settings set neither
  ``reset_synchronizer_ports`` nor ``leaf_move_distance``, so both steps are
  skipped there; the new report runs at every stage of it.
- The views are those of the 90 x 270 um partition. The reset's site, its
  tree and the leaf moves are computed from the placement, not from the
  outline, so they follow a new one.
- Shift mode was not timed by the flow; the functional figure bounds it.
- Each top scan chain is a piece of one serpentine order of its clock's
  flops, and its ports choose only its direction, so ``scan_in[12]`` runs
  810 um to its chain; that and the placement's missed repair of the
  scan-input wires are open.
