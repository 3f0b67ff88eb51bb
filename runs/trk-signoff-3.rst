trk-signoff-3: whole sign-off of release 2.0's partition
=========================================================

The whole sign-off command ran on the partition of release 2.0, the
unchanged RTL of release 1.1 laid out again with 25 spare clusters, and
passed. The layout was built with the flow of commit bbd238c, and the run
wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 295 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bvct_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.1's partition (trk-signoff-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup slack ``func``, slow, typical, fast
     - +0.947, +2.224, +2.519 ns
     - +0.971, +2.199, +2.500 ns
   * - Hold slack ``func``, slow, typical, fast
     - +0.258, +0.157, +0.088 ns
     - +0.284, +0.167, +0.087 ns
   * - Setup slack ``shift``, slow, typical, fast
     - +10.537, +12.608, +13.774 ns
     - +10.488, +12.602, +13.790 ns
   * - Hold slack ``shift``, slow, typical, fast
     - +0.333, +0.180, +0.088 ns
     - +0.337, +0.177, +0.087 ns
   * - Synthesized cells, registers
     - 11,368, 2,986
     - 11,368, 2,986
   * - Placed cells, of them spares
     - 14,497, 0
     - 14,959, 400 (25 clusters)
   * - Standard-cell area
     - 300,826 um2
     - 305,667 um2
   * - Utilization at placement, with and without spares
     - 53.1%
     - 54.0%, 53.1%
   * - Power, static IR drop
     - 38.87 mW, 0.060%
     - 38.80 mW, 0.063%
   * - Wire length
     - 796.7 mm
     - 806.5 mm
   * - Scan chains
     - 373 (0 to 2, 4 to 6), 374 (3, 7)
     - 373 (0 to 2, 4 to 6), 374 (3, 7)
   * - Mutants caught, all and control
     - 96.7%, 85%
     - 96.7%, 85%

The worst setup path is still the real-part multiplier's middle stage, from
``u_multiply_re.u_low.q`` into ``u_multiply_re.u_mid.q``, a ripple-carry
chain that sets the partition's speed. The rtl check again notes that 196 of
9,844 compare points of the multipliers' high stages rest on 20,000 random
cycles rather than a proof, as in release 1.1. ``make measure-trk`` read this
run's report: the clock tree met its limits with the 25 spare flops left out
by name, the global-route capacitance was within 3.40% of OpenRCX's (62.96
against 65.18 pF), and the global-route slack +67 ps of sign-off's.
