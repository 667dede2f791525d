Port buffers at their pins
==========================

After the top's pseudo-channel pins were aligned with the partition pins, the
top's port buffer still took 67 ps on every ``pc_req_ready`` path, because
the partition's view gave the pin 17.0 fF. Inside the partition the port
buffer had been placed among its loads, so the pin carried the wire. Both
levels now move every port buffer onto its pin after global placement and
let the electrical repair drive the wire behind it.

.. list-table::
   :header-rows: 1

   * - figure
     - buffers with their loads
     - buffers at the pins
   * - partition WNS at SS
     - -290.72 ps
     - -286.04 ps
   * - partition TNS at SS
     - -510,813 ps
     - -268,918 ps
   * - ``pc_req_ready`` pin capacitance in the partition view
     - 17.0 fF
     - 1.1 fF
   * - top buffer on ``pc_req_ready[19]``
     - 67 ps
     - 27 ps
   * - arrival at the partition pin
     - 519.8 ps
     - 477.1 ps
   * - top WNS at SS
     - -153.87 ps
     - -164.18 ps
   * - top TNS at SS
     - -4,244 ps
     - -5,226 ps

The arrival at the partition pin, 477.1 ps, is within the partition budget of
480 ps, so the derivation of that budget holds. The top's worst paths still
end at ``pc_req_ready``, now because the partition's view asks for 765 ps of
setup behind the pin, where the budget leaves 598 ps. The worst path of the
top's own logic is -79 ps, into the second level of the reduction tree.
