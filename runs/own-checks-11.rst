own-checks-11: the project's checks on release 3.3's changed top, routed clear
==============================================================================

The project's own checks on the changed top of run eco-top-6
(``project-checks-eco``, ``measure-eco``, ``correlate-eco``, ``check-eco``),
each with the spare map where spares are counted, from the clean run at
commit 47c5be9 (run release-9). Release 3.2's own checks gave the figures of
run own-checks-9 again; the first routing of the change is run
own-checks-10.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the changed top
     - First routing (own-checks-10)
     - Release 3.2
   * - Scan shift through every chain, with the map
     - pass; chains of 1,792, 1,796, 1,796, 1,801, 1,794, 1,794, 1,793 and
       1,797 flops and 166 on ``ring_clk``
     - the same
     - 1,792, 1,793, 1,793, 1,797, 1,792, 1,793, 1,793, 1,797 and 166
   * - Reset X check, RTL (patched) and netlist, 8.333 and 7.142 ns
     - pass at both
     - pass at both
     - pass at both
   * - Table reads on the patched bench's 12 runs, both periods
     - pass
     - pass
     - pass
   * - Flat setup, ``func`` slow, 140 / 120 MHz
     - +0.228 / +1.338 ns
     - +0.117 / +1.308 ns
     - +0.231 / +1.337 ns
   * - Flat hold, fast corner; ``shift`` setup, slow corner
     - +0.081 ns; +20.529 ns
     - +0.081 ns; +20.524 ns
     - +0.081 ns
   * - Port budgets at 140 MHz, slow corner
     - +1.989 ns in, +1.514 ns out, ring +20.985 / +20.882 ns
     - +2.000 ns in, +1.515 ns out
     - +1.991 ns in, +1.515 ns out
   * - ``clk`` skew of the top's registers, slow corner, used spares counted
     - 0.125 ns (limit 0.20 ns)
     - 0.125 ns
     - 0.124 ns
   * - Table clock leads, slow corner (0.84 +- 0.1 ns)
     - 0.766 and 0.753 ns
     - 0.767 and 0.754 ns
     - 0.765 and 0.753 ns
   * - Leaf with room beside each cluster
     - 41 of 41
     - 41 of 41
     - 41 of 41
   * - Spares within reach against release 1.1's need
     - 33 clusters; 20 flops, 44 MUX2, 65 NAND2, 54 NOR2, 41 INV unused
       against 5, 17, 7, 34, 28
     - the same
     - 33 clusters
   * - Farthest register from a cluster
     - 148.3 um (limit 150)
     - 148.3 um
     - 148.3 um
   * - Channels, TopMetal2 spacing
     - 30.24 um; 7.18 um
     - 30.24 um; 7.18 um
     - 30.24 um; 7.18 um
   * - Capacitance on global routes against extraction (5%)
     - 116.29 against 117.79 pF, -1.3%
     - -1.5%
     - -0.9%
   * - Slack foretold on global routes against sign-off (150 ps)
     - +0.348 against +0.229 ns, 119 ps
     - +0.348 against +0.116 ns, 232 ps: missed
     - +0.339 against +0.281 ns, 58 ps
   * - Paths through the tapped header bits, 140 / 120 MHz
     - +0.132 / +1.323 ns, hold +0.190 ns
     - +0.124 / +1.315 ns, hold +0.192 ns
     - +0.208 / +1.399 ns, hold +0.176 ns

Every check passes, and ``make -k signoff`` ended with exit 0. The flat
setup at 140 MHz is the same path as sign-off's worst, from
``u_ingress.pin_data[170]`` to ``u_sequencer.g_broadcast[3].tag_valid``.
The table leads moved by 1 ps against release 3.2 because the 13 new
registers join the registers' mean; no clock net was edited (finding L3).
