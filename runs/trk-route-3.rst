trk-route-3: slow edge at bank 1's clock pin
============================================

With wire estimates from the extraction rules, the clock tree stage hung
bank 1 on the tree's root net through an ``sg13g2_buf_1`` beside the root
buffer, because that cell gave the lead nearest 0.84 ns. Sign-off then
failed its electrical check at the slow corner in both modes.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank1.u_sram/A_CLK 0.6651 ns (at most 0.5952)

The small buffer drove several hundred microns of wire to the bank. The
branch is kept from repairs, so nothing mended it, and no stage checked slew
limits.

The bank clock search now takes only branches whose edge at the bank pin is
sharper than 0.15 ns, the slew that sign-off allows at register clock pins.
Each bank then hung on ``clknet_1_0__f_clk`` through an ``sg13g2_buf_1``
beside its pin, with a slew of 0.064 ns. The clock tree, routing and ECO
stages now also stop on any pin beyond its slew, load or fanout limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew at bank 1's clock (ns)
     - Leads at the slow corner (ns)
     - Worst setup at sign-off (ns)
   * - before
     - 0.665
     - 0.884, 0.804, 0.830
     - +1.393
   * - after
     - 0.076
     - 0.795, 0.803, 0.809
     - see trk-route-4
