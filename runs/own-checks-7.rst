own-checks-7: the project's checks on release 3.0 at both grades
================================================================

``make project-checks``, ``make check-final``, ``make measure-trk``,
``make measure-top`` and ``make correlate-top`` ran on the layouts of
grade-signoff-1 (flow of commit 24794e1), and flat timing ran again with the
port lines of commit 5470252. Every check passed.

.. code-block:: text

   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl
   XCHECK PASS: netlist
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns
   check_floorplan: all targets met
   check_floorplan: all targets met
   clock_tree: skew, insertion delay and bank leads within their limits
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   rc_correlation: the estimate is within 2.94% of the extraction
   stage_prediction: within 74 ps of sign-off
   rc_correlation: the estimate is within 1.73% of the extraction
   stage_prediction: within 28 ps of sign-off

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - Scan chains
     - 373 (0 to 2, 4 to 6), 374 (3, 7)
     - 1,786 (0 to 2, 4 to 6), 1,790 (3, 7), ring chain 166
   * - Flat setup, ``func``, slow, 8.333 / 7.142 ns
     -
     - +1.557 / +0.366 ns (table 0 read)
   * - Flat hold, fast
     -
     - +0.082 ns at both periods
   * - Ports at 7.142 ns, slow: ingress in, ``in_ready`` and egress out
     -
     - +2.121 ns, +1.631 ns
   * - ``clk`` skew, slow (limit)
     - 0.146 ns (0.15)
     - 0.124 ns (0.20)
   * - Insertion delay, slow, mean
     - 1.456 ns
     - 2.563 ns
   * - SRAM clock leads, slow (0.84 +- 0.1 ns)
     - 0.790, 0.795, 0.839 ns
     - 0.746, 0.794 ns
   * - Partitions against their lanes, slow (limit 0.15 ns)
     -
     - +0.027, +0.006, +0.078, +0.084 ns
   * - Spare clusters with a leaf with room within 100 um
     - 25 of 25
     - 41 of 41
   * - Farthest register from a cluster (150 um)
     - 106.1 um
     - 148.1 um
   * - Channels, TopMetal2 spacing
     -
     - 30.24 um, 5.62 um
   * - Capacitance, global routes against OpenRCX
     - 60.11 against 61.93 pF (-2.9%)
     - 122.92 against 120.83 pF (+1.7%)
   * - Slack on global routes against sign-off at 140 MHz
     - +0.497 against +0.423 ns (+74 ps)
     - +0.339 against +0.367 ns (-28 ps)

The reset X check and the table read check ran at 8.333 ns only. The
partition's skew passes its limit by 4 ps, and the top's farthest register by
1.9 um; both are listed as open points in the README.
