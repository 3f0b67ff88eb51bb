eco-signoff-1: sign-off of the line initialization ECO
======================================================

The whole sign-off command ran on the ECO's configuration
(``signoff run signoff/bvct_top_eco.toml --record``) at commit e76526b: the
layout of eco-top-3, the partition's views of trk-signoff-2, the patched RTL
and testbench, release 1.0's routed top as the frozen start, and the three
fault patches.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bvct_top-eco: 32 passed; not applicable: rebuilt, record

The goals hold the ECO to 64 added cells at most and to no start cell moved,
removed or resized, with 200 nets rerouted at most. Sign-off counted 59
added, none moved, removed or resized, and 151 nets rerouted. Mutants: 28 of
30 over all modules and 20 of 20 in control logic, with release 1.0's two
survivors (the verification guide gives both). Each fault fails the bench.

``make correlate-eco`` then measured both correlation targets on the ECO's
final database:

.. code-block:: text

   global route estimate 119.22 pF, extraction 118.30 pF, ratio 1.008
   worst setup slack on global routes 0.917 ns, at sign-off 0.831 ns, difference +0.086 ns

.. list-table:: The top before and after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-signoff-5)
     - Release 1.1 (eco-signoff-1)
   * - Worst setup slack, ``func``, slow corner
     - +1.686 ns
     - +0.831 ns
   * - Worst hold slack, fast corner
     - +0.087 ns
     - +0.087 ns
   * - Worst setup slack, ``shift``, slow corner
     - +20.880 ns
     - +20.880 ns
   * - Registers
     - 2,504
     - 2,509
   * - Synthesized cells
     - 4,897
     - 4,942
   * - Placed cells (with the four partitions)
     - 9,321 (67,309)
     - 9,380 (67,368)
   * - Standard-cell area
     - 220,228 um2
     - 221,223 um2
   * - Die area
     - 5,886,005 um2
     - 5,886,005 um2
   * - Power, workload
     - 173.14 mW
     - 173.19 mW
   * - Static IR drop
     - 0.048%
     - 0.048%
   * - Signal wire
     - 1,120,841 um
     - 1,147,747 um
   * - Scan chains 0 to 8 (own-checks-3, own-checks-4)
     - 1,784 (0, 1, 2, 4, 5, 6), 1,789 (3, 7), 166 (8)
     - 1,784 (0, 1, 2, 4, 5, 6), 1,794 (3), 1,789 (7), 166 (8)
   * - Global-route capacitance against OpenRCX
     - +1.1%
     - +0.8%
   * - Global-route WNS against sign-off
     - -8 ps
     - +86 ps

Before the ECO the worst setup path ran from table 1's ``A_DOUT`` into its
capture register. The ECO puts a gate in front of each table's ``A_MEN`` and
``A_WEN``, whose setup time at the slow corner is about 1 ns, so the path
from ``init_active`` through that gate to table 0's ``A_MEN`` now sets the
figure. The partition and its figures are unchanged.
