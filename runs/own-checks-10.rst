own-checks-10: the project's checks on release 3.3's changed top
================================================================

``make signoff`` runs the project's own checks on release 3.2's top
(``project-checks``, ``measure-top``, ``correlate-top``, ``check-final``)
and on the changed top (``project-checks-eco``, ``measure-eco``,
``correlate-eco``, ``check-eco``), each with the spare map where spares are
counted. The figures are from the clean run at commit 79f5237 (run
release-8); release 3.2's own checks gave the figures of run own-checks-9
again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the changed top
     - Release 3.2
   * - Scan shift through every chain, with the map
     - pass; chains of 1,792, 1,796, 1,796, 1,801, 1,794, 1,794, 1,793 and
       1,797 flops and 166 on ``ring_clk``; 13 used spare flops counted as
       scan flops, 28 unused left out by name
     - 1,792, 1,793, 1,793, 1,797, 1,792, 1,793, 1,793, 1,797 and 166
   * - Reset X check, RTL (patched) and netlist, 8.333 and 7.142 ns
     - pass at both
     - pass at both
   * - Table reads on the patched bench's 12 runs, both periods
     - pass
     - pass
   * - Flat setup, ``func`` slow, 140 / 120 MHz
     - +0.117 / +1.308 ns
     - +0.231 / +1.337 ns
   * - Flat hold, fast corner; ``shift`` setup, slow corner
     - +0.081 ns; +20.524 ns
     - +0.081 ns
   * - Port budgets at 140 MHz, slow corner
     - +2.000 ns in, +1.515 ns out, ring +20.985 / +20.882 ns
     - +1.991 ns in, +1.515 ns out
   * - ``clk`` skew of the top's registers, slow corner, used spares counted
     - 0.125 ns (limit 0.20 ns)
     - 0.124 ns
   * - Table clock leads, slow corner (0.84 +- 0.1 ns)
     - 0.767 and 0.754 ns
     - 0.765 and 0.753 ns
   * - Leaf with room beside each cluster
     - 41 of 41
     - 41 of 41
   * - Spares within reach against release 1.1's need
     - 33 clusters; 20 flops, 44 MUX2, 65 NAND2, 54 NOR2, 41 INV, 32 NAND3
       unused against 5, 17, 7, 34, 28, 2
     - 33 clusters; 33, 66, 66, 66, 66, 33
   * - Farthest register from a cluster
     - 148.3 um (limit 150)
     - 148.3 um
   * - Channels, TopMetal2 spacing
     - 30.24 um; 7.18 um
     - 30.24 um; 7.18 um
   * - Capacitance on global routes against extraction (5%)
     - -1.5%
     - -0.9%
   * - Slack foretold on global routes against sign-off (150 ps)
     - +0.348 against +0.116 ns, 232 ps: missed
     - +0.339 against +0.281 ns, 58 ps
   * - Paths through the tapped header bits, 140 / 120 MHz
     - +0.124 / +1.315 ns, hold +0.192 ns
     - +0.208 / +1.399 ns, hold +0.176 ns

Every check passes but the slack prediction, which run eco-signoff-3
explains and ``signoff/pending`` lists. ``make -k signoff`` ended with exit
2 on that miss and on the first run of ``bvct_top_eco_140``.

The clock tree check counts the 13 used spare flops among the registers
and leaves the 28 unused ones out; the skew moved by 1 ps. No clock net
was edited, and the table leads moved by 1 to 2 ps because the new
registers join the registers' mean, not because the tables' branch
changed (finding L3).
