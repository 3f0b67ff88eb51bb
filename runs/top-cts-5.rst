top-cts-5: early clock of table 0 on the revised top
====================================================

The clock tree stage of the top stopped on the first netlist of release 2.0
(commit 054b64f):

.. code-block:: text

   table clock u_qr_table.u_table0.u_sram/A_CLK on clknet_leaf_0_clk through sg13g2_dlygate4sd1_1 at 1.00 of the way leads by 1.784 ns, slew 0.063 ns
   FAIL: u_qr_table.u_table0.u_sram/A_CLK leads by 1.878 ns, not 0.84

The stage hangs each table's clock pin on a tree net whose driver lies
within a search reach of the pin and arrives before the mean register
arrival less the 0.84 ns lead. On this netlist the tree's early chain of
``sg13g2_buf_4`` stages (arrivals 0.56 to 1.36 ns) ran 886 to 1,133 um from
table 0, so within the 800 um reach only two nets near the root (0.21 and
0.39 ns) qualified, and no buffer could delay them enough. Longer delay cells
(``sg13g2_dlygate4sd3_1``) still left a lead of 1.399 ns. The reach is now
1,200 um, and the same tree gave:

.. code-block:: text

   table clock u_qr_table.u_table0.u_sram/A_CLK on clknet_8_0__f_clk through sg13g2_buf_4 at 0.75 of the way leads by 0.857 ns, slew 0.124 ns
   table clock u_qr_table.u_table1.u_sram/A_CLK on clknet_8_0__f_clk through sg13g2_dlygate4sd1_1 at 1.00 of the way leads by 0.833 ns, slew 0.063 ns

The routed top measured leads of 0.800 and 0.743 ns at the slow corner
(own-checks-5), within the limit of 0.84 +- 0.1 ns, and the top's hold held at
sign-off (top-signoff-6). The delay cells were left out of the final
setting.
