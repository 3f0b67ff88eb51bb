top-signoff-6: whole sign-off of release 2.0's top
==================================================

The whole sign-off command ran on the top of release 2.0, built from the
revised RTL with 40 spare clusters on the partition of trk-signoff-3, at
commit 91fcef6, and passed, with the four line initialization faults caught
by the bench. The run wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 924 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 206 s
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, record

Against release 1.1's top (eco-signoff-1, the ECO'd top of release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup slack ``func``, slow, typical, fast
     - +0.831, +3.159, +3.750 ns
     - +1.632, +3.311, +3.713 ns
   * - Hold slack ``func``, slow, typical, fast
     - +0.215, +0.128, +0.087 ns
     - +0.307, +0.158, +0.060 ns
   * - Setup slack ``shift``, slow, typical, fast
     - +20.880, +21.228, +21.424 ns
     - +20.935, +21.262, +21.446 ns
   * - Hold slack ``shift``, slow, typical, fast
     - +0.215, +0.128, +0.087 ns
     - +0.307, +0.158, +0.060 ns
   * - Synthesized cells, registers
     - 4,942, 2,509
     - 4,932, 2,510
   * - Placed cells, of them spares
     - 9,380, 0
     - 9,786, 640 (40 clusters)
   * - Standard-cell area
     - 221,223 um2
     - 227,150 um2
   * - Utilization at placement, with and without spares
     - 16.9%
     - 17.6%, 17.0%
   * - Power, static IR drop
     - 173.19 mW, 0.048%
     - 172.92 mW, 0.101%
   * - Wire length
     - 1,147.7 mm
     - 1,132.5 mm
   * - Scan chains
     - 1,784 (0 to 2, 4 to 6), 1,794 (3), 1,789 (7), 166 (8)
     - 1,785 (0 to 2, 4 to 6), 1,789 (3, 7), 166 (8)
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 100%

The worst setup path is again a table read, from table 1's ``A_CLK`` through
its 6.78 ns access into ``u_qr_table.capture_1``, as in release 1.0
(+1.686 ns). The gate that release 1.1 put between ``init_active`` and each
table's ``A_MEN`` is gone, since ``init_write`` now has a register of its
own. The worst hold path at the fast corner runs from ``scan_in[2]`` into
the scan input of ``u_egress.eg_data[46]``, +0.060 ns against +0.087 ns.

The static IR drop doubled to 0.101%, still a small figure, with the power
almost the same. The drop is read over the top's TopMetal2 pins with ideal
supplies, and this run did not find which cells moved the worst point.

``make correlate-top`` read this run's report: the global-route capacitance
was within 2.55% of OpenRCX's (116.47 against 113.57 pF), and the
global-route slack +21 ps of sign-off's (+1.653 against +1.632 ns).
