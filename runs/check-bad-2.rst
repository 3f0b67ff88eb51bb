check-bad-2: the partition's measurements on bad input
======================================================

Each measurement of the routed partition was run once on a spoiled copy of
its input from trk-route-4.

.. list-table::
   :header-rows: 1

   * - Measurement
     - Bad input
     - Result
   * - clock tree
     - bank 0's clock pin moved onto the leaf net of a nearby register
     - exit 1, bank 0 leads by 0.020 ns at the slow corner
   * - capacitance on global routes
     - the OpenRCX extraction with its capacitance unit raised by 20%
     - exit 1, the estimate is 16.7% under the extraction
   * - slack on global routes
     - the sign-off report with its worst setup slack set to 1.9 ns
     - exit 1, 228 ps off sign-off
   * - slack on global routes
     - no sign-off report
     - exit 1, the check stops before timing
