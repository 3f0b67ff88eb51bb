trk-route-5: the partition on the fitted wire values
====================================================

The whole partition flow ran again from synthesis with the fitted kit setup
(kit-fit-1), at commit 26d08c7. Every stage met timing without a change to
the partition's own files, and routing closed with no overflow and no
marker.

.. code-block:: text

   global route: 0 tracks of overflow, worst setup 1.040 ns, worst hold 0.100 ns
   detailed route: 0 markers, 0 wiring faults, 0 antenna violations
   final: 0 markers, 0 wiring faults, 0 antenna violations
   figures: period_ns=8.333 setup_slack_ns=0.94724 hold_slack_ns=0.088256

Setup at sign-off fell from +1.640 ns to +0.947 ns. With capacitance a
third lower, repair at placement and at the clock tree upsized less, and
the slack that the rules' estimates had bought back is no longer there.
The limit is met, so nothing was changed for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - trk-signoff-1
     - trk-route-5
   * - Worst setup slack at placement
     - +0.988 ns
     - +0.996 ns
   * - Worst setup slack on global routes
     - +1.672 ns
     - +1.040 ns
   * - Worst setup slack at sign-off, slow corner
     - +1.640 ns
     - +0.947 ns
   * - Worst hold slack at sign-off, fast corner
     - +0.087 ns
     - +0.088 ns
   * - Capacitance on global routes against OpenRCX
     - 59.00 against 59.02 pF (rules forecast)
     - 62.19 against 64.51 pF (-3.6%)
   * - Global-route WNS against sign-off
     - +32 ps (rules forecast)
     - +90 ps
   * - Standard-cell area
     - 300,133 um2
     - 300,830 um2

On this new layout the global routes read 3.6% less capacitance than
OpenRCX, where the fitted layout read 0.04%. Both are within the 5% of the
target, and the slack foretold on global routes is 90 ps above sign-off's.
