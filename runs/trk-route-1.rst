trk-route-1: overflow below bank 0's clock pin
==============================================

The first global route of the partition after its clock tree left one track
of overflow on Metal2, so the routing stage stopped before detailed routing.
Timing was met on the global routes, with a worst setup slack of +1.506 ns
and a worst hold slack of +0.100 ns.

The congestion report named one gcell edge, at x 403.2 to 410.4 um and
y 1058.4 to 1065.6 um, in front of bank 0's pin edge.

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_00447_ net:bank_clock2919 net:net2632 net:net2666
       comment: capacity:5 usage:6 congestion:1

The gcell holds four pins of bank 0, 0.51 um apart: ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_CLK`` and ``A_MEN``. Four nets crossed the edge but
used six tracks. The bank clock branch, which the clock tree stage hangs on
a tree net, had taken over the tree net's non-default rule ``CTS_NDR_0``
(double spacing), so it counted three tracks. The same four pins routed
without overflow at placement, when ``A_CLK`` was still on the plain clock
net. A lower layer adjustment over the pin rows left the capacity at five
tracks, which showed that the pin edge and not the adjustment bounds it.

The clock tree stage now gives each bank branch the plain rule of a leaf net,
as the tree builder does for the nets at registers. The next global route
ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Worst setup on global routes (ns)
   * - before
     - 1
     - +1.506
   * - after
     - 0
     - +1.427
