trk-place-3 and top-place-2: placement of both levels
=====================================================

The partition (11,395 cells, 2,986 registers, 13,632 cells placed) and the
top (7,621 cells placed) met setup at placement at the slow corner with 5%
derates.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup (ns)
     - Worst hold (ns)
     - Utilization
     - Overflow
     - Trial route violations
   * - partition
     - +0.988
     - -0.436
     - 53.2%
     - 0
     - 0
   * - top
     - +0.907
     - +0.031
     - 16.4%
     - 0
     - 0

At both levels the worst setup paths are SRAM reads into their capture
registers. No path is long because of the RTL. The partition's hold misses
lie at the bank data inputs under ideal clocks and are left to the early SRAM
clock of the clock tree stage. All chains close, 8 in the partition and 9 at
the top, and the top's clk chains pass through all four partitions.
