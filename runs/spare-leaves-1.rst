spare-leaves-1: a clock leaf with room beside each spare cluster
================================================================

Release 2.1's change found room under the fanout limit of 8 on four leaves of
the top's ``clk`` tree only, so five of its eight new registers hung one
level above the leaves behind pairs of inverting spares. Release 3.0 gives
every spare cluster a ``clk`` leaf with room for two more sinks within 100 um
of its centre, and the clock stage and the floorplan check both list each
cluster's leaf and fail where it has none.

Measured on the partition's clock tree of run speed-place-1, before any
change, 14 of the 25 clusters had a net of the ungated tree with room within
100 um, counting every net that reaches a clock gate or a bank's early branch
too. The partition's ungated tree has few leaves of its own, because most
registers sit behind clock gates: 27 such nets, 13 of them driving a single
pin. The final check counts only nets that clock a flip-flop.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Partition clusters with room
     - Nearest leaf of a cluster without room
   * - 0
     - none (spare flop clocks tied low, leaves of 8 sinks)
     - 14 of 25 (nets to gates and banks counted)
     - 301.6 um
   * - 1
     - spare flop clocks on ``clk``, leaves of 6 sinks at most
     - 10 of 25
     - 226.0 um
   * - 2
     - as 1, with leaves of 80 um at most
     - 25 of 25
     - none

Try 1 put every spare flop on the tree, but the tree builder grouped the
isolated flops of several clusters, 150 um apart, under one leaf whose
buffer stood up to 226 um from a cluster. Bounding a leaf's span to 80 um
(``-sink_clustering_max_diameter 80``) keeps each spare flop's leaf beside
its cluster. With try 2 the partition's clusters have their leaf 6.0 to 80.4
um from the centre with 1 to 4 of 8 pins, and the top's 8 to 77 um away with
1 to 5 pins. Most of the partition's leaves beside a cluster drive the spare
flop alone, 23 of 25.

The floorplan check of the top then failed on another target: at 140 MHz
placement keeps the ingress pin registers east of table 1 nearer their pins
on the south edge, and two of them lay 154.2 um from the nearest cluster
(``u_ingress.pin_data[46]``, limit 150 um; release 2.1 had 149.3 um). The
grid point at 1280.2, 136.7 um falls on table 1's halo and stayed empty.
The top's setup now lets such a point slide up to 50 um along its line to the
nearest place clear of the table (``spare_slide``), and that one point slid
45.6 um east. No other point of the top lies within 50 um of a clear place,
and the partition has no slide. The top has 41 clusters, 656 spare cells.
Clusters are numbered in grid order, so the slid one is cluster 3.

The spare flop still has its data, scan data, scan enable and reset tied low,
so it sits in reset, and no chain holds it. The clock stage, the routing and
ECO stages' spare check and the floorplan check hold its clock pin to the
``clk`` tree.
