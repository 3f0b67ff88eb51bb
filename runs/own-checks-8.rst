own-checks-8: the project's checks on release 3.1 at both grades
================================================================

``make project-checks``, ``make check-final``, ``make measure-trk``,
``make measure-top`` and ``make correlate-top`` ran on the layouts of
grade-signoff-2 (flow of commit 16343dc). ``measure-trk`` and
``measure-top`` each stop at their first miss, so the partition's slack
prediction and the top's TopMetal2 spacing were run again on their own with
the same scripts. The reset X check and the table read check now run at both
periods (8.333 and 7.142 ns). Two checks missed, and every other passed.

.. code-block:: text

   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl at 8.333 ns
   XCHECK PASS: netlist at 8.333 ns
   XCHECK PASS: rtl at 7.142 ns
   XCHECK PASS: netlist at 7.142 ns
   TABLE READS PASS
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   check_floorplan: all targets met
   check_floorplan: all targets met
   clock_tree: skew, insertion delay and bank leads within their limits
   MISS: the estimate is -5.7% off the extraction, over 5%
   stage_prediction: within 29 ps of sign-off
   channels_top: every channel within 40.0 um
   MISS: clk skew 0.204 ns at the slow corner is over 0.20 ns
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   rc_correlation: the estimate is within 3.37% of the extraction
   stage_prediction: within 143 ps of sign-off

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Scan chains
     - 374 (0 to 2, 4 to 6), 375 (3, 7)
     - 1,792 (0, 4), 1,793 (1, 2, 5, 6), 1,797 (3, 7), ring chain 166
   * - Flat setup, ``func``, slow, 8.333 / 7.142 ns
     -
     - +1.364 / +0.176 ns (inside a partition at 7.142 ns)
   * - Flat hold, fast
     -
     - +0.093 ns at both periods
   * - Ports at 7.142 ns, slow: ingress in, ``in_ready`` and egress out
     -
     - +2.042 ns, +1.478 ns
   * - ``clk`` skew, slow (limit)
     - 0.137 ns (0.15)
     - 0.204 ns (0.20), a miss
   * - Insertion delay, slow, mean
     - 1.351 ns
     - 2.424 ns
   * - SRAM clock leads, slow (0.84 +- 0.1 ns)
     - 0.787, 0.811, 0.805 ns
     - 0.814, 0.813 ns
   * - Partitions against their lanes, slow (limit 0.15 ns)
     -
     - +0.062, +0.085, +0.063, +0.063 ns
   * - Spare clusters with a leaf with room within 100 um
     - 25 of 25
     - 41 of 41
   * - Farthest register from a cluster (150 um)
     - 104.4 um
     - 150.0 um
   * - Channels, TopMetal2 spacing
     -
     - 30.24 um, 6.82 um
   * - Capacitance, global routes against OpenRCX (within 5%)
     - 74.29 against 78.78 pF (-5.7%), a miss
     - 120.46 against 116.53 pF (+3.4%)
   * - Slack on global routes against sign-off at 140 MHz (within 150 ps)
     - +0.148 against +0.177 ns (-29 ps)
     - +0.238 against +0.381 ns (-143 ps)
   * - Reset X check, RTL and netlists, 8.333 / 7.142 ns
     - 4,000 ``clk`` cycles, no X on a control output, no X in egress data
     - the same
   * - Table read check, every bench run, 8.333 / 7.142 ns
     - pass at both
     - pass at both

The partition's correlation miss comes from the kit's wire values, fitted on
an earlier partition (commit 1d3ccdd). This partition routes more of its wire
on Metal2 and Metal4, and its extraction is 6% over the estimate. A refit was
tried in a scratch run and is described in run grade-signoff-2. The top's
skew miss is described in run top-cts-7. The top's farthest register sits at
the 150 um bound, which the floorplan check still passes.
