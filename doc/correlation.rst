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
the repository. It also reads ``flow/kit/fit_layers.txt``, the capacitance
factors fitted on both routed levels. Both generated files are committed with
their generators. Edit the generators, never ``sg13g2.tcl`` or
``fit_layers.txt``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make kit``
     - Writes ``flow/kit/sg13g2.tcl`` from the kit and the fit file, and
       prints each layer's values, the fit and the margins.
   * - ``make fit-kit``
     - Runs ``scripts/fit_layer_rc.tcl`` on the routed partition and the
       routed top (``build/LEVEL/6_final.odb`` and its OpenRCX extraction),
       which writes one row a long net to ``build/LEVEL/fit_layer_rc.csv``,
       and then ``scripts/fit_layers.py`` on both tables, which writes
       ``flow/kit/fit_layers.txt``.

To refit, run ``make fit-kit`` on routed levels and then ``make kit``.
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
how the rules are read. Each layer's capacitance is then scaled by its fit
factor (see `The fit`_). Via resistance comes from the technology LEF, as in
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
     - Fit factor
     - Capacitance fitted (fF/um)
   * - Metal1
     - 0.688
     - 0.176
     - 0.684
     - 0.120
   * - Metal2
     - 0.440
     - 0.197
     - 0.724
     - 0.142
   * - Metal3
     - 0.440
     - 0.213
     - 0.642
     - 0.137
   * - Metal4
     - 0.440
     - 0.196
     - 0.736
     - 0.144
   * - Metal5
     - 0.440
     - 0.206
     - 0.637
     - 0.132
   * - TopMetal1
     - 0.011
     - 0.214
     - 0.684
     - 0.147
   * - TopMetal2
     - 0.0055
     - 0.153
     - 0.684
     - 0.105
   * - signal wires
     - 0.440
     - 0.205
     - 0.681
     - 0.140
   * - clock wires
     - 0.440
     - 0.201
     - 0.687
     - 0.138

The fit
-------

The rules' neighbours overstate the coupling of routed wire. The factors are
fitted on the routed layouts of release 3.1 (run grade-signoff-2, flow of
commit 16343dc; run kit-fit-2). ``scripts/fit_layer_rc.tcl`` finds each
level's nets with over 100 um of routed wire, 2,017 on the partition and
3,165 on the top, routes the level globally as the routing stage does, and
prices each net one layer at a time with the rules' own values.
``scripts/fit_layers.py`` then takes one least-squares problem over the
nets of both levels together: a factor for each layer that carries at least
5% of the wire at both levels (Metal2 to Metal5), so that the factors times
the rules' prices come nearest to the OpenRCX extraction net by net. The
other layers take the ratio of all extraction to all prices, 0.684.

.. list-table:: Capacitance factors by layer, least squares on release 3.1's layouts (run kit-fit-2)
   :header-rows: 1

   * - Layer
     - ``bvct_trk`` alone
     - ``bvct_top`` alone
     - Both, taken
   * - Metal2
     - 0.720
     - 0.706
     - 0.724
   * - Metal3
     - 0.684
     - 0.643
     - 0.642
   * - Metal4
     - 0.738
     - 0.700
     - 0.736
   * - Metal5
     - 0.635
     - 0.638
     - 0.637
   * - Error on the partition's total
     - -2.5%
     - -6.0%
     - -3.3%
   * - Error on the top's total
     - +2.0%
     - -0.8%
     - +0.1%

On these layouts the levels agree layer by layer within 0.04, so the split
by layer is taken. Up to release 3.1 one factor, 0.682, served every layer,
fitted on the partition of run trk-signoff-1, since a split by layer on
release 1.0's layouts gave Metal2 0.802 on the partition and 0.644 on the
top. On release 3.1's layouts no single factor holds both levels within 5%:
the partition routes half its long wire on Metal4 and needs at least 0.687,
the top routes three quarters on Metal3 and Metal5 and allows 0.693 at most
(0.682 gave -5.7% and +3.4%, the partition's own 0.723 would give -0.0% and
+9.6%).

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
     - 0.098 ns (0.115 ns)
     - Routed wire carries 0.8% more capacitance than the Steiner trees that
       placement and the clock tree stage price, over the long nets of both
       levels of release 3.1 (195.31 pF extracted against 193.87 pF priced
       with the fitted signal wire), 0.006 ns more.
   * - At placement
     - 0.240 ns (0.257 ns)
     - The unbuilt tree hides one leaf stage of skew, an ``sg13g2_buf_8``
       driving eight flip-flops over 60 um of clock wire (0.118 ns), and the
       5% early and late derates on two tree stages below the common point,
       0.142 ns more.

