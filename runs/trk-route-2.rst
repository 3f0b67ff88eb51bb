trk-route-2: first sign-off of the routed partition
===================================================

The partition routed with no router marker, no wiring fault and no antenna
violation, and a sign-off run of the groups timing, layout and decks passed
every check that it could run. The power and drop checks could not run,
because the testbench does not build yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Layout, global routes
   * - Worst setup slack
     - +1.618 ns
     - +1.427 ns
   * - Worst hold slack
     - +0.078 ns
     - +0.100 ns
   * - DRC and LVS
     - clean
     -
   * - Standard-cell area
     - 304,255 um2
     -

The layout read setup 0.19 ns worse than sign-off. With sign-off's own
parasitics read into a layout session the same path gave sign-off's slack,
so the gap lay in the wire estimates. On the 1,763 nets longer than 100 um,
global-route estimates from the kit's wire values came to 91.3 pF against
63.6 pF from OpenRCX, 44% too high. The kit's values assume that half the
neighbouring tracks are taken, and the partition's wires are sparser.

The bank clock leads, set at the clock tree stage on the same estimates,
came out at 0.77 to 0.79 ns once routed, against 0.84 ns.

The clock tree and routing stages now estimate wires from the kit's
extraction rules, which see each wire's neighbours. The estimate on global
routes then came within 1.6% of OpenRCX, and the worst setup slack on
global routes within 11 ps of sign-off's. The kit's values still serve
placement, where they only make timing pessimistic.
