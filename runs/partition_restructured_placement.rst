Partition placement after the timing restructure
================================================

The RTL of commit 26387ab (issue-queue head register, registered hazard
checks, one-hot return decode, precomputed ready selects, ``QUEUE_DEPTH`` 4)
was synthesized and placed with the sequencer in the release region. The
first attempt stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 21 instances:
    [INFO DPL-0035]  input198
    [ERROR DPL-0036] Detailed placement failed.

Seventeen of them were ``pc_*`` input buffers and the rest repair buffers,
which belong to no group. The detailed placer treats the regions as fences,
so it found no site for them in the band under the north edge that the
release region covers. For the second attempt the regions were removed after
global placement, so that they steered global placement only. (The flow as
committed takes the other way out, and adds each buffer that lies inside a
region to that region's group before legalization. Run on this RTL, it
placed legally, 320 buffers joining the release group and 525 the request
group, and reported -290.72 ps and -510,813 ps.) The second attempt placed legally and reported, at
SS with ideal clocks and placement parasitics, before any setup repair::

    Design area 11730 um^2 49% utilization.
    worst slack max -290.78
    tns max -510528.47

.. list-table:: Endpoint groups with negative slack (start unit to end unit)
   :header-rows: 1

   * - group
     - first RTL, sequencer free
     - restructured RTL, sequencer in the release region
   * - ``u_sequencer`` to ``u_completion_tracker``
     - -966 ps (230)
     - met
   * - ``u_return_port`` to ``u_completion_tracker``
     - -948 ps (74)
     - met
   * - ``u_sequencer`` to ``g_lane``
     - -562 ps (28)
     - -280 ps (1,578)
   * - ``u_sequencer`` to ``u_reduction_port``
     - met
     - -276 ps (256)
   * - ``g_lane`` to the slide registers
     - not listed
     - -291 ps (5)
   * - ``g_lane`` to ``u_completion_tracker``
     - not listed
     - -244 ps (340)
   * - ``pc_req_ready`` to ``u_req_path``
     - -222 ps (186)
     - -217 ps (439)

The release-path groups now meet. Moving the sequencer north moved its
fan-out to the lanes, the reduction port and the address generator onto
the long wires instead, and the crowded north band lengthened the
``pc_req_ready`` paths again (they were -108 ps with the sequencer in the
south). Setup repair was not run, so these figures are the placement's own.
The placed target of about -55 ps is not met. The next step is to register
the lane controls at the lanes from next-state values and to give the port
registers of the north edge their own band.
