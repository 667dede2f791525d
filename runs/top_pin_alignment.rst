Top placement and the pseudo-channel pins
=========================================

The first complete top placement used the partition views of the first
updated RTL, with every pin placed by the pin placer inside the span of its
partition. At SS, with ideal clocks, it reported::

    worst slack max -103.31
    tns max -1161.78

.. list-table:: Worst endpoints of the first top placement
   :header-rows: 1

   * - slack
     - start
     - end
   * - -103.31 ps
     - ``core_reset_n`` register
     - ``u_reduction/g_partial[7].u_queue.write_index``
   * - -64.41 ps
     - ``core_reset_n`` register
     - ``u_part7`` (``core_rst_n``)
   * - -47.19 ps
     - ``core_reset_n`` register
     - ``u_slide/g_destination[7].queue_count[1]``
   * - -47.06 ps
     - ``pc_req_ready[2]``
     - ``u_part0``

The reset paths run from the synchronizer at the west end to the far east
end of the south strip, about 800 um, in one cycle. That is a matter of the
top RTL, which distributes the synchronized reset unregistered.

On the ``pc_req_ready`` paths the partition's view asks for 588 ps of setup,
within its budget, but the top's port buffer took 82 ps, against the 20 ps
that the partition budget allows for it, because the pin placer had put the
top pin far from the partition pin it feeds. Each pseudo-channel pin of the
top is now placed straight over its partition pin, on the same layer and at
the same x, so that the path crosses only the 8 um of the north strip.

The second top placement, with the pins aligned and the partition views of
the ``QUEUE_DEPTH`` 4 partition, reported::

    worst slack max -153.87
    tns max -4244.40

Every one of the ten worst paths now ends at a partition's ``pc_req_ready``
pin. The top's buffer sits 1.3 um above the partition pin, yet it takes
67 ps, because the partition's view gives that pin 17.0 fF. Inside the
partition the port buffer had been placed with its loads, far from the pin,
so the pin carried the long wire. The view also asks for 712 ps of setup
there, 124 ps more than the partition's budget allows. Port buffers are now
moved to their pins after global placement, at both levels, before the
electrical repair.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
   * - pins by the pin placer
     - -103 ps
     - -1,162 ps
   * - pins over the partition pins
     - -154 ps
     - -4,244 ps
