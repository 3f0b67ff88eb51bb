top-cts-4: table clock lead beyond the SRAM's slew limit
========================================================

The top's first clock tree on the fitted wire values stopped in its checks.

.. code-block:: text

   table clock u_qr_table.u_table1.u_sram/A_CLK on clknet_4_0_0_clk through sg13g2_buf_1 at 0.00 of the way leads by 0.836 ns
   u_qr_table.u_table1.u_sram/A_CLK        0.60    0.61   -0.02 (VIOLATED)
   FAIL: 1 pins are beyond their slew, load or fanout limits

The lead search tries each tree net, buffer and place for each table clock
and keeps the lead nearest 0.84 ns, but unlike the partition's bank search
it did not bound the slew. With a third less wire capacitance, the nearest
lead came from an ``sg13g2_buf_1`` at the driver's end of a long branch. The
search now skips any candidate over 0.15 ns of slew at the pin, the bound of
register clock pins. The rerun chose an ``sg13g2_buf_4`` for table 1 with
0.148 ns of slew and a 0.859 ns lead, and the tree stage passed.
