check-bad-3: the top's measurements on bad input
================================================

Each measurement of the routed top was run once on a spoiled input.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Bad input
     - Result
   * - channel widths
     - ``u_trk3`` moved 20 um east
     - exit 1, the channel between ``u_trk2`` and ``u_trk3`` is 50.24 um
   * - clock trees
     - ``u_trk3/clk`` moved from its trunk tap to a leaf net of the strip
     - exit 1, the partition's registers lie 0.690 ns after its lane
       registers at the slow corner and 0.280 ns at the fast
   * - TopMetal2 spacing
     - a drawn test layout with two 8 um lines 4 um apart and a 2 um line
       3 um from a wide one, each over 100 um, besides runs that keep the
       rule
     - exit 1, two runs closer than 5 um, at 4.00 and 3.00 um; the same
       layout with 6 and 5 um gaps passes
