trk-route-6: global-route overflow after the row buffers
========================================================

The first partition built with the row buffers (commit 012fef7 with the
named clock-tree cells of run trk-cts-7) placed at 55.7% utilization, 1.6
points above release 3.0, and its global route stopped the flow:

.. code-block:: text

   global route: 13 tracks of overflow
   global route: 10 tracks of overflow, worst setup 0.520 ns, worst hold 0.100 ns
   FAIL: global route leaves 10 tracks of overflow (see build/bvct_trk/5_route_congestion.rpt)

The congestion report put nine of the ten gcells between x = 195 and 260 um
and y = 540 and 570 um, all vertical, with capacities of 5 to 17 tracks and
one track over. Their nets are bank 1's capture registers (``u_capture1``),
``u_moved``, ``u_captured`` and the outputs of the new ``u_divided`` rows. The
capture registers of bank 1 stand in one column at x = 206 to 260 um over
most of the partition's height, and the 109 bits of the divided line now
fan out to eight rows and come back through a mux, where release 3.0 ran one
short wire from each stage to the next.

Each change below was tried in a scratch copy from the same floorplan, on 4
threads, and judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Metal2 kept back
     - Overflow, first route and after the repair
     - Setup on global routes
   * - flow as it stood
     - density 0.62
     - 0.65
     - 13, 10
     - +0.520 ns
   * - A
     - density 0.60
     - 0.65
     - 6, 5
     - +0.561 ns
   * - B
     - density 0.62, routability-driven
     - 0.65
     - 9, 3
     - +0.540 ns
   * - D (B's placement)
     - density 0.62, routability-driven
     - 0.60
     - 5, 2
     - +0.543 ns
   * - E (B's placement)
     - as B, with every net routed again after the repair
     - 0.65
     - 9, 3, then 6
     - +0.546 ns
   * - H
     - density 0.60, routability-driven
     - 0.65
     - 8, 5
     - +0.477 ns
   * - G (H's placement)
     - density 0.60, routability-driven
     - 0.60
     - 0, 0
     - +0.482 ns

Each change helped, and only all three together left no overflow. Routing
every net again after the repair made it worse and was dropped. Run G's
settings went into the partition's setup (commit 49f842f), and the flow's
own run at 8 threads gave the same placement, tree and routes as G. The
first run of that placement stopped at the clock stage, since the tree left
spare cluster 23 without a leaf with room once cluster 24's leaf driver had
been moved, and the spare leaf step now looks at every cluster again after
each move.

The lower density and the swollen cells cost 0.04 ns of setup on global
routes, and the detailed route of the flow's run was clean. The placement
utilization is 55.8% with the spares, within the floorplan check's 52 +- 4%.
