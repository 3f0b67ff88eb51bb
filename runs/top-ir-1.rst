top-ir-1: the top's static IR drop, release 1.1 against release 2.0
====================================================================

The top's static drop doubled from 0.048% (release 1.1, run release-2) to
0.101% (release 2.0, run release-3) while its power stayed at 173 mW. This
record names the worst point of each rail in both runs and what moved it. It
reads the files that sign-off wrote in those runs (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``, ``ir/*.current.csv``, the analysis scripts and the
DEF each run exported), and a rerun of release 2.0's own VDD analysis
script.

.. list-table::
   :header-rows: 1

   * - Release
     - Rail
     - Drop (mV)
     - Drop (%)
     - Point (um)
     - Nearest instance
   * - 1.1
     - VDD
     - 0.530
     - 0.044
     - 1325.302, 15.455, Metal1 rail at y = 15.12
     - ``input3373`` (sg13g2_dlygate4sd2_1)
   * - 1.1
     - VSS
     - 0.571
     - 0.048 (release figure)
     - 405.484, 72.197, Metal1 rail at y = 71.82
     - ``clkbuf_leaf_9_clk`` (sg13g2_buf_4)
   * - 2.0
     - VDD
     - 1.217
     - 0.101 (release figure)
     - 1326.916, 7.875, Metal1 rail at y = 7.56
     - ``input3330`` (sg13g2_dlygate4sd3_1)
   * - 2.0
     - VSS
     - 0.632
     - 0.053
     - 407.576, 79.682, Metal1 rail at y = 79.38
     - ``u_ingress.pin_data[26]$_DFF_P_`` (sg13g2_sdfrbpq_1)

All four points lie at the dead end of a Metal1 rail beside a table SRAM.
The VDD points sit at the west end of the row segments that start at
x = 1316.16 east of table 1, fed only from the strap stack at x = 1375.6, and
the VSS points at the east end of the segments that end at x = 422.4 beside
table 0, fed from the strap at x = 355.0. The two runs' analysis scripts,
supply sources and power grids are the same: the scripts differ only in
their paths and power lists, and the sorted ``SPECIALNETS``, rows and
blockages of the two DEFs are identical. Total power, the largest resistor
current and the load on the VDD stub are about the same.

What moved the release figure is the analysis' mesh at one spot. Release
2.0 placed ``input3349`` in row 0 under ``u_ingress.pin_data[55]$_DFF_P_`` in
row 1, 0.9 um west of the strap stack at x = 1375.6, and their VDD pin tabs
overlap by 5 nm on the shared rail at y = 7.56. The analysis merges rail and
tabs into one polygon and slices it, and the 5 nm slice becomes a link of
24.03 ohm (0.135 ohm a square x 0.89 / 0.005) in series with the whole 59 um
stub, where the metal is about 0.16 ohm. Its current file shows the detour:

.. code-block:: text

   Metal1,1374.4800,7.5600,Metal1,1374.7350,7.0600,3.083e-05
   Metal1,1374.7350,7.0600,Metal1,1374.7400,7.9500,3.083e-05
   Metal1,1374.7400,7.9500,Metal1,1374.9950,7.5600,3.026e-05

At 30.8 uA the link drops 0.74 mV. Release 2.0's VDD script, run again
unchanged, gives the same voltage file byte for byte; run with ``input3349``
moved one site (0.48 um) west and nothing else changed, its worst VDD drop
is 0.531 mV (0.044%), release 1.1's figure. The doubling is therefore an
effect of the analysis on a 5 nm tab overlap, not of the grid or the load.
About 640 such links on VDD and 350 on VSS carry little current elsewhere;
none drops more than 0.16 mV.

The VSS rise from 0.571 to 0.632 mV comes from the placement on the table 0
stub: four ``u_ingress.pin_data`` flops (about 35 uW) now sit on the rail at
y = 79.38. That difference was not split further.

The sign-off figure of release 2.0 stays 0.101%, within its limit, and the
top's drop added to the partition's is pessimistic by about 0.057%. How the
analysis cuts the polygon was read from the public source of the power grid
analysis, not from the installed build; the 24.03 ohm link in its own
network and the one-site rerun confirm it. Release 2.1 keeps every cell in
place, so the overlap and the figure stay (run eco-signoff-2).
