own-checks-9: the project's checks on release 3.2 at both grades
================================================================

``make -k signoff SIGNOFF_ARGS=--record`` ran ``make measure-trk``, ``make
measure-top``, ``make correlate-top``, ``make check-final`` and ``make
project-checks`` after the four sign-off runs, on the layouts of
grade-signoff-3 (flow of commit 8156520). Make ended with exit 0: every
check passed at both grades.

.. code-block:: text

   clock_tree: skew, insertion delay and bank leads within their limits
   rc_correlation: the estimate is within 3.18% of the extraction
   stage_prediction: within 80 ps of sign-off
   channels_top: every channel within 40.0 um
   clock_tree_top: skew, insertion delay, partition balance and table leads within their limits
   topmetal2_spacing: every run beside a wide line keeps 5.0 um
   rc_correlation: the estimate is within 0.85% of the extraction
   stage_prediction: within 58 ps of sign-off
   check_floorplan: all targets met
   check_floorplan: all targets met
   SCAN SHIFT PASS: bvct_trk
   SCAN SHIFT PASS: bvct_top
   XCHECK PASS: rtl at 8.333 ns
   XCHECK PASS: netlist at 8.333 ns
   XCHECK PASS: rtl at 7.142 ns
   XCHECK PASS: netlist at 7.142 ns
   TABLE READS PASS
   TABLE READS PASS
   FLAT TIMING PASS: func.slow func.fast shift.slow shift.fast at 8.333 7.142 ns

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
     - +1.337 / +0.231 ns (inside a partition at 7.142 ns)
   * - Flat hold, fast
     -
     - +0.081 ns at both periods
   * - Ports at 7.142 ns, slow: ingress in, ``in_ready`` and egress out
     -
     - +1.991 ns, +1.515 ns
   * - ``clk`` skew, slow (limit)
     - 0.118 ns (0.15)
     - 0.124 ns (0.20)
   * - ``clk`` skew, fast
     - 0.080 ns
     - 0.123 ns
   * - Insertion delay, slow, mean
     - 1.459 ns
     - 2.546 ns
   * - SRAM clock leads, slow (0.84 +- 0.1 ns)
     - 0.851, 0.878, 0.859 ns
     - 0.765, 0.753 ns
   * - Partitions against their lanes, slow (limit 0.15 ns)
     -
     - +0.038, +0.047, +0.055, +0.090 ns
   * - ``ring_clk`` skew, slow
     -
     - 0.013 ns
   * - Spare clusters with a leaf with room within 100 um
     - 25 of 25
     - 41 of 41
   * - Farthest register from a cluster (150 um)
     - 104.8 um
     - 148.3 um
   * - Channels, TopMetal2 spacing
     -
     - 30.24 um, 7.18 um
   * - Capacitance, global routes against OpenRCX (within 5%)
     - 65.43 against 67.58 pF (-3.2%)
     - 112.79 against 113.76 pF (-0.9%)
   * - Slack on global routes against sign-off at 140 MHz (within 150 ps)
     - +0.312 against +0.232 ns (+80 ps)
     - +0.339 against +0.281 ns (+58 ps)
   * - Reset X check, RTL and netlists, 8.333 / 7.142 ns
     - 4,000 ``clk`` cycles, no X on a control output, no X in egress data
     - the same
   * - Table read check, every bench run, 8.333 / 7.142 ns
     - pass at both
     - pass at both

Both misses of release 3.1 (run own-checks-8) are gone: the top's ``clk``
skew fell from 0.204 to 0.124 ns, and the partition's capacitance error from
-5.7% to -3.2%. The slack prediction at both levels now foretells more slack
than sign-off finds (+80 and +58 ps), where release 3.1's foretold less.
