eco-signoff-2: sign-off of release 2.1's changed top
====================================================

``signoff run signoff/bvct_top_eco.toml --record`` on the changed top of run
eco-top-4 and the patched RTL, bench and model of commit 95e0f83 passed every
check, with the partition's views and its fresh sign-off (SIGNOFF PASS, 30
checks). The configuration holds the top's locked limits, a ``[frozen]``
table with release 2.0's routed top as its start, and goals of no cell
added, removed, moved or resized.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  faults       5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS bvct_top-eco: 32 passed; not applicable: rebuilt, record

``frozen`` finds no change in the base layers (every cell with its master,
place and orientation, fill included), the ports, pins, pin order and
outline, or any of Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2 and Via3. It counts 0 cells added, removed, moved or resized and
113 nets rerouted. ``equiv`` proves the changed netlist equal to the new
RTL's synthesis and ``rtl`` to the new RTL, register by register, with the
spare flops matched to ``clip_event`` and ``clipped_flags``. The five clip
flag faults each fail the bench.

.. list-table:: Release 2.0's top (release-3) against the changed top
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, ``func`` slow, fast (ns)
     - +1.632, +4.188
     - +1.632, +4.215
   * - Hold, ``func`` slow, fast (ns)
     - +0.307, +0.060
     - +0.257, +0.054
   * - Setup, ``shift`` slow, fast (ns)
     - +20.992, +21.456
     - +20.992, +21.456
   * - Hold, ``shift`` slow, fast (ns)
     - +0.307, +0.060
     - +0.257, +0.054
   * - Power (mW)
     - 172.92
     - 173.01
   * - Static IR drop, worse rail
     - 0.101%
     - 0.101%
   * - Signal wire (um), of it Metal1, Metal2, Metal3
     - 1,132,462: 0, 182,013, 390,777
     - 1,142,488: 174, 185,994, 396,649
   * - Signal wire on Metal4, Metal5 (um)
     - 174,934, 381,965
     - 174,934, 381,965
   * - Cell area (um2), placed cells
     - 227,150, 9,786
     - 227,150, 9,786
   * - Spares used, left
     - 0, 640
     - 41, 599

The worst setup path is the same table 1 read. The worst hold is the scan
input path into ``u_egress.eg_data[46]``, as before, 6 ps less, because that
register's clock net is among those that gained a load. The hold at the
slow corner, ``in_valid`` into ``pin_valid``, lost 50 ps the same way. Wire
grew by 10.0 mm, all of it on Metal1 to Metal3. The power rose by 0.09 mW.
The static drop and its worst point are release 2.0's, ``input3330`` at
1326.916, 7.875 um on ``VDD`` with 1.217 mV, since no cell moved (run
top-ir-1 gives its cause); ``VSS`` stays at 0.632 mV.

The global-route capacitance of nets over 100 um is 1.95% over OpenRCX's
(release 2.0: +2.6%), and the worst setup slack on fresh global routes is
22 ps over sign-off's (release 2.0: +21 ps), both within their targets
(``make correlate-eco``). The database read back from the change's DEF keeps
no routing grid, so both measurements take the signal wires off and route
them again globally.

``--record`` wrote the figures of ``bvct_top-eco`` to ``runs/signoff.csv``.
Density rules were not checked, as at every level before.
