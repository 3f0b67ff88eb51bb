grade-signoff-2: release 3.1 signed off at both grades
======================================================

The sign-off command ran on each of the four configurations, one at a time,
on the two layouts built by the flow of commit 16343dc at a ``clk`` period of
7.142 ns. Each run used ``--record``, and the figures are in
``runs/signoff.csv`` from commit 2157c6f. Every configuration gave SIGNOFF
PASS, and each meets its power goal.

.. code-block:: text

   SIGNOFF PASS bvct_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_trk_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bvct_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS bvct_top_140: 31 passed; not applicable: frozen, rebuilt, record

.. list-table:: Power goals
   :header-rows: 1

   * - Configuration
     - Release 3.0
     - Release 3.1
     - Goal
   * - ``bvct_trk``
     - 39.99 mW
     - 34.46 mW
     - <= 36.9 mW
   * - ``bvct_trk_140``
     - 46.54 mW
     - 40.10 mW
     - <= 43.0 mW
   * - ``bvct_top``
     - 178.77 mW
     - 155.31 mW
     - <= 165.7 mW
   * - ``bvct_top_140``
     - 208.03 mW
     - 180.73 mW
     - <= 193.1 mW

The partition's worst path at 140 MHz is now the divider's gain register into
the variance multiplier's low stage, +0.177 ns at the slow corner. The sizing
recovery stage takes cells down a drive while the flow's timer keeps the
route margin of 0.092 ns. It resized 129 cells of the partition and 284 of
the top, and took the flow's setup slack from +0.281 to +0.109 ns and from
+0.529 to +0.330 ns, for 0.005 and 0.033 mW by its own count at the typical
corner with the last sign-off run's activity. On the layout before this one,
the partition's sign-off at 140 MHz gave +0.432 ns and 40.138 mW without the
stage and +0.170 ns and 40.130 mW with it. The top's worst path at both grades is
now the reset into ``u_trk3/rst_n`` from the top's reset synchronizer, +0.381
ns at 140 MHz (+2.188 ns in release 3.0), since the partition's reset now
also clears the row pointer of ``u_divided``. The table reads follow at
+0.523 ns (table 1) and +0.539 ns (table 0). Hold at the fast corner is +0.095 ns in the
partition and +0.097 ns at the top. The top's nine faults are caught at both
grades and the bench gives 1,560 cycles a sweep at both periods.

Before and after
----------------

Release 3.0's figures are those of run grade-signoff-1 and own-checks-7, and
release 3.1's those of this run and own-checks-8. Power is each group of
sign-off's figure; runs power-breakdown-1 and power-breakdown-2 give it by
unit.

.. list-table:: Partition, ``bvct_trk``
   :header-rows: 1

   * - Figure
     - Release 3.0, 120 / 140 MHz
     - Release 3.1, 120 / 140 MHz
   * - Workload power
     - 39.99 / 46.54 mW
     - 34.46 / 40.10 mW
   * - Clock network
     - 7.77 / 9.05 mW
     - 5.29 / 6.16 mW
   * - Registers
     - 18.09 / 21.06 mW
     - 14.43 / 16.80 mW
   * - Combinational logic
     - 2.49 / 2.90 mW
     - 3.09 / 3.60 mW
   * - Banks
     - 11.65 / 13.54 mW
     - 11.65 / 13.54 mW
   * - Leakage
     - 0.005 mW
     - 0.005 mW
   * - Setup, ``func``, slow / typical / fast
     - +1.276 / +1.987 / +2.397 ns; +0.423 / +1.511 / +1.921 ns
     - +0.677 / +1.623 / +2.165 ns; +0.177 / +1.146 / +1.688 ns
   * - Hold, ``func`` and ``shift``, slow / typical / fast
     - +0.322 / +0.176 / +0.093 ns
     - +0.327 / +0.188 / +0.095 ns
   * - Setup, ``shift``, slow / typical / fast
     - +10.261 / +12.458 / +13.696 ns
     - +11.708 / +13.276 / +14.188 ns
   * - Synthesized cells, banks out
     - 11,483
     - 12,320
   * - Placed standard cells, spares in (spares)
     - 15,211 (400)
     - 16,459 (400)
   * - Cell area
     - 308,729 um2
     - 315,920 um2
   * - Utilization at placement, with the spares (without)
     - 54.1% (53.2%)
     - 55.8% (54.9%)
   * - Clock insertion delay, slow, mean and latest; skew
     - 1.456, 1.509 ns; 0.146 ns
     - 1.351, 1.415 ns; 0.137 ns
   * - Bank clock leads, slow (0.84 +- 0.1 ns)
     - 0.790, 0.795, 0.839 ns
     - 0.787, 0.811, 0.805 ns
   * - Static IR drop
     - 0.062% / 0.072%
     - 0.067% / 0.078%
   * - Wire length
     - 798,677 um
     - 913,231 um
   * - Farthest register from a spare cluster
     - 106.1 um
     - 104.4 um
   * - Spare clusters with a leaf with room within 100 um
     - 25 of 25
     - 25 of 25
   * - Capacitance, global routes against OpenRCX (within 5%)
     - -2.9%
     - -5.7%, a miss
   * - Slack on global routes against sign-off, 140 MHz
     - +74 ps
     - -29 ps

