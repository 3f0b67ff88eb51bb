top-cts-1 to top-cts-3: trunk, strip trees and table clocks
===========================================================

The top's clock stage was tried in three shapes on the placed top, each
measured at the slow corner with the routed partition's timing views, whose
clock pin leads the partition's registers by 1.45 ns.

.. list-table::
   :header-rows: 1

   * - Shape
     - Partition clock pins (ns)
     - Strip registers (ns)
     - Result
   * - tree builder alone, from the port
     - 0.59 to 0.63
     - 2.09 to 2.18
     - balanced, but the partitions hang on long leaf wires
   * - trunk to four taps, each tap the root of its quarter's tree
     - 0.015 after each tap
     - 2.55 to 3.57
     - the gated branches were built apart and came 1 ns late
   * - trunk to the four partition pins, the tree builder hangs the strip
       on the port and balances it against trunk and partitions
     - 0.910 to 0.913
     - 2.42 to 2.49
     - kept

The kept trunk has nine ``sg13g2_buf_16``, a middle point, two branch points
and a tap below each partition's clock pin, so the four taps lie the same
way down it. The pins arrive within 3 ps of each other.

The first run of the kept shape (top-cts-1) stopped twice. The legalizer
moved the trunk taps up to 90 um off their pins, since it keeps every cell
outside a lane out of it. The stage now releases the lanes, once placement
has put the broadcast and return registers south of their partitions. Then
no tree net within reach of ``u_table1`` came within 0.1 ns of the 0.84 ns
lead, and the best buffer on ``u_table0`` led by 0.956 ns. With
``sg13g2_dlygate4sd1_1`` among the cells and the buffer placed at a share of
the way from the net's driver to the pin, top-cts-2 led by 0.844 and
0.851 ns.

top-cts-3 spreads the cells by two sites on each side first (see
top-route-1). The trees then gave 0.985 ns at the partition pins and
2.471 ns on average at the registers, and the tables led by 0.837 and
0.840 ns. Setup slack was +1.565 ns and hold slack +0.100 ns.
