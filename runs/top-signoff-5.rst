top-signoff-5: whole sign-off of the top on the fitted wire values
==================================================================

The whole sign-off command ran on the top of top-route-4, with the
partition's views from trk-signoff-2, at commit 1f35b0f, and passed. The
die area goal of the locked outline is met exactly (3,460.32 x 1,701.00 um).

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bvct_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-5
   * - Worst setup slack, ``func`` and ``shift``, slow corner
     - +1.756 ns, +21.000 ns
     - +1.686 ns, +20.880 ns
   * - Worst hold slack, fast corner
     - +0.078 ns
     - +0.087 ns
   * - Clock latency and skew
     - 2.288 ns, 0.129 ns
     - 2.067 ns, 0.125 ns
   * - Synthesized and placed cells
     - 4,882 and 9,179
     - 4,897 and 9,321
   * - Placed instances with four partitions
     - 66,767
     - 67,309
   * - Standard-cell area
     - 217,909 um2
     - 220,228 um2
   * - Power, static IR drop
     - 174.0 mW, 0.056%
     - 173.1 mW, 0.048%
   * - Mutants caught, all and control
     - 86.7%, 100%
     - 93.3%, 100%
   * - Capacitance on global routes against OpenRCX
     - rules forecast
     - 114.87 against 113.59 pF (+1.1%)
   * - Global-route WNS against sign-off
     - rules forecast
     - -8 ps

The top was not fitted on, so its correlation figures are the check of the
kit setup's fit on a level that it was not taken from. ``make measure-top``
found the channels at 30.24 um, the closest TopMetal2 run beside a wide
line at 5.62 um, and the partitions' insertion delays within 0.053 ns of
their lanes' registers.
