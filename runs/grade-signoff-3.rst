grade-signoff-3: release 3.2 signed off at both grades
======================================================

Release 3.2 is release 3.1's RTL laid out again with two changes to the
flow (commit 8156520): the kit's wire capacitance fitted layer by layer on
both routed levels of release 3.1 (run kit-fit-2), and a clock skew balance
in each level's ECO stage (run clock-skew-1). ``make -k signoff
SIGNOFF_ARGS=--record`` built both levels from synthesis at a ``clk``
period of 7.142 ns, ran the sign-off command on each of the four
configurations, one at a time, and then the project's own checks (run
own-checks-9), in 67 minutes on 8 threads while a CI run shared the
machine. The figures are in ``runs/signoff.csv`` from commit 2763b57. Every
configuration gave SIGNOFF PASS, each meets its power goal, and every own
check passes.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: frozen, rebuilt, record

.. list-table:: Power goals
   :header-rows: 1

   * - Configuration
     - Release 3.0
     - Release 3.1
     - Release 3.2
     - Goal
   * - ``bvct_trk``
     - 39.99 mW
     - 34.46 mW
     - 33.72 mW
     - <= 36.9 mW
   * - ``bvct_trk_140``
     - 46.54 mW
     - 40.10 mW
     - 39.24 mW
     - <= 43.0 mW
   * - ``bvct_top``
     - 178.77 mW
     - 155.31 mW
     - 152.17 mW
     - <= 165.7 mW
   * - ``bvct_top_140``
     - 208.03 mW
     - 180.73 mW
     - 177.08 mW
     - <= 193.1 mW

The partition's worst path at 140 MHz is still the divider's gain register
into a multiplier's low stage (``u_divider.u_gain`` to
``u_multiply_im.u_low``), now +0.232 ns at the slow corner; at 120 MHz the
worst is the reset's recovery at ``pipe_valid``, +0.772 ns. The top's worst
path at 140 MHz runs from ingress's ``header_buffered`` into broadcast lane
0, +0.281 ns; the reset into ``u_trk3/rst_n`` that set release 3.1's figure
follows further down. Hold at the fast corner is +0.081 ns in the partition
and +0.082 ns at the top (+0.095 and +0.097 ns in release 3.1). The top's nine
faults are caught at both grades and the bench gives 1,560 cycles a sweep at
both periods.

The sizing recovery stage resized 89 cells of the partition and 363 of the
top, for 0.008 and 0.067 mW by its own count at the typical corner, and took
the flow's setup slack at 140 MHz from +0.344 to +0.140 ns and from +0.412 to
+0.208 ns.

Before and after
----------------

Release 3.1's figures are those of run grade-signoff-2 and own-checks-8,
and release 3.2's those of this run and own-checks-9. Power is each group
of sign-off's figure.

.. list-table:: Partition, ``bvct_trk``
   :header-rows: 1

   * - Figure
     - Release 3.1, 120 / 140 MHz
     - Release 3.2, 120 / 140 MHz
   * - Workload power
     - 34.46 / 40.10 mW
     - 33.72 / 39.24 mW
   * - Clock network
     - 5.29 / 6.16 mW
     - 4.80 / 5.59 mW
   * - Registers
     - 14.43 / 16.80 mW
     - 14.38 / 16.74 mW
   * - Combinational logic
     - 3.09 / 3.60 mW
     - 2.90 / 3.37 mW
   * - Banks
     - 11.65 / 13.54 mW
     - 11.65 / 13.54 mW
   * - Leakage
     - 0.005 mW
     - 0.005 mW
   * - Setup, ``func``, slow / typical / fast
     - +0.677 / +1.623 / +2.165 ns; +0.177 / +1.146 / +1.688 ns
     - +0.772 / +1.680 / +2.197 ns; +0.232 / +1.204 / +1.721 ns
   * - Hold, ``func`` and ``shift``, slow / typical / fast
     - +0.327 / +0.188 / +0.095 ns
     - +0.315 / +0.170 / +0.081 ns
   * - Setup, ``shift``, slow / typical / fast
     - +11.708 / +13.276 / +14.188 ns
     - +12.719 / +13.816 / +14.474 ns
   * - Synthesized cells, banks out
     - 12,320
     - 12,306
   * - Placed standard cells, spares in (spares)
     - 16,459 (400)
     - 16,257 (400)
   * - Cell area
     - 315,920 um2
     - 315,023 um2
   * - Utilization at placement, with the spares (without)
     - 55.8% (54.9%)
     - 55.8% (54.9%), CI on commit 3f5dd53
   * - Clock insertion delay, slow, mean and latest; skew (limit 0.15 ns)
     - 1.351, 1.415 ns; 0.137 ns
     - 1.459, 1.517 ns; 0.118 ns
   * - Bank clock leads, slow (0.84 +- 0.1 ns)
     - 0.787, 0.811, 0.805 ns
     - 0.851, 0.878, 0.859 ns
   * - Static IR drop
     - 0.067% / 0.078%
     - 0.051% / 0.059%
   * - Wire length
     - 913,231 um
     - 845,189 um
   * - Farthest register from a spare cluster
     - 104.4 um
     - 104.8 um
   * - Spare clusters with a leaf with room within 100 um
     - 25 of 25
     - 25 of 25
   * - Capacitance, global routes against OpenRCX (within 5%)
     - -5.7%, a miss
     - -3.2% (65.43 against 67.58 pF)
   * - Slack on global routes against sign-off, 140 MHz (within 150 ps)
     - -29 ps
     - +80 ps

