top-route-3: one track of overflow above table 1
================================================

With the table leads mended (top-cts-4), global routing of the top left one
track of overflow and the stage stopped.

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:_00256_ ... net:u_registers.q_init\[11\] net:u_registers.r_init\[12\] net:u_registers.r_init\[6\]
   comment: capacity:21 usage:21 congestion:1
   bbox = (1260.0000, 252.0000) - (1267.2000, 259.2000) on Layer -
   FAIL: global route leaves 1 tracks of overflow

The cell is 38 um above the pin edge of ``u_table1``. The strip holds 16%
of its core in cells, but a 50 um window there held 38%, most of it the
table's own logic, packed against the 188 signal pins that run along the
edge. A placement blockage now holds the logic in a 60 um band along both
tables' pin edge to 30%. The floorplan and every later stage ran again
(top-route-4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4
   * - Global-route overflow
     - 1 track
     - 0
   * - Worst setup slack at placement
     - +1.028 ns
     - +1.003 ns
   * - Worst setup slack on global routes
     - +1.729 ns
     - +1.678 ns
   * - Worst setup and hold slack, sign-off slack check
     -
     - +1.686 ns, +0.087 ns
   * - Capacitance on global routes against OpenRCX
     -
     - 114.87 against 113.59 pF (+1.1%)
   * - Global-route WNS against sign-off
     -
     - -8 ps
