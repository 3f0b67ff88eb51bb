trk-signoff-2: whole sign-off of the partition on the fitted wire values
========================================================================

The whole sign-off command ran on the partition of trk-route-5, with the
testbench of top-mutants-1, at commit 1f35b0f, and passed. It also wrote
the run's figures to ``runs/signoff.csv``. The die area goal of the locked
outline is met exactly (830.40 x 1,262.52 um).

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 534 s
   SIGNOFF PASS bvct_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run of the same layout 20 minutes earlier failed bench, coverage,
mutants and gatesim on the ``swap`` run of a testbench that was still being
changed, and every layout check passed there too.

.. list-table::
   :header-rows: 1

   * - Figure
     - trk-signoff-1
     - trk-signoff-2
   * - Worst setup slack, ``func`` and ``shift``, slow corner
     - +1.640 ns, +12.654 ns
     - +0.947 ns, +10.537 ns
   * - Worst hold slack, fast corner
     - +0.087 ns
     - +0.088 ns
   * - Clock latency, skew, port skew
     - 1.447 ns, 0.083 ns, 0.047 ns
     - 1.140 ns, 0.089 ns, 0.051 ns
   * - Synthesized and placed cells
     - 11,392 and 14,397
     - 11,368 and 14,497
   * - Standard-cell area
     - 300,133 um2
     - 300,826 um2
   * - Power, static IR drop
     - 39.1 mW, 0.067%
     - 38.9 mW, 0.060%
   * - Mutants caught, all and control
     - 96.7%, 85%
     - 96.7%, 85%
   * - Capacitance on global routes against OpenRCX
     - rules forecast
     - 62.19 against 64.51 pF (-3.6%)
   * - Global-route WNS against sign-off
     - rules forecast
     - +90 ps

The kit setup changed the synthesized netlist by 24 cells, since synthesis
reads the same setup. ``make measure-trk`` read this run's report: the
clock tree met its skew, insertion and bank-lead limits (bank leads 0.749 to
0.785 ns at the slow corner, against 0.84 +- 0.1 ns).
