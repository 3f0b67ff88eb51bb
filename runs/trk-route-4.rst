trk-route-4: routed partition for the hand-off
==============================================

This run took the partition from its placement to the final database with
``make final-trk``, wrote its views with ``make final-views-trk`` and was
signed off in the groups timing, layout and decks. Every check that could
run passed, 15 in all. The power and drop checks could not run, because the
testbench does not build yet, so the static drop of 1.5% is still unchecked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func``, slow corner
     - +1.640 ns
   * - Worst setup slack, ``shift``, slow corner
     - +12.654 ns
   * - Worst hold slack, both modes, fast corner
     - +0.087 ns
   * - Mean clock latency at the slow corner
     - 1.447 ns
   * - Clock skew, port skew
     - 0.083 ns, 0.047 ns
   * - Clock slew
     - 63 ps
   * - Standard-cell area, cells placed
     - 300,133 um2, 14,397
   * - Signal wire, vias
     - 780,991 um, 109,989
   * - Global route overflow, router markers, DRC
     - 0, 0, 0

The worst setup path is the read of bank 0 into ``u_capture0``. The worst
hold paths run from the broadcast inputs into ``u_issue`` at the fast
corner, with the partition's smallest input delay of 0. The ECO found no
bank input within 0.1 ns of its hold time and changed nothing.

The partition's own measurements passed.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
     - Limit
   * - Skew at the slow and fast corners
     - 0.093 ns, 0.040 ns
     - 0.15 ns
   * - Latest insertion delay at the slow corner
     - 1.519 ns
     - 1.6 ns
   * - Bank leads at the slow corner
     - 0.794, 0.805, 0.809 ns
     - 0.84 +- 0.1 ns
   * - Capacitance on global routes against OpenRCX, 1,763 nets over 100 um
     - 59.00 pF against 59.02 pF
     - 5%
   * - Worst setup slack on global routes against sign-off
     - +1.672 ns against +1.640 ns
     - 150 ps
