trk-eco-1: the ECO stage on a stricter hold target
==================================================

The partition's ECO pads each bank input that comes within 0.1 ns of its
hold time at a sign-off corner, timed on extracted routes with 12% more
capacitance at the slow corner and 12% less at the fast. On the routed
partition no bank input came that close, so the ECO padded none.

To see the stage work, it was run once on the same routed database with a
target of 0.2 ns. The result was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bank inputs padded
     -
     - 38
   * - Worst hold at the slow corner, functional mode
     - +0.227 ns
     - +0.334 ns
   * - Worst setup at the slow corner
     - +1.306 ns
     - +1.306 ns
   * - Router markers, wiring faults, antenna violations
     - 0
     - 0
