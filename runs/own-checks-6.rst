own-checks-6: project checks on release 2.1's changed top
=========================================================

``make project-checks-eco``, ``make measure-eco``, ``make correlate-eco`` and
``make check-eco`` ran on the changed top of run eco-top-4, with the patched
RTL and bench of commit 95e0f83 and the committed spare map. The partition is
release 2.0's. Each check that lists registers reads the map, counts the 8
used spare flops as the registers they now are and leaves the 32 unused ones
out by name.

.. code-block:: text

   bvct_top: 2518 flops on chains, 8 of them used spares, 32 unused spare flops left out by name
   bvct_top: 9 chains shift through, lengths 1785 1787 1787 1792 1786 1785 1785 1789 166
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   table reads: 12 runs passed with no stray table read
   setup func slow: worst slack 0.971 ns, total 0.000 ns, u_trk3/u_multiply_re.u_low.q[0]$_DFF_P_/Q -> u_trk3/u_multiply_re.u_mid.q[48]$_DFF_P_/D
   hold  func fast: worst slack 0.054 ns, total 0.000 ns, scan_in[2] -> u_egress.eg_data[46]$_DFF_P_/SCD
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast
   clk      insertion delay mean 2.463 ns, earliest 2.395 ns, latest 2.589 ns, skew 0.194 ns
   u_qr_table.u_table1.u_sram/A_CLK leads the registers by 0.746 ns
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   channels_top: every channel within 40.0 um
   topmetal2_spacing: 72 side-by-side runs over 50.0 um beside a wide line, closest 6.42 um
   rc_correlation: the estimate is within 1.95% of the extraction
   check_floorplan: all targets met

.. list-table:: Release 2.0's top (own-checks-5) against the changed top
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Scan chains of the strip
     - 1,785 or 1,789 flops, and 166
     - 1,785 to 1,792 flops, and 166
   * - Flat setup, flat hold (ns)
     - +0.971, +0.060
     - +0.971, +0.054
   * - ``clk`` skew at the slow corner, limit 0.20 ns
     - 0.157 ns
     - 0.194 ns
   * - Table 0 and table 1 clock lead, slow corner (0.84 +- 0.1 ns)
     - 0.800, 0.743 ns
     - 0.804, 0.746 ns
   * - Farthest register from a cluster (limit 150 um)
     - 149.3 um
     - 149.3 um
   * - Spares used, left
     - 0, 640
     - 41, 599
   * - Utilization, with and without unused spares
     - 18.2%, 17.6%
     - 18.2%, 17.6%
   * - Global-route capacitance against OpenRCX
     - +2.6%
     - +1.95%

The eight new registers shift through four of the eight ``clk`` chains of
the strip, and each chain grows by the new registers stitched into it. The
flat hold fell by 6 ps on the scan path into ``eg_data[46]``, whose clock net
is among the eight that gained loads. The 276 old registers under those nets
are clocked 0.009 to 0.082 ns later at the slow corner and 0.003 to 0.026 ns
later at the fast one (``leaf_arrivals.log`` against
``leaf_arrivals_start.log``). The ``clk`` tree's skew is 0.194 ns at the slow
corner, within the floorplan page's 0.20 ns but 0.037 ns wider than before,
because five registers hang one level above the leaves behind their clock
pairs.

The floorplan check keeps each cluster's centre as inserted. The farthest
register, ``u_ingress.pin_data[47]``, is still 149.3 um from cluster 3, and
cluster 3 now holds a used flop with its two clock pair inverters, an AOI21
and two muxes.

.. list-table:: Spares of the top after the change
   :header-rows: 1

   * - Kind
     - Used
     - Left
     - Left within 150 um of the control logic
   * - flop
     - 8
     - 32
     - 25
   * - mux
     - 8
     - 72
     - 58
   * - nand2
     - 4
     - 76
     - 62
   * - nor2
     - 5
     - 75
     - 61
   * - inv
     - 12
     - 68
     - 54
   * - nand3
     - 0
     - 40
     -
   * - aoi21
     - 4
     - 36
     -
   * - oai21
     - 0
     - 40
     -

The stage prediction (``make correlate-eco``) reads the changed top's
sign-off report and ran after run eco-signoff-2.
