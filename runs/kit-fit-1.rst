kit-fit-1: per-layer RC of the kit setup against the routed levels
==================================================================

Until commit 26d08c7 the clock tree, routing and ECO stages and both
correlation scripts switched the router's estimates to a forecast from the
extraction rules, which OpenRCX also reads. The close figures of the
correlation targets then compared the rules with themselves. This run
measured the kit setup's own per-layer values on the signed-off layouts of
trk-signoff-1 and top-signoff-4, with the forecast taken out.

The capacitance check (``scripts/rc_correlation.tcl``) on the partition,
``bvct_trk``, on the layout of trk-signoff-1:

.. code-block:: text

   global route estimate 86.51 pF, extraction 59.02 pF, ratio 1.466
   MISS: the estimate is +46.6% off the extraction, over 5%

The slack check (``scripts/stage_prediction.tcl``) on the top, ``bvct_top``,
on the layout of top-signoff-4:

.. code-block:: text

   worst setup slack on global routes 0.739 ns, at sign-off 1.756 ns, difference -1.017 ns
   MISS: the foretold slack is 1017 ps off sign-off's, over 150 ps

Both are from this run, with the unfitted per-layer values. The other two
figures of the run, the top's capacitance and the partition's slack, are in
the first table below.

The rules' values assume half the neighbouring tracks taken and half the
layer above covered, which overstates the coupling of routed wire by about
a third on every layer. ``scripts/fit_layer_rc.tcl`` priced the 1,779 long
nets of the partition one layer at a time, and a least-squares split by
layer was tried on both levels. It gave Metal2 0.802 on the partition and
0.644 on the top, so it was not taken. The kit generator now reads the
partition's totals from ``flow/kit/fit_bvct_trk.txt`` and sets one factor,
59.02 / 86.51 = 0.682, on every layer. The same file gives the routed
detour over the Steiner trees, 2.5%, which replaced the 15% allowance in the
clock-stage margin.

.. list-table:: On the layouts of trk-signoff-1 and top-signoff-4
   :header-rows: 1

   * - Wire values
     - Capacitance, ``bvct_trk``
     - Capacitance, ``bvct_top``
     - Slack difference, ``bvct_trk``
     - Slack difference, ``bvct_top``
   * - Forecast from the rules
     - -0.04%
     - +0.98%
     - +32 ps
     - -1 ps
   * - Per layer, unfitted
     - +46.6%
     - +49.1%
     - -374 ps
     - -1,017 ps
   * - Per layer, fitted on ``bvct_trk``
     - -0.04%
     - +1.7%
     - +47 ps
     - +54 ps

.. list-table:: Setup margins of the kit setup (ns)
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Placement
     - 0.510
     - 0.275
   * - Clock tree
     - 0.364
     - 0.133
   * - Routing
     - 0.151
     - 0.108

The partition's figure is close by construction, since the factor came from
its nets. The top was not fitted on. Both levels were then laid out again
with the fitted values (trk-route-5, top-route-4).
