Bitterling-VCT kit setup and correlation
========================================

Bitterling-VCT is laid out on IHP SG13G2 as the top level ``bvct_top`` with
four copies of the tracker partition ``bvct_trk``, one layout of each level
for both speed grades.
Synthesis and every layout step of both levels read one kit setup,
``flow/kit/sg13g2.tcl``. It names the cells that the flow must not use, gives
the wire resistance and capacitance that timing uses until a level is routed
and extracted, and sets the setup margin of each stage. This page gives how
the setup is derived and how closely its wire values match the extraction of
the routed levels.

Generating the setup
--------------------

``flow/kit/make_kit.tcl`` writes the setup from the installed kit. It reads
the platform's technology LEF, its extraction rules ``rcx_patterns.rules``
and the slow Liberty each time it runs, so nothing of the kit is copied into
the repository. It also reads ``flow/kit/fit_bvct_trk.txt``, the wire
capacitance measured on the routed partition. Both generated files are
committed with their generators. Edit the generator, never ``sg13g2.tcl``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make kit``
     - Writes ``flow/kit/sg13g2.tcl`` from the kit and the fit file, and
       prints each layer's values, the fit and the margins.
   * - ``make fit-kit``
     - Runs ``scripts/fit_layer_rc.tcl`` on ``build/bvct_trk/6_final.odb``
       and its OpenRCX extraction, and writes ``flow/kit/fit_bvct_trk.txt``.

To refit, run ``make fit-kit`` on a routed partition and then ``make kit``.
Synthesis and every later stage of both levels depend on the setup file, so
make rebuilds them all on the new values.

Don't-use cells
---------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Steps
     - Reason
   * - ``sg13g2_sighold``
     - all
     - A bus keeper, and the design has no three-state net.
   * - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
     - all
     - A three-state driver leaves a net floating in scan and in the
       equivalence check.
   * - ``sg13g2_lgcp_1``
     - all
     - A clock gate without a test enable. Every gate takes ``scan_en``, so
       only ``sg13g2_slgcp_1`` serves.
   * - ``sg13g2_dfrbp_2``
     - all
     - Its scan twin ``sg13g2_sdfrbp_2`` is 18 um2 larger, and
       ``sg13g2_dfrbpq_2`` drives as well.
   * - ``sg13g2_sdfbbp_1``
     - all
     - No register needs both set and reset, and the cell has no plain twin
       to swap from.
   * - ``sg13g2_sdfrbp*``
     - synthesis
     - Scan flip-flops come from the swap after the floorplan, one for each
       plain flip-flop.
   * - ``sg13g2_dlh*``, ``sg13g2_dll*``
     - synthesis
     - The RTL has no latch. Layout keeps ``sg13g2_dllrq_1`` for lockups.
   * - ``sg13g2_dlygate4sd*``
     - synthesis
     - Delay cells serve hold repair, which synthesis does not time.

The setup also lists the scan twin of each flip-flop that synthesis may use
(``sg13g2_dfrbp_1``, ``sg13g2_dfrbpq_1`` and ``sg13g2_dfrbpq_2``), which the
scan swap reads.

Wire values before routing
--------------------------

For each routing layer the generator takes the resistance of a minimum-width
wire from the extraction rules, and the capacitance of a wire with
neighbours on both sides. A neighbour stands on the next track half the time
and one track further away the other half, and half the layer above is
covered. TopMetal2 has no layer above and is taken as open. The rules give
coupling and fringe capacitance per side, so a wire counts both sides. A
probe of three parallel 200 um wires on Metal3, extracted by OpenRCX with
the same rules, gave the same coupling and fringe per side, which confirms
how the rules are read. Every layer's capacitance is then scaled by the fit
factor below. Via resistance comes from the technology LEF, as in
extraction: 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for
TopVia2.

Global routes are priced layer by layer. Placement and the clock tree stage
price Steiner trees, with the mean of Metal2 and Metal3 for signal wires and
the mean of Metal4 and Metal5 for clock wires.

.. list-table:: Wire values before routing
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance from the rules (fF/um)
     - Capacitance fitted (fF/um)
   * - Metal1
     - 0.688
     - 0.176
     - 0.120
   * - Metal2
     - 0.440
     - 0.197
     - 0.134
   * - Metal3
     - 0.440
     - 0.213
     - 0.145
   * - Metal4
     - 0.440
     - 0.196
     - 0.134
   * - Metal5
     - 0.440
     - 0.206
     - 0.141
   * - TopMetal1
     - 0.011
     - 0.214
     - 0.146
   * - TopMetal2
     - 0.0055
     - 0.153
     - 0.104
   * - signal wires
     - 0.440
     - 0.205
     - 0.140
   * - clock wires
     - 0.440
     - 0.201
     - 0.137