The placement stage repairs no setup. Read its margin as the placed slack
that a path needs to come through the later stages without repair.

The detour differs by level: the partition's long nets came to 12% over
their Steiner trees and the top's to 6% under (run kit-fit-2). The kit
serves both levels, so the detour is taken over both, as the factors are.
Up to release 3.1 it was taken on the partition of trk-signoff-1 alone, 2.5%,
which gave 0.113 ns after the clock tree and 0.255 ns at placement.

Before any fit the margins were 0.151 ns after routing, 0.364 ns after the
clock tree and 0.510 ns at placement. The unfitted wire made a stage 0.126 ns
(63 stages a period), and 15% of wire was allowed for the detour.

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
   * - ``bvct_top``, 3.4
     - 115.89
     - 116.72
     - -0.7%
     - +0.276
     - +0.258
     - +18
     - wrap-signoff-1
   * - ``bvct_trk``, 3.2 and 3.4
     - 65.43
     - 67.58
     - -3.2%
     - +0.312
     - +0.232
     - +80
     - grade-signoff-3, own-checks-9
   * - ``bvct_top``, 3.2
     - 112.79
     - 113.76
     - -0.9%
     - +0.339
     - +0.281
     - +58
     - grade-signoff-3, own-checks-9
   * - ``bvct_top``, 3.3
     - 116.29
     - 117.79
     - -1.3%
     - +0.348
     - +0.229
     - +119
     - eco-signoff-4, own-checks-11
   * - ``bvct_top``, 3.3, first routing of the change
     - 116.29
     - 118.01
     - -1.5%
     - +0.348
     - +0.116
     - +232
     - eco-signoff-3, own-checks-10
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

Release 3.4's top comes from the flow of commit 09f1bd0, which is release
3.2's flow with the top's synthesis on the patched RTL, on the same
per-layer factors (run wrap-top-1). No fit used that layout, so its figures
check the fit as well. Its slack on global routes came within 18 ps of
sign-off's. The partition of
release 3.4 is release 3.2's, rebuilt byte for byte.

Release 3.2's layouts come from the flow of commit 8156520, on the
per-layer factors fitted on release 3.1's layouts (run kit-fit-2). Neither
level of release 3.2 was fitted on, so both figures check the fit. Both
levels' slack on global routes now foretells more than sign-off finds, by 80
and 58 ps.

Release 3.1's layouts come from the flow of commit 16343dc, on the one
factor of 0.682. Its partition missed the 5% target: the row-buffer
partition routes more of its wire on Metal4 (see `The fit`_), its nets over
100 um grew from 1,671 to 2,017, and their extraction was 6% over the
estimate. A refit of the one factor to that partition alone, 0.723, was
tried in a scratch run; the partition's tree built on it came to 0.226 ns of
skew once routed, and the factor would have put the top 9.6% over its
extraction (run kit-fit-2), so it was not taken.

Release 3.3's metal-only change was routed by hand-held wiring, not by the
flow, and the global routes of its final netlist saw its pins and the
length of its wires but not where they ran. Its first routing ran new wires
and tap branches beside the nets of release 3.2's worst path and beside the
``clk`` trunk, and the coupling took sign-off's slack 165 ps down while the
global routes' figure stayed put, so the check missed by 232 ps. The
change's final routing kept its wires two tracks away from the nets of every
setup path within 0.4 ns of the start's worst and one track from the clock
nets (run eco-top-6), and the check passed with 119 ps.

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
