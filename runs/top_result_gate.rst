Top: the dispatcher's result clock gate
=======================================

The enable of the dispatcher's result clock gate
(``u_dispatcher/u_result_gate.u_icg/ENA``) was the top's worst functional
path at the tree stage, -138.8 ps on the seventh pass's views. Its enable is
``result_take = slot_filled[head_slot] && (!result_valid_register ||
res_ready)``, so it starts at the ``res_ready`` input, whose budget leaves it
half the period, and ends at a gate whose clock comes ahead of its
registers'. The partition's slide port had the same structure, solved by
moving the enable logic to the gate and buffering its other loads
(e92b36b), but that step takes only a cone of at most four cells, and this
cone also holds the eight-way ``slot_filled`` select, so the top's placement
left it where it was.

Runs as in runs/top_power_grid.rst: the top at the outline of 95.04 x 285.12 um partitions with the
partition's abstract of this clone and the eighth pass's final views, by
``make place`` and ``make cts LEVEL=pim_top THREADS=4
PARTITION_SCHEDULED=1``, base the flow of fd34fd4 with 929bff8.

The path on the base's tree stage
---------------------------------

.. code-block:: text

   1662.8   input external delay (res_ready)
   1694.8 ^ input3075/Y (BUFx2_ASAP7_75t_SL)
   1861.6 ^ u_dispatcher/hold34043/Y (HB4xp67_ASAP7_75t_R)    164.2 ps, 188 ps slew, 3 loads
   1924.8 ^ u_dispatcher/_06125_/Y (OR2x2_ASAP7_75t_L)
   1970.5 ^ u_dispatcher/_06143_/Y (AND3x4_ASAP7_75t_L)
   1977.8 ^ u_dispatcher/u_result_gate.u_icg/ENA
   1968.5   gate clock; setup 79.6 ps, uncertainty 33 ps
   -121.8   slack (short session, no derates); -153.16 ps in the stage's report

Half of the miss is a hold buffer: the tree stage's hold repair put
``hold34043`` on the ``res_ready`` net ahead of the OR gate, which feeds both
the gate's enable and, through the result take, the ``slot_filled`` and
``head_slot`` registers, whose hold it pads.

Change
------

``flow/place.tcl`` now also looks, where the cone is larger than four cells,
for the cells on the paths from an input's port buffer to the enable, at most
``enable_port_path_depth`` deep, and moves those to the gate, with their other
loads behind a buffer there as before. Only the top sets the depth (4), so
the partition's flow is unchanged. In the top it finds exactly one gate
among 86: the OR and the AND3 of ``u_result_gate``.

.. code-block:: text

   place: 2 enable cells of u_dispatcher/u_result_gate.u_icg moved to it, 2 of them with their other loads buffered

Result
------

.. list-table:: Tree stage, end of the stage (``cts_slack.txt``)
   :header-rows: 1

   * - run
     - ``u_result_gate`` enable (ps)
     - functional worst (ps)
     - scan worst (ps)
     - TNS (ps)
     - hold (ps)
   * - base
     - -153.16
     - -153.16 (the enable)
     - -1,860.28 (``u_dispatcher/stage_data[75]`` ``SI``)
     - -7,765
     - -37.70
   * - new (enable path at the gate, with the scan and grid changes)
     - -141.30
     - -141.30 (the enable)
     - -504.27 (``scan_out[9]``)
     - -5,765
     - -37.68

The move gains 11.9 ps and the enable stays the worst functional path. On the
new tree stage the path reads:

.. code-block:: text

   1718.7   input external delay (res_ready)
   1756.3 ^ input3075/Y (BUFx2_ASAP7_75t_L)
   1927.3 ^ u_dispatcher/hold34524/Y (HB4xp67_ASAP7_75t_R)    168.2 ps, 194 ps slew, 3 loads
   1983.4 ^ u_dispatcher/_06125_/Y (OR2x2_ASAP7_75t_L)
   2044.1 ^ u_dispatcher/_06143_/Y (AND3x2_ASAP7_75t_L)
   2053.6 ^ u_dispatcher/u_result_gate.u_icg/ENA

The OR and the AND3 now stand at the gate, but the hold repair again puts an
``HB4xp67`` on the ``res_ready`` net ahead of the OR, which serves the
enable as well as the registers that need the hold delay. The gate's clock
arrives about 300 ps before the registers', so the enable itself has ample
hold margin. The structural fix left open is to keep the hold delay off the
enable's path: behind the buffer that now isolates the result take's other
loads at the gate, or on ``result_valid_register``'s own input, for example by
holding the enable path's cells and nets out of the tree stage's hold repair.
That was not written or run.

Not run or open
---------------

- The enable is still -141.3 ps at the tree stage; the global route's figure
  is in runs/top_power_grid.rst.
- The hold buffers rose from 5,501 and 391 to 6,511 and 447 in the two hold
  passes of the tree stage, with the scan pins moved beside the strip
  (runs/top_scan_inputs.rst); which links took them was not examined.
