kit-fit-2: the kit's wire capacitance fitted layer by layer on both levels
==========================================================================

Release 3.1's partition missed the capacitance correlation target: its
global routes, priced with the kit's one factor of 0.682, came to 74.29 pF
against 78.78 pF of OpenRCX extraction on its long nets (-5.7%, target 5%,
run grade-signoff-2). The factor had been fitted on the partition of
trk-signoff-1 (run kit-fit-1). This run measured both levels of release 3.1
(the layouts of grade-signoff-2, flow of commit 16343dc, in the build of
commit 7821cb5) net by net and fitted the factors again.

Measurement
-----------

``scripts/fit_layer_rc.tcl`` on each level's ``6_final.odb`` and its
OpenRCX extraction, the nets with over 100 um of routed wire, each priced
one layer at a time with the extraction rules' own values (pF):

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - All layers
     - Steiner trees
     - Extracted
   * - ``bvct_trk``
     - 2,017
     - 18.29
     - 14.87
     - 52.51
     - 23.26
     - 0.00
     - 108.94
     - 102.98
     - 78.78
   * - ``bvct_top``
     - 3,165
     - 13.91
     - 57.15
     - 26.50
     - 78.87
     - 0.19
     - 176.62
     - 181.54
     - 116.53

The partition routes half its long wire on Metal4, the top three quarters on
Metal3 and Metal5. The ratio of extraction to prices is 0.723 on the
partition and 0.660 on the top.

Fits
----

.. list-table:: Errors of each level's total, estimate against extraction
   :header-rows: 1

   * - Factors
     - Metal2, Metal3, Metal4, Metal5
     - ``bvct_trk``
     - ``bvct_top``
   * - one factor, 0.682 (release 3.1)
     - all 0.682
     - -5.7%
     - +3.4%
   * - one factor, 0.690
     - all 0.690
     - -4.6%
     - +4.6%
   * - one factor, the partition's 0.723
     - all 0.723
     - -0.0%
     - +9.6%
   * - least squares on the partition's nets
     - 0.720, 0.684, 0.738, 0.635
     - -2.5%
     - +2.0%
   * - least squares on the top's nets
     - 0.706, 0.643, 0.700, 0.638
     - -6.0%
     - -0.8%
   * - least squares on both levels' nets, taken
     - 0.724, 0.642, 0.736, 0.637
     - -3.3%
     - +0.1%

A single factor holds both levels within 5% only between 0.687 and 0.693,
so a refit of the one factor would move the miss to the top or leave both
levels near the edge. Fitted layer by layer, the levels agree within 0.04 on
every layer, unlike release 1.0's layouts (Metal2 0.802 against 0.644, run
kit-fit-1), so the split by layer is taken, fitted on the nets of both
levels together by ``scripts/fit_layers.py``. Metal1, TopMetal1 and
TopMetal2 carry under 5% of the wire at either level and take the ratio of
all extraction to all prices, 0.684.

The routed detour over the Steiner trees differs by level: +12.3% on the
partition and -5.8% on the top, with the fitted signal wire. Taken over both
levels, as the factors are, it is +0.8%, which sets the clock-stage setup
margin to 0.098 ns (0.113 ns with release 3.1's 2.5% from the partition of
trk-signoff-1) and the placement margin to 0.240 ns (0.255 ns). The
routed-stage margin stays 0.092 ns.

``scripts/fit_layers.py`` stops on a table whose columns differ from
``fit_layer_rc.tcl``'s and on a row that is not a row of numbers (both seen
failing, exit 1).

First build on the new values
-----------------------------

A scratch build of the partition at commit 7821cb5 with the new setup
stopped at the clock tree stage: the tree builder found no skewed tree
within 0.15 ns and built a balanced one, and the nearest bank clock that
buffers alone gave bank 0 led the registers by 0.954 ns, over the 0.84 +-
0.1 ns of the bank lead. With ``sg13g2_dlygate4sd1_1`` among the bank
cells the banks led by 0.853, 0.888 and 0.872 ns, and the routed partition
gave 0.133 ns of skew and -3.2% of capacitance against extraction. Both
changes are in commit 8156520, with the skew balance of run clock-skew-1;
the full build is run grade-signoff-3.
