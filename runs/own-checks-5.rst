own-checks-5: project checks on release 2.0's layouts
=====================================================

``make project-checks``, ``make measure-trk``, ``make measure-top``,
``make correlate-top`` and ``make check-final`` ran on the layouts of
trk-signoff-3 and top-signoff-6, with the RTL of commit 054b64f.

.. code-block:: text

   bvct_trk: 2986 flops on chains, 25 spare flops left out by name
   bvct_trk: 8 chains shift through, lengths 373 373 373 374 373 373 373 374
   bvct_top: 2510 flops on chains, 40 spare flops left out by name
   bvct_top: 9 chains shift through, lengths 1785 1785 1785 1789 1785 1785 1785 1789 166
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   setup func slow: worst slack 0.971 ns, total 0.000 ns, u_trk0/u_multiply_re.u_low.q[0]$_DFF_P_/Q -> u_trk0/u_multiply_re.u_mid.q[48]$_DFF_P_/D
   hold  func fast: worst slack 0.060 ns, total 0.000 ns, scan_in[2] -> u_egress.eg_data[46]$_DFF_P_/SCD
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   clock_tree: skew, insertion delay and bank leads within their limits
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   channels_top: every channel within 40.0 um
   topmetal2_spacing: 72 side-by-side runs over 50.0 um beside a wide line, closest 6.42 um
   check_floorplan: all targets met

How each check treats the spares:

.. list-table::
   :header-rows: 1

   * - Check
     - Registers it lists
     - Spares
   * - Partition clock tree (``scripts/clock_tree.tcl``)
     - every scan flop of the level
     - 25 spare flops left out by name (``spare_*``)
   * - Top clock tree (``scripts/clock_tree_top.tcl``)
     - the registers that each clock reaches, and fails on any other flop
     - 40 spare flops on no clock, left out by name
   * - Scan shift (``scripts/scan_shift.py``)
     - every flop of the final netlist must lie on a chain
     - 25 and 40 spare flops left out by name
   * - X after reset (``scripts/reset_xcheck.py``)
     - none: it judges the control outputs only
     - nothing to leave out; the spare flops sit in reset
   * - Floorplan check (``scripts/check_floorplan.tcl``)
     - every flop that is not a spare, for the distance to a cluster
     - counted by kind, ties and open outputs checked

The floorplan check on the routed levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bvct_trk``
     - ``bvct_top``
   * - Clusters, complete
     - 25, 25
     - 40, 40
   * - Farthest register from a cluster (limit 150 um)
     - 106.6 um
     - 149.3 um
   * - Clusters within 150 um of the control logic
     -
     - 33 (need 17 by the NOR2 count)
   * - Largest tie fanout (limit 8)
     - 8
     - 8
   * - Utilization, with and without spares
     - 56.3%, 55.4%
     - 18.2%, 17.6%

At the top, the reach holds 33 flops and 66 each of MUX2, NAND2, NOR2 and
INV against a need of 5 flops, 17 MUX2, 7 NAND2, 34 NOR2 and 28 INV. The
farthest register at the top, ``u_ingress.pin_data[47]``, lies 149.3 um from
cluster 3, only 0.7 um inside the limit: the grid has two lines in the
top's 416 um of rows, and the ingress registers lie near the strip's edge.

The partition's clock tree had an insertion delay of 1.170 ns and a skew of
0.114 ns at the slow corner, and the banks led by 0.747 to 0.769 ns. The
top's ``clk`` had a mean insertion delay of 2.459 ns and a skew of 0.157 ns,
and the tables led by 0.800 and 0.743 ns. The flat worst setup path is the
partition's own, and the flat hold is the top's +0.060 ns of sign-off.
