spares-1: trial of the spare clusters at both levels
====================================================

The placement stage of each level inserted spare clusters after the
incremental global placement that follows scan stitching, and the whole flow
ran to GDS in a trial folder, at 4 threads, on release 1.1's partition
netlist and an early netlist of the revised top, with release 1.1's routed
partition views under the top. The same flow without the spare call gave
the reference: on the partition it repeated release 1.1's stage logs
exactly. The sign-off command then ran with ``--only`` on each trial layout
(commit 3bef2b8 with the spare scripts uncommitted).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, without
     - Partition, with
     - Top, without
     - Top, with
   * - Clusters (cells)
     - 0
     - 25 (400)
     - 0
     - 40 (640)
   * - Utilization at placement
     - 53.1%
     - 54.0%
     - 16.9%
     - 17.5%
   * - Setup and hold at placement (ideal clocks)
     - +0.996, -0.474 ns
     - +0.996, -0.492 ns
     - +1.003, -0.072 ns
     - +1.000, -0.063 ns
   * - Setup and hold after the clock tree
     - +1.072, +0.103 ns
     - +1.078, +0.101 ns
     - +1.638, +0.101 ns
     - +1.603, +0.101 ns
   * - Setup and hold at sign-off
     - +0.947, +0.088 ns
     - +0.971, +0.087 ns
     - +1.653, +0.085 ns
     - +1.627, +0.082 ns

Both levels routed with no global-route overflow, no router markers and no
antenna violation. Every spare and tie net was counted unchanged at the end
of placement, the clock tree, routing, the ECO stage and finishing. The
detailed placer spread a cluster from 19.2 x 11.3 um as inserted to at most
44 x 27 um in the partition and 57 x 30 um at the top.

Electrical check at the top
---------------------------

The top with spares failed the sign-off command's electrical check on the
``scan_mode`` tree, which both modes hold by case analysis, so no repair in
the flow had looked at its slew:

.. code-block:: text

   FAIL  electrical   seven pins over their slew limit, worst u_trk0/scan_mode 3.295 ns against 2.405 ns

The clock tree stage had left that tree on ``sg13g2_buf_1`` cells. Without
spares a later repair happened to mend it. The repair on global routes now
also repairs the nets of ports under case analysis, as the clock tree stage
already did. With that change the top's electrical and slack checks passed
(+1.626 ns, +0.091 ns), and the partition's figures did not move.

Grid
----

The grid holds as many points in each direction as the rows' extent holds
whole pitches: 5 x 7 in the partition, where ten points fall on the side
banks, and 23 x 2 at the top, where six points fall over the table SRAMs.
A grid rounded to the nearest count (23 x 3 at the top) was tried at
placement: its outer lines fell in the lanes and the density band, it gave
35 clusters, and 258 registers then lay over 150 um from a cluster (the
farthest 529.5 um). The whole-pitch grid was kept.