The fit
-------

The rules' neighbours overstate the coupling of routed wire. The fit was
taken on the routed partition of run trk-signoff-1 (commit 58d236e), which
run clean-signoff-1 repeated identically at commit 3893c62.
``scripts/fit_layer_rc.tcl`` finds the 1,779 nets with over 100 um of routed
wire, routes the level globally as the routing stage does, and prices those
nets one layer at a time with the rules' own values. Their global routes came
to 86.51 pF and their OpenRCX extraction to 59.02 pF, so every layer takes the
factor 59.02 / 86.51 = 0.682.

A least-squares split by layer was tried on both levels and did not hold
from one to the other. Metal2 moved from 0.802 on the partition to 0.644 on
the top, more than the layers differ from each other, so one factor serves
every layer.

.. list-table:: Capacitance factors by layer, least squares
   :header-rows: 1

   * - Layer
     - ``bvct_trk``
     - ``bvct_top``
   * - Metal2
     - 0.802
     - 0.644
   * - Metal3
     - 0.619
     - 0.689
   * - Metal4
     - 0.680
     - 0.695
   * - Metal5
     - 0.633
     - 0.644
   * - ratio of the totals
     - 0.682
     - 0.671

Resistance is not fitted, because it follows the drawn width and the rules
give it directly.

Setup margins
-------------

The clock tree and routing stages repair setup to their margin, so that the
slack they leave covers what the later stages will cost. The generator
derives each margin from the slow Liberty. A typical stage of a repaired
path is an ``sg13g2_nand2_2`` with a fan-out of three and 20 um of signal
wire. Four such cells at 52% utilization fit in a square of about 8 um, and
their net spans about 17 um. With the fitted wire values the stage takes
0.120 ns. The layout is built at the 140 MHz grade's 7.142 ns, which the
generator reads from ``CLK_PERIOD``, and 57 stages fill that period less the
0.25 ns uncertainty (67 at 8.333 ns, for releases up to 2.1).

.. list-table:: Setup margins
   :header-rows: 1

   * - Stage
     - Margin
     - Reason
   * - After routing
     - 0.092 ns (0.108 ns at 8.333 ns)
     - Sign-off extracts the slow corner with 12% more capacitance than the
       rules, which costs 0.092 ns over the 57 stages.
   * - After the clock tree
     - 0.113 ns (0.133 ns)
     - Routed wire carries 2.5% more capacitance than the Steiner trees that
       placement and the clock tree stage price, 0.021 ns more. On the
       partition the trees came to 84.41 pF before the fit, about 57.6 pF
       with it, against 59.02 pF extracted.
   * - At placement
     - 0.255 ns (0.275 ns)
     - The unbuilt tree hides one leaf stage of skew, an ``sg13g2_buf_8``
       driving eight flip-flops over 60 um of clock wire (0.118 ns), and the
       5% early and late derates on two tree stages below the common point,
       0.142 ns more.

The placement stage repairs no setup. Read its margin as the placed slack
that a path needs to come through the later stages without repair.

Before the fit the margins were 0.151 ns after routing, 0.364 ns after the
clock tree and 0.510 ns at placement. The unfitted wire made a stage 0.126 ns
(63 stages a period), and 15% of wire was allowed for the detour that the
measurement now gives as 2.5%.

Correlation targets
-------------------

Two targets hold the wire values to the routed levels, at both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - Wire capacitance estimated on global routes against OpenRCX, in total
       over the nets longer than 100 um
     - ``scripts/rc_correlation.tcl``
     - within 5%
   * - Worst setup slack on global routes against sign-off, on the final
       netlist
     - ``scripts/stage_prediction.tcl``
     - within 150 ps

Both scripts read the final database with the kit setup, route it globally
afresh as the routing stage does and estimate the parasitics from those
routes. The capacitance check compares the long nets' total with the OpenRCX
extraction of the final DEF. The slack check times ``func`` and ``shift`` at
the slow and fast corners and compares the worst setup slack with the
sign-off report. Each prints its figures and exits with 1 on a miss.
``make measure-trk`` runs both on the partition and ``make correlate-top`` on
the top, and ``make signoff`` runs both.