.. list-table:: Top, ``bvct_top``, its four partitions in
   :header-rows: 1

   * - Figure
     - Release 3.0, 120 / 140 MHz
     - Release 3.1, 120 / 140 MHz
   * - Workload power
     - 178.77 / 208.03 mW
     - 155.31 / 180.73 mW
   * - The top's own clock network
     - 4.49 / 5.21 mW
     - 4.39 / 5.10 mW
   * - The top's own registers
     - 12.13 / 14.11 mW
     - 11.03 / 12.84 mW
   * - The top's own combinational logic
     - 1.80 / 2.10 mW
     - 1.69 / 1.96 mW
   * - Macros: tables and four partitions
     - 160.35 / 186.61 mW
     - 138.21 / 160.83 mW
   * - Setup, ``func``, slow / typical / fast
     - +1.558 / +3.466 / +3.799 ns; +0.367 / +2.275 / +2.608 ns
     - +1.572 / +3.415 / +3.804 ns; +0.381 / +2.256 / +2.613 ns
   * - Hold, ``func`` and ``shift``, slow / typical / fast
     - +0.287 / +0.162 / +0.082 ns
     - +0.303 / +0.179 / +0.097 ns
   * - Setup, ``shift``, slow / typical / fast
     - +20.012 / +20.727 / +21.125 ns
     - +20.945 / +21.260 / +21.435 ns
   * - Synthesized cells, SRAMs and partitions out
     - 4,959
     - 5,241
   * - Placed standard cells, spares in (spares)
     - 10,537 (656)
     - 10,755 (656)
   * - Placed instances, four partitions and the top
     - 71,381
     - 76,591
   * - Cell area
     - 235,879 um2
     - 237,908 um2
   * - Utilization at placement, with the spares (without)
     - 17.8% (17.1%)
     - 18.2% (17.5%)
   * - ``clk`` insertion delay, slow, mean; skew (limit 0.20 ns)
     - 2.563 ns; 0.124 ns
     - 2.424 ns; 0.204 ns, a miss
   * - Table clock leads, slow (0.84 +- 0.1 ns)
     - 0.746, 0.794 ns
     - 0.814, 0.813 ns
   * - Partitions against their lanes, slow
     - +0.027, +0.006, +0.078, +0.084 ns
     - +0.062, +0.085, +0.063, +0.063 ns
   * - Static IR drop
     - 0.086% / 0.101%
     - 0.051% / 0.059%
   * - Wire length
     - 1,202,532 um
     - 1,203,799 um
   * - Farthest register from a spare cluster (150 um)
     - 148.1 um
     - 150.0 um
   * - Capacitance, global routes against OpenRCX (within 5%)
     - +1.7%
     - +3.4%
   * - Slack on global routes against sign-off, 140 MHz (within 150 ps)
     - -28 ps
     - -143 ps
   * - Flat setup at 140 MHz, slow; hold, fast
     - +0.366 ns; +0.082 ns
     - +0.176 ns; +0.093 ns
   * - Ports at 140 MHz, slow: ingress in; ``in_ready`` and egress out
     - +2.121 ns; +1.631 ns
     - +2.042 ns; +1.478 ns

The partition's wire grew by 14%: the divided line's input now fans out to
eight rows and comes back through a mux, and the placement that cleared the
global-route overflow spreads cells (run trk-route-6). The top's IR drop fell
with its partitions' current. The static IR drop of the partition rose with
its wire and the muxes' current while the clock current fell.

Two of the project's own checks miss on these layouts and stand in the
README as open points: the partition's capacitance correlation (-5.7%
against 5%) and the top's ``clk`` skew (0.204 ns against 0.20 ns, run
top-cts-7). A refit of the kit's wire values to this partition (fit factor
0.682 to 0.723) was tried in a scratch run and gave a partition tree with
0.226 ns of routed skew, so the fit was kept. The top's slack prediction on
global routes is 143 ps off sign-off, inside its 150 ps.
