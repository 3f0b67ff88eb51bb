top-place-3: strip logic spread for global routing
==================================================

With the frozen RTL, global routing of the top left one track of overflow
in the strip, in a clump of the register file and ring crossing.

.. code-block:: text

   violation type: Horizontal congestion
   srcs: ... net:u_ring_crossing.held_data\[16\] ... net:u_ring_node.overruns\[0\]
   comment: capacity:21 usage:21 congestion:1
   FAIL: global route leaves 1 tracks of overflow

The strip holds about 16% of its core in cells, but placement at a density
of 0.55 packed the register file and crossing registers into clumps, and
padding them only at the clock tree came too late. Placement now runs at a
density of 0.45 with two sites of padding on each side of every cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global-route overflow
     - 1 track
     - 0
   * - Worst setup slack at placement, slow corner
     - +0.907 ns
     - +1.023 ns
   * - Worst setup slack at global route
     - +1.637 ns
     - +1.755 ns