Results on the final runs
-------------------------

.. list-table:: Correlation on the final runs, slack at 140 MHz
   :header-rows: 1

   * - Level and release
     - Capacitance estimate (pF)
     - Extraction (pF)
     - Error
     - Worst setup slack on global routes (ns)
     - At sign-off (ns)
     - Difference (ps)
     - Runs
   * - ``bvct_trk``, 3.1
     - 74.29
     - 78.78
     - -5.7%, a miss
     - +0.148
     - +0.177
     - -29
     - grade-signoff-2, own-checks-8
   * - ``bvct_top``, 3.1
     - 120.46
     - 116.53
     - +3.4%
     - +0.238
     - +0.381
     - -143
     - grade-signoff-2, own-checks-8
   * - ``bvct_trk``, 3.0
     - 60.11
     - 61.93
     - -2.9%
     - +0.497
     - +0.423
     - +74
     - grade-signoff-1, own-checks-7
   * - ``bvct_top``, 3.0
     - 122.92
     - 120.83
     - +1.7%
     - +0.339
     - +0.367
     - -28
     - grade-signoff-1, own-checks-7

Release 3.1's layouts come from the flow of commit 16343dc. Its partition
misses the 5% target, because the kit's wire values were fitted on an
earlier partition (see `The fit`_). The row-buffer partition routes more of
its wire on Metal2 and Metal4, its nets over 100 um grew from 1,671 to
2,017, and their extraction is 6% over the estimate. Up to release 3.0 the
partition, rebuilt on the fitted values, stayed within 3.4%.

A refit of the wire values to this partition, which takes the fit factor
from 0.682 to 0.723 (0.682 x 78.78 / 74.29), was tried in a scratch run. The
partition's tree built on the refitted values came to 0.226 ns of skew once
routed, over the partition's bound of 0.15 ns, so the fit of 0.682 was kept
and the miss stands (run grade-signoff-2). The partition's slack prediction
stays within 29 ps of sign-off.

The top was not fitted on, and its figures are the independent check. Its
capacitance is within 3.4% of the extraction, and its slack prediction is
143 ps under sign-off, inside the 150 ps target.

Release 2.0's layouts, with the spare cells, gave -3.4% and +67 ps at the
partition (runs trk-signoff-3 and own-checks-5, commit bbd238c) and +2.6%
and +21 ps at the top (runs top-signoff-6 and own-checks-5, commit
91fcef6), at 120 MHz. Release 1.0's final runs gave -3.6% and +90 ps at the
partition (trk-signoff-2) and +1.1% and -8 ps at the top (top-signoff-5),
and release 1.1's ECO'd top +0.8% and +86 ps (eco-signoff-1). Resistance is
fitted at neither level and enters only the slack check.

Earlier figures
---------------

Until commit 26d08c7 the clock tree, routing and ECO stages and both scripts
switched the router's estimates to a forecast from the extraction rules.
The scripts then compared the extraction rules with themselves, so their
close figures proved nothing about the kit setup. Every stage and both
scripts now price wires with the per-layer values of the setup. The table
gives the three settings on the same signed-off layouts, those of
trk-signoff-1 and top-signoff-4, which clean-signoff-1 repeated identically.
A negative difference means that the global routes foretold less slack than
sign-off found.

.. list-table:: Correlation on the layouts of trk-signoff-1 and top-signoff-4
   :header-rows: 1

   * - Wire values
     - Capacitance, ``bvct_trk``
     - Capacitance, ``bvct_top``
     - Slack difference, ``bvct_trk``
     - Slack difference, ``bvct_top``
   * - Forecast from the extraction rules
     - 59.00 against 59.02 pF (-0.04%)
     - 124.63 against 123.43 pF (+0.98%)
     - +32 ps
     - -1 ps
   * - Per layer, unfitted
     - 86.51 against 59.02 pF (+46.6%)
     - 184.07 against 123.43 pF (+49.1%)
     - -374 ps
     - -1,017 ps
   * - Per layer, fitted (0.682)
     - 59.00 against 59.02 pF (-0.04%)
     - 125.54 against 123.43 pF (+1.7%)
     - +47 ps
     - +54 ps

The unfitted values miss both targets at both levels. With the fit, the
partition's figure is close by construction, because these are the nets the
factor was taken from, while the top's figure is a check on a level that
was not fitted on.