.. list-table:: Top, ``bvct_top``, its four partitions in
   :header-rows: 1

   * - Figure
     - Release 3.1, 120 / 140 MHz
     - Release 3.2, 120 / 140 MHz
   * - Workload power
     - 155.31 / 180.73 mW
     - 152.17 / 177.08 mW
   * - The top's own clock network
     - 4.39 / 5.10 mW
     - 4.11 / 4.79 mW
   * - The top's own registers
     - 11.03 / 12.84 mW
     - 11.04 / 12.84 mW
   * - The top's own combinational logic
     - 1.69 / 1.96 mW
     - 1.77 / 2.06 mW
   * - Macros: tables and four partitions
     - 138.21 / 160.83 mW
     - 135.25 / 157.39 mW
   * - Setup, ``func``, slow / typical / fast
     - +1.572 / +3.415 / +3.804 ns; +0.381 / +2.256 / +2.613 ns
     - +1.472 / +3.408 / +3.808 ns; +0.281 / +2.247 / +2.617 ns
   * - Hold, ``func`` and ``shift``, slow / typical / fast
     - +0.303 / +0.179 / +0.097 ns
     - +0.271 / +0.153 / +0.082 ns
   * - Setup, ``shift``, slow / typical / fast
     - +20.945 / +21.260 / +21.435 ns
     - +20.619 / +21.251 / +21.439 ns
   * - Synthesized cells, SRAMs and partitions out
     - 5,241
     - 5,248
   * - Placed standard cells, spares in (spares)
     - 10,755 (656)
     - 10,856 (656)
   * - Placed instances, four partitions and the top
     - 76,591
     - 75,884
   * - Cell area
     - 237,908 um2
     - 237,637 um2
   * - Utilization at placement, with the spares (without)
     - 18.2% (17.5%)
     - 18.0% (17.4%), CI on commit 3f5dd53
   * - ``clk`` insertion delay, slow, mean; skew (limit 0.20 ns)
     - 2.424 ns; 0.204 ns, a miss
     - 2.546 ns; 0.124 ns
   * - Table clock leads, slow (0.84 +- 0.1 ns)
     - 0.814, 0.813 ns
     - 0.765, 0.753 ns
   * - Partitions against their lanes, slow
     - +0.062, +0.085, +0.063, +0.063 ns
     - +0.038, +0.047, +0.055, +0.090 ns
   * - Static IR drop
     - 0.051% / 0.059%
     - 0.052% / 0.060%
   * - Wire length
     - 1,203,799 um
     - 1,174,082 um
   * - Farthest register from a spare cluster (150 um)
     - 150.0 um
     - 148.3 um
   * - Capacitance, global routes against OpenRCX (within 5%)
     - +3.4%
     - -0.9% (112.79 against 113.76 pF)
   * - Slack on global routes against sign-off, 140 MHz (within 150 ps)
     - -143 ps
     - +58 ps
   * - Flat setup at 140 MHz, slow; hold, fast
     - +0.176 ns; +0.093 ns
     - +0.231 ns; +0.081 ns
   * - Ports at 140 MHz, slow: ingress in; ``in_ready`` and egress out
     - +2.042 ns; +1.478 ns
     - +1.991 ns; +1.515 ns

The partition's wire fell by 7%. With the per-layer values the global routes
price Metal4, where the partition's long nets run, higher and Metal3 lower,
and the placement and repair that follow gave a shorter layout. The
partition's tree came out balanced (the tree builder found no skewed tree
within 0.15 ns), 0.11 ns longer than release 3.1's, and its clock power fell
by 0.5 mW all the same; the skew balance resized nine of its cells, from
0.135 to 0.117 ns at the ECO stage. Hold slack fell by 14 to 15 ps at both
levels. The table
leads moved with the top's tree, 0.753 ns for table 1, within 13 ps of the
lead's lower bound.
